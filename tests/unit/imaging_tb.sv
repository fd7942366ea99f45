// Imaging datapath against the model, with four and with two lanes side by side
module imaging_tb;

  import secded_model_pkg::*;
  import imaging_model_pkg::*;

  // firings in order: surface pass, first and later firing, then the flaw pass
  localparam int STEPS = 4;
  localparam int STEP_PASS [STEPS] = '{0, 0, 1, 1};
  localparam int STEP_FIRING [STEPS] = '{0, 7, 0, 15};
  localparam logic [8:0] SURF_START = 9'd10;
  localparam logic [8:0] SURF_END = 9'd300;
  localparam logic [8:0] FLAW_START = 9'd150;
  localparam logic [8:0] FLAW_END = 9'd511;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // stimulus and expected results, shared by both configurations
  logic [255:0] delay_table [2][256];
  logic [38:0]  ascan [STEPS][4][2048];
  logic [31:0]  initial_image [4096];
  logic [31:0]  expected [STEPS][4096];
  int           expected_single [STEPS];
  int           expected_double [STEPS];
  int           injected_single;
  int           injected_double;
  bit           model_ready = 1'b0;
  bit           finished [2] = '{1'b0, 1'b0};
  int           failures = 0;

  function automatic logic [15:0] random_delay();
    int pick;
    pick = int'($urandom_range(99));
    if (pick < 85) begin
      return 16'($urandom_range(4800));
    end
    else if (pick < 95) begin
      return 16'($urandom);
    end
    else if (pick < 98) begin
      return 16'd0;
    end
    return 16'hFFFF;
  endfunction

  // stimulus
  task automatic build_stimulus();
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int node = 0; node < 256; node++) begin
        for (int e = 0; e < 16; e++) begin
          delay_table[table_index][node][16*e +: 16] = random_delay();
        end
      end
    end
    injected_single = 0;
    injected_double = 0;
    for (int step = 0; step < STEPS; step++) begin
      for (int c = 0; c < 16; c++) begin
        logic [15:0] samples [513];
        for (int n = 0; n < 512; n++) begin
          samples[n] = 16'($urandom);
        end
        samples[512] = 16'd0;
        for (int n = 0; n < 512; n++) begin
          logic [38:0] word;
          int pick;
          word = secded_word({samples[n + 1], samples[n]});
          pick = int'($urandom_range(999));
          if (pick < 10) begin
            int bit_a;
            bit_a = int'($urandom_range(38));
            word[bit_a] ^= 1'b1;
            injected_single++;
          end
          else if (pick < 15) begin
            int bit_a;
            int bit_b;
            bit_a = int'($urandom_range(38));
            bit_b = (bit_a + 1 + int'($urandom_range(37))) % 39;
            word[bit_a] ^= 1'b1;
            word[bit_b] ^= 1'b1;
            injected_double++;
          end
          ascan[step][c >> 2][512 * (c & 3) + n] = word;
        end
      end
    end
    for (int p = 0; p < 4096; p++) begin
      initial_image[p] = $urandom;
    end
  endtask

  // model
  task automatic run_model();
    logic [31:0]        image [4096];
    logic signed [19:0] sums [4096];
    image = initial_image;
    for (int step = 0; step < STEPS; step++) begin
      int pass;
      pass = STEP_PASS[step];
      firing_sums(delay_table[pass], ascan[step], STEP_FIRING[step],
                  pass ? int'(FLAW_START) : int'(SURF_START),
                  pass ? int'(FLAW_END) : int'(SURF_END),
                  sums, expected_single[step], expected_double[step]);
      accumulate(image, sums, STEP_FIRING[step] == 0);
      expected[step] = image;
      $display("model step %0d: pass %0d firing %0d, %0d corrected and %0d double-error reads",
               step, pass, STEP_FIRING[step], expected_single[step], expected_double[step]);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_stimulus();
    $display("stimulus: seed %0d, %0d single and %0d double flips in the A-scan words", seed,
             injected_single, injected_double);
    run_model();
    model_ready = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
  end

  // one datapath per lane count
  for (genvar config_index = 0; config_index < 2; config_index++) begin : g_config
    localparam int LANES = (config_index == 0) ? 4 : 2;
    localparam int CPP = 16 / LANES;

    logic             start = 1'b0;
    logic             abort = 1'b0;
    logic [3:0]       firing = 4'd0;
    logic             pass = 1'b0;
    logic             busy;
    logic             fetch_busy;
    logic             last_write;
    logic [LANES-1:0] sec_event;
    logic [LANES-1:0] ded_event;
    logic [3:0]       load_dbank_ce = '0;
    logic [3:0]       load_dbank_we = '0;
    logic [5:0]       load_dbank_addr = '0;
    logic [255:0]     load_dbank_wdata = '0;
    logic [3:0]       load_abank_ce = '0;
    logic [3:0]       load_abank_we = '0;
    logic [10:0]      load_abank_addr = '0;
    logic [38:0]      load_abank_wdata [4] = '{default: '0};
    logic [1:0]       load_ibank_ce = '0;
    logic [1:0]       load_ibank_we = '0;
    logic [7:0]       load_ibank_addr = '0;
    logic [255:0]     load_ibank_wdata = '0;
    logic [255:0]     ibank_read [2];
    int               idle_faults;
    int               image_reads;
    int               image_writes;

    imaging_harness #(.LANES(LANES)) u_harness (
      .clk              (clk),
      .rst              (rst || abort),
      .start            (start),
      .firing           (firing),
      .pass             (pass),
      .surf_gate_start  (SURF_START),
      .surf_gate_end    (SURF_END),
      .flaw_gate_start  (FLAW_START),
      .flaw_gate_end    (FLAW_END),
      .busy             (busy),
      .fetch_busy       (fetch_busy),
      .last_write       (last_write),
      .sec_event        (sec_event),
      .ded_event        (ded_event),
      .load_dbank_ce    (load_dbank_ce),
      .load_dbank_we    (load_dbank_we),
      .load_dbank_addr  (load_dbank_addr),
      .load_dbank_wdata (load_dbank_wdata),
      .load_abank_ce    (load_abank_ce),
      .load_abank_we    (load_abank_we),
      .load_abank_addr  (load_abank_addr),
      .load_abank_wdata (load_abank_wdata),
      .load_ibank_ce    (load_ibank_ce),
      .load_ibank_we    (load_ibank_we),
      .load_ibank_addr  (load_ibank_addr),
      .load_ibank_wdata (load_ibank_wdata),
      .ibank_read       (ibank_read),
      .idle_faults      (idle_faults),
      .image_reads      (image_reads),
      .image_writes     (image_writes)
    );

    task automatic fail(input string message);
      $display("FAIL lanes %0d: %s", LANES, message);
      failures++;
    endtask

    task automatic load_delays(input int table_index);
      for (int k = 0; k < 16; k++) begin
        for (int i = 0; i < 16; i++) begin
          @(negedge clk);
          load_dbank_ce = 4'(1 << node_bank(i, k));
          load_dbank_we = load_dbank_ce;
          load_dbank_addr = 6'(node_address(i, k));
          load_dbank_wdata = delay_table[table_index][16 * k + i];
        end
      end
      @(negedge clk);
      load_dbank_ce = '0;
      load_dbank_we = '0;
      load_dbank_addr = '0;
      load_dbank_wdata = '0;
    endtask

    task automatic load_ascan(input int step);
      for (int a = 0; a < 2048; a++) begin
        @(negedge clk);
        load_abank_ce = 4'hF;
        load_abank_we = 4'hF;
        load_abank_addr = 11'(a);
        for (int g = 0; g < 4; g++) begin
          load_abank_wdata[g] = ascan[step][g][a];
        end
      end
      @(negedge clk);
      load_abank_ce = '0;
      load_abank_we = '0;
      load_abank_addr = '0;
      load_abank_wdata = '{default: '0};
    endtask

    task automatic load_image();
      for (int b = 0; b < 2; b++) begin
        for (int a = 0; a < 256; a++) begin
          @(negedge clk);
          load_ibank_ce = 2'(1 << b);
          load_ibank_we = load_ibank_ce;
          load_ibank_addr = 8'(a);
          for (int s = 0; s < 8; s++) begin
            load_ibank_wdata[32*s +: 32] = initial_image[64 * (32 * b + a / 8) + 8 * (a % 8) + s];
          end
        end
      end
      @(negedge clk);
      load_ibank_ce = '0;
      load_ibank_we = '0;
      load_ibank_addr = '0;
      load_ibank_wdata = '0;
    endtask

    task automatic check_image(input int step);
      int errors;
      errors = 0;
      for (int b = 0; b < 2; b++) begin
        for (int a = 0; a <= 256; a++) begin
          @(negedge clk);
          if (a > 0) begin
            for (int s = 0; s < 8; s++) begin
              int p;
              logic [31:0] value;
              p = 64 * (32 * b + (a - 1) / 8) + 8 * ((a - 1) % 8) + s;
              value = ibank_read[b][32*s +: 32];
              if (value !== expected[step][p]) begin
                if (errors < 5) begin
                  fail($sformatf("step %0d pixel (%0d, %0d) is %0d, model %0d", step, p % 64,
                                 p / 64, $signed(value), $signed(expected[step][p])));
                end
                errors++;
              end
            end
          end
          load_ibank_ce = (a < 256) ? 2'(1 << b) : 2'b00;
          load_ibank_addr = (a < 256) ? 8'(a) : 8'd0;
        end
      end
      if (errors > 0) begin
        fail($sformatf("step %0d: %0d pixels differ", step, errors));
      end
    endtask

    task automatic run_firing(input int step);
      int cycle;
      int write_cycle;
      int writes;
      int fetch_last;
      int single_count;
      int double_count;
      @(negedge clk);
      firing = 4'(STEP_FIRING[step]);
      pass = STEP_PASS[step][0];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycle = 1;
      writes = 0;
      write_cycle = -1;
      fetch_last = -1;
      single_count = 0;
      double_count = 0;
      while (busy && cycle < 40000) begin
        if (last_write) begin
          writes++;
          write_cycle = cycle;
        end
        if (fetch_busy) begin
          fetch_last = cycle;
        end
        single_count += $countones(sec_event);
        double_count += $countones(ded_event);
        @(negedge clk);
        cycle++;
      end
      if (cycle - 1 != 4096 * CPP + 19) begin
        fail($sformatf("step %0d: busy for %0d cycles, expected %0d", step, cycle - 1,
                       4096 * CPP + 19));
      end
      if (writes != 1 || write_cycle != 4096 * CPP + 18) begin
        fail($sformatf("step %0d: %0d last_write pulses, last in cycle %0d, expected one in %0d",
                       step, writes, write_cycle, 4096 * CPP + 18));
      end
      if (fetch_last != 4096 * CPP + 6) begin
        fail($sformatf("step %0d: corner_fetch busy until cycle %0d, expected %0d", step,
                       fetch_last, 4096 * CPP + 6));
      end
      if (single_count != expected_single[step] || double_count != expected_double[step]) begin
        fail($sformatf("step %0d: events %0d single, %0d double, model %0d and %0d", step,
                       single_count, double_count, expected_single[step], expected_double[step]));
      end
      if (image_writes != 512 || image_reads != (STEP_FIRING[step] == 0 ? 0 : 512)) begin
        fail($sformatf("step %0d: %0d image reads and %0d writes", step, image_reads,
                       image_writes));
      end
      $display("lanes %0d step %0d: busy %0d cycles, %0d single, %0d double events", LANES, step,
               cycle - 1, single_count, double_count);
    endtask

    // reset in mid-firing: everything idles, no write follows
    task automatic run_abort();
      @(negedge clk);
      firing = 4'd3;
      pass = 1'b0;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat (3000) @(negedge clk);
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      repeat (200) begin
        if (busy || fetch_busy || last_write || sec_event != '0 || ded_event != '0
            || image_writes != 0 || image_reads != 0) begin
          fail("activity after a reset in mid-firing");
          break;
        end
        @(negedge clk);
      end
    endtask

    initial begin
      wait (model_ready);
      wait (!rst);
      load_delays(0);
      load_ascan(0);
      run_abort();
      load_image();
      for (int step = 0; step < STEPS; step++) begin
        if (step == 0 || STEP_PASS[step] != STEP_PASS[step - 1]) begin
          load_delays(STEP_PASS[step]);
        end
        load_ascan(step);
        run_firing(step);
        check_image(step);
      end
      if (idle_faults != 0) begin
        fail($sformatf("%0d cycles with a nonzero SRAM input while idle", idle_faults));
      end
      finished[config_index] = 1'b1;
    end
  end

  initial begin
    wait (finished[0] && finished[1]);
    if (failures == 0) begin
      $display("imaging_tb PASS");
    end
    else begin
      $error("imaging_tb FAIL: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("imaging_tb FAIL: watchdog");
    $finish;
  end

endmodule
