// Top-level self-checking testbench of tfm_engine
`timescale 1ns/1ps

module tfm_tb;

  import tfm_scene_pkg::*;
  import tfm_model_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_ELEM_X0 = 12'h014;
  localparam logic [11:0] ADDR_ELEM_PITCH = 12'h018;
  localparam logic [11:0] ADDR_PROBE_Z = 12'h01C;
  localparam logic [11:0] ADDR_SLOW_WATER = 12'h020;
  localparam logic [11:0] ADDR_SLOW_PART = 12'h024;
  localparam logic [11:0] ADDR_SURF_GATE = 12'h028;
  localparam logic [11:0] ADDR_FLAW_GATE = 12'h02C;
  localparam logic [11:0] ADDR_SURF_WINDOW = 12'h030;
  localparam logic [11:0] ADDR_D_MIN = 12'h034;
  localparam logic [11:0] ADDR_ECC_INJECT = 12'h038;
  localparam logic [11:0] ADDR_ECC_SINGLE = 12'h03C;
  localparam logic [11:0] ADDR_ECC_DOUBLE = 12'h040;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h044;
  localparam logic [11:0] ADDR_FRAME_CYCLES = 12'h048;
  localparam logic [11:0] ADDR_TURNAROUND = 12'h04C;
  localparam logic [11:0] ADDR_STREAM_ERRS = 12'h050;
  localparam logic [11:0] ADDR_KNOT = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h54464D02;
  localparam int BEATS = 2048;
  localparam int FRAME_BEATS = 2 * FIRINGS * BEATS;
  localparam int PIXELS = 4096;
  localparam int MAX_FRAMES = 4;
  localparam int FRAME_LIMIT = 1_400_000;

  // A reset pin takes effect on the third clock edge after it falls, so the ports must be idle
  // from the fourth edge on.
  localparam int RESET_SETTLE = 3;

  // Firing imaging time from start to the last image write, 4096 x 16 / LANES + 18 cycles. The
  // capture drains for 11 cycles after its last beat, so at least 12 cycles pass from that beat to
  // the start of the imaging. The bench cannot read the design's parameter, so the lane count is
  // repeated here.
  localparam int LANES = 2;
  localparam int FIRING_WRITE_CYCLES = 4096 * 16 / LANES + 18;

  // Clocks and resets
  string test_name;
  real period_ns;
  real core_period_ns;
  real clk_high;
  real clk_low;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    if ($value$plusargs("core_period_ns=%f", core_period_ns))
      period_ns = core_period_ns;
    clk_high = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_low = period_ns - clk_high;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // APB clock, from a non-integer offset
  initial begin
    #1.37;
    forever begin
      #2.5 pclk = ~pclk;
    end
  end

  // DUT
  logic [63:0] ascan_tdata = '0;
  logic ascan_tvalid = 1'b0;
  logic ascan_tlast = 1'b0;
  logic ascan_tuser = 1'b0;
  logic ascan_tready;
  logic [31:0] image_tdata;
  logic image_tvalid;
  logic image_tlast;
  logic image_tuser;
  logic image_tready = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic [15:0] scan_out;
  logic scan_apb_out;

  tfm_engine dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .ascan_tdata(ascan_tdata),
    .ascan_tvalid(ascan_tvalid),
    .ascan_tlast(ascan_tlast),
    .ascan_tuser(ascan_tuser),
    .ascan_tready(ascan_tready),
    .image_tdata(image_tdata),
    .image_tvalid(image_tvalid),
    .image_tlast(image_tlast),
    .image_tuser(image_tuser),
    .image_tready(image_tready),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .scan_apb_in(1'b0),
    .scan_apb_out(scan_apb_out)
  );

  // Error accounting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR at %t: %s", $realtime, message);
  endfunction

  task automatic finish_run();
`ifdef POWER_CHECKS
    power_summary();
