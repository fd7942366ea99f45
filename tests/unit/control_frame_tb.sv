// Unit bench of frame_control against units that answer with random busy times
`timescale 1ps/1ps

module control_frame_tb;
  import tfm_pkg::*;

  localparam int LANES = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   seed = 1;

  initial begin
    forever begin
      #444 clk = 1'b1;
      #445 clk = 1'b0;
    end
  end

  logic             start_request = 1'b0;
  logic             continuous = 1'b0;
  logic             frame_start;
  logic             frame_done;
  logic [2:0]       phase;
  logic [3:0]       firing;
  logic             pass;
  logic             refract_mode;
  logic             water_start;
  logic             refill_start;
  logic             capture_start;
  logic             capture_marked;
  logic             image_start;
  logic             extract_start;
  logic             out_start;
  logic             sequencer_busy = 1'b0;
  logic             capture_busy = 1'b0;
  logic             first_beat = 1'b0;
  logic             capture_error = 1'b0;
  logic             accumulate_busy = 1'b0;
  logic             last_write = 1'b0;
  logic [LANES-1:0] lane_busy = '0;
  logic             extract_busy = 1'b0;
  logic             spline_busy = 1'b0;
  logic             out_busy = 1'b0;
  logic             solver_enable;
  logic             capture_enable;
  logic             accumulate_enable;
  logic [LANES-1:0] lane_enable;
  logic             extract_enable;
  logic             spline_enable;
  logic [31:0]      frame_cycles;
  logic [31:0]      turnaround_cycles;

  frame_control #(.LANES(LANES)) dut (
    .clk                   (clk),
    .rst                   (rst),
    .start_request         (start_request),
    .continuous            (continuous),
    .frame_start           (frame_start),
    .frame_done            (frame_done),
    .phase                 (phase),
    .firing                (firing),
    .pass                  (pass),
    .refract_mode          (refract_mode),
    .water_start           (water_start),
    .refill_start          (refill_start),
    .capture_start         (capture_start),
    .capture_marked        (capture_marked),
    .image_start           (image_start),
    .extract_start         (extract_start),
    .out_start             (out_start),
    .sequencer_busy        (sequencer_busy),
    .capture_busy          (capture_busy),
    .capture_first_beat    (first_beat),
    .capture_error         (capture_error),
    .accumulate_busy       (accumulate_busy),
    .accumulate_last_write (last_write),
    .lane_busy             (lane_busy),
    .extract_busy          (extract_busy),
    .spline_busy           (spline_busy),
    .out_busy              (out_busy),
    .solver_enable         (solver_enable),
    .capture_enable        (capture_enable),
    .accumulate_enable     (accumulate_enable),
    .lane_enable           (lane_enable),
    .extract_enable        (extract_enable),
    .spline_enable         (spline_enable),
    .frame_cycles          (frame_cycles),
    .turnaround_cycles     (turnaround_cycles)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 30) begin
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Unit stand-ins: busy rises on the edge that samples start and stays for a random time
  int sequencer_left = 0;
  int capture_left = 0;
  int accumulate_left = 0;
  int extract_left = 0;
  int spline_left = 0;
  int out_left = 0;
  int last_write_cycle = 0;
  int first_beat_cycle = 0;
  int expected_turnaround = -1;

  // A capture error is placed on one capture step, pass and firing, and pulses while busy is
  // still high in the next cycle, as the capture's does. With error_lead busy stays high for at
  // least that many more cycles after the error.
  int error_pass = -1;
  int error_firing = -1;
  int error_at = 0;
  int error_lead = 0;

  function automatic int span(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  always @(posedge clk) begin
    first_beat <= 1'b0;
    last_write <= 1'b0;
    capture_error <= 1'b0;
    if (rst) begin
      sequencer_busy <= 1'b0;
      capture_busy <= 1'b0;
      accumulate_busy <= 1'b0;
      lane_busy <= '0;
      extract_busy <= 1'b0;
      spline_busy <= 1'b0;
      out_busy <= 1'b0;
      sequencer_left = 0;
      capture_left = 0;
      accumulate_left = 0;
      extract_left = 0;
      spline_left = 0;
      out_left = 0;
    end
    else begin
      if (water_start || refill_start) begin
        sequencer_left = span(1, 40);
      end
      else if (sequencer_left > 0) begin
        sequencer_left--;
      end
      sequencer_busy <= sequencer_left > 0;

      if (capture_start) begin
        capture_left = span(3, 30);
        error_at = 0;
        if (int'(pass) == error_pass && int'(firing) == error_firing) begin
          error_at = span(2, capture_left - 1) + error_lead;
          capture_left += error_lead;
          error_pass = -1;
          error_firing = -1;
        end
      end
      else if (capture_left > 0) begin
        capture_left--;
        if (error_at > 0 && capture_left == error_at) begin
          capture_error <= 1'b1;
        end
        if (capture_left == 1) begin
          first_beat <= 1'b1;
          first_beat_cycle = cycle + 1;
          if (phase == PHASE_FLAW && firing == 4'd0) begin
            expected_turnaround = first_beat_cycle - last_write_cycle;
          end
        end
      end
      capture_busy <= capture_left > 0;

      if (image_start) begin
        accumulate_left = span(3, 30);
      end
      else if (accumulate_left > 0) begin
        accumulate_left--;
        if (accumulate_left == 2) begin
          last_write <= 1'b1;
          last_write_cycle = cycle + 1;
        end
      end
      accumulate_busy <= accumulate_left > 0;
      lane_busy <= {LANES{accumulate_left > 1}};

      if (extract_start) begin
        extract_left = span(2, 20);
      end
      else if (extract_left > 0) begin
        extract_left--;
        if (extract_left == 1) begin
          spline_left = span(2, 20);
        end
      end
      else if (spline_left > 0) begin
        spline_left--;
      end
      extract_busy <= extract_left > 0;
      spline_busy <= spline_left > 0;

      if (out_start) begin
        out_left = span(1, 30);
      end
      else if (out_left > 0) begin
        out_left--;
      end
      out_busy <= out_left > 0;
    end
  end

  // Expected order of steps within a frame
  typedef enum int {
    STEP_WATER, STEP_CAPTURE_S, STEP_IMAGE_S, STEP_EXTRACT, STEP_REFILL, STEP_CAPTURE_F,
    STEP_IMAGE_F, STEP_OUT, STEP_END
  } step_t;

  step_t expected_step = STEP_END;
  int    expected_firing = 0;
  int    frames_done = 0;
  int    frames_started = 0;
  int    last_frame_start = -1;
  int    expected_frame_cycles = 0;
  logic  frame_start_seen = 1'b0;
  logic  check_frame_cycles = 1'b0;

  // An abandoned frame ends in the cycle after the capture's busy has fallen
  logic  abandoning = 1'b0;
  logic  abandon_continuous = 1'b0;
  int    abandon_busy_low = -1;
  int    abandons = 0;
  int    abandons_ended = 0;
  int    marked_starts = 0;

  task automatic expect_step(input step_t step, input string what);
    if (expected_step != step) begin
      fail($sformatf("%s while %s was expected", what, expected_step.name()));
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      frame_start_seen = 1'b0;
      check_frame_cycles = 1'b0;
      abandoning = 1'b0;
    end
    else begin
      // One pulse at a time, and every enable is start or busy
      if (int'(frame_start) + int'(water_start) + int'(refill_start) + int'(capture_start)
          + int'(image_start) + int'(extract_start) + int'(out_start) > 1
          && !(frame_start && frame_done)) begin
        fail("two start pulses in one cycle");
      end
      if (solver_enable !== (water_start | refill_start | sequencer_busy)) begin
        fail("solver enable");
      end
      if (capture_enable !== (capture_start | capture_busy)) begin
        fail("capture enable");
      end
      if (accumulate_enable !== (image_start | accumulate_busy)) begin
        fail("accumulate enable");
      end
      if (lane_enable !== ({LANES{image_start}} | lane_busy)) begin
        fail("lane enable");
      end
      if (extract_enable !== (extract_start | extract_busy)) begin
        fail("extract enable");
      end
      if (spline_enable !== (extract_start | extract_busy | spline_busy)) begin
        fail("spline enable");
      end

      if (frame_done) begin
        if (expected_step != STEP_END || out_busy) begin
          fail("frame done early");
        end
        frames_done++;
      end

      // Marked capture of the surface pass's first firing only
      if (capture_marked !== (capture_start && expected_step == STEP_CAPTURE_S && expected_firing == 0)) begin
        fail($sformatf("capture_marked %b with capture_start %b in pass %0d firing %0d", capture_marked,
                       capture_start, pass, firing));
      end
      if (capture_marked) begin
        marked_starts++;
      end

      // Abandon after a capture error
      if (capture_error) begin
        if (abandoning || !(expected_step == STEP_IMAGE_S || expected_step == STEP_IMAGE_F)) begin
          fail("capture error outside a capture step");
        end
        abandoning = 1'b1;
        abandon_busy_low = -1;
        abandons++;
      end
      if (abandoning) begin
        if (image_start || frame_done) begin
          fail("the abandoned frame went on");
        end
        if (abandon_busy_low >= 0) begin
          if (abandon_continuous && !(frame_start && phase == PHASE_WATER)) begin
            fail("no frame start in the cycle after the abandoned capture ended");
          end
          if (!abandon_continuous && (frame_start || phase != PHASE_IDLE)) begin
            fail("not idle in the cycle after the abandoned capture ended");
          end
          abandoning = 1'b0;
          abandons_ended++;
          expected_step = STEP_END;
        end
        else if (!capture_busy) begin
          abandon_busy_low = cycle;
          abandon_continuous = continuous;
          if (phase != PHASE_SURFACE && phase != PHASE_FLAW) begin
            fail("frame abandoned before the capture ended");
          end
        end
      end
      if (check_frame_cycles && frame_cycles !== 32'(expected_frame_cycles)) begin
        fail($sformatf("FRAME_CYCLES %0d, expected %0d", frame_cycles, expected_frame_cycles));
      end
      check_frame_cycles = frame_start && frame_start_seen;
      if (frame_start) begin
        if (frame_start_seen) begin
          expected_frame_cycles = cycle - last_frame_start;
        end
        frame_start_seen = 1'b1;
        last_frame_start = cycle;
        frames_started++;
        if (!(expected_step == STEP_END)) begin
          fail("frame start inside a frame");
        end
        if (phase != PHASE_WATER || firing != 0 || pass) begin
          fail("frame start outside the water fill");
        end
        expected_step = STEP_WATER;
      end
      if (water_start) begin
        expect_step(STEP_WATER, "water start");
        if (cycle != last_frame_start + 1) begin
          fail("water start not in the cycle after frame start");
        end
        if (sequencer_busy || phase != PHASE_WATER) begin
          fail("water start with the solver busy or in the wrong phase");
        end
        expected_step = STEP_CAPTURE_S;
        expected_firing = 0;
      end
      if (capture_start) begin
        if (capture_busy || accumulate_busy || sequencer_busy || extract_busy || spline_busy) begin
          fail("capture start while a unit is busy");
        end
        if (firing != 4'(expected_firing)) begin
          fail($sformatf("capture of firing %0d, expected %0d", firing, expected_firing));
        end
        if (expected_step == STEP_CAPTURE_S && phase == PHASE_SURFACE && !pass) begin
          expected_step = STEP_IMAGE_S;
        end
        else if (expected_step == STEP_CAPTURE_F && phase == PHASE_FLAW && pass) begin
          expected_step = STEP_IMAGE_F;
        end
        else begin
          fail("capture start out of order");
        end
      end
      if (image_start) begin
        if (capture_busy || accumulate_busy) begin
          fail("image start while capture or accumulate is busy");
        end
        if (firing != 4'(expected_firing)) begin
          fail($sformatf("imaging of firing %0d, expected %0d", firing, expected_firing));
        end
        if (expected_step == STEP_IMAGE_S && !pass) begin
          expected_step = (expected_firing == 15) ? STEP_EXTRACT : STEP_CAPTURE_S;
        end
        else if (expected_step == STEP_IMAGE_F && pass) begin
          expected_step = (expected_firing == 15) ? STEP_OUT : STEP_CAPTURE_F;
        end
        else begin
          fail("image start out of order");
        end
        expected_firing = (expected_firing + 1) % 16;
      end
      if (extract_start) begin
        expect_step(STEP_EXTRACT, "extract start");
        if (accumulate_busy || phase != PHASE_EXTRACT) begin
          fail("extract start too early");
        end
        expected_step = STEP_REFILL;
      end
      if (refill_start) begin
        expect_step(STEP_REFILL, "refill start");
        if (extract_busy || spline_busy || phase != PHASE_REFILL) begin
          fail("refill start before the spline is done");
        end
        expected_step = STEP_CAPTURE_F;
      end
      if (out_start) begin
        expect_step(STEP_OUT, "image out start");
        if (accumulate_busy || phase != PHASE_OUT) begin
          fail("image out start too early");
        end
        expected_step = STEP_END;
      end
    end
  end

  task automatic request_start();
    @(negedge clk);
    start_request = 1'b1;
    @(negedge clk);
    start_request = 1'b0;
  endtask

  task automatic wait_frames(input int count);
    int target;
    target = frames_done + count;
    while (frames_done < target) begin
      @(posedge clk);
      if (cycle > 2_000_000) begin
        fail("frames never finished");
        break;
      end
    end
  endtask

  // One frame with a capture error in the given pass and firing. In continuous mode the next frame
  // must start at once and complete, and CONTINUOUS is cleared once it has started.
  task automatic abandon_frame(input int error_pass_set, input int error_firing_set, input logic continuous_set);
    int prior_started;
    int prior_done;
    int prior_ended;
    int waited;
    prior_started = frames_started;
    prior_done = frames_done;
    prior_ended = abandons_ended;
    error_pass = error_pass_set;
    error_firing = error_firing_set;
    @(negedge clk);
    continuous = continuous_set;
    request_start();
    waited = 0;
    while (abandons_ended == prior_ended && waited < 100_000) begin
      @(posedge clk);
      waited++;
    end
    if (abandons_ended == prior_ended) begin
      fail($sformatf("frame with a capture error in pass %0d firing %0d never ended", error_pass_set,
                     error_firing_set));
    end
    @(negedge clk);
    continuous = 1'b0;
    if (continuous_set) begin
      if (frames_started != prior_started + 2) begin
        fail("no frame started after the abandoned frame");
      end
      else begin
        wait_frames(1);
      end
    end
    repeat (50) @(posedge clk);
    if (phase != PHASE_IDLE || frames_done != prior_done + int'(continuous_set)
        || frames_started != prior_started + 1 + int'(continuous_set)) begin
      fail($sformatf("after a capture error in pass %0d firing %0d: phase %0d, %0d frames done, %0d started",
                     error_pass_set, error_firing_set, phase, frames_done - prior_done,
                     frames_started - prior_started));
    end
  endtask

  // A frame with a capture error in the given pass and firing, and requests that meet its abandon.
  // START is held from the error to the cycle in which the abandon ends (start_mode 1), or pulsed
  // in the last cycle of capture busy (2), in the cycle after the error (3) or in the cycle in
  // which the abandon ends, with capture busy already 0 (4). CONTINUOUS goes from
  // continuous_error to continuous_end in the cycle after the error (change_at 0), in the last
  // cycle of capture busy (1) or in the cycle in which the abandon ends (2).
  task automatic abandon_meets(input string name, input int error_pass_set, input int error_firing_set,
                               input int start_mode, input logic continuous_error,
                               input logic continuous_end, input int change_at);
    int   prior_started;
    int   prior_done;
    int   prior_abandons;
    int   waited;
    int   step;
    logic last_busy;
    logic ending;
    prior_started = frames_started;
    prior_done = frames_done;
    prior_abandons = abandons;
    error_pass = error_pass_set;
    error_firing = error_firing_set;
    @(negedge clk);
    continuous = continuous_error;
    request_start();

    waited = 0;
    while (!capture_error && waited < 100_000) begin
      @(negedge clk);
      waited++;
    end
    if (!capture_error) begin
      fail($sformatf("%s: no capture error", name));
      return;
    end

    // From the error cycle (step 0) to the cycle in which the abandon ends
    step = 0;
    forever begin
      last_busy = capture_busy && capture_left == 1;
      ending = !capture_busy;
      start_request = (start_mode == 1) || (start_mode == 2 && last_busy) || (start_mode == 3 && step == 1)
                      || (start_mode == 4 && ending);
      if ((change_at == 0 && step == 1) || (change_at == 1 && last_busy) || (change_at == 2 && ending)) begin
        continuous = continuous_end;
      end
      @(negedge clk);
      step++;
      if (ending) begin
        break;
      end
      if (phase == PHASE_IDLE || frame_start) begin
        fail($sformatf("%s: the abandon ended before capture busy fell", name));
        break;
      end
    end
    start_request = 1'b0;
    if (abandons != prior_abandons + 1) begin
      fail($sformatf("%s: %0d abandons", name, abandons - prior_abandons));
    end

    // The outcome is decided on the edge that ends the abandon
    if (continuous_end) begin
      continuous = 1'b0;
      if (!frame_start || phase != PHASE_WATER) begin
        fail($sformatf("%s: no frame start at once", name));
      end
      else begin
        wait_frames(1);
      end
    end
    else begin
      if (frame_start || phase != PHASE_IDLE) begin
        fail($sformatf("%s: not idle after the abandon", name));
      end
      repeat (20) @(negedge clk);
      if (phase != PHASE_IDLE || frames_started != prior_started + 1) begin
        fail($sformatf("%s: a frame started after the abandon", name));
      end
      if (start_mode != 0) begin
        @(negedge clk);
        start_request = 1'b1;
        @(negedge clk);
        start_request = 1'b0;
        if (!frame_start || phase != PHASE_WATER) begin
          fail($sformatf("%s: START after the abandon started no frame", name));
        end
        wait_frames(1);
      end
    end

    repeat (20) @(negedge clk);
    if (phase != PHASE_IDLE || frames_started != prior_started + 1 + int'(continuous_end || start_mode != 0)
        || frames_done != prior_done + int'(continuous_end || start_mode != 0)) begin
      fail($sformatf("%s: phase %0d, %0d frames started, %0d done", name, phase,
                     frames_started - prior_started, frames_done - prior_done));
    end
    $display("abandon with %s: %0d cycles from the error to the end, %0d frames started, %0d done",
             name, step, frames_started - prior_started, frames_done - prior_done);
  endtask

  initial begin
    #(200_000_000);
    $error("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    if (solver_enable !== 1'b1 || capture_enable !== 1'b1 || accumulate_enable !== 1'b1
        || lane_enable !== '1 || extract_enable !== 1'b1 || spline_enable !== 1'b1) begin
      fail("a clock gate closed during reset");
    end
    @(negedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);
    if (phase != PHASE_IDLE || frame_cycles != 0 || turnaround_cycles != 0) begin
      fail("not idle after reset");
    end

    // Single frame, then the figures
    request_start();
    wait_frames(1);
    @(posedge clk);
    if (phase != PHASE_IDLE) begin
      fail("not idle after a single frame");
    end
    if (turnaround_cycles !== 32'(expected_turnaround)) begin
      fail($sformatf("TURNAROUND %0d, expected %0d", turnaround_cycles, expected_turnaround));
    end

    // START while busy is ignored
    request_start();
    repeat (50) @(posedge clk);
    request_start();
    wait_frames(1);
    repeat (5) @(posedge clk);
    if (frames_started != 2 || phase != PHASE_IDLE) begin
      fail("START while busy was not ignored");
    end

    // Continuous frames back to back, then stop
    @(negedge clk);
    continuous = 1'b1;
    request_start();
    wait_frames(2);
    if (frame_cycles == 0) begin
      fail("no frame length in continuous mode");
    end
    repeat (100) @(posedge clk);
    @(negedge clk);
    continuous = 1'b0;
    wait_frames(1);
    repeat (50) @(posedge clk);
    if (phase != PHASE_IDLE) begin
      fail("frames went on after CONTINUOUS was cleared");
    end

    // Reset in mid-frame
    request_start();
    repeat (300) @(posedge clk);
    @(negedge clk);
    rst = 1'b1;
    expected_step = STEP_END;
    @(negedge clk);
    if (phase != PHASE_IDLE || pass || firing != 0 || !solver_enable || !capture_enable) begin
      fail("reset did not abort the frame");
    end
    @(negedge clk);
    rst = 1'b0;
    repeat (60) @(posedge clk);
    if (phase != PHASE_IDLE || frame_cycles != 0) begin
      fail("frame went on after reset");
    end
    request_start();
    wait_frames(1);

    // Abandoned frames, in the surface and in the flaw pass, with and without CONTINUOUS
    abandon_frame(0, 0, 1'b0);
    abandon_frame(1, 15, 1'b0);
    abandon_frame(0, 7, 1'b1);
    abandon_frame(1, 3, 1'b1);
    abandon_frame(0, 15, 1'b1);

    // START and CONTINUOUS while a frame is being abandoned
    error_lead = 3;
    abandon_meets("START held", 0, 4, 1, 1'b0, 1'b0, 0);
    abandon_meets("START in the last busy cycle", 1, 9, 2, 1'b0, 1'b0, 0);
    abandon_meets("START after the error", 0, 0, 3, 1'b0, 1'b0, 0);
    abandon_meets("START as the abandon ends", 1, 15, 4, 1'b0, 1'b0, 0);
    abandon_meets("CONTINUOUS cleared at once", 0, 11, 0, 1'b1, 1'b0, 0);
    abandon_meets("CONTINUOUS cleared in the last busy cycle", 1, 2, 0, 1'b1, 1'b0, 1);
    abandon_meets("CONTINUOUS cleared as the abandon ends", 0, 5, 0, 1'b1, 1'b0, 2);
    abandon_meets("CONTINUOUS set at once", 1, 6, 0, 1'b0, 1'b1, 0);
    abandon_meets("CONTINUOUS set in the last busy cycle", 0, 13, 0, 1'b0, 1'b1, 1);
    abandon_meets("CONTINUOUS set as the abandon ends", 1, 10, 0, 1'b0, 1'b1, 2);
    abandon_meets("START held with CONTINUOUS", 0, 8, 1, 1'b1, 1'b1, 0);
    error_lead = 0;
    if (marked_starts != frames_started) begin
      fail($sformatf("%0d marked captures in %0d frames", marked_starts, frames_started));
    end

    $display("frames started %0d, done %0d, abandoned %0d, last FRAME_CYCLES %0d, TURNAROUND %0d",
             frames_started, frames_done, abandons, frame_cycles, turnaround_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $error("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
