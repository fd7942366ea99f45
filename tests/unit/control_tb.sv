// Unit bench of apb_bridge, tfm_regs and reset_sync across the two clocks
`timescale 1ps/1ps

module control_tb;
  import tfm_pkg::*;

  localparam int LANES = 4;
  localparam int PCLK_PS = 5000;

  // Clocks and raw resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int   seed = 1;
  int   pclk_offset;
  int   core_period_ps = 889;

  initial begin
    void'($value$plusargs("core_period_ps=%d", core_period_ps));
    forever begin
      #(core_period_ps / 2) clk = 1'b1;
      #(core_period_ps - core_period_ps / 2) clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    pclk_offset = 700 + (seed * 1237) % 4300;
    #(pclk_offset);
    forever begin
      #(PCLK_PS / 2) pclk = 1'b1;
      #(PCLK_PS / 2) pclk = 1'b0;
    end
  end

  // APB pins
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  // Core-side stimulus
  logic             frame_start = 1'b0;
  logic             frame_done = 1'b0;
  logic [2:0]       phase = '0;
  logic [3:0]       firing = '0;
  logic [31:0]      frame_cycles = '0;
  logic [31:0]      turnaround_cycles = '0;
  logic             stream_error = 1'b0;
  logic [LANES-1:0] sec_event = '0;
  logic [LANES-1:0] ded_event = '0;
  logic             inject_done = 1'b0;
  logic             error_aligned = 1'b0;
  logic [LANES-1:0] sec_aligned = '0;
  logic             inject_aligned = 1'b0;
  logic [17*16-1:0] knot_y = '0;

  // Core-side results
  logic        start_request;
  logic        continuous;
  logic        inject_arm;
  logic [1:0]  inject_bank;
  logic [5:0]  inject_bit_a;
  logic [5:0]  inject_bit_b;
  logic        inject_two;
  logic [15:0] elem_x0;
  logic [15:0] elem_pitch;
  logic [15:0] probe_z;
  logic [15:0] slow_water;
  logic [15:0] slow_part;
  logic [15:0] d_min;
  logic [8:0]  surf_gate_start;
  logic [8:0]  surf_gate_end;
  logic [8:0]  flaw_gate_start;
  logic [8:0]  flaw_gate_end;
  logic [5:0]  surf_row_min;
  logic [5:0]  surf_row_max;
  logic [2:0]  track_win;

  // Internal links
  logic        core_rst;
  logic        apb_rst;
  logic        core_in_reset_apb;
  logic        apb_in_reset_core;
  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_late;
  logic        req_write_late;
  logic [11:0] req_addr_late;
  logic [31:0] req_wdata_late;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        irq_level;

  reset_sync u_reset (
    .clk               (clk),
    .pclk              (pclk),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .core_rst          (core_rst),
    .apb_rst           (apb_rst),
    .core_in_reset_apb (core_in_reset_apb),
    .apb_in_reset_core (apb_in_reset_core)
  );

  apb_bridge u_bridge (
    .pclk          (pclk),
    .rst           (apb_rst),
    .core_in_reset (core_in_reset_apb),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .irq_level     (irq_level),
    .irq           (irq)
  );

  // Request and payload as the register file sees them, delayed only in test_late_payload
  int request_delay_ps = 0;
  int payload_delay_ps = 0;

  tfm_regs #(.LANES(LANES)) u_regs (
    .clk               (clk),
    .rst               (core_rst),
    .apb_in_reset      (apb_in_reset_core),
    .req               (req_late),
    .req_write         (req_write_late),
    .req_addr          (req_addr_late),
    .req_wdata         (req_wdata_late),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .irq_level         (irq_level),
    .start_request     (start_request),
    .continuous        (continuous),
    .frame_start       (frame_start),
    .frame_done        (frame_done),
    .phase             (phase),
    .firing            (firing),
    .frame_cycles      (frame_cycles),
    .turnaround_cycles (turnaround_cycles),
    .stream_error      (stream_error | error_aligned),
    .stream_cause_set  (3'b000),
    .sec_event         (sec_event | sec_aligned),
    .ded_event         (ded_event),
    .inject_arm        (inject_arm),
    .inject_bank       (inject_bank),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .inject_two        (inject_two),
    .inject_done       (inject_done | inject_aligned),
    .elem_x0           (elem_x0),
    .elem_pitch        (elem_pitch),
    .probe_z           (probe_z),
    .slow_water        (slow_water),
    .slow_part         (slow_part),
    .d_min             (d_min),
    .surf_gate_start   (surf_gate_start),
    .surf_gate_end     (surf_gate_end),
    .flaw_gate_start   (flaw_gate_start),
    .flaw_gate_end     (flaw_gate_end),
    .surf_row_min      (surf_row_min),
    .surf_row_max      (surf_row_max),
    .track_win         (track_win),
    .knot_y            (knot_y)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0t ps: %s", $time, what);
  endtask

  // Expected register contents
  function automatic logic [31:0] reset_value(input logic [11:0] addr);
    case (addr)
      REG_ID:          return {ID_BLOCK, 8'h02};
      REG_ELEM_X0:     return 32'(RESET_ELEM_X0);
      REG_ELEM_PITCH:  return 32'(RESET_ELEM_PITCH);
      REG_PROBE_Z:     return 32'(RESET_PROBE_Z);
      REG_SLOW_WATER:  return 32'(RESET_SLOW_WATER);
      REG_SLOW_PART:   return 32'(RESET_SLOW_PART);
      REG_SURF_GATE:   return 32'h01FF0000;
      REG_FLAW_GATE:   return 32'h01FF0000;
      REG_SURF_WINDOW: return 32'h00033F00;
      REG_D_MIN:       return 32'(RESET_D_MIN);
      default:         return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] write_mask(input logic [11:0] addr);
    case (addr)
      REG_CTRL:        return 32'h00000002;
      REG_IRQ_ENABLE:  return 32'h00000007;
      REG_ELEM_X0, REG_ELEM_PITCH, REG_PROBE_Z, REG_SLOW_WATER, REG_SLOW_PART, REG_D_MIN:
                       return 32'h0000FFFF;
      REG_SURF_GATE, REG_FLAW_GATE:
                       return 32'h01FF01FF;
      REG_SURF_WINDOW: return 32'h00073F3F;
      REG_ECC_INJECT:  return 32'h80313F3F;
      default:         return 32'h0;
    endcase
  endfunction

  // APB master; abort drops an access that a reset cut off
  logic abort = 1'b0;
  int   max_waits = 0;
  int   min_waits = 1000;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err, output int waits,
                            output logic done);
    done = 1'b0;
    err = 1'b0;
    rdata = '0;
    waits = 0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(posedge pclk);
    #100;
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (abort) begin
        break;
      end
      if (pready) begin
        done = 1'b1;
        rdata = prdata;
        err = pslverr;
        break;
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("access to 0x%03h never completed", addr));
        break;
      end
    end
    #100;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Starts on the next pclk edge
  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic err;
    int waits;
    logic done;
    @(posedge pclk);
    #100;
    apb_access(1'b1, addr, wdata, rdata, err, waits, done);
    if (err) begin
      fail($sformatf("write to 0x%03h ended with PSLVERR", addr));
    end
    if (waits > max_waits) begin
      max_waits = waits;
    end
    if (waits < min_waits) begin
      min_waits = waits;
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic err;
    int waits;
    logic done;
    @(posedge pclk);
    #100;
    apb_access(1'b0, addr, '0, rdata, err, waits, done);
    if (err) begin
      fail($sformatf("read of 0x%03h ended with PSLVERR", addr));
    end
    if (waits > max_waits) begin
      max_waits = waits;
    end
    if (waits < min_waits) begin
      min_waits = waits;
    end
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    if (rdata !== expected) begin
      fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", addr, rdata, expected));
    end
  endtask

  // Protocol checks at every pclk edge
  int presetn_low_edges = 0;
  int rst_n_low_edges = 0;

  always @(posedge pclk) begin
    presetn_low_edges <= presetn ? 0 : presetn_low_edges + 1;
    if (pslverr && !pready) begin
      fail("PSLVERR without PREADY");
    end
    if (pslverr && prdata !== '0) begin
      fail("PSLVERR with read data other than 0");
    end
    if (pready && !(psel && penable)) begin
      fail("PREADY outside an access phase");
    end
    if (presetn_low_edges >= 3 && (pready || pslverr || prdata !== '0 || irq || req)) begin
      fail("APB outputs not idle during the APB reset");
    end
  end

  always @(posedge clk) begin
    rst_n_low_edges <= rst_n ? 0 : rst_n_low_edges + 1;
    if (rst_n_low_edges >= 3 && (ack || irq_level || start_request)) begin
      fail("core handshake not idle during the core reset");
    end
  end

  // Level handshake rules seen from inside
  logic req_seen;
  always @(posedge pclk) begin
    req_seen <= req;
    if (req && !req_seen && u_bridge.ack_sync) begin
      fail("request raised while the acknowledge was still seen high");
    end
  end

  // Core reset beats an acknowledge seen in the same cycle
  int  collisions = 0;
  logic collision_seen = 1'b0;
  always @(posedge pclk) begin
    collision_seen <= u_bridge.req && u_bridge.ack_sync && u_bridge.core_in_reset && !apb_rst;
    if (u_bridge.req && u_bridge.ack_sync && u_bridge.core_in_reset && !apb_rst) begin
      collisions++;
    end
    if (collision_seen && !(pready && pslverr)) begin
      fail("acknowledge taken while the core was seen in reset");
    end
  end

  // Start pulses are counted
  int start_pulses = 0;
  always @(posedge clk) begin
    if (start_request) begin
      start_pulses++;
    end
  end

  // Stimulus aligned with the core's write strobe
  typedef enum int {ALIGN_NONE, ALIGN_SEC, ALIGN_ERROR, ALIGN_INJECT} align_t;
  align_t align = ALIGN_NONE;

  always @(negedge clk) begin
    sec_aligned <= '0;
    error_aligned <= 1'b0;
    inject_aligned <= 1'b0;
    if (align == ALIGN_SEC && u_regs.req_sync && !u_regs.ack && !u_regs.pending) begin
      sec_aligned <= 4'b0101;
    end
    if (align == ALIGN_ERROR && u_regs.req_sync && !u_regs.ack && !u_regs.pending) begin
      error_aligned <= 1'b1;
    end
    if (align == ALIGN_INJECT && u_regs.pending) begin
      inject_aligned <= 1'b1;
    end
  end

  task automatic clk_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic pulse_frame_done();
    @(negedge clk);
    frame_done = 1'b1;
    @(negedge clk);
    frame_done = 1'b0;
  endtask

  // Register reset values and knots
  task automatic test_reset_values();
    for (int addr = 0; addr < 12'h100; addr += 4) begin
      check_read(12'(addr), reset_value(12'(addr)));
    end
  endtask

  task automatic test_read_write();
    logic [11:0] addrs[] = '{REG_CTRL, REG_IRQ_ENABLE, REG_ELEM_X0, REG_ELEM_PITCH, REG_PROBE_Z,
                             REG_SLOW_WATER, REG_SLOW_PART, REG_SURF_GATE, REG_FLAW_GATE,
                             REG_SURF_WINDOW, REG_D_MIN, REG_ECC_INJECT};
    logic [31:0] value;
    for (int round = 0; round < 3; round++) begin
      foreach (addrs[i]) begin
        value = $urandom();
        if (addrs[i] == REG_CTRL) begin
          value[0] = 1'b0;
        end
        apb_write(addrs[i], value);
        check_read(addrs[i], value & write_mask(addrs[i]));
      end
    end

    // Read-only, unknown and unaligned addresses
    apb_write(REG_ID, 32'hFFFFFFFF);
    check_read(REG_ID, {ID_BLOCK, 8'h02});
    apb_write(12'h054, 32'h12345678);
    check_read(12'h054, 32'h0);
    apb_write(12'hFFC, 32'h12345678);
    check_read(12'hFFC, 32'h0);
    check_read(12'h0C4, 32'h0);
    check_read(REG_ID + 12'd3, {ID_BLOCK, 8'h02});

    // Status, measured figures and knots
    @(negedge clk);
    phase = 3'd5;
    firing = 4'd9;
    frame_cycles = 32'hDEADBEEF;
    turnaround_cycles = 32'd26400;
    for (int k = 0; k < 17; k++) begin
      knot_y[16*k +: 16] = 16'($urandom());
    end
    check_read(REG_STATUS, {24'd0, 4'd9, 3'd5, 1'b1});
    check_read(REG_FRAME_CYCLES, 32'hDEADBEEF);
    check_read(REG_TURNAROUND, 32'd26400);
    for (int k = 0; k < 17; k++) begin
      check_read(REG_KNOT_0 + 12'(4 * k), {{16{knot_y[16*k+15]}}, knot_y[16*k +: 16]});
    end
    @(negedge clk);
    phase = 3'd0;
    firing = 4'd0;
    check_read(REG_STATUS, 32'h0);
  endtask

  // Working set follows frame_start only
  task automatic test_working_set();
    logic [15:0] prior;
    apb_write(REG_ELEM_PITCH, 32'h0000_0123);
    apb_write(REG_FLAW_GATE, 32'h0155_0007);
    apb_write(REG_SURF_WINDOW, 32'h0005_3004);
    prior = elem_pitch;
    clk_cycles(5);
    if (elem_pitch !== prior) begin
      fail("working set changed without a frame start");
    end
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    if (elem_pitch !== 16'h0123 || flaw_gate_start !== 9'd7 || flaw_gate_end !== 9'h155 ||
        surf_row_min !== 6'd4 || surf_row_max !== 6'h30 || track_win !== 3'd5) begin
      fail("working set not copied at frame start");
    end
  endtask

  // START and CONTINUOUS
  task automatic test_control();
    int prior;
    prior = start_pulses;
    apb_write(REG_CTRL, 32'h1);
    check_read(REG_CTRL, 32'h0);
    apb_write(REG_CTRL, 32'h3);
    check_read(REG_CTRL, 32'h2);
    apb_write(REG_CTRL, 32'h0);
    if (start_pulses != prior + 2) begin
      fail($sformatf("expected 2 start requests, saw %0d", start_pulses - prior));
    end
  endtask

  // Interrupts, W1C and counters
  task automatic test_interrupts();
    logic [31:0] rdata;
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_write(REG_IRQ_STATUS, 32'h7);
    pulse_frame_done();
    check_read(REG_IRQ_STATUS, 32'h1);
    check_read(REG_FRAME_COUNT, 32'h1);
    if (irq) begin
      fail("irq with the enable clear");
    end
    apb_write(REG_IRQ_ENABLE, 32'h1);
    repeat (6) @(posedge pclk);
    if (!irq) begin
      fail("irq not raised");
    end
    apb_write(REG_IRQ_STATUS, 32'h6);
    check_read(REG_IRQ_STATUS, 32'h1);
    apb_write(REG_IRQ_STATUS, 32'h1);
    check_read(REG_IRQ_STATUS, 32'h0);
    repeat (6) @(posedge pclk);
    if (irq) begin
      fail("irq still high after W1C");
    end

    // Double errors raise bit 2 and count per lane
    @(negedge clk);
    ded_event = 4'b1011;
    @(negedge clk);
    ded_event = 4'b0000;
    check_read(REG_ECC_DOUBLE, 32'd3);
    check_read(REG_IRQ_STATUS, 32'h4);
    apb_write(REG_ECC_DOUBLE, 32'h0);
    check_read(REG_ECC_DOUBLE, 32'd0);
    apb_write(REG_IRQ_STATUS, 32'h4);

    // A stream error, one per abandoned frame, sets bit 1 and counts once in STREAM_ERRS only
    @(negedge clk);
    stream_error = 1'b1;
    @(negedge clk);
    stream_error = 1'b0;
    check_read(REG_IRQ_STATUS, 32'h2);
    check_read(REG_STREAM_ERRS, 32'd1);
    check_read(REG_FRAME_COUNT, 32'h1);
    repeat (6) @(posedge pclk);
    if (irq) begin
      fail("irq from bit 1 with only bit 0 enabled");
    end
    apb_write(REG_IRQ_ENABLE, 32'h2);
    repeat (6) @(posedge pclk);
    if (!irq) begin
      fail("irq not raised by bit 1");
    end
    apb_write(REG_IRQ_STATUS, 32'h2);
    check_read(REG_IRQ_STATUS, 32'h0);
    apb_write(REG_STREAM_ERRS, 32'h0);
    check_read(REG_STREAM_ERRS, 32'h0);

    // A new event beats W1C in the same cycle
    apb_write(REG_IRQ_ENABLE, 32'h2);
    align = ALIGN_ERROR;
    apb_write(REG_IRQ_STATUS, 32'h2);
    align = ALIGN_NONE;
    check_read(REG_IRQ_STATUS, 32'h2);
    check_read(REG_STREAM_ERRS, 32'd1);
    repeat (6) @(posedge pclk);
    if (!irq) begin
      fail("irq lost after an event beat W1C");
    end
    apb_write(REG_IRQ_STATUS, 32'h2);
    check_read(REG_IRQ_STATUS, 32'h0);
    apb_write(REG_STREAM_ERRS, 32'h0);
    check_read(REG_STREAM_ERRS, 32'h0);

    // A clearing write keeps the reports of its own cycle
    @(negedge clk);
    sec_event = 4'b1111;
    @(negedge clk);
    sec_event = 4'b0000;
    check_read(REG_ECC_SINGLE, 32'd4);
    align = ALIGN_SEC;
    apb_write(REG_ECC_SINGLE, 32'h0);
    align = ALIGN_NONE;
    check_read(REG_ECC_SINGLE, 32'd2);

    // Saturation
    @(negedge clk);
    sec_event = 4'b1111;
    ded_event = 4'b1111;
    stream_error = 1'b1;
    clk_cycles(16400);
    @(negedge clk);
    sec_event = '0;
    ded_event = '0;
    stream_error = 1'b0;
    clk_cycles(65536 - 16400);
    check_read(REG_ECC_SINGLE, 32'hFFFF);
    check_read(REG_ECC_DOUBLE, 32'hFFFF);
    check_read(REG_STREAM_ERRS, 32'd16400);
    apb_write(REG_ECC_SINGLE, 32'h0);
    apb_write(REG_ECC_DOUBLE, 32'h0);
    apb_write(REG_STREAM_ERRS, 32'h0);
    apb_write(REG_IRQ_STATUS, 32'h7);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_read(REG_ECC_SINGLE, rdata);
    if (rdata != 0) begin
      fail("ECC_SINGLE not cleared");
    end
  endtask

  // ECC injection arm
  task automatic test_injection();
    apb_write(REG_ECC_INJECT, 32'h8021_0503);
    if (!inject_arm || inject_bank !== 2'd2 || inject_bit_a !== 6'd3 || inject_bit_b !== 6'd5 ||
        !inject_two) begin
      fail("injection fields not driven");
    end
    @(negedge clk);
    inject_done = 1'b1;
    @(negedge clk);
    inject_done = 1'b0;
    check_read(REG_ECC_INJECT, 32'h0021_0503);
    align = ALIGN_INJECT;
    apb_write(REG_ECC_INJECT, 32'h8010_0001);
    align = ALIGN_NONE;
    check_read(REG_ECC_INJECT, 32'h8010_0001);
    apb_write(REG_ECC_INJECT, 32'h0);
  endtask

  // Core reset alone during an access, then an access at its end
  logic [31:0] bg_rdata;
  logic        bg_err;
  int          bg_waits;
  logic        bg_done;
  logic        bg_running = 1'b0;

  task automatic background_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    bg_running = 1'b1;
    fork
      begin
        apb_access(write, addr, wdata, bg_rdata, bg_err, bg_waits, bg_done);
        bg_running = 1'b0;
      end
    join_none
  endtask

  int core_reset_errors = 0;
  int core_reset_okays = 0;
  int first_after_core_errors = 0;

  task automatic test_core_reset(input int delay_ps);
    logic [31:0] rdata;
    logic err;
    int waits;
    logic done;

    apb_write(REG_IRQ_ENABLE, 32'h1);
    pulse_frame_done();
    apb_write(REG_D_MIN, 32'h0000_0777);
    repeat (6) @(posedge pclk);
    if (!irq) begin
      fail("irq not raised before the core reset");
    end

    @(posedge pclk);
    #100;
    background_access(1'b1, REG_SLOW_WATER, 32'h0000_4321);
    #(delay_ps);
    rst_n = 1'b0;
    wait (!bg_running);
    if (bg_err) begin
      core_reset_errors++;
    end
    else begin
      core_reset_okays++;
    end

    // Accesses during the reset end at once with an error
    repeat (4) @(posedge pclk);
    #100;
    apb_access(1'b0, REG_ID, '0, rdata, err, waits, done);
    if (!err || rdata !== '0 || waits > 1) begin
      fail($sformatf("read during core reset: err %0b data 0x%08h waits %0d", err, rdata, waits));
    end
    #100;
    apb_access(1'b1, REG_CTRL, 32'h1, rdata, err, waits, done);
    if (!err || waits > 1) begin
      fail("write during core reset did not end at once with an error");
    end
    if (irq) begin
      fail("irq high during core reset");
    end
    repeat (4) @(posedge pclk);

    // First access right at the end of the reset
    #(delay_ps % PCLK_PS);
    rst_n = 1'b1;
    @(posedge pclk);
    #100;
    apb_access(1'b0, REG_D_MIN, '0, rdata, err, waits, done);
    if (err) begin
      first_after_core_errors++;
      if (rdata !== '0) begin
        fail("error response with data");
      end
    end
    else if (rdata !== reset_value(REG_D_MIN)) begin
      fail($sformatf("first read after core reset gave 0x%08h", rdata));
    end
    check_read(REG_D_MIN, reset_value(REG_D_MIN));
    check_read(REG_SLOW_WATER, reset_value(REG_SLOW_WATER));
    check_read(REG_IRQ_ENABLE, 32'h0);
    check_read(REG_IRQ_STATUS, 32'h0);
    check_read(REG_FRAME_COUNT, 32'h0);
    if (irq) begin
      fail("irq high after core reset");
    end
    if (start_request) begin
      fail("start request after core reset");
    end
  endtask

  // Core reset right after the acknowledge rises
  task automatic test_core_reset_at_ack(input int delay_ps);
    @(posedge pclk);
    #100;
    background_access(1'b0, REG_ID, '0);
    wait (ack);
    #(delay_ps);
    rst_n = 1'b0;
    wait (!bg_running);
    if (bg_err && bg_rdata !== '0) begin
      fail("error response with data");
    end
    repeat (6) @(posedge pclk);
    rst_n = 1'b1;
    repeat (6) @(posedge pclk);
  endtask

  // Core reset swept across a read in steps of a sixteenth of a clk period, from before the
  // request to after the read has ended
  task automatic test_core_reset_sweep(input logic [11:0] addr);
    logic [31:0] held;
    int kept = 0;
    int reset = 0;
    int refused = 0;

    for (int offset = 5000; offset <= 30000; offset += core_period_ps / 16) begin
      held = reset_value(addr);
      if (write_mask(addr) != '0) begin
        held = ($urandom() & write_mask(addr)) | 32'h1;
        if (held == reset_value(addr)) begin
          held = held ^ 32'h2;
        end
        apb_write(addr, held);
      end

      @(posedge pclk);
      #100;
      background_access(1'b0, addr, '0);
      #(offset - 100);
      rst_n = 1'b0;
      wait (!bg_running);
      if (!bg_done) begin
        fail($sformatf("read of 0x%03h with the core reset at %0d ps did not end", addr, offset));
      end
      else if (bg_err && bg_rdata === '0) begin
        refused++;
      end
      else if (!bg_err && bg_rdata === held) begin
        kept++;
      end
      else if (!bg_err && bg_rdata === reset_value(addr)) begin
        reset++;
      end
      else begin
        fail($sformatf("read of 0x%03h with the core reset at %0d ps: PSLVERR %0b, data 0x%08h, held 0x%08h",
                       addr, offset, bg_err, bg_rdata, held));
      end

      // Reset held for 8 pclk cycles at least, then recovery
      repeat (9) @(posedge pclk);
      rst_n = 1'b1;
      repeat (6) @(posedge pclk);
      check_read(addr, reset_value(addr));
    end

    $display("core reset across reads of 0x%03h: %0d held value, %0d reset value, %0d errors",
             addr, kept, reset, refused);
    if (kept + reset == 0 || refused == 0) begin
      fail($sformatf("core reset sweep of 0x%03h did not reach both outcomes", addr));
    end
  endtask

  // Request payload arriving late against the request
  int   requests_taken = 0;
  int   capture_least = 0;
  int   capture_most = 0;
  logic late_watch = 1'b0;
  time  request_time;

  task automatic test_late_payload();
    logic [11:0] addrs[] = '{REG_ELEM_X0, REG_ELEM_PITCH, REG_PROBE_Z, REG_SLOW_WATER, REG_SLOW_PART,
                             REG_SURF_GATE, REG_FLAW_GATE, REG_SURF_WINDOW, REG_D_MIN};
    logic [31:0] expected[];
    logic [31:0] value;
    int          request_ps = 100;
    int          payload_ps = 1000;
    int          writes = 96;

    expected = new[addrs.size()];
    void'($value$plusargs("request_delay_ps=%d", request_ps));
    void'($value$plusargs("payload_delay_ps=%d", payload_ps));
    request_delay_ps = request_ps;
    payload_delay_ps = payload_ps;
    repeat (2) @(posedge pclk);
    late_watch = 1'b1;

    // Each read-back's payload differs from its write's only in pwrite, and each write's from
    // the read before it in address, so a payload taken late performs the wrong access
    for (int i = 0; i < writes; i++) begin
      int slot = (i * 4) % addrs.size();
      value = ($urandom() & write_mask(addrs[slot])) | 32'h1;
      apb_write(addrs[slot], value);
      check_read(addrs[slot], value);
      expected[slot] = value;
    end

    late_watch = 1'b0;
    repeat (2) @(posedge pclk);
    request_delay_ps = 0;
    payload_delay_ps = 0;
    repeat (2) @(posedge pclk);
    foreach (addrs[i]) begin
      check_read(addrs[i], expected[i]);
    end

    $display("payload %0d ps, request %0d ps late: %0d requests taken %0d to %0d ps after rising, margin %0d ps",
             payload_ps, request_ps, requests_taken, capture_least, capture_most,
             capture_least - payload_ps);
    if (requests_taken != 2 * writes) begin
      fail($sformatf("%0d requests taken for %0d accesses", requests_taken, 2 * writes));
    end

    // Pclk edges reach only four clk phases at 800 ps, so the closest one lies within a quarter period
    if (capture_least > request_ps + 2 * core_period_ps + core_period_ps / 4) begin
      fail("no request met the clk phase that leaves the payload least time");
    end
  endtask

  // APB reset alone during an access, then an access at its end
  int apb_reset_written = 0;
  int apb_reset_dropped = 0;
  int first_after_apb_max_waits = 0;

  task automatic test_apb_reset(input int delay_ps, input logic [15:0] value);
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic err;
    int waits;
    logic done;
    int starts;

    apb_write(REG_IRQ_ENABLE, 32'h1);
    pulse_frame_done();
    apb_read(REG_SLOW_PART, old_value);
    repeat (6) @(posedge pclk);
    if (!irq) begin
      fail("irq not raised before the APB reset");
    end
    starts = start_pulses;

    @(posedge pclk);
    #100;
    background_access(1'b1, REG_SLOW_PART, 32'(value));
    #(delay_ps);
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    abort = 1'b1;
    wait (!bg_running);
    abort = 1'b0;
    if (bg_done && (bg_err || bg_waits > 10)) begin
      fail("access before the APB reset ended badly");
    end

    // The core keeps its state and completes what it started
    repeat (8) @(posedge pclk);
    if (ack || u_regs.pending) begin
      fail("core acknowledge still high during the APB reset");
    end

    // First access right at the end of the reset
    #(delay_ps % PCLK_PS);
    presetn = 1'b1;
    @(posedge pclk);
    #100;
    apb_access(1'b0, REG_SLOW_PART, '0, rdata, err, waits, done);
    if (err) begin
      fail("first access after the APB reset ended with an error");
    end
    if (waits > first_after_apb_max_waits) begin
      first_after_apb_max_waits = waits;
    end
    if (rdata === 32'(value) && old_value !== 32'(value)) begin
      apb_reset_written++;
    end
    else if (rdata === old_value) begin
      apb_reset_dropped++;
    end
    else begin
      fail($sformatf("SLOW_PART after APB reset is 0x%08h", rdata));
    end
    check_read(REG_IRQ_ENABLE, 32'h1);
    check_read(REG_IRQ_STATUS, 32'h1);
    repeat (6) @(posedge pclk);
    if (!irq) begin
      fail("irq not restored after the APB reset");
    end
    if (start_pulses != starts) begin
      fail("APB reset caused a register access");
    end
    apb_write(REG_IRQ_STATUS, 32'h1);
  endtask

  // APB reset with the core acknowledge still high: the bridge must wait for it to fall
  task automatic test_apb_reset_with_ack();
    logic [31:0] rdata;
    logic err;
    int waits;
    logic done;
    @(posedge pclk);
    #100;
    background_access(1'b0, REG_ID, '0);
    wait (ack);
    force u_regs.req_sync = 1'b1;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    abort = 1'b1;
    wait (!bg_running);
    abort = 1'b0;
    presetn = 1'b1;
    @(posedge pclk);
    #100;
    fork
      begin
        repeat (12) @(posedge pclk);
        if (u_bridge.req) begin
          fail("request issued while the acknowledge was high");
        end
        release u_regs.req_sync;
      end
    join_none
    apb_access(1'b0, REG_ID, '0, rdata, err, waits, done);
    if (err || rdata !== {ID_BLOCK, 8'h02} || waits < 12) begin
      fail($sformatf("access after APB reset with acknowledge high: err %0b waits %0d", err, waits));
    end
  endtask

  // Both resets
  task automatic test_both_resets();
    logic [31:0] rdata;
    logic err;
    int waits;
    logic done;
    apb_write(REG_ELEM_X0, 32'h0000_1111);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (10) @(posedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    #100;
    apb_access(1'b0, REG_ELEM_X0, '0, rdata, err, waits, done);
    if (!err || rdata !== '0) begin
      fail("access with only the core in reset did not end with an error");
    end
    rst_n = 1'b1;
    repeat (6) @(posedge pclk);
    check_read(REG_ELEM_X0, reset_value(REG_ELEM_X0));
  endtask

  // Watchdog
  initial begin
    #(1_000_000_000);
    $error("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    logic [31:0] rdata;
    $display("seed %0d, pclk offset %0d ps, clk period %0d ps", seed, pclk_offset, core_period_ps);
    clk_cycles(20);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);

    test_reset_values();
    test_read_write();
    $display("normal access: %0d to %0d wait states", min_waits, max_waits);
    test_working_set();
    test_control();
    test_interrupts();
    test_injection();

    for (int step = 0; step < 24; step++) begin
      test_core_reset(300 + step * 1130 + (seed * 71) % 500);
    end
    $display("core reset in mid-access: %0d errors, %0d completed; %0d first accesses ended with an error",
             core_reset_errors, core_reset_okays, first_after_core_errors);
    if (core_reset_errors == 0 || core_reset_okays == 0) begin
      fail("core reset offsets did not reach both outcomes");
    end

    for (int step = 0; step < 40; step++) begin
      test_core_reset_at_ack(step * 130);
    end
    $display("core reset seen with the acknowledge in %0d cycles", collisions);
    if (collisions == 0) begin
      fail("no core reset met an acknowledge");
    end

    for (int step = 0; step < 24; step++) begin
      test_apb_reset(300 + step * 1130 + (seed * 53) % 500, 16'(16'h5000 + step));
    end
    $display("APB reset in mid-access: %0d writes done, %0d dropped; first access at most %0d wait states",
             apb_reset_written, apb_reset_dropped, first_after_apb_max_waits);
    if (apb_reset_written == 0 || apb_reset_dropped == 0) begin
      fail("APB reset offsets did not reach both outcomes");
    end
    test_apb_reset_with_ack();
    test_both_resets();

    test_core_reset_sweep(REG_ID);
    test_core_reset_sweep(REG_SLOW_WATER);
    test_core_reset_sweep(REG_PROBE_Z);
    test_core_reset_sweep(REG_FLAW_GATE);
    test_late_payload();

    apb_read(REG_ID, rdata);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $error("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Transport delays and request timing
  // These processes stay below the main sequence, because a process declared above it changes the
  // random data that the main sequence draws.
  always @(req) req_late <= #(request_delay_ps) req;
  always @(req_write) req_write_late <= #(payload_delay_ps) req_write;
  always @(req_addr) req_addr_late <= #(payload_delay_ps) req_addr;
  always @(req_wdata) req_wdata_late <= #(payload_delay_ps) req_wdata;

  always @(posedge req) begin
    request_time = $time;
  end

  always @(posedge clk) begin
    int elapsed;
    if (late_watch && u_regs.req_sync && !u_regs.ack && !u_regs.pending) begin
      elapsed = int'($time - request_time);
      if (requests_taken == 0 || elapsed < capture_least) begin
        capture_least = elapsed;
      end
      if (elapsed > capture_most) begin
        capture_most = elapsed;
      end
      requests_taken++;
    end
  end

endmodule