`endif
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Cycle count and reset age
  longint cycle = 0;
  int core_reset_age = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n)
      core_reset_age <= core_reset_age + 1;
    else
      core_reset_age <= 0;
  end

  // A-scan source: the frame's 16 firings twice, 2048 beats each, with the frame marker on the
  // first. It does not see the core reset, so it keeps its place and holds the beat that it
  // offers, as AXI4-Stream requires.
  int source_position = 0;
  int source_frame = 0;
  bit source_enable = 1'b0;
  bit source_pause = 1'b0;
  int pause_position = -1;
  int gap_percent = 0;
  int extra_tlast_frame = -1;
  int extra_tlast_position = -1;
  longint extra_tlast_cycle = -1;
  int last_gap_period = 0;
  int last_gaps = 0;
  bit last_gap_done = 1'b0;
  longint last_gap_cycle = -1;
  logic [2:0] ready_history = '0;
  int ready_dips = 0;
  int frames_started = 0;
  bit hunt_arm = 1'b0;
  bit hunt_watch = 1'b0;
  longint hunt_first_ready = -1;
  int hunt_beats = 0;
  int hunt_ready_low = 0;
  bit stop_watch = 1'b0;
  longint stop_cycles = -1;
  longint frame_first_beat [MAX_FRAMES];
  longint last_surface_beat [MAX_FRAMES];
  longint first_flaw_beat [MAX_FRAMES];

  function automatic logic [63:0] source_data(input int position);
    return beat_data((position / BEATS) % FIRINGS, position % BEATS);
  endfunction

  // One idle cycle in front of beat 2047 of every firing that last_gap_period divides
  function automatic bit last_gap_due();
    if (last_gap_period == 0 || last_gap_done || !source_enable || source_pause)
      return 1'b0;
    return source_position % BEATS == BEATS - 1 && (source_position / BEATS) % last_gap_period == 0;
  endfunction

  always @(posedge clk) begin
    int frame;

    // Hunt from the first cycle with ready up to the marker, and the stop after a stray tlast
    if (hunt_arm && ascan_tready) begin
      hunt_arm = 1'b0;
      hunt_watch = 1'b1;
      hunt_first_ready = cycle;
      hunt_beats = 0;
      hunt_ready_low = 0;
    end
    if (hunt_watch && !ascan_tready)
      hunt_ready_low++;
    if (extra_tlast_cycle >= 0 && cycle == extra_tlast_cycle + 2)
      stop_watch = 1'b1;
    if (stop_watch && ascan_tready) begin
      stop_watch = 1'b0;
      stop_cycles = cycle - extra_tlast_cycle - 2;
    end

    // Ready is 1 in the idle cycle in front of beat 2047, falls for one cycle and rises again
    ready_history = {ready_history[1:0], ascan_tready};
    if (last_gap_cycle >= 0 && cycle == last_gap_cycle + 3) begin
      if (ready_history == 3'b101)
        ready_dips++;
      last_gap_cycle = -1;
    end

    if (ascan_tvalid && ascan_tready) begin
      if (core_reset_age >= RESET_SETTLE)
        fail("A-scan beat accepted during core reset");
      if (source_frame == extra_tlast_frame && source_position == extra_tlast_position)
        extra_tlast_cycle = cycle;
      if (hunt_watch) begin
        hunt_beats++;
        if (source_position == 0)
          hunt_watch = 1'b0;
      end
      if (source_position == 0)
        frames_started++;
      frame = frames_started - 1;
      if (frame >= 0 && frame < MAX_FRAMES) begin
        if (source_position == 0)
          frame_first_beat[frame] = cycle;
        if (source_position == FIRINGS * BEATS - 1)
          last_surface_beat[frame] = cycle;
        if (source_position == FIRINGS * BEATS)
          first_flaw_beat[frame] = cycle;
      end
      source_position = (source_position + 1) % FRAME_BEATS;
      if (source_position == 0)
        source_frame++;
      last_gap_done = 1'b0;
    end
    if (!ascan_tvalid || ascan_tready) begin
      if (source_position == pause_position)
        source_pause = 1'b1;
      if (last_gap_due()) begin
        ascan_tvalid <= 1'b0;
        last_gap_done = 1'b1;
        last_gap_cycle = cycle;
        last_gaps++;
      end else if (source_enable && !source_pause && ($urandom_range(99) >= gap_percent)) begin
        ascan_tvalid <= 1'b1;
        ascan_tdata <= source_data(source_position);
        ascan_tlast <= ((source_position % BEATS) == BEATS - 1)
                       ^ (source_frame == extra_tlast_frame && source_position == extra_tlast_position)
                       ^ tlast_fault(source_frame, source_position);
        ascan_tuser <= (source_position == 0) ^ tuser_fault(source_frame, source_position);
      end else begin
        ascan_tvalid <= 1'b0;
      end
    end
  end

  // Image sink and checker
  int expected_image [MAX_FRAMES][PIXELS];
  int expected_knot [MAX_FRAMES][17];
  bit expect_image = 1'b0;
  int ready_mode = 0;
  int pixel_index = 0;
  int images_done = 0;
  int image_stall_cycles = 0;
  longint image_first_cycle [MAX_FRAMES];
  longint image_last_cycle [MAX_FRAMES];
  logic [31:0] held_data;
  logic held_last;
  logic held_user;
  bit held = 1'b0;

  function automatic bit ready_pattern();
    case (ready_mode)
      0: return 1'b1;
      1: return (cycle % 3) != 2;
      default: return (pixel_index < PIXELS / 2) ? ((cycle % 3) != 2) : ($urandom_range(99) < 60);
    endcase
  endfunction

  always @(posedge clk) begin
    int x;
    int z;
    if (image_tvalid && core_reset_age >= RESET_SETTLE)
      fail("image_tvalid during core reset");
    if (held && rst_n && core_reset_age == 0) begin
      if (!image_tvalid)
        fail("image_tvalid fell before the beat was taken");
      else if (image_tdata !== held_data || image_tlast !== held_last || image_tuser !== held_user)
        fail("image beat changed while image_tready was low");
    end
    held = 1'b0;
    if (image_tvalid && !image_tready && rst_n) begin
      held = 1'b1;
      held_data = image_tdata;
      held_last = image_tlast;
      held_user = image_tuser;
    end
    if (pixel_index > 0 && image_tready && !image_tvalid && rst_n)
      image_stall_cycles++;
    if (image_tvalid && image_tready && rst_n) begin
      x = pixel_index % 64;
      z = pixel_index / 64;
      if (!expect_image) begin
        fail("image beat while no image is expected");
      end else begin
        if (pixel_index == 0 && images_done < MAX_FRAMES)
          image_first_cycle[images_done] = cycle;
        if (image_tuser !== (pixel_index == 0))
          fail($sformatf("image_tuser %0b at pixel (%0d, %0d)", image_tuser, x, z));
        if (image_tlast !== (x == 63))
          fail($sformatf("image_tlast %0b at pixel (%0d, %0d)", image_tlast, x, z));
        if (images_done >= MAX_FRAMES)
          fail("more images than the run expects");
        else if ($signed(image_tdata) != expected_image[images_done][pixel_index])
          fail($sformatf("image %0d pixel (%0d, %0d) is %0d, model %0d", images_done, x, z, $signed(image_tdata),
                         expected_image[images_done][pixel_index]));
        pixel_index++;
        if (pixel_index == PIXELS) begin
          if (images_done < MAX_FRAMES)
            image_last_cycle[images_done] = cycle;
          pixel_index = 0;
          images_done++;
        end
      end
    end
    if (!rst_n)
      image_tready <= 1'b0;
    else
      image_tready <= ready_pattern();
  end

`ifdef POWER_CHECKS
  // SRAM chip enables and unit clock gates
  // These checks read the SRAM and clock gate pins and the unit handshakes inside the design, so
  // they are built only with POWER_CHECKS defined. Without it the bench sees only the ports,
  // because the sign-off refuses a bench that reaches inside and runs it on flat netlists that
  // lack these names.
  localparam logic [2:0] PHASE_WATER = 3'd1;
  localparam logic [2:0] PHASE_SURFACE = 3'd2;
  localparam logic [2:0] PHASE_EXTRACT = 3'd3;
  localparam logic [2:0] PHASE_REFILL = 3'd4;
  localparam logic [2:0] PHASE_FLAW = 3'd5;
  localparam logic [2:0] PHASE_OUT = 3'd6;

  localparam int ASCAN_WORDS = 2048;
  localparam int DELAY_WORDS = 64;
  localparam int IMAGE_WORDS = 256;
  localparam int ASCAN_READS_MAX = PIXELS * 4;
  localparam int CORNER_READS = PIXELS * 16 / LANES;
  localparam int EXTRACT_READS_MAX = PIXELS;
  localparam int OUT_READS = PIXELS / 2;
  localparam int GATES = 5 + LANES;

  typedef enum int {
    RULE_ENABLE,
    RULE_INPUTS,
    RULE_COUNT,
    RULE_RESET_ENABLE,
    RULE_GATE_IDLE,
    RULE_GATE_RESET,
    RULES
  } power_rule_t;

  typedef enum int {
    STEP_FILL,
    STEP_CAPTURE,
    STEP_IMAGING,
    STEP_EXTRACT,
    STEP_OUT,
    STEPS
  } power_step_t;

  // SRAM pins
  logic [3:0]   ascan_ce;
  logic [3:0]   ascan_we;
  logic [10:0]  ascan_addr [4];
  logic [38:0]  ascan_wdata [4];
  logic [3:0]   delay_ce;
  logic [3:0]   delay_we;
  logic [5:0]   delay_addr [4];
  logic [255:0] delay_wdata [4];
  logic [1:0]   image_ce;
  logic [1:0]   image_we;
  logic [7:0]   image_addr [2];
  logic [255:0] image_wdata [2];

  for (genvar bank = 0; bank < 4; bank++) begin : g_ascan_pins
    assign ascan_ce[bank] = dut.g_abank[bank].u_abank.u_macro.ce_in;
    assign ascan_we[bank] = dut.g_abank[bank].u_abank.u_macro.we_in;
    assign ascan_addr[bank] = dut.g_abank[bank].u_abank.u_macro.addr_in;
    assign ascan_wdata[bank] = dut.g_abank[bank].u_abank.u_macro.wd_in;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_delay_pins
    assign delay_ce[bank] = dut.g_dbank[bank].u_dbank.u_macro.ce_in;
    assign delay_we[bank] = dut.g_dbank[bank].u_dbank.u_macro.we_in;
    assign delay_addr[bank] = dut.g_dbank[bank].u_dbank.u_macro.addr_in;
    assign delay_wdata[bank] = dut.g_dbank[bank].u_dbank.u_macro.wd_in;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_image_pins
    assign image_ce[bank] = dut.g_ibank[bank].u_ibank.u_macro.ce_in;
    assign image_we[bank] = dut.g_ibank[bank].u_ibank.u_macro.we_in;
    assign image_addr[bank] = dut.g_ibank[bank].u_ibank.u_macro.addr_in;
    assign image_wdata[bank] = dut.g_ibank[bank].u_ibank.u_macro.wd_in;
  end

  // Clock gate pins: solver, capture, accumulator, extractor, spline, then the lanes
  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gate_test;

  assign gate_enable[0] = dut.u_gate_solver.u_icg.ENA;
  assign gate_enable[1] = dut.u_gate_capture.u_icg.ENA;
  assign gate_enable[2] = dut.u_gate_accumulate.u_icg.ENA;
  assign gate_enable[3] = dut.u_gate_extract.u_icg.ENA;
  assign gate_enable[4] = dut.u_gate_spline.u_icg.ENA;
  assign gate_test[0] = dut.u_gate_solver.u_icg.SE;
  assign gate_test[1] = dut.u_gate_capture.u_icg.SE;
  assign gate_test[2] = dut.u_gate_accumulate.u_icg.SE;
  assign gate_test[3] = dut.u_gate_extract.u_icg.SE;
  assign gate_test[4] = dut.u_gate_spline.u_icg.SE;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate_pins
    assign gate_enable[5 + lane] = dut.g_lane_gate[lane].u_gate_lane.u_icg.ENA;
    assign gate_test[5 + lane] = dut.g_lane_gate[lane].u_gate_lane.u_icg.SE;
  end

  function automatic string gate_label(input int gate);
    case (gate)
      0: return "solver";
      1: return "capture";
      2: return "accumulator";
      3: return "extractor";
      4: return "spline";
      default: return $sformatf("lane %0d", gate - 5);
    endcase
  endfunction

  // Units at work and their phases
  logic       core_reset;
  logic [2:0] phase;
  logic       fill_phase;
  logic       pass_phase;
  logic       sequencer_busy;
  logic       capture_busy;
  logic       accumulate_busy;
  logic       extract_busy;
  logic       out_busy;
  logic [GATES-1:0] unit_works;
  logic [GATES-1:0] unit_phase;

  assign core_reset = dut.core_rst;
  assign phase = dut.phase;
  assign fill_phase = phase == PHASE_WATER || phase == PHASE_REFILL;
  assign pass_phase = phase == PHASE_SURFACE || phase == PHASE_FLAW;
  assign sequencer_busy = dut.sequencer_busy;
  assign capture_busy = dut.capture_busy;
  assign accumulate_busy = dut.accumulate_busy;
  assign extract_busy = dut.extract_busy;
  assign out_busy = dut.out_busy;

  assign unit_works[0] = dut.water_start | dut.refill_start | sequencer_busy;
  assign unit_works[1] = dut.capture_start | capture_busy;
  assign unit_works[2] = dut.image_start | accumulate_busy;
  assign unit_works[3] = dut.extract_start | extract_busy;
  assign unit_works[4] = dut.extract_start | extract_busy | dut.spline_busy;
  assign unit_phase[0] = fill_phase;
  assign unit_phase[1] = pass_phase;
  assign unit_phase[2] = pass_phase;
  assign unit_phase[3] = phase == PHASE_EXTRACT;
  assign unit_phase[4] = phase == PHASE_EXTRACT;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_work
    assign unit_works[5 + lane] = dut.image_start | accumulate_busy;
    assign unit_phase[5 + lane] = pass_phase;
  end

  // Violations, the first of each rule reported
  int power_violations [RULES];
  int power_steps [STEPS];
  longint power_cycles = 0;

  function automatic void power_fail(input power_rule_t rule, input string message);
    if (power_violations[rule] == 0)
      fail({"power: ", message});
    else
      errors++;
    power_violations[rule]++;
  endfunction

  // Accesses of the steps in progress
  int ascan_writes [4];
  int ascan_reads [4];
  int delay_writes [4];
  int delay_reads [4];
  int image_writes [2];
  int image_reads [2];
  int extract_reads;
  int out_reads [2];
  bit [ASCAN_WORDS-1:0] ascan_written [4];
  bit [DELAY_WORDS-1:0] delay_written [4];
  bit [IMAGE_WORDS-1:0] image_written [2];
  bit capture_abandoned;
  logic [3:0] image_firing;

  bit power_armed = 1'b0;
  bit reset_before = 1'b0;
  bit sequencer_busy_before = 1'b0;
  bit capture_busy_before = 1'b0;
  bit accumulate_busy_before = 1'b0;
  bit extract_busy_before = 1'b0;
  bit out_busy_before = 1'b0;

  function automatic void clear_accesses();
    for (int bank = 0; bank < 4; bank++) begin
      ascan_writes[bank] = 0;
      ascan_reads[bank] = 0;
      delay_writes[bank] = 0;
      delay_reads[bank] = 0;
      ascan_written[bank] = '0;
      delay_written[bank] = '0;
    end
    for (int bank = 0; bank < 2; bank++) begin
      image_writes[bank] = 0;
      image_reads[bank] = 0;
      out_reads[bank] = 0;
      image_written[bank] = '0;
    end
    extract_reads = 0;
    capture_abandoned = 1'b0;
  endfunction

  // Step ends, on the fall of the unit's busy
  function automatic void check_step_ends();
    if (sequencer_busy_before && !sequencer_busy) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (delay_writes[bank] != DELAY_WORDS)
          power_fail(RULE_COUNT, $sformatf("delay bank %0d written %0d times in a fill", bank, delay_writes[bank]));
        delay_writes[bank] = 0;
        delay_written[bank] = '0;
      end
      power_steps[STEP_FILL]++;
    end

    if (capture_busy_before && !capture_busy) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (!capture_abandoned && ascan_writes[bank] != ASCAN_WORDS)
          power_fail(RULE_COUNT, $sformatf("A-scan bank %0d written %0d times in a firing", bank, ascan_writes[bank]));
        ascan_writes[bank] = 0;
        ascan_written[bank] = '0;
      end
      capture_abandoned = 1'b0;
      power_steps[STEP_CAPTURE]++;
    end

    if (accumulate_busy_before && !accumulate_busy) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (ascan_reads[bank] > ASCAN_READS_MAX)
          power_fail(RULE_COUNT, $sformatf("A-scan bank %0d read %0d times in an imaged firing", bank, ascan_reads[bank]));
        if (delay_reads[bank] != CORNER_READS)
          power_fail(RULE_COUNT, $sformatf("delay bank %0d read %0d times in an imaged firing", bank, delay_reads[bank]));
        ascan_reads[bank] = 0;
        delay_reads[bank] = 0;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (image_writes[bank] != IMAGE_WORDS)
          power_fail(RULE_COUNT, $sformatf("image bank %0d written %0d times in firing %0d", bank, image_writes[bank],
                                           image_firing));
        if (image_reads[bank] != (image_firing == 0 ? 0 : IMAGE_WORDS))
          power_fail(RULE_COUNT, $sformatf("image bank %0d read %0d times in firing %0d", bank, image_reads[bank],
                                           image_firing));
        image_writes[bank] = 0;
        image_reads[bank] = 0;
        image_written[bank] = '0;
      end
      power_steps[STEP_IMAGING]++;
    end

    if (extract_busy_before && !extract_busy) begin
      if (extract_reads > EXTRACT_READS_MAX)
        power_fail(RULE_COUNT, $sformatf("image banks read %0d times in an extraction", extract_reads));
      extract_reads = 0;
      power_steps[STEP_EXTRACT]++;
    end

    if (out_busy_before && !out_busy) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (out_reads[bank] != OUT_READS)
          power_fail(RULE_COUNT, $sformatf("image bank %0d read %0d times in an image out", bank, out_reads[bank]));
        out_reads[bank] = 0;
      end
      power_steps[STEP_OUT]++;
    end
  endfunction

  // Chip enables against the owners' steps, idle inputs, and the count of each step's accesses
  function automatic void check_banks();
    for (int bank = 0; bank < 4; bank++) begin
      if (!ascan_ce[bank]) begin
        if (ascan_we[bank] || ascan_addr[bank] != '0 || ascan_wdata[bank] != '0)
          power_fail(RULE_INPUTS, $sformatf("A-scan bank %0d inputs not 0 without its chip enable", bank));
      end else if (core_reset) begin
        if (reset_before)
          power_fail(RULE_RESET_ENABLE, $sformatf("A-scan bank %0d enabled in a core reset", bank));
      end else if (ascan_we[bank]) begin
        if (!(capture_busy && pass_phase))
          power_fail(RULE_ENABLE, $sformatf("A-scan bank %0d written in phase %0d outside a capture", bank, phase));
        if (ascan_written[bank][ascan_addr[bank]])
          power_fail(RULE_COUNT, $sformatf("A-scan bank %0d word %0d written twice in a firing", bank, ascan_addr[bank]));
        ascan_written[bank][ascan_addr[bank]] = 1'b1;
        ascan_writes[bank]++;
      end else begin
        if (!(accumulate_busy && pass_phase))
          power_fail(RULE_ENABLE, $sformatf("A-scan bank %0d read in phase %0d outside an imaged firing", bank, phase));
        if (ascan_wdata[bank] != '0)
          power_fail(RULE_INPUTS, $sformatf("A-scan bank %0d write data not 0 in a read", bank));
        ascan_reads[bank]++;
      end
    end

    for (int bank = 0; bank < 4; bank++) begin
      if (!delay_ce[bank]) begin
        if (delay_we[bank] || delay_addr[bank] != '0 || delay_wdata[bank] != '0)
          power_fail(RULE_INPUTS, $sformatf("delay bank %0d inputs not 0 without its chip enable", bank));
      end else if (core_reset) begin
        if (reset_before)
          power_fail(RULE_RESET_ENABLE, $sformatf("delay bank %0d enabled in a core reset", bank));
      end else if (delay_we[bank]) begin
        if (!(sequencer_busy && fill_phase))
          power_fail(RULE_ENABLE, $sformatf("delay bank %0d written in phase %0d outside a fill", bank, phase));
        if (delay_written[bank][delay_addr[bank]])
          power_fail(RULE_COUNT, $sformatf("delay bank %0d word %0d written twice in a fill", bank, delay_addr[bank]));
        delay_written[bank][delay_addr[bank]] = 1'b1;
        delay_writes[bank]++;
      end else begin
        if (!(accumulate_busy && pass_phase))
          power_fail(RULE_ENABLE, $sformatf("delay bank %0d read in phase %0d outside an imaged firing", bank, phase));
        if (delay_ce != 4'b1111 || delay_we != 4'b0000)
          power_fail(RULE_ENABLE, $sformatf("delay bank %0d read without the other three", bank));
        if (delay_wdata[bank] != '0)
          power_fail(RULE_INPUTS, $sformatf("delay bank %0d write data not 0 in a read", bank));
        delay_reads[bank]++;
      end
    end

    for (int bank = 0; bank < 2; bank++) begin
      if (!image_ce[bank]) begin
        if (image_we[bank] || image_addr[bank] != '0 || image_wdata[bank] != '0)
          power_fail(RULE_INPUTS, $sformatf("image bank %0d inputs not 0 without its chip enable", bank));
      end else if (core_reset) begin
        if (reset_before)
          power_fail(RULE_RESET_ENABLE, $sformatf("image bank %0d enabled in a core reset", bank));
      end else if (accumulate_busy && pass_phase) begin
        if (image_we[bank]) begin
          if (image_written[bank][image_addr[bank]])
            power_fail(RULE_COUNT, $sformatf("image bank %0d word %0d written twice in a firing", bank,
                                             image_addr[bank]));
          image_written[bank][image_addr[bank]] = 1'b1;
          image_writes[bank]++;
        end else begin
          image_reads[bank]++;
        end
      end else if (image_we[bank]) begin
        power_fail(RULE_ENABLE, $sformatf("image bank %0d written in phase %0d outside an imaged firing", bank, phase));
      end else if (extract_busy && phase == PHASE_EXTRACT) begin
        extract_reads++;
      end else if (out_busy && phase == PHASE_OUT) begin
        out_reads[bank]++;
      end else begin
        power_fail(RULE_ENABLE, $sformatf("image bank %0d read in phase %0d by no unit at work", bank, phase));
      end
      if (image_ce[bank] && !image_we[bank] && image_wdata[bank] != '0)
        power_fail(RULE_INPUTS, $sformatf("image bank %0d write data not 0 in a read", bank));
    end
  endfunction

  // Gates open in a reset, and otherwise only while their unit works in its own phases
  function automatic void check_gates();
    for (int gate = 0; gate < GATES; gate++) begin
      if (core_reset) begin
        if (!gate_enable[gate] && !gate_test[gate])
          power_fail(RULE_GATE_RESET, $sformatf("%s gate closed in a core reset", gate_label(gate)));
      end else if (gate_enable[gate] && !gate_test[gate]) begin
        if (!unit_works[gate])
          power_fail(RULE_GATE_IDLE, $sformatf("%s gate open while its unit is idle, phase %0d", gate_label(gate),
                                               phase));
        else if (!unit_phase[gate])
          power_fail(RULE_GATE_IDLE, $sformatf("%s gate open in phase %0d", gate_label(gate), phase));
      end
    end
  endfunction

  // The checks start once the first reset has acted, and a reset abandons the steps in progress.
  always @(posedge clk) begin
    if (power_armed) begin
      power_cycles++;
      check_gates();
      if (core_reset) begin
        check_banks();
        clear_accesses();
      end else begin
        check_step_ends();
        if (dut.capture_busy && dut.stream_error)
          capture_abandoned = 1'b1;
        if (dut.image_start)
          image_firing = dut.firing;
        check_banks();
      end
    end
    if (core_reset)
      power_armed = 1'b1;
    reset_before = core_reset;
    sequencer_busy_before = sequencer_busy && !core_reset;
    capture_busy_before = capture_busy && !core_reset;
    accumulate_busy_before = accumulate_busy && !core_reset;
    extract_busy_before = extract_busy && !core_reset;
    out_busy_before = out_busy && !core_reset;
  end

  function automatic void power_summary();
    if (power_cycles == 0)
      fail("power: no cycle was checked");
    $display("power checks: %0d cycles, %0d fills, %0d captured and %0d imaged firings, %0d extractions, %0d image outs",
             power_cycles, power_steps[STEP_FILL], power_steps[STEP_CAPTURE], power_steps[STEP_IMAGING],
             power_steps[STEP_EXTRACT], power_steps[STEP_OUT]);
    $display("power violations: enable %0d, inputs %0d, count %0d, reset enable %0d, gate idle %0d, gate reset %0d",
             power_violations[RULE_ENABLE], power_violations[RULE_INPUTS], power_violations[RULE_COUNT],
             power_violations[RULE_RESET_ENABLE], power_violations[RULE_GATE_IDLE], power_violations[RULE_GATE_RESET]);
  endfunction
`endif

  // APB master
  // Outside an access the master drives the inverse of the last pwrite and pwdata, so that nothing
  // in the slave may take the bus after the access that it belongs to has ended.
  bit apb_lock = 1'b0;
  bit apb_aborted;
  int apb_wait_states;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    while (apb_lock || !presetn)
      @(posedge pclk);
    apb_lock = 1'b1;
    apb_aborted = 1'b0;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    apb_wait_states = 0;
    read_data = '0;
    error = 1'b0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        apb_aborted = 1'b1;
        break;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      apb_wait_states++;
      if (apb_wait_states == 400) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        break;
      end
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= ~write;
    pwdata <= ~data;
    apb_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("PSLVERR on write to 0x%03h", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error)
      fail($sformatf("PSLVERR on read of 0x%03h", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  // Repeats an access until the bridge no longer sees the core in reset.
  task automatic access_until_ready(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    output logic [31:0] read_data, output int refused);
    logic error;
    refused = 0;
    forever begin
      apb_access(write, address, data, read_data, error);
      if (!error)
        break;
      if (read_data !== 32'd0)
        fail($sformatf("refused access returned PRDATA 0x%08h", read_data));
      refused++;
      if (refused == 100) begin
        fail("bridge still refuses accesses");
        break;
      end
    end
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic power_up();
    logic [31:0] data;
    int refused;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (20) @(posedge clk);
    #0.31;
    presetn = 1'b1;
    rst_n = 1'b1;
    access_until_ready(1'b0, ADDR_ID, 32'd0, data, refused);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h", data));
  endtask

  // Geometry programming
  task automatic write_geometry();
    reg_write(ADDR_ELEM_X0, {16'd0, reg_elem_x0});
    reg_write(ADDR_ELEM_PITCH, {16'd0, reg_elem_pitch});
    reg_write(ADDR_PROBE_Z, {16'd0, reg_probe_z});
    reg_write(ADDR_SLOW_WATER, {16'd0, reg_slow_water});
    reg_write(ADDR_SLOW_PART, {16'd0, reg_slow_part});
    reg_write(ADDR_SURF_GATE, {7'd0, reg_surf_gate_end, 7'd0, reg_surf_gate_start});
    reg_write(ADDR_FLAW_GATE, {7'd0, reg_flaw_gate_end, 7'd0, reg_flaw_gate_start});
    reg_write(ADDR_SURF_WINDOW, {13'd0, reg_track_win, 2'd0, reg_surf_row_max, 2'd0, reg_surf_row_min});
    reg_write(ADDR_D_MIN, {16'd0, reg_d_min});
  endtask

  // Values that no run images with, written and read back during a frame
  task automatic write_other_geometry();
    reg_elem_x0 = reg_elem_x0 + 16'h0300;
    reg_elem_pitch = reg_elem_pitch + 16'h0080;
    reg_probe_z = reg_probe_z - 16'h0200;
    reg_slow_water = reg_slow_water + 16'h0400;
    reg_slow_part = reg_slow_part + 16'h0400;
    reg_d_min = 16'h0C00;
    reg_surf_gate_start = 9'd200;
    reg_surf_gate_end = 9'd300;
    reg_flaw_gate_start = 9'd300;
    reg_flaw_gate_end = 9'd400;
    reg_surf_row_min = 6'd30;
    reg_surf_row_max = 6'd40;
    reg_track_win = 3'd5;
    write_geometry();
    check_geometry();
  endtask

  task automatic check_geometry();
    reg_expect(ADDR_ELEM_X0, {16'd0, reg_elem_x0}, "ELEM_X0");
    reg_expect(ADDR_ELEM_PITCH, {16'd0, reg_elem_pitch}, "ELEM_PITCH");
    reg_expect(ADDR_PROBE_Z, {16'd0, reg_probe_z}, "PROBE_Z");
    reg_expect(ADDR_SLOW_WATER, {16'd0, reg_slow_water}, "SLOW_WATER");
    reg_expect(ADDR_SLOW_PART, {16'd0, reg_slow_part}, "SLOW_PART");
    reg_expect(ADDR_SURF_GATE, {7'd0, reg_surf_gate_end, 7'd0, reg_surf_gate_start}, "SURF_GATE");
    reg_expect(ADDR_FLAW_GATE, {7'd0, reg_flaw_gate_end, 7'd0, reg_flaw_gate_start}, "FLAW_GATE");
    reg_expect(ADDR_SURF_WINDOW, {13'd0, reg_track_win, 2'd0, reg_surf_row_max, 2'd0, reg_surf_row_min},
               "SURF_WINDOW");
    reg_expect(ADDR_D_MIN, {16'd0, reg_d_min}, "D_MIN");
  endtask

  // Model of the frame. It runs in an always block, because Verilator compiles initial blocks
  // without optimisation and the model would take several times longer there.
  event model_request;
  bit model_ready = 1'b0;
  int model_knot [17];
  real worst_delay_error;
  real worst_reference;
  int worst_pair;
  int delay_pairs;
  int delay_misses;

  always @(model_request) begin
    model_geometry(reg_elem_x0, reg_elem_pitch, reg_probe_z, reg_slow_water, reg_slow_part, reg_d_min,
                   reg_surf_gate_start, reg_surf_gate_end, reg_flaw_gate_start, reg_flaw_gate_end,
                   reg_surf_row_min, reg_surf_row_max, reg_track_win);
    /*verilator unroll_disable*/
    for (int q = 0; q < 2 * FIRINGS * CHANNELS * SAMPLES; q++)
      model_sample(q >> 17, (q >> 13) & 15, (q >> 9) & 15, q & 511, samples[(q >> 13) & 15][(q >> 9) & 15][q & 511]);
    model_frame();
    /*verilator unroll_disable*/
    for (int k = 0; k < 17; k++)
      model_knot[k] = model_knot_y(k);
    model_ready = 1'b1;
  end

  task automatic run_model();
    model_ready = 1'b0;
    ->model_request;
    wait (model_ready);
  endtask

  event scene_request;
  bit scene_ready = 1'b0;

  always @(scene_request) begin
    generate_samples();
    scene_ready = 1'b1;
  end

  task automatic build_scene();
    scene_ready = 1'b0;
    ->scene_request;
    wait (scene_ready);
    $display("scene: surface z %0.2f + %0.4f x, elements %0.2f to %0.2f, probe z %0.2f, latest echo %0.1f samples",
             surface_z0, surface_slope, element_x(0), element_x(15), probe_depth(), latest_echo);
    if (latest_echo > 505.0)
      fail($sformatf("an echo at %0.1f samples falls outside the A-scan", latest_echo));
  endtask

  // The model's image and knots become the expectation for a frame (1 for the first image).
  task automatic expect_model(input int frame);
    /*verilator unroll_disable*/
    for (int i = 0; i < PIXELS; i++)
      expected_image[frame - 1][i] = model_flaw_pixel(i % 64, i / 64);
    /*verilator unroll_disable*/
    for (int k = 0; k < 17; k++)
      expected_knot[frame - 1][k] = model_knot[k];
    expect_image = 1'b1;
  endtask

  task automatic check_knots(input int frame);
    logic [31:0] data;
    real worst;
    real offset;
    worst = 0.0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 17; k++) begin
      reg_read(ADDR_KNOT + 12'(4 * k), data);
      if (data !== 32'(expected_knot[frame - 1][k]))
        fail($sformatf("KNOT_%0d reads 0x%08h, model 0x%08h", k, data, 32'(expected_knot[frame - 1][k])));
      offset = real'(expected_knot[frame - 1][k]) / 256.0 - surface_depth(4.0 * real'(k));
      if (offset < 0.0)
        offset = -offset;
      if (offset > worst)
        worst = offset;
    end
    $display("knots checked against the model, worst distance from the generated surface %0.3f rows", worst);
    if (worst > 1.25)
      fail($sformatf("model knots lie %0.3f rows from the generated surface", worst));
  endtask

  // The model's refracted delays against a brute-force minimum of the flight time over the model's
  // own spline, in real arithmetic. The part leg uses the solver's quadratic below D_MIN. Six
  // Newton steps do not reach the minimum for every pair of a rough extracted surface, so the
  // figure is reported and only a gross miss of two samples fails.
  event delay_check_request;
  bit delay_check_ready = 1'b0;

  function automatic real flight_time(input real xe, input real xn, input real zn, input real x, input real low);
    real zs;
    real d1;
    real d2;
    zs = spline_depth(x);
    d1 = $sqrt((x - xe) * (x - xe) + (zs - probe_depth()) * (zs - probe_depth()));
    d2 = $sqrt((xn - x) * (xn - x) + (zn - zs) * (zn - zs));
    if (d2 < low)
      d2 = (d2 * d2 + low * low) / (2.0 * low);
    return water_slowness() * d1 + part_slowness() * d2;
  endfunction

  always @(delay_check_request) begin
    real low;
    real xe;
    real xn;
    real zn;
    real best;
    real best_x;
    real value;
    real left;
    real right;
    real reference;
    real difference;
    low = real'(reg_d_min) / 256.0;
    low = low < 0.5 ? 0.5 : (low > 16.0 ? 16.0 : low);
    worst_delay_error = 0.0;
    delay_pairs = 0;
    delay_misses = 0;
    /*verilator unroll_disable*/
    for (int pair = 0; pair < 4096; pair++) begin
      int i;
      int k;
      int e;
      i = pair % 16;
      k = (pair / 16) % 16;
      e = pair / 256;
      xe = element_x(e);
      xn = 4.0 * real'(i);
      zn = 4.0 * real'(k);
      if (zn < real'(model_knot[i]) / 256.0) begin
        reference = water_slowness() * $sqrt((xn - xe) * (xn - xe) + (zn - probe_depth()) * (zn - probe_depth()));
      end else begin
        best = 1.0e30;
        best_x = 0.0;
        /*verilator unroll_disable*/
        for (int step = 0; step <= 512; step++) begin
          value = flight_time(xe, xn, zn, real'(step) / 8.0, low);
          if (value < best) begin
            best = value;
            best_x = real'(step) / 8.0;
          end
        end
        left = best_x - 0.125;
        right = best_x + 0.125;
        /*verilator unroll_disable*/
        for (int step = 0; step < 40; step++) begin
          if (flight_time(xe, xn, zn, left + (right - left) / 3.0, low)
              < flight_time(xe, xn, zn, right - (right - left) / 3.0, low))
            right = right - (right - left) / 3.0;
          else
            left = left + (right - left) / 3.0;
        end
        value = flight_time(xe, xn, zn, (left + right) / 2.0, low);
        reference = value < best ? value : best;
        delay_pairs++;
      end
      difference = real'(model_delay(1'b1, i, k, e)) - 16.0 * reference;
      if (difference < 0.0)
        difference = -difference;
      if (difference > 0.75)
        delay_misses++;
      if (difference > worst_delay_error) begin
        worst_delay_error = difference;
        worst_pair = pair;
        worst_reference = reference;
      end
    end
    delay_check_ready = 1'b1;
  end

  task automatic check_delays();
    delay_check_ready = 1'b0;
    ->delay_check_request;
    wait (delay_check_ready);
    $display("model delays: worst %0.3f sixteenths of a sample from the brute-force minimum, %0d of %0d refracted pairs above 0.75",
             worst_delay_error, delay_misses, delay_pairs);
    $display("worst pair: node (%0d, %0d), element %0d, model %0d, reference %0.3f", worst_pair % 16,
             (worst_pair / 16) % 16, worst_pair / 256, model_delay(1'b1, worst_pair % 16, (worst_pair / 16) % 16,
             worst_pair / 256), 16.0 * worst_reference);
    if (worst_delay_error > 32.0)
      fail("model refracted delays miss the brute-force minimum by more than two samples");
  endtask

  // Interrupts and waits
  task automatic wait_irq(input int timeout_cycles);
    int waited;
    waited = 0;
    while (irq !== 1'b1 && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (irq !== 1'b1)
      fail("irq did not rise");
  endtask

  task automatic clear_irq(input logic [31:0] bits);
    reg_write(ADDR_IRQ_STATUS, bits);
    repeat (6) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq still high after IRQ_STATUS was cleared");
  endtask

  task automatic wait_images(input int count, input int timeout_cycles);
    int waited;
    waited = 0;
    while (images_done < count && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (images_done < count)
      fail($sformatf("only %0d of %0d images arrived", images_done, count));
  endtask

  task automatic wait_beats(input int position);
    int waited;
    waited = 0;
    while (source_position < position && waited < FRAME_LIMIT) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Waits until the engine has taken the source's next marker. Ready must stay 1 from its first
  // cycle on, and every beat up to the marker is taken.
  task automatic wait_hunt(input int position, input string what);
    int waited;
    waited = 0;
    while ((hunt_arm || hunt_watch) && waited < FRAME_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    $display("hunt %s: %0d beats taken up to the marker from firing %0d beat %0d, ready low in %0d cycles", what,
             hunt_beats, position / BEATS, position % BEATS, hunt_ready_low);
    if (hunt_arm || hunt_watch)
      fail($sformatf("the engine never took the marker %s", what));
    else if (hunt_beats != FRAME_BEATS - position + 1 || hunt_ready_low != 0)
      fail($sformatf("hunt %s took %0d beats with ready low in %0d cycles, expected %0d beats at full rate", what,
                     hunt_beats, hunt_ready_low, FRAME_BEATS - position + 1));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      repeat (20) @(posedge pclk);
      reg_read(ADDR_STATUS, status);
      tries++;
    end while (status[0] && tries < 100);
    if (status[0])
      fail("engine still busy");
  endtask

  task automatic prepare();
    build_scene();
    run_model();
    check_delays();
    power_up();
    write_geometry();
  endtask

  // STATUS polled alongside a frame
  bit poll_status = 1'b0;
  int phases_seen = 0;

  task automatic status_poller();
    logic [31:0] status;
    int last_phase;
    last_phase = 0;
    while (poll_status) begin
      reg_read(ADDR_STATUS, status);
      if (status[0]) begin
        if (status[3:1] < 1 || status[3:1] > 6)
          fail($sformatf("STATUS phase %0d while busy", status[3:1]));
        else if (int'(status[3:1]) < last_phase && !(last_phase == 6 && status[3:1] == 1))
          fail($sformatf("STATUS phase went from %0d to %0d", last_phase, status[3:1]));
        if (status[3:1] != 2 && status[3:1] != 5 && status[7:4] != 0)
          fail($sformatf("STATUS firing %0d in phase %0d", status[7:4], status[3:1]));
        phases_seen |= 1 << status[3:1];
        last_phase = int'(status[3:1]);
      end else if (status[7:1] != 0) begin
        fail($sformatf("STATUS 0x%03h while idle", status));
      end
      repeat (30) @(posedge pclk);
    end
  endtask

  // Runs

  // Two frames back to back at full stream rate on the flat surface. The flaw-pass geometry is
  // rewritten during the first frame and must take effect only in the second.
  task automatic test_workload();
    logic [31:0] frame_cycles;
    logic [31:0] turnaround;
    logic [31:0] data;
    longint port_frame;
    longint port_gap;
    longint imaging_tail;
    flat_scene();
    build_scene();
    run_model();
    check_delays();
    power_up();
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT after reset");
    reg_expect(ADDR_FRAME_CYCLES, 32'd0, "FRAME_CYCLES after reset");
    reg_expect(ADDR_SLOW_WATER, 32'h0000_2000, "SLOW_WATER after reset");
    reg_expect(ADDR_SURF_WINDOW, 32'h0003_3F00, "SURF_WINDOW after reset");
    reg_write(12'h100, 32'hFFFF_FFFF);
    reg_expect(12'h100, 32'd0, "unmapped offset");
    reg_write(ADDR_ID, 32'd0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    write_geometry();
    check_geometry();
    reg_write(ADDR_IRQ_ENABLE, 32'h7);
    reg_expect(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
    expect_model(1);
    source_enable = 1'b1;
    poll_status = 1'b1;
    fork
      status_poller();
    join_none
    reg_write(ADDR_CTRL, 32'h3);
    reg_expect(ADDR_CTRL, 32'h2, "CTRL while running");

    // Other values in every geometry register from the last surface firing of the first frame to
    // its third flaw firing, across every phase that reads the working set
    wait_beats((FIRINGS - 1) * BEATS + 100);
    write_other_geometry();
    wait_beats((FIRINGS + 2) * BEATS + 100);

    // Second geometry, with D_MIN at 16 pixels so that many pairs take the quadratic part leg
    flat_scene();
    reg_slow_part = 16'h1C00;
    reg_d_min = 16'h1000;
    reg_flaw_gate_start = 9'd140;
    reg_flaw_gate_end = 9'd500;
    write_geometry();
    check_geometry();
    run_model();
    expect_model(2);

    wait_images(1, FRAME_LIMIT);
    wait_irq(2000);
    poll_status = 1'b0;
    reg_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after frame 1");
    clear_irq(32'h1);
    reg_write(ADDR_CTRL, 32'h0);
    if ((phases_seen & 32'h7E) != 32'h7E)
      fail($sformatf("STATUS polling saw phases 0x%02h of 0x7e", phases_seen));
    check_knots(1);
    wait_images(2, FRAME_LIMIT);
    wait_irq(2000);
    reg_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after frame 2");
    clear_irq(32'h1);
    wait_idle();
    reg_expect(ADDR_FRAME_COUNT, 32'd2, "FRAME_COUNT");
    reg_expect(ADDR_STREAM_ERRS, 32'd0, "STREAM_ERRS");
    reg_expect(ADDR_ECC_SINGLE, 32'd0, "ECC_SINGLE");
    reg_expect(ADDR_ECC_DOUBLE, 32'd0, "ECC_DOUBLE");
    check_knots(2);

    // Figures
    reg_read(ADDR_FRAME_CYCLES, frame_cycles);
    reg_read(ADDR_TURNAROUND, turnaround);
    if (frames_started < 2) begin
      fail("the second frame never started, so there is no frame_cycles figure");
    end else begin
      port_frame = frame_first_beat[1] - frame_first_beat[0];
      port_gap = first_flaw_beat[1] - last_surface_beat[1];
      imaging_tail = port_gap - longint'(turnaround) - FIRING_WRITE_CYCLES;
      $display("frame: %0d cycles between first beats, FRAME_CYCLES %0d", port_frame, frame_cycles);
      $display("turnaround: %0d cycles from the last surface beat to the first flaw beat, TURNAROUND %0d, %0d cycles from the last beat to the image start",
               port_gap, turnaround, imaging_tail);
      if (longint'(frame_cycles) != port_frame)
        fail("FRAME_CYCLES differs from the port measure");
      if (first_flaw_beat[0] - last_surface_beat[0] != port_gap)
        fail("the two frames differ in their surface turnaround at the ports");
      if (turnaround == 0 || imaging_tail < 12 || imaging_tail > 20)
        fail("TURNAROUND does not agree with the port measure");
      $display("FIGURE frame_cycles %0d", port_frame);
      $display("FIGURE turnaround_cycles %0d", turnaround);
      if (port_frame > 1_800_000)
        fail("frame_cycles above 1,800,000");
      if (turnaround > 28000)
        fail("turnaround above 28,000 cycles");
    end
    $display("image out: %0d and %0d cycles from first to last beat", image_last_cycle[0] - image_first_cycle[0],
             image_last_cycle[1] - image_first_cycle[1]);
    if (image_last_cycle[0] - image_first_cycle[0] != PIXELS - 1 || image_stall_cycles != 0)
      fail("image out did not run at one beat a cycle");

    // No third frame
    wait_clk(3000);
    if (frames_started != 2)
      fail("a third frame started after CONTINUOUS was cleared");
    reg_read(ADDR_STATUS, data);
    if (data != 32'd0)
      fail($sformatf("STATUS 0x%08h after the last frame", data));
  endtask

  // Core reset in mid-firing and in mid-access, and the first access after it. The source keeps its
  // place, so the next frame hunts for the marker of the source's next frame. A stray ascan_tlast
  // in firing 2 abandons that frame, and with CONTINUOUS set the engine starts again at once,
  // drops the rest of the source's frame and images the one after, on a 7 degree slope.
  task automatic test_reset_core();
    logic [31:0] read_data;
    logic error;
    int refused;
    int resume_position;
    int waited;
    longint first_ready;
    longint irq_delay;
    sloped_scene(0.12278, 24.3);
    prepare();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    source_enable = 1'b1;
    reg_write(ADDR_CTRL, 32'h1);
    wait_beats(BEATS + 700);

    fork
      apb_access(1'b0, ADDR_SLOW_WATER, 32'd0, read_data, error);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #0.77;
        rst_n = 1'b0;
      end
    join
    if (error && read_data !== 32'd0)
      fail($sformatf("access cut by the core reset returned PRDATA 0x%08h", read_data));
    if (!error && read_data !== {16'd0, reg_slow_water})
      fail($sformatf("access completed across the core reset with 0x%08h", read_data));
    $display("read in flight at the core reset: PSLVERR %0b", error);
    repeat (4) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq high during core reset");
    apb_access(1'b0, ADDR_ID, 32'd0, read_data, error);
    if (!error || read_data !== 32'd0)
      fail($sformatf("read during core reset: PSLVERR %0b PRDATA 0x%08h", error, read_data));
    if (apb_wait_states > 1)
      fail($sformatf("access during core reset took %0d wait states", apb_wait_states));
    apb_access(1'b1, ADDR_SLOW_PART, 32'h1234, read_data, error);
    if (!error)
      fail("write during core reset completed without PSLVERR");
    repeat (20) @(posedge clk);
    if (ascan_tready !== 1'b0 || image_tvalid !== 1'b0)
      fail("stream ports active during core reset");

    // An access in the first cycle after the reset ends
    #0.13;
    rst_n = 1'b1;
    access_until_ready(1'b1, ADDR_IRQ_ENABLE, 32'h1, read_data, refused);
    $display("first access after the core reset: %0d refused", refused);
    if (refused > 3)
      fail("bridge refused accesses for more than three pclk cycles after the core reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE written first after the core reset");
    reg_expect(ADDR_SLOW_WATER, 32'h0000_2000, "SLOW_WATER after the core reset");
    reg_expect(ADDR_SLOW_PART, 32'h0000_0800, "SLOW_PART after the core reset");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after the core reset");
    reg_expect(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT after the core reset");
    reg_expect(ADDR_KNOT + 12'h14, 32'd0, "KNOT_5 after the core reset");
    wait_clk(200);
    if (ascan_tready !== 1'b0)
      fail("ascan_tready high with no frame started");

    $display("source held at firing %0d beat %0d across the core reset", source_position / BEATS,
             source_position % BEATS);

    // After the reset the engine drops beats up to the source's next marker
    write_geometry();
    reg_write(ADDR_IRQ_ENABLE, 32'h3);
    extra_tlast_frame = source_frame + 1;
    extra_tlast_position = 2 * BEATS + 1000;
    resume_position = source_position;
    hunt_arm = 1'b1;
    reg_write(ADDR_CTRL, 32'h3);
    wait_hunt(resume_position, "after the core reset");
    first_ready = hunt_first_ready;

    // The stray tlast abandons the frame, and nothing else may before it
    waited = 0;
    while (irq !== 1'b1 && waited < FRAME_LIMIT && (extra_tlast_cycle < 0 || cycle - extra_tlast_cycle <= 40)) begin
      @(posedge clk);
      waited++;
    end
    if (irq === 1'b1 && extra_tlast_cycle < 0)
      fail("frame abandoned before the stray tlast was taken");
    else if (irq !== 1'b1)
      fail("irq not raised within 40 cycles of the stray tlast");
    irq_delay = cycle - extra_tlast_cycle;
    resume_position = source_position;
    hunt_arm = 1'b1;
    reg_expect(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after the stray tlast");
    clear_irq(32'h2);
    reg_expect(ADDR_STREAM_ERRS, 32'd1, "STREAM_ERRS after the stray tlast");
    reg_expect(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT after the abandoned frame");
    reg_read(ADDR_STATUS, read_data);
    if (read_data[0] !== 1'b1 || read_data[3:1] > 3'd2 || read_data[7:4] !== 4'd0)
      fail($sformatf("STATUS 0x%03h after the abandoned frame, expected the next frame in phase 1 or 2",
                     read_data));

    // The engine starts again by itself and drops the rest of the source's frame
    expect_model(1);
    wait_hunt(resume_position, "after the abandoned frame");
    $display("stray tlast at cycle %0d, irq %0d cycles later, ascan_tready 0 from 2 cycles after it for %0d cycles",
             extra_tlast_cycle, irq_delay, stop_cycles);
    if (stop_cycles < 0)
      fail("ascan_tready never rose again after the stray tlast");
    else if (stop_cycles < 100)
      fail($sformatf("ascan_tready low for only %0d cycles from the second after the stray tlast", stop_cycles));
    reg_expect(ADDR_FRAME_CYCLES, 32'(hunt_first_ready - first_ready), "FRAME_CYCLES of the abandoned frame");
    reg_write(ADDR_CTRL, 32'h0);

    // That frame completes with the model's image, and no frame follows
    wait_images(1, FRAME_LIMIT);
    wait_irq(2000);
    reg_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after the frame");
    clear_irq(32'h1);
    reg_expect(ADDR_FRAME_COUNT, 32'd1, "FRAME_COUNT");
    check_knots(1);
    reg_expect(ADDR_STREAM_ERRS, 32'd1, "STREAM_ERRS after the frame");
    reg_write(ADDR_STREAM_ERRS, 32'h5A5A);
    reg_expect(ADDR_STREAM_ERRS, 32'd0, "STREAM_ERRS after a clearing write");

    // A frame that followed would take its first beats after the water fill
    resume_position = source_position;
    wait_idle();
    wait_clk(6000);
    if (images_done != 1 || source_position != resume_position)
      fail($sformatf("%0d images and %0d more beats taken after CONTINUOUS was cleared", images_done,
                     source_position - resume_position));
  endtask

  // APB reset in mid-access during a frame on a 0.2 slope, with elements beyond both image edges,
  // and a START while busy.
  task automatic test_reset_apb();
    logic [31:0] read_data;
    logic error;
    logic [15:0] new_part;
    sloped_scene(0.2, 30.3);
    reg_elem_x0 = 16'hF400;
    reg_elem_pitch = 16'h0600;
    reg_track_win = 3'd1;
    prepare();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    expect_model(1);
    source_enable = 1'b1;
    reg_write(ADDR_CTRL, 32'h1);
    wait_beats(5 * BEATS + 300);

    new_part = reg_slow_part + 16'h0100;
    fork
      apb_access(1'b1, ADDR_SLOW_PART, {16'd0, new_part}, read_data, error);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #1.1;
        presetn = 1'b0;
      end
    join
    if (!apb_aborted)
      fail("the write completed before the APB reset");
    repeat (4) @(posedge pclk);
    repeat (4) begin
      @(posedge pclk);
      if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'd0 || irq !== 1'b0)
        fail("APB outputs not idle during APB reset");
    end

    // An access in the first cycle after the reset ends
    #1.3;
    presetn = 1'b1;
    apb_access(1'b0, ADDR_ID, 32'd0, read_data, error);
    if (error || read_data !== ID_VALUE)
      fail($sformatf("first access after the APB reset: PSLVERR %0b PRDATA 0x%08h", error, read_data));
    $display("first access after the APB reset: %0d wait states", apb_wait_states);
    reg_read(ADDR_SLOW_PART, read_data);
    if (read_data !== {16'd0, reg_slow_part} && read_data !== {16'd0, new_part})
      fail($sformatf("SLOW_PART reads 0x%08h after a write cut by the APB reset", read_data));
    $display("write cut by the APB reset: %s", read_data == {16'd0, new_part} ? "performed" : "dropped");
    reg_expect(ADDR_ELEM_X0, {16'd0, reg_elem_x0}, "ELEM_X0 after the APB reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after the APB reset");
    reg_expect(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT during the frame");
    reg_read(ADDR_STATUS, read_data);
    if (read_data[0] !== 1'b1)
      fail("frame no longer running after the APB reset");

    // START while busy is ignored, and the frame completes
    reg_write(ADDR_CTRL, 32'h1);
    wait_images(1, FRAME_LIMIT);
    wait_irq(2000);
    reg_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after the frame");
    clear_irq(32'h1);
    reg_expect(ADDR_FRAME_COUNT, 32'd1, "FRAME_COUNT");
    check_knots(1);
    wait_clk(2000);
    if (frames_started != 1)
      fail("START while busy started another frame");
  endtask

  // Stops the source in front of the beat that carries sample n + 1 of bank g, arms the injection
  // and lets the beat go. Its first write is word (channel 4g, sample n).
  task automatic inject_at(input int pass, input int firing, input int bank, input int sample,
                           input logic [31:0] inject);
    pause_position = (pass * FIRINGS + firing) * BEATS + 4 * (sample + 1) + bank;
    wait (source_pause);
    wait_clk(40);
    reg_write(ADDR_ECC_INJECT, inject);
    reg_expect(ADDR_ECC_INJECT, inject, "ECC_INJECT armed");
    pause_position = -1;
    source_pause = 1'b0;
    wait_clk(40);
    reg_expect(ADDR_ECC_INJECT, inject & 32'h7FFF_FFFF, "ECC_INJECT after the injected write");
  endtask

  // A 0.3 slope under stream back-pressure (ascan_tvalid gaps, image_tready 1, 1, 0 then random),
  // with single-bit errors in the surface pass and double-bit errors in the flaw pass. Every third
  // firing also gets an idle cycle in front of its last beat, where ready falls one beat early.
  // Injected errors of the backpressure run, one per firing: pass, firing, bank, bit a and bit b
  // (-1 for a single bit). Every bank gets data-bit and check-bit errors, and every check bit is
  // flipped alone in the surface pass and in a pair in the flaw pass. The pair 33 and 34 in bank 2
  // has the syndrome 0000110, one bit away from the column of check bit 2.
  localparam int INJECTIONS = 20;
  localparam int INJECTION_TABLE [INJECTIONS][5] = '{
    '{0, 1, 0, 32, -1}, '{0, 2, 2, 33, -1}, '{0, 3, 1, 5, -1}, '{0, 4, 1, 36, -1},
    '{0, 5, 3, 38, -1}, '{0, 6, 0, 20, -1}, '{0, 7, 2, 34, -1}, '{0, 8, 3, 0, -1},
    '{0, 9, 2, 11, -1}, '{0, 10, 0, 35, -1}, '{0, 11, 3, 37, -1}, '{0, 12, 1, 31, -1},
    '{1, 8, 3, 9, -1}, '{1, 9, 2, 3, 20}, '{1, 10, 2, 33, 34}, '{1, 11, 0, 32, 33},
    '{1, 12, 1, 37, 38}, '{1, 13, 3, 35, 36}, '{1, 14, 0, 34, -1}, '{1, 15, 1, 33, -1}
  };

  // The sample of an injection is the echo in the bank's first channel, of the surface in the
  // surface pass and of the first flaw in the flaw pass.
  function automatic int injection_sample(input int index);
    int firing;
    int channel;
    firing = INJECTION_TABLE[index][1];
    channel = 4 * INJECTION_TABLE[index][2];
    if (INJECTION_TABLE[index][0] == 0)
      return int'(surface_time[firing][channel]);
    return int'(flaw_time[firing][channel][0]);
  endfunction

  function automatic logic [31:0] injection_register(input int index);
    logic [31:0] value;
    value = 32'h8000_0000 | (32'(INJECTION_TABLE[index][2]) << 20) | 32'(INJECTION_TABLE[index][3]);
    if (INJECTION_TABLE[index][4] >= 0)
      value = value | 32'h0001_0000 | (32'(INJECTION_TABLE[index][4]) << 8);
    return value;
  endfunction

  function automatic logic [38:0] injection_flips(input int index);
    logic [38:0] mask;
    mask = 39'h1 << INJECTION_TABLE[index][3];
    if (INJECTION_TABLE[index][4] >= 0)
      mask = mask | (39'h1 << INJECTION_TABLE[index][4]);
    return mask;
  endfunction

  task automatic test_backpressure();
    logic [31:0] data;
    sloped_scene(0.3, 28.3);
    reg_elem_x0 = 16'h0000;
    reg_elem_pitch = 16'h0580;
    reg_track_win = 3'd1;
    build_scene();
    clear_injections();
    for (int j = 0; j < INJECTIONS; j++)
      add_injection(INJECTION_TABLE[j][0], INJECTION_TABLE[j][1], INJECTION_TABLE[j][2], injection_sample(j),
                    injection_flips(j));
    run_model();
    check_delays();
    $display("model: %0d corrected and %0d double-error reads", single_reads[0] + single_reads[1],
             double_reads[0] + double_reads[1]);
    for (int j = 0; j < INJECTIONS; j++)
      if (injection_reads[j] == 0)
        fail($sformatf("injected word %0d (firing %0d of pass %0d, bank %0d, sample %0d) is never read", j,
                       INJECTION_TABLE[j][1], INJECTION_TABLE[j][0], INJECTION_TABLE[j][2], injection_sample(j)));
    power_up();
    write_geometry();
    reg_write(ADDR_IRQ_ENABLE, 32'h5);
    gap_percent = 30;
    last_gap_period = 3;
    ready_mode = 2;
    expect_model(1);
    source_enable = 1'b1;
    reg_write(ADDR_CTRL, 32'h1);
    for (int j = 0; j < INJECTIONS; j++)
      inject_at(INJECTION_TABLE[j][0], INJECTION_TABLE[j][1], INJECTION_TABLE[j][2], injection_sample(j),
                injection_register(j));
    wait_irq(FRAME_LIMIT);

    // Every read of a flipped word sets the bit again, so clear it once firing 13 is imaged.
    wait_beats((FIRINGS + 14) * BEATS + 1);
    reg_read(ADDR_IRQ_STATUS, data);
    if (data !== 32'h4)
      fail($sformatf("IRQ_STATUS 0x%08h after double-error reads", data));
    clear_irq(32'h4);
    wait_images(1, FRAME_LIMIT);
    wait_irq(2000);
    reg_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after the frame");
    clear_irq(32'h1);
    reg_expect(ADDR_FRAME_COUNT, 32'd1, "FRAME_COUNT");
    check_knots(1);
    reg_expect(ADDR_ECC_SINGLE, 32'(single_reads[0] + single_reads[1]), "ECC_SINGLE");
    reg_expect(ADDR_ECC_DOUBLE, 32'(double_reads[0] + double_reads[1]), "ECC_DOUBLE");
    reg_write(ADDR_ECC_SINGLE, 32'd0);
    reg_write(ADDR_ECC_DOUBLE, 32'd1);
    reg_expect(ADDR_ECC_SINGLE, 32'd0, "ECC_SINGLE after a clearing write");
    reg_expect(ADDR_ECC_DOUBLE, 32'd0, "ECC_DOUBLE after a clearing write");
    reg_expect(ADDR_STREAM_ERRS, 32'd0, "STREAM_ERRS");
    $display("%0d firings with an idle cycle in front of beat 2047, ascan_tready 1, 0, 1 from that cycle in %0d",
             last_gaps, ready_dips);
    if (last_gaps != 11 || ready_dips != 11)
      fail($sformatf("%0d firings with an idle cycle in front of beat 2047 and %0d with ready 1, 0, 1, expected 11",
                     last_gaps, ready_dips));
    $display("image out: %0d cycles from first to last beat, %0d cycles with the sink ready and no beat",
             image_last_cycle[0] - image_first_cycle[0], image_stall_cycles);
    if (image_stall_cycles != 0)
      fail("image_tvalid was low while the sink was ready");
  endtask

  // Register accesses with the clock ratio turned round: the core runs slower than pclk, so the
  // bridge waits several of its own cycles for each acknowledge. Accesses follow each other at
  // once or after gaps that bring some of them to the bridge just as the acknowledge falls, and
  // APB resets cut reads and writes in flight.
  task automatic test_handshake();
    logic [31:0] read_data;
    logic [15:0] value;
    logic [15:0] old_value;
    logic [15:0] cut_value;
    logic error;
    power_up();
    reg_expect(ADDR_ID, ID_VALUE, "ID");

    // Writes and reads back to back
    for (int i = 0; i < 6; i++) begin
      value = 16'h1357 + 16'(i * 16'h2468);
      reg_write(ADDR_SLOW_PART, {16'd0, value});
      reg_write(ADDR_D_MIN, {16'd0, ~value});
      reg_expect(ADDR_SLOW_PART, {16'd0, value}, "SLOW_PART written just before");
      reg_expect(ADDR_D_MIN, {16'd0, ~value}, "D_MIN written just before");
      reg_expect(ADDR_ID, ID_VALUE, "ID between geometry reads");
    end

    // Accesses after gaps of 0 to 13 pclk cycles
    for (int gap = 0; gap < 14; gap++) begin
      value = 16'(gap * 16'h0B05);
      reg_write(ADDR_PROBE_Z, {16'd0, value});
      repeat (gap) @(posedge pclk);
      reg_expect(ADDR_PROBE_Z, {16'd0, value}, $sformatf("PROBE_Z read %0d cycles after its write", gap));
      repeat (gap) @(posedge pclk);
      reg_expect(ADDR_SURF_WINDOW, 32'h0003_3F00, $sformatf("SURF_WINDOW read %0d cycles after a read", gap));
    end

    // Accesses after a long idle time, with the acknowledge long low. The request takes at most
    // three clk edges to cross, the register file one to sample it and one to acknowledge, the
    // acknowledge three pclk edges and pready one more, so 5 x 8 + 4 x 5 ns or 12 wait states.
    for (int i = 0; i < 4; i++) begin
      repeat (16 + i) @(posedge pclk);
      apb_access(i[0], ADDR_D_MIN, 32'h0000_0150, read_data, error);
      if (error || apb_wait_states > 12)
        fail($sformatf("access after an idle time took %0d wait states, PSLVERR %0b", apb_wait_states, error));
    end

    // Reads cut by an APB reset leave the register alone
    for (int cut_index = 0; cut_index < 2; cut_index++) begin
      old_value = 16'h0C30 + 16'(cut_index);
      reg_write(ADDR_SLOW_PART, {16'd0, old_value});
      repeat (20) @(posedge pclk);
      fork
        apb_access(1'b0, ADDR_SLOW_PART, 32'd0, read_data, error);
        begin
          @(posedge pclk);
          @(posedge pclk);
          #(cut_index == 0 ? 1.1 : 4.1);
          presetn = 1'b0;
        end
      join
      repeat (10) @(posedge pclk);
      #1.3;
      presetn = 1'b1;
      reg_expect(ADDR_SLOW_PART, {16'd0, old_value}, "SLOW_PART after a read of it cut by the APB reset");
    end

    // Writes cut by an APB reset one and four ns after the request is issued
    for (int cut_index = 0; cut_index < 2; cut_index++) begin
      old_value = 16'h0A50 + 16'(cut_index);
      cut_value = 16'h5A0F + 16'(cut_index);
      reg_write(ADDR_SLOW_PART, {16'd0, old_value});
      repeat (20) @(posedge pclk);
      fork
        apb_access(1'b1, ADDR_SLOW_PART, {16'd0, cut_value}, read_data, error);
        begin
          @(posedge pclk);
          @(posedge pclk);
          #(cut_index == 0 ? 1.1 : 4.1);
          presetn = 1'b0;
        end
      join
      if (!apb_aborted)
        fail("the write completed before the APB reset");
      repeat (10) @(posedge pclk);
      #1.3;
      presetn = 1'b1;
      apb_access(1'b0, ADDR_SLOW_PART, 32'd0, read_data, error);
      if (error || (read_data !== {16'd0, old_value} && read_data !== {16'd0, cut_value}))
        fail($sformatf("SLOW_PART reads 0x%08h after a write of 0x%04h cut by the APB reset, 0x%04h before it",
                       read_data, cut_value, old_value));
      $display("write cut by the APB reset %0d: %s, first access after it took %0d wait states", cut_index,
               read_data == {16'd0, cut_value} ? "performed" : "dropped", apb_wait_states);
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID after the APB resets");
  endtask

`include "tb/tfm_tb_cause.svh"

  // Watchdog, in simulated time: two frames take about 1.2 ms
  initial begin
    #(3_000_000.0);
    fail("watchdog expired");
    finish_run();
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "backpressure": test_backpressure();
      "handshake": test_handshake();
      "stream_cause": test_stream_cause();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
