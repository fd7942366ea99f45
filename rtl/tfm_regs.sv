// Register file in the clk domain. An access arrives from apb_bridge as a level request; the
// payload is captured once the synchronized request is seen, performed in the next cycle, and
// answered by raising the acknowledge until the request falls. Geometry registers are copied into
// the working set at frame start, so the datapath never sees a write in the middle of a frame.
module tfm_regs
  import tfm_pkg::*;
#(
  parameter int LANES = 4,
  parameter int REVISION = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                apb_in_reset,

  input  logic                req,
  input  logic                req_write,
  input  logic [11:0]         req_addr,
  input  logic [31:0]         req_wdata,
  output logic                ack,
  output logic [31:0]         ack_rdata,
  output logic                irq_level,

  output logic                start_request,
  output logic                continuous,
  input  logic                frame_start,
  input  logic                frame_done,
  input  logic [2:0]          phase,
  input  logic [3:0]          firing,
  input  logic [31:0]         frame_cycles,
  input  logic [31:0]         turnaround_cycles,

  input  logic                stream_error,
  input  logic [2:0]          stream_cause_set,
  input  logic [LANES-1:0]    sec_event,
  input  logic [LANES-1:0]    ded_event,

  output logic                inject_arm,
  output logic [1:0]          inject_bank,
  output logic [5:0]          inject_bit_a,
  output logic [5:0]          inject_bit_b,
  output logic                inject_two,
  input  logic                inject_done,

  output logic [15:0]         elem_x0,
  output logic [15:0]         elem_pitch,
  output logic [15:0]         probe_z,
  output logic [15:0]         slow_water,
  output logic [15:0]         slow_part,
  output logic [15:0]         d_min,
  output logic [8:0]          surf_gate_start,
  output logic [8:0]          surf_gate_end,
  output logic [8:0]          flaw_gate_start,
  output logic [8:0]          flaw_gate_end,
  output logic [5:0]          surf_row_min,
  output logic [5:0]          surf_row_max,
  output logic [2:0]          track_win,

  input  logic [17*16-1:0]    knot_y
);

  logic        req_sync;
  logic        pending;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        write_strobe;
  logic        read_strobe;

  logic [15:0] prog_elem_x0;
  logic [15:0] prog_elem_pitch;
  logic [15:0] prog_probe_z;
  logic [15:0] prog_slow_water;
  logic [15:0] prog_slow_part;
  logic [15:0] prog_d_min;
  logic [8:0]  prog_surf_gate_start;
  logic [8:0]  prog_surf_gate_end;
  logic [8:0]  prog_flaw_gate_start;
  logic [8:0]  prog_flaw_gate_end;
  logic [5:0]  prog_surf_row_min;
  logic [5:0]  prog_surf_row_max;
  logic [2:0]  prog_track_win;

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_events;
  logic [15:0] ecc_single;
  logic [15:0] ecc_double;
  logic [15:0] stream_errors;
  logic [2:0]  stream_cause;
  logic [31:0] frame_count;

  logic [LANES-1:0] sec_held;
  logic [LANES-1:0] ded_held;
  logic             error_held;
  logic [2:0]       sec_reports;
  logic [2:0]       ded_reports;

  logic [31:0]      read_value;
  logic [4:0]       knot_index;
  logic [32*16-1:0] knot_table;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // Handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      ack <= 1'b0;
    end
    else begin
      pending <= req_sync & ~ack & ~pending & ~apb_in_reset;
      if (pending) begin
        ack <= 1'b1;
      end
      else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // The payload is loaded on the pclk edge that raises req, and its paths are bounded well below
  // the two clk periods from req's arrival to this edge (constraints/func.sdc), so it is sampled once here.
  always_ff @(posedge clk) begin
    if (req_sync && !ack && !pending) begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  assign write_strobe = pending & access_write;
  assign read_strobe = pending & ~access_write;

  // Read data, held until the next access
  // The core reset leaves it alone. The bridge can still take an acknowledge raised before the
  // reset, and must then read the value that the access read.
  always_ff @(posedge clk) begin
    if (read_strobe) begin
      ack_rdata <= read_value;
    end
    else if (write_strobe) begin
      ack_rdata <= '0;
    end
  end

  // Read multiplexer
  // The knot table is padded to 32 entries, so every 5-bit index reads a defined value.
  assign knot_index = access_addr[6:2];
  assign knot_table = {{15*16{1'b0}}, knot_y};

  always_comb begin
    read_value = '0;
    case (access_addr)
      REG_ID:           read_value = {ID_BLOCK, 8'(REVISION)};
      REG_CTRL:         read_value = {30'd0, continuous, 1'b0};
      REG_STATUS:       read_value = {24'd0, firing, phase, phase != PHASE_IDLE};
      REG_IRQ_STATUS:   read_value = {29'd0, irq_status};
      REG_IRQ_ENABLE:   read_value = {29'd0, irq_enable};
      REG_ELEM_X0:      read_value = {16'd0, prog_elem_x0};
      REG_ELEM_PITCH:   read_value = {16'd0, prog_elem_pitch};
      REG_PROBE_Z:      read_value = {16'd0, prog_probe_z};
      REG_SLOW_WATER:   read_value = {16'd0, prog_slow_water};
      REG_SLOW_PART:    read_value = {16'd0, prog_slow_part};
      REG_SURF_GATE:    read_value = {7'd0, prog_surf_gate_end, 7'd0, prog_surf_gate_start};
      REG_FLAW_GATE:    read_value = {7'd0, prog_flaw_gate_end, 7'd0, prog_flaw_gate_start};
      REG_SURF_WINDOW:  read_value = {13'd0, prog_track_win, 2'd0, prog_surf_row_max, 2'd0, prog_surf_row_min};
      REG_D_MIN:        read_value = {16'd0, prog_d_min};
      REG_ECC_INJECT:   read_value = {inject_arm, 9'd0, inject_bank, 3'd0, inject_two, 2'd0, inject_bit_b, 2'd0, inject_bit_a};
      REG_ECC_SINGLE:   read_value = {16'd0, ecc_single};
      REG_ECC_DOUBLE:   read_value = {16'd0, ecc_double};
      REG_FRAME_COUNT:  read_value = frame_count;
      REG_FRAME_CYCLES: read_value = frame_cycles;
      REG_TURNAROUND:   read_value = turnaround_cycles;
      REG_STREAM_ERRS: read_value = {16'd0, stream_errors};
      default: begin
        if (access_addr >= REG_KNOT_0 && access_addr <= REG_KNOT_0 + 12'd64) begin
          read_value = {{16{knot_table[16*knot_index+15]}}, knot_table[16*knot_index +: 16]};
        end
      end
    endcase
    if (REVISION >= 2 && access_addr == REG_STREAM_CAUSE) begin
      read_value = {29'd0, stream_cause};
    end
  end

  // Control
  assign start_request = write_strobe & (access_addr == REG_CTRL) & access_wdata[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      continuous <= 1'b0;
    end
    else if (write_strobe && access_addr == REG_CTRL) begin
      continuous <= access_wdata[1];
    end
  end

  // Programmed geometry
  always_ff @(posedge clk) begin
    if (rst) begin
      prog_elem_x0 <= RESET_ELEM_X0;
      prog_elem_pitch <= RESET_ELEM_PITCH;
      prog_probe_z <= RESET_PROBE_Z;
      prog_slow_water <= RESET_SLOW_WATER;
      prog_slow_part <= RESET_SLOW_PART;
      prog_d_min <= RESET_D_MIN;
      prog_surf_gate_start <= RESET_GATE_START;
      prog_surf_gate_end <= RESET_GATE_END;
      prog_flaw_gate_start <= RESET_GATE_START;
      prog_flaw_gate_end <= RESET_GATE_END;
      prog_surf_row_min <= RESET_ROW_MIN;
      prog_surf_row_max <= RESET_ROW_MAX;
      prog_track_win <= RESET_TRACK_WIN;
    end
    else if (write_strobe) begin
      case (access_addr)
        REG_ELEM_X0:     prog_elem_x0 <= access_wdata[15:0];
        REG_ELEM_PITCH:  prog_elem_pitch <= access_wdata[15:0];
        REG_PROBE_Z:     prog_probe_z <= access_wdata[15:0];
        REG_SLOW_WATER:  prog_slow_water <= access_wdata[15:0];
        REG_SLOW_PART:   prog_slow_part <= access_wdata[15:0];
        REG_D_MIN:       prog_d_min <= access_wdata[15:0];
        REG_SURF_GATE: begin
          prog_surf_gate_start <= access_wdata[8:0];
          prog_surf_gate_end <= access_wdata[24:16];
        end
        REG_FLAW_GATE: begin
          prog_flaw_gate_start <= access_wdata[8:0];
          prog_flaw_gate_end <= access_wdata[24:16];
        end
        REG_SURF_WINDOW: begin
          prog_surf_row_min <= access_wdata[5:0];
          prog_surf_row_max <= access_wdata[13:8];
          prog_track_win <= access_wdata[18:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Working set
  always_ff @(posedge clk) begin
    if (rst) begin
      elem_x0 <= RESET_ELEM_X0;
      elem_pitch <= RESET_ELEM_PITCH;
      probe_z <= RESET_PROBE_Z;
      slow_water <= RESET_SLOW_WATER;
      slow_part <= RESET_SLOW_PART;
      d_min <= RESET_D_MIN;
      surf_gate_start <= RESET_GATE_START;
      surf_gate_end <= RESET_GATE_END;
      flaw_gate_start <= RESET_GATE_START;
      flaw_gate_end <= RESET_GATE_END;
      surf_row_min <= RESET_ROW_MIN;
      surf_row_max <= RESET_ROW_MAX;
      track_win <= RESET_TRACK_WIN;
    end
    else if (frame_start) begin
      elem_x0 <= prog_elem_x0;
      elem_pitch <= prog_elem_pitch;
      probe_z <= prog_probe_z;
      slow_water <= prog_slow_water;
      slow_part <= prog_slow_part;
      d_min <= prog_d_min;
      surf_gate_start <= prog_surf_gate_start;
      surf_gate_end <= prog_surf_gate_end;
      flaw_gate_start <= prog_flaw_gate_start;
      flaw_gate_end <= prog_flaw_gate_end;
      surf_row_min <= prog_surf_row_min;
      surf_row_max <= prog_surf_row_max;
      track_win <= prog_track_win;
    end
  end

  // Error injection
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_arm <= 1'b0;
      inject_bank <= '0;
      inject_bit_a <= '0;
      inject_bit_b <= '0;
      inject_two <= 1'b0;
    end
    else if (write_strobe && access_addr == REG_ECC_INJECT) begin
      inject_arm <= access_wdata[31];
      inject_bank <= access_wdata[21:20];
      inject_two <= access_wdata[16];
      inject_bit_b <= access_wdata[13:8];
      inject_bit_a <= access_wdata[5:0];
    end
    else if (inject_done) begin
      inject_arm <= 1'b0;
    end
  end

  // Event reports, registered once before counting
  always_ff @(posedge clk) begin
    if (rst) begin
      sec_held <= '0;
      ded_held <= '0;
      error_held <= 1'b0;
    end
    else begin
      sec_held <= sec_event;
      ded_held <= ded_event;
      error_held <= stream_error;
    end
  end

  always_comb begin
    sec_reports = '0;
    ded_reports = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sec_reports = sec_reports + 3'(sec_held[lane]);
      ded_reports = ded_reports + 3'(ded_held[lane]);
    end
  end

  // Counters; a clearing write keeps the reports of its own cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_single <= '0;
    end
    else if (write_strobe && access_addr == REG_ECC_SINGLE) begin
      ecc_single <= 16'(sec_reports);
    end
    else if (ecc_single > 16'hFFFF - 16'(sec_reports)) begin
      ecc_single <= 16'hFFFF;
    end
    else begin
      ecc_single <= ecc_single + 16'(sec_reports);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_double <= '0;
    end
    else if (write_strobe && access_addr == REG_ECC_DOUBLE) begin
      ecc_double <= 16'(ded_reports);
    end
    else if (ecc_double > 16'hFFFF - 16'(ded_reports)) begin
      ecc_double <= 16'hFFFF;
    end
    else begin
      ecc_double <= ecc_double + 16'(ded_reports);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_errors <= '0;
    end
    else if (write_strobe && access_addr == REG_STREAM_ERRS) begin
      stream_errors <= 16'(error_held);
    end
    else if (error_held && stream_errors != 16'hFFFF) begin
      stream_errors <= stream_errors + 16'd1;
    end
  end

  // Rules broken by abandoned frames, kept until a write clears them
  if (REVISION >= 2) begin : g_cause
    always_ff @(posedge clk) begin
      if (rst) begin
        stream_cause <= '0;
      end
      else if (write_strobe && access_addr == REG_STREAM_CAUSE) begin
        stream_cause <= stream_cause_set;
      end
      else begin
        stream_cause <= stream_cause | stream_cause_set;
      end
    end
  end else begin : g_no_cause
    assign stream_cause = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
    end
    else if (frame_done) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // Interrupt status; an event beats a clearing write in the same cycle
  assign irq_events = {ded_held != '0, error_held, frame_done};

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_level <= 1'b0;
    end
    else begin
      if (write_strobe && access_addr == REG_IRQ_STATUS) begin
        irq_status <= (irq_status & ~access_wdata[2:0]) | irq_events;
      end
      else begin
        irq_status <= irq_status | irq_events;
      end
      if (write_strobe && access_addr == REG_IRQ_ENABLE) begin
        irq_enable <= access_wdata[2:0];
      end
      irq_level <= |(irq_status & irq_enable);
    end
  end

endmodule
