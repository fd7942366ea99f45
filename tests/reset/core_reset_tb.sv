// Core reset during surface extraction, checked at the ports against a clean frame
`timescale 1ns/1fs

module core_reset_tb;

  import tfm_scene_pkg::*;
  import tfm_model_pkg::*;
  import tfm_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h54464D02;
  localparam int BEATS = 2048;
  localparam int SURFACE_BEATS = FIRINGS * BEATS;
  localparam int FRAME_BEATS = 2 * SURFACE_BEATS;
  localparam int PIXELS = 4096;
  localparam int KNOTS = 17;
  localparam int FRAME_LIMIT = 1_400_000;

  // Sweep of reset offsets, in clk cycles after the last surface-pass beat
  localparam int OFFSETS = 20;
  localparam int SWEEP_LEAD = 200;
  localparam int POLL_SPAN = 40_000;

  // The pin must stay low for 8 pclk cycles (40 ns), so the hold is counted in time, not cycles.
  localparam real RESET_HOLD_NS = 44.0;

  // Clocks
  real period_ns = 0.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.889;
    period_ns = period;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // The clk edges lie on whole or half picoseconds and the pclk edges 0.2 ps off them, so the
  // two never meet at 889 or 800 ps.
  initial begin
    #1.3712;
    forever begin
      pclk = ~pclk;
      #2.5;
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
  logic image_tready = 1'b1;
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

  tfm_engine #(
    .LANES(2),
    .REVISION(2)
  ) dut (
    .*,
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_apb_in(1'b0)
  );

  // Errors
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR at %t: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Port monitor
  // The A-scan source shares rst_n, as a capture block on the core reset would: it drops
  // tvalid in reset and offers the marked beat 0 of a new frame once the reset is released.
  // The image sink is always ready. Both sides and the frame's port events are kept in one block
  // so that their order within a cycle is fixed.
  longint cycle = 0;
  int reset_age = 0;
  int source_position = 0;
  int frames_seen = 0;
  bit anchor_taken = 1'b0;
  longint frame_first = -1;
  longint frame_anchor = -1;
  longint frame_flaw = -1;
  longint frame_image = -1;
  bit image_open = 1'b0;
  int image_count = 0;
  int images_done = 0;
  bit recording = 1'b0;
  bit model_ready = 1'b0;
  int image_mismatches = 0;
  logic [33:0] reference_image [PIXELS];
  bit irq_quiet = 1'b0;
  int sweep_offset = -1;

  function automatic logic [33:0] expected_beat(input int index);
    return {index == 0, index % 64 == 63, model_flaw_pixel(index % 64, index / 64)};
  endfunction

  always @(posedge clk) begin
    logic [33:0] beat;
    cycle <= cycle + 1;
    reset_age = rst_n ? 0 : reset_age + 1;

    // Streams stopped once the reset has acted
    if (reset_age >= 4 && ascan_tready)
      fail("ascan_tready 1 during core reset");
    if (reset_age >= 4 && image_tvalid)
      fail("image_tvalid 1 during core reset");

    // A-scan beats
    if (ascan_tvalid && ascan_tready) begin
      if (source_position == 0) begin
        frames_seen++;
        frame_first = cycle;
        anchor_taken = 1'b0;
      end
      if (source_position == SURFACE_BEATS - 1) begin
        frame_anchor = cycle;
        anchor_taken = 1'b1;
      end
      if (source_position == SURFACE_BEATS) begin
        frame_flaw = cycle;
        image_open = 1'b1;
        image_count = 0;
      end
      source_position = (source_position + 1) % FRAME_BEATS;
    end

    // Image beats, only after the frame's own flaw pass has begun
    if (image_tvalid && image_tready) begin
      beat = {image_tuser, image_tlast, image_tdata};
      if (!image_open) begin
        fail($sformatf("image beat 0x%09h outside a frame's image out", beat));
      end else begin
        if (image_count == 0)
          frame_image = cycle;
        if (recording) begin
          reference_image[image_count] = beat;
          if (model_ready && beat !== expected_beat(image_count)) begin
            image_mismatches++;
            if (image_mismatches <= 3)
              fail($sformatf("reference beat %0d is 0x%09h, model 0x%09h", image_count, beat,
                             expected_beat(image_count)));
          end
        end else if (beat !== reference_image[image_count]) begin
          image_mismatches++;
          if (image_mismatches <= 3)
            $display("offset %0d: beat %0d is 0x%09h, reference 0x%09h", sweep_offset, image_count, beat,
                     reference_image[image_count]);
        end
        image_count++;
        if (image_count == PIXELS) begin
          image_open = 1'b0;
          irq_quiet = 1'b0;
          images_done++;
        end
      end
    end

    // Source
    if (!rst_n) begin
      source_position = 0;
      image_open = 1'b0;
      ascan_tvalid <= 1'b0;
    end else if (!ascan_tvalid || ascan_tready) begin
      ascan_tvalid <= 1'b1;
      ascan_tdata <= beat_data((source_position / BEATS) % FIRINGS, source_position % BEATS);
      ascan_tlast <= (source_position % BEATS) == BEATS - 1;
      ascan_tuser <= source_position == 0;
    end
  end

  // No interrupt from a core reset until the new frame has sent its image
  always @(posedge pclk) begin
    if (irq_quiet && irq)
      fail("irq between the core reset and the end of the next frame's image");
  end

  // APB master
  longint apb_performed;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);

    // Performed on the fourth clk edge after this pclk edge, or on the fifth
    apb_performed = cycle + 3;
    waits = 0;
    while (!pready && waits < 400) begin
      @(posedge pclk);
      waits++;
    end
    if (!pready)
      fail($sformatf("APB access to 0x%03h never completed", address));
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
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

  // Repeats an access that the bridge refuses while it still sees the core in reset
  task automatic access_until_ready(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    output logic [31:0] read_data, output int refused);
    logic error;
    refused = 0;
    forever begin
      apb_access(write, address, data, read_data, error);
      if (!error)
        break;
      refused++;
      if (refused == 20) begin
        fail("bridge still refuses accesses after the core reset");
        break;
      end
    end
  endtask

  task automatic program_registers();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_ELEM_X0, {16'd0, reg_elem_x0});
    reg_write(REG_ELEM_PITCH, {16'd0, reg_elem_pitch});
    reg_write(REG_PROBE_Z, {16'd0, reg_probe_z});
    reg_write(REG_SLOW_WATER, {16'd0, reg_slow_water});
    reg_write(REG_SLOW_PART, {16'd0, reg_slow_part});
    reg_write(REG_SURF_GATE, {7'd0, reg_surf_gate_end, 7'd0, reg_surf_gate_start});
    reg_write(REG_FLAW_GATE, {7'd0, reg_flaw_gate_end, 7'd0, reg_flaw_gate_start});
    reg_write(REG_SURF_WINDOW, {13'd0, reg_track_win, 2'd0, reg_surf_row_max, 2'd0, reg_surf_row_min});
    reg_write(REG_D_MIN, {16'd0, reg_d_min});
  endtask

  // Waits
  task automatic wait_clk_until(input longint edge_index);
    do
      @(posedge clk);
    while (cycle < edge_index);
  endtask

  task automatic wait_frame(input int count, input string what);
    int waited;
    waited = 0;
    while (frames_seen < count && waited < FRAME_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (frames_seen < count)
      fail($sformatf("%s never took its first A-scan beat", what));
  endtask

  task automatic wait_anchor(input string what);
    int waited;
    waited = 0;
    while (!anchor_taken && waited < FRAME_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!anchor_taken)
      fail($sformatf("%s never took its last surface-pass beat", what));
  endtask

  task automatic wait_images(input int count, input string what);
    int waited;
    waited = 0;
    while (images_done < count && waited < FRAME_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (images_done < count)
      fail($sformatf("%s never completed its image", what));
  endtask

  // Figures of a frame
  typedef struct {
    longint surface_cycles;
    longint flaw_cycles;
    longint image_cycles;
    logic [31:0] irq_status;
    logic [31:0] frame_count;
    logic [31:0] frame_cycles;
    logic [31:0] turnaround;
    logic [31:0] knot [KNOTS];
  } figures_t;

  figures_t reference;

  // The frame's image is out. The next frame follows at once (CONTINUOUS), and its first beat
  // loads FRAME_CYCLES with this frame's length. The knots and TURNAROUND stay this frame's
  // until that next frame reaches its own phase 3.
  task automatic collect_figures(input int images, input int next_frame, input string what,
                                 output figures_t figures);
    logic [31:0] status;
    int waited;
    wait_images(images, what);
    figures.surface_cycles = frame_anchor - frame_first;
    figures.flaw_cycles = frame_flaw - frame_first;
    figures.image_cycles = frame_image - frame_first;
    waited = 0;
    while (irq !== 1'b1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (irq !== 1'b1)
      fail($sformatf("irq did not rise at the end of %s", what));
    wait_frame(next_frame, "the frame after it");
    reg_read(REG_IRQ_STATUS, figures.irq_status);
    reg_write(REG_IRQ_STATUS, 32'h7);
    repeat (6) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq still high after IRQ_STATUS was cleared");
    reg_read(REG_FRAME_COUNT, figures.frame_count);
    reg_read(REG_FRAME_CYCLES, figures.frame_cycles);
    reg_read(REG_TURNAROUND, figures.turnaround);
    for (int k = 0; k < KNOTS; k++)
      reg_read(REG_KNOT_0 + 12'(4 * k), figures.knot[k]);
    reg_read(REG_STATUS, status);
    if (status[3:1] != 3'd2)
      fail($sformatf("STATUS 0x%03h after reading the figures, expected phase 2 of the next frame", status));
  endtask

  function automatic string compare_figures(input figures_t figures);
    string report;
    report = "";
    if (figures.flaw_cycles != reference.flaw_cycles)
      report = {report, $sformatf(" first flaw beat +%0d (reference +%0d),", figures.flaw_cycles,
                                  reference.flaw_cycles)};
    if (figures.image_cycles != reference.image_cycles)
      report = {report, $sformatf(" first image beat +%0d (reference +%0d),", figures.image_cycles,
                                  reference.image_cycles)};
    if (figures.surface_cycles != reference.surface_cycles)
      report = {report, $sformatf(" last surface beat +%0d (reference +%0d),", figures.surface_cycles,
                                  reference.surface_cycles)};
    if (figures.irq_status !== reference.irq_status)
      report = {report, $sformatf(" IRQ_STATUS 0x%0h (reference 0x%0h),", figures.irq_status, reference.irq_status)};
    if (figures.frame_count !== reference.frame_count)
      report = {report, $sformatf(" FRAME_COUNT %0d (reference %0d),", figures.frame_count, reference.frame_count)};
    if (figures.frame_cycles !== reference.frame_cycles)
      report = {report, $sformatf(" FRAME_CYCLES %0d (reference %0d),", figures.frame_cycles,
                                  reference.frame_cycles)};
    if (figures.turnaround !== reference.turnaround)
      report = {report, $sformatf(" TURNAROUND %0d (reference %0d),", figures.turnaround, reference.turnaround)};
    for (int k = 0; k < KNOTS; k++)
      if (figures.knot[k] !== reference.knot[k])
        report = {report, $sformatf(" KNOT_%0d 0x%04h (reference 0x%04h),", k, figures.knot[k][15:0],
                                    reference.knot[k][15:0])};
    return report;
  endfunction

  // Model of the reference frame
  event model_request;
  bit model_done = 1'b0;
  int model_knot [KNOTS];

  always @(model_request) begin
    model_geometry(reg_elem_x0, reg_elem_pitch, reg_probe_z, reg_slow_water, reg_slow_part, reg_d_min,
                   reg_surf_gate_start, reg_surf_gate_end, reg_flaw_gate_start, reg_flaw_gate_end,
                   reg_surf_row_min, reg_surf_row_max, reg_track_win);
    /*verilator unroll_disable*/
    for (int q = 0; q < 2 * FIRINGS * CHANNELS * SAMPLES; q++)
      model_sample(q >> 17, (q >> 13) & 15, (q >> 9) & 15, q & 511, samples[(q >> 13) & 15][(q >> 9) & 15][q & 511]);
    model_frame();
    for (int k = 0; k < KNOTS; k++)
      model_knot[k] = model_knot_y(k);
    model_done = 1'b1;
  end

  event scene_request;
  bit scene_done = 1'b0;

  always @(scene_request) begin
    generate_samples();
    scene_done = 1'b1;
  end

  // Phase 3 of the reference frame, from STATUS reads, in clk cycles after its anchor
  longint phase2_last = -1;
  longint phase3_first = -1;
  longint phase3_last = -1;
  longint phase4_first = -1;

  task automatic find_phase_three(input longint anchor);
    logic [31:0] status;
    longint performed;
    int reads;
    reads = 0;
    while (cycle < anchor + POLL_SPAN && phase4_first < 0) begin
      reg_read(REG_STATUS, status);
      performed = apb_performed - anchor;
      reads++;
      case (status[3:1])
        3'd2: phase2_last = performed;
        3'd3: begin
          if (phase3_first < 0)
            phase3_first = performed;
          phase3_last = performed;
        end
        3'd4: phase4_first = performed;
        default: fail($sformatf("STATUS 0x%03h at anchor + %0d", status, performed));
      endcase
    end
    $display("phase 3 from %0d STATUS reads: begins after anchor + %0d, seen from + %0d to + %0d, over before + %0d",
             reads, phase2_last, phase3_first, phase3_last, phase4_first);
  endtask

  // Runs
  logic [31:0] read_data;
  int refused;
  int sweep_first;
  int hold_cycles;
  int offsets_failed;
  figures_t figures;
  string report;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    wait (period_ns > 0.0);
    $display("core reset in phase 3, clk period %0.3f ns", period_ns);
    hold_cycles = int'($ceil(RESET_HOLD_NS / period_ns));

    // Scene on a slope, tracked with a window of one row
    sloped_scene(0.17, 27.0);
    reg_track_win = 3'd1;
    ->scene_request;
    wait (scene_done);
    $display("scene: surface z %0.2f + %0.4f x, rows %0d to %0d searched, latest echo %0.1f samples", surface_z0,
             surface_slope, reg_surf_row_min, reg_surf_row_max, latest_echo);
    if (latest_echo > 505.0)
      fail($sformatf("an echo at %0.1f samples falls outside the A-scan", latest_echo));
    ->model_request;
    wait (model_done);
    model_ready = 1'b1;

    // Power-up, both resets released between edges
    repeat (60) @(posedge clk);
    #(0.31 * period_ns);
    presetn = 1'b1;
    rst_n = 1'b1;
    access_until_ready(1'b0, REG_ID, 32'd0, read_data, refused);
    if (read_data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h", read_data));

    // Reference frame, followed at once by the first frame to be reset
    program_registers();
    recording = 1'b1;
    reg_write(REG_CTRL, 32'h3);
    wait_frame(1, "the reference frame");
    wait_anchor("the reference frame");
    find_phase_three(frame_anchor);
    collect_figures(1, 2, "the reference frame", reference);
    recording = 1'b0;
    $display("reference: last surface beat +%0d, first flaw beat +%0d, first image beat +%0d cycles after the first beat",
             reference.surface_cycles, reference.flaw_cycles, reference.image_cycles);
    $display("reference: FRAME_CYCLES %0d, TURNAROUND %0d, FRAME_COUNT %0d, IRQ_STATUS 0x%0h", reference.frame_cycles,
             reference.turnaround, reference.frame_count, reference.irq_status);
    for (int k = 0; k < KNOTS; k++)
      if (reference.knot[k] !== 32'(model_knot[k]))
        fail($sformatf("reference KNOT_%0d reads 0x%08h, model 0x%08h", k, reference.knot[k], 32'(model_knot[k])));
    $display("reference: knots and %0d image beats compared with the model, %0d differ", PIXELS, image_mismatches);
    if (reference.frame_count !== 32'd1 || reference.irq_status !== 32'h1 || reference.frame_cycles == 32'd0
        || reference.turnaround == 32'd0)
      fail("reference frame figures are not those of one complete frame");

    // Sweep range, well inside the extraction that opens phase 3. Extraction takes most of the
    // phase with a track window of 1, so the range must end within its first half.
    if (phase3_first < 0 || phase2_last < 0 || phase4_first < 0 || phase2_last >= phase3_first) begin
      fail("phase 3 of the reference frame was not found");
      finish_run();
    end
    sweep_first = int'(phase3_first) + SWEEP_LEAD;
    if (sweep_first + OFFSETS - 1 >= phase2_last + (phase3_last - phase3_first) / 2) begin
      fail($sformatf("phase 3 is too short for the sweep, seen for only %0d cycles", phase3_last - phase3_first));
      finish_run();
    end
    $display("sweep: rst_n falls %0d to %0d cycles after the last surface beat, %0d to %0d after phase 3 was first seen",
             sweep_first, sweep_first + OFFSETS - 1, SWEEP_LEAD, SWEEP_LEAD + OFFSETS - 1);

    offsets_failed = 0;
    for (int index = 0; index < OFFSETS; index++) begin
      int offset;
      int errors_before;
      offset = sweep_first + index;
      sweep_offset = offset;
      errors_before = errors;

      // The frame to be reset must match the reference up to its anchor
      wait_anchor($sformatf("frame %0d", frames_seen));
      if (frame_anchor - frame_first != reference.surface_cycles)
        fail($sformatf("last surface beat +%0d, reference +%0d", frame_anchor - frame_first,
                       reference.surface_cycles));
      wait_clk_until(frame_anchor + offset - 120);
      reg_read(REG_STATUS, read_data);
      if (read_data[3:1] != 3'd3)
        fail($sformatf("STATUS 0x%03h shortly before the reset, expected phase 3", read_data));

      // Core reset, asserted and released between clk edges
      wait_clk_until(frame_anchor + offset);
      if (irq !== 1'b0)
        fail("irq high before the core reset");
      #(0.3 * period_ns);
      rst_n = 1'b0;
      irq_quiet = 1'b1;
      repeat (hold_cycles) @(posedge clk);
      #(0.45 * period_ns);
      rst_n = 1'b1;

      // New frame on the same A-scans
      access_until_ready(1'b0, REG_ID, 32'd0, read_data, refused);
      if (refused > 3)
        fail($sformatf("%0d accesses refused after the core reset", refused));
      program_registers();
      image_mismatches = 0;
      reg_write(REG_CTRL, 32'h3);
      wait_frame(frames_seen + 1, "the frame after the reset");
      collect_figures(images_done + 1, frames_seen + 1, "the frame after the reset", figures);
      report = compare_figures(figures);
      if (image_mismatches != 0)
        report = {report, $sformatf(" %0d image beats differ,", image_mismatches)};
      if (report != "")
        fail($sformatf("offset %0d:%s", offset, report.substr(0, report.len() - 2)));
      if (errors != errors_before)
        offsets_failed++;
      $display("offset %0d (%0d after phase 3 was first seen): %s", offset, offset - phase3_first,
               errors == errors_before ? "PASS" : "FAIL");
    end

    $display("summary: %0d offsets from %0d to %0d, %0d passed, %0d failed", OFFSETS, sweep_first,
             sweep_first + OFFSETS - 1, OFFSETS - offsets_failed, offsets_failed);
    finish_run();
  end

  // Watchdog, in simulated time: each offset runs about 1.75 million cycles
  initial begin
    wait (period_ns > 0.0);
    #(real'(OFFSETS + 3) * 2.0e6 * period_ns);
    fail("watchdog expired");
    finish_run();
  end

endmodule
