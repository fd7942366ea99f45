// Unit testbench of capture, the SEC-DED pair and image_out

module stream_tb;
  import secded_model_pkg::*;

  localparam int BEATS = 2048;
  localparam int PIXELS = 4096;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #444 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // cycles with busy high, counted at the clock edge
  int capture_busy_cycles = 0;
  int out_busy_cycles = 0;
  logic capture_busy;
  logic out_busy;

  always @(posedge clk) begin
    capture_busy_cycles <= capture_busy_cycles + int'(capture_busy === 1'b1);
    out_busy_cycles <= out_busy_cycles + int'(out_busy === 1'b1);
  end

  initial begin
    #(64'd2_000_000_000);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // ---------------------------------------------------------------- capture
  logic         capture_start = 1'b0;
  logic [63:0]  ascan_tdata = '0;
  logic         ascan_tvalid = 1'b0;
  logic         ascan_tlast = 1'b0;
  logic         ascan_tready;
  logic         first_beat;
  logic         tlast_error;
  logic         inject_arm = 1'b0;
  logic [1:0]   inject_bank = '0;
  logic [5:0]   inject_bit_a = '0;
  logic [5:0]   inject_bit_b = '0;
  logic         inject_two = 1'b0;
  logic         inject_done;
  logic [3:0]   abank_ce;
  logic [3:0]   abank_we;
  logic [43:0]  abank_addr;
  logic [155:0] abank_wdata;

  // Both units run on gated clocks as at the top, so anything that needs a
  // clock after busy falls shows up here.
  logic capture_enable;
  logic capture_clk;

  always_latch begin
    if (!clk) begin
      capture_enable = capture_start | capture_busy | rst;
    end
  end

  assign capture_clk = clk & capture_enable;

  capture u_capture (
    .clk          (capture_clk),
    .rst          (rst),
    .start        (capture_start),
    .busy         (capture_busy),
    .ascan_tdata  (ascan_tdata),
    .ascan_tvalid (ascan_tvalid),
    .ascan_tlast  (ascan_tlast),
    .ascan_tready (ascan_tready),
    .first_beat   (first_beat),
    .tlast_error  (tlast_error),
    .inject_arm   (inject_arm),
    .inject_bank  (inject_bank),
    .inject_bit_a (inject_bit_a),
    .inject_bit_b (inject_bit_b),
    .inject_two   (inject_two),
    .inject_done  (inject_done),
    .abank_ce     (abank_ce),
    .abank_we     (abank_we),
    .abank_addr   (abank_addr),
    .abank_wdata  (abank_wdata)
  );

  // A-scan banks, written by capture and read back by the bench through the port
  logic         readback_ce = 1'b0;
  logic [10:0]  readback_addr = '0;
  logic [155:0] bank_rdata;

  for (genvar g = 0; g < 4; g++) begin : ascan_bank
    sram_2048x39 u_bank (
      .clk   (clk),
      .ce    (abank_ce[g] | readback_ce),
      .we    (abank_we[g]),
      .addr  (abank_addr[11 * g +: 11] | readback_addr),
      .wdata (abank_wdata[39 * g +: 39]),
      .rdata (bank_rdata[39 * g +: 39])
    );
  end

  // decoder under test, fed from a bank read or directly
  logic [38:0] decode_word;
  logic [31:0] decode_data;
  logic        decode_single;
  logic        decode_double;

  secded_decode u_decode (
    .word         (decode_word),
    .data         (decode_data),
    .single_error (decode_single),
    .double_error (decode_double)
  );

  logic [38:0] encode_check_word;
  logic [6:0]  encode_check;

  secded_encode u_encode (
    .data  (encode_check_word[31:0]),
    .check (encode_check)
  );

  // stream source
  logic [15:0] samples [16][512];
  int          source_mode = 0;      // 0 full rate, else percent of cycles with tvalid
  int          source_sent = 0;
  int          source_limit = 0;     // beats offered, past BEATS to see the extra one refused
  int          misplaced_at = -1;    // beat that carries a stray tlast
  logic        drop_last = 1'b0;     // beat 2047 without tlast
  logic        source_on = 1'b0;

  function automatic logic [63:0] beat_payload(input int b);
    logic [63:0] payload;
    int group;
    int sample;
    group = b & 3;
    sample = b >> 2;
    for (int j = 0; j < 4; j++) begin
      payload[16 * j +: 16] = (b < BEATS) ? samples[4 * group + j][sample] : 16'hDEAD;
    end
    return payload;
  endfunction

  function automatic logic beat_last_flag(input int b);
    if (b == misplaced_at) begin
      return 1'b1;
    end
    if (b == BEATS - 1) begin
      return ~drop_last;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    int next;
    next = source_sent;
    if (ascan_tvalid && ascan_tready) begin
      next = source_sent + 1;
    end
    if (!source_on) begin
      next = 0;
      ascan_tvalid <= 1'b0;
    end else if (ascan_tvalid && !ascan_tready) begin
      ascan_tvalid <= 1'b1;
    end else if (next < source_limit
                 && (source_mode == 0 || $urandom_range(99) < source_mode)) begin
      ascan_tvalid <= 1'b1;
      ascan_tdata <= beat_payload(next);
      ascan_tlast <= beat_last_flag(next);
    end else begin
      ascan_tvalid <= 1'b0;
      ascan_tdata <= {$urandom(), $urandom()};
      ascan_tlast <= 1'($urandom_range(1));
    end
    source_sent <= next;
  end

  // capture monitors
  int   accepted = 0;
  int   first_accept_cycle = -1;
  int   last_accept_cycle = -1;
  int   first_beat_count = 0;
  int   first_beat_cycle = -1;
  int   tlast_error_count = 0;
  int   misplaced_cycle = -1;
  int   inject_done_count = 0;
  int   inject_address = -1;
  int   inject_written_bank = -1;
  int   writes [4][2048];
  int   ready_in_reset = 0;
  int   capture_write_order_errors = 0;

  logic rst_held = 1'b0;

  always @(posedge clk) begin
    rst_held <= rst;
  end

  always @(posedge clk) begin
    if (rst) begin
      if (rst_held && ascan_tready !== 1'b0) begin
        ready_in_reset++;
      end
    end else begin
      if (ascan_tvalid && ascan_tready) begin
        if (ascan_tlast != (accepted == BEATS - 1) && misplaced_cycle < 0) begin
          misplaced_cycle = cycle;
        end
        if (accepted == 0) begin
          first_accept_cycle = cycle;
        end
        last_accept_cycle = cycle;
        accepted++;
      end
      if (first_beat) begin
        first_beat_count++;
        first_beat_cycle = cycle;
      end
      if (tlast_error) begin
        if (cycle != misplaced_cycle + 2) begin
          fail($sformatf("tlast_error at %0d for a misplaced tlast at %0d", cycle, misplaced_cycle));
        end
        tlast_error_count++;
      end
      for (int g = 0; g < 4; g++) begin
        if (abank_ce[g]) begin
          if (!abank_we[g]) begin
            fail($sformatf("capture bank %0d read", g));
          end else begin
            writes[g][abank_addr[11 * g +: 11]]++;
          end
        end else if (abank_we[g] || abank_addr[11 * g +: 11] != 0 || abank_wdata[39 * g +: 39] != 0) begin
          fail($sformatf("capture bank %0d inputs not zero while idle", g));
        end
      end
      if (inject_done) begin
        inject_done_count++;
        if (!abank_ce[inject_bank]) begin
          fail("inject_done without a write to the armed bank");
        end
        inject_written_bank = int'(inject_bank);
        inject_address = int'(abank_addr[11 * inject_bank +: 11]);
      end
    end
  end

  // control keeps the arm until it sees inject_done
  always @(posedge clk) begin
    if (inject_done) begin
      inject_arm <= 1'b0;
    end
  end

  // arm in mid-firing, after beat 1000
  logic late_arm = 1'b0;

  always @(negedge clk) begin
    if (late_arm && accepted == 1001) begin
      inject_arm = 1'b1;
      late_arm = 1'b0;
    end
  end

  // the flip must land on the first write to the armed bank after the arm
  int arm_edge = -1;
  int expected_inject_edge = -1;
  int inject_edge = -1;

  always @(posedge clk) begin
    if (!inject_arm) begin
      arm_edge = -1;
    end else if (arm_edge < 0) begin
      arm_edge = cycle;
    end
    if (arm_edge >= 0 && cycle > arm_edge && expected_inject_edge < 0 && abank_ce[inject_bank]) begin
      expected_inject_edge = cycle;
    end
    if (inject_done) begin
      inject_edge = cycle;
      if (inject_edge != expected_inject_edge) begin
        fail($sformatf("injection at edge %0d, first write after the arm at %0d",
                       inject_edge, expected_inject_edge));
      end
    end
  end

  task automatic randomize_samples();
    for (int c = 0; c < 16; c++) begin
      for (int n = 0; n < 512; n++) begin
        samples[c][n] = 16'($urandom());
      end
    end
  endtask

  function automatic logic [31:0] expected_data(input int g, input int address);
    int channel;
    int n;
    logic [15:0] upper;
    channel = 4 * g + (address >> 9);
    n = address & 511;
    upper = (n == 511) ? 16'd0 : samples[channel][n + 1];
    return {upper, samples[channel][n]};
  endfunction

  task automatic clear_capture_monitors();
    accepted = 0;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    first_beat_count = 0;
    first_beat_cycle = -1;
    tlast_error_count = 0;
    misplaced_cycle = -1;
    inject_done_count = 0;
    inject_address = -1;
    inject_written_bank = -1;
    expected_inject_edge = -1;
    for (int g = 0; g < 4; g++) begin
      for (int a = 0; a < 2048; a++) begin
        writes[g][a] = 0;
      end
    end
  endtask

  // One firing: start, stream, wait for busy to fall, then read back every word.
  task automatic run_firing(input string name, input int mode, input int stray,
                            input logic no_last, input logic [38:0] flip,
                            input int expect_errors, input int busy_limit = 0);
    int start_cycle;
    int busy_cycles;
    int bad_words;
    int single_count;
    int double_count;
    logic [31:0] expected;

    randomize_samples();
    clear_capture_monitors();
    source_mode = mode;
    misplaced_at = stray;
    drop_last = no_last;
    source_limit = BEATS + 1;

    @(negedge clk);
    source_on = 1'b1;
    capture_start = 1'b1;
    start_cycle = capture_busy_cycles;
    @(negedge clk);
    capture_start = 1'b0;
    @(negedge clk);
    while (capture_busy) begin
      @(negedge clk);
    end
    busy_cycles = capture_busy_cycles - start_cycle;
    if (busy_limit > 0 && busy_cycles != busy_limit) begin
      fail($sformatf("%s: busy for %0d cycles, expected %0d", name, busy_cycles, busy_limit));
    end

    // the offered beat 2048 must stay refused
    repeat (20) @(negedge clk);
    if (ascan_tready) begin
      fail("ascan_tready high after the firing");
    end
    source_on = 1'b0;
    @(negedge clk);

    if (accepted != BEATS) begin
      fail($sformatf("%s: %0d beats accepted", name, accepted));
    end
    if (mode == 0 && last_accept_cycle - first_accept_cycle != BEATS - 1) begin
      fail($sformatf("%s: full-rate beats spread over %0d cycles",
                     name, last_accept_cycle - first_accept_cycle + 1));
    end
    if (first_beat_count != 1 || first_beat_cycle != first_accept_cycle + 2) begin
      fail($sformatf("%s: first_beat %0d pulses, at %0d for a beat at %0d",
                     name, first_beat_count, first_beat_cycle, first_accept_cycle));
    end
    if (tlast_error_count != expect_errors) begin
      fail($sformatf("%s: %0d tlast errors, expected %0d", name, tlast_error_count, expect_errors));
    end

    // every word written once, read back and decoded
    bad_words = 0;
    single_count = 0;
    double_count = 0;
    for (int g = 0; g < 4; g++) begin
      for (int a = 0; a < 2048; a++) begin
        logic [38:0] stored;
        logic [38:0] reference;
        logic [31:0] model_data;
        logic        model_single;
        logic        model_double;
        if (writes[g][a] != 1) begin
          fail($sformatf("%s: bank %0d address %0d written %0d times", name, g, a, writes[g][a]));
        end
        readback_ce = 1'b1;
        readback_addr = 11'(a);
        @(negedge clk);
        readback_ce = 1'b0;
        readback_addr = '0;
        @(negedge clk);
        stored = bank_rdata[39 * g +: 39];
        expected = expected_data(g, a);
        reference = secded_word(expected);
        if (g == inject_written_bank && a == inject_address) begin
          reference = reference ^ flip;
        end
        if (stored !== reference) begin
          bad_words++;
          if (bad_words <= 4) begin
            fail($sformatf("%s: bank %0d address %0d holds %h, expected %h",
                           name, g, a, stored, reference));
          end
        end
        decode_word = stored;
        #1;
        secded_decode_word(stored, model_data, model_single, model_double);
        if (decode_data !== model_data || decode_single !== model_single
            || decode_double !== model_double) begin
          fail($sformatf("%s: decoder and model differ on %h", name, stored));
        end
        single_count += int'(decode_single);
        double_count += int'(decode_double);
        if (!decode_double && decode_data !== expected) begin
          fail($sformatf("%s: bank %0d address %0d decodes to %h, expected %h",
                         name, g, a, decode_data, expected));
        end
      end
    end

    // injection outcome
    if (flip == '0) begin
      if (inject_done_count != 0 || single_count != 0 || double_count != 0) begin
        fail($sformatf("%s: unexpected injection or code error", name));
      end
    end else begin
      int flips;
      flips = $countones(flip);
      if (inject_done_count != 1) begin
        fail($sformatf("%s: inject_done pulsed %0d times", name, inject_done_count));
      end
      if (flips == 1 && (single_count != 1 || double_count != 0)) begin
        fail($sformatf("%s: %0d single, %0d double after one flip", name, single_count, double_count));
      end
      if (flips == 2 && (single_count != 0 || double_count != 1)) begin
        fail($sformatf("%s: %0d single, %0d double after two flips", name, single_count, double_count));
      end
    end
    $display("capture %s: busy %0d cycles, beats %0d, tlast errors %0d, injected at bank %0d address %0d",
             name, busy_cycles, accepted, tlast_error_count, inject_written_bank, inject_address);
  endtask

  // Decoder against the model on every single and double flip of random words.
  task automatic check_decoder();
    int cases;
    cases = 0;
    for (int round = 0; round < 40; round++) begin
      logic [31:0] data;
      logic [38:0] clean;
      data = $urandom();
      if (round == 0) data = '0;
      if (round == 1) data = '1;
      clean = secded_word(data);
      encode_check_word = clean;
      #1;
      if (encode_check !== clean[38:32]) begin
        fail($sformatf("encoder gives %h for %h, model %h", encode_check, data, clean[38:32]));
      end
      decode_word = clean;
      #1;
      if (decode_data !== data || decode_single || decode_double) begin
        fail($sformatf("clean word %h decodes wrong", clean));
      end
      for (int a = 0; a < 39; a++) begin
        decode_word = clean ^ (39'd1 << a);
        #1;
        cases++;
        if (decode_data !== data || !decode_single || decode_double) begin
          fail($sformatf("flip of bit %0d in %h not corrected", a, clean));
        end
        for (int b = a + 1; b < 39; b++) begin
          decode_word = clean ^ (39'd1 << a) ^ (39'd1 << b);
          #1;
          cases++;
          if (decode_data !== decode_word[31:0] || decode_single || !decode_double) begin
            fail($sformatf("flips of bits %0d and %0d in %h not flagged", a, b, clean));
          end
        end
      end
    end

    // every syndrome, against the model
    for (int s = 0; s < 128; s++) begin
      logic [31:0] data;
      logic [38:0] word;
      logic [31:0] model_data;
      logic        model_single;
      logic        model_double;
      data = $urandom();
      word = secded_word(data) ^ {7'(s), 32'd0};
      decode_word = word;
      #1;
      cases++;
      secded_decode_word(word, model_data, model_single, model_double);
      if (decode_data !== model_data || decode_single !== model_single
          || decode_double !== model_double || (decode_single && decode_double)) begin
        fail($sformatf("syndrome %0d: decoder and model differ", s));
      end
    end
    $display("decoder %0d corrupted words checked", cases);
  endtask

  // ---------------------------------------------------------------- image_out
  logic         out_start = 1'b0;
  logic [1:0]   ibank_ce;
  logic [15:0]  ibank_addr;
  logic [511:0] ibank_rdata;
  logic [31:0]  image_tdata;
  logic         image_tvalid;
  logic         image_tlast;
  logic         image_tuser;
  logic         image_tready = 1'b0;

  logic out_enable;
  logic out_clk;

  always_latch begin
    if (!clk) begin
      out_enable = out_start | out_busy | rst;
    end
  end

  assign out_clk = clk & out_enable;

  image_out u_image_out (
    .clk          (out_clk),
    .rst          (rst),
    .start        (out_start),
    .busy         (out_busy),
    .ibank_ce     (ibank_ce),
    .ibank_addr   (ibank_addr),
    .ibank_rdata  (ibank_rdata),
    .image_tdata  (image_tdata),
    .image_tvalid (image_tvalid),
    .image_tlast  (image_tlast),
    .image_tuser  (image_tuser),
    .image_tready (image_tready)
  );

  // Image banks return junk in every cycle that does not follow a read.
  logic [31:0] pixels [64][64];

  function automatic logic [255:0] image_word(input int bank, input int address);
    logic [255:0] word;
    int z;
    z = 32 * bank + (address >> 3);
    for (int k = 0; k < 8; k++) begin
      word[32 * k +: 32] = pixels[z][8 * (address & 7) + k];
    end
    return word;
  endfunction

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (ibank_ce[b]) begin
        ibank_rdata[256 * b +: 256] <= image_word(b, int'(ibank_addr[8 * b +: 8]));
      end else begin
        ibank_rdata[256 * b +: 256] <= {8{$urandom()}};
        if (ibank_addr[8 * b +: 8] != 0) begin
          fail($sformatf("image bank %0d address not zero while idle", b));
        end
      end
    end
  end

  // sink
  int   sink_mode = 0;        // 0 always ready, 1 pattern 1,1,0, else percent ready
  int   sink_phase = 0;
  int   received = 0;
  int   first_valid_cycle = -1;
  int   bubbles = 0;
  logic held_valid = 1'b0;
  logic [33:0] held_beat;
  int   valid_in_reset = 0;

  always @(posedge clk) begin
    if (rst) begin
      if (rst_held && image_tvalid !== 1'b0) begin
        valid_in_reset++;
      end
      image_tready <= 1'b0;
      held_valid = 1'b0;
    end else begin
      if (held_valid && (!image_tvalid || {image_tdata, image_tlast, image_tuser} !== held_beat)) begin
        fail("image beat changed before it was accepted");
      end
      held_valid = image_tvalid && !image_tready;
      held_beat = {image_tdata, image_tlast, image_tuser};
      if (image_tvalid && first_valid_cycle < 0) begin
        first_valid_cycle = cycle;
      end
      if (image_tready && !image_tvalid && first_valid_cycle >= 0 && received < PIXELS) begin
        bubbles++;
      end
      if (image_tvalid && image_tready && out_busy !== 1'b1) begin
        fail("image beat accepted while busy is low");
      end
      if (image_tvalid && image_tready) begin
        int z;
        int x;
        z = received >> 6;
        x = received & 63;
        if (received >= PIXELS) begin
          fail("image beat beyond 4096");
        end else if (image_tdata !== pixels[z][x] || image_tuser !== (received == 0)
                     || image_tlast !== (x == 63)) begin
          fail($sformatf("pixel (%0d, %0d): %h user %b last %b, expected %h",
                         x, z, image_tdata, image_tuser, image_tlast, pixels[z][x]));
        end
        received++;
      end
      case (sink_mode)
        0: image_tready <= 1'b1;
        1: image_tready <= (sink_phase != 2);
        default: image_tready <= ($urandom_range(99) < sink_mode);
      endcase
      sink_phase <= (sink_phase == 2) ? 0 : sink_phase + 1;
    end
  end

  task automatic run_image(input string name, input int mode, input int limit);
    int start_cycle;
    int busy_cycles;
    for (int z = 0; z < 64; z++) begin
      for (int x = 0; x < 64; x++) begin
        pixels[z][x] = $urandom();
      end
    end
    received = 0;
    first_valid_cycle = -1;
    bubbles = 0;
    sink_mode = mode;

    @(negedge clk);
    out_start = 1'b1;
    start_cycle = out_busy_cycles;
    @(negedge clk);
    out_start = 1'b0;
    @(negedge clk);
    while (out_busy) begin
      @(negedge clk);
    end
    busy_cycles = out_busy_cycles - start_cycle;
    if (image_tvalid) begin
      fail($sformatf("%s: image_tvalid high after busy", name));
    end
    repeat (10) @(negedge clk);
    if (received != PIXELS) begin
      fail($sformatf("%s: %0d beats received", name, received));
    end
    if (bubbles != 0) begin
      fail($sformatf("%s: %0d ready cycles without a beat", name, bubbles));
    end
    if (mode == 0 ? busy_cycles != limit : busy_cycles > limit) begin
      fail($sformatf("%s: busy for %0d cycles, limit %0d", name, busy_cycles, limit));
    end
    $display("image_out %s: busy %0d cycles, beats %0d", name, busy_cycles, received);
    sink_mode = 0;
  endtask

  // outputs idle whenever a unit's clock is stopped
  always @(posedge clk) begin
    if (!rst && !rst_held) begin
      if (!capture_busy && (ascan_tready || first_beat || tlast_error || inject_done || abank_ce != 0)) begin
        fail("capture output active while busy is low");
      end
      if (!out_busy && (image_tvalid || ibank_ce != 0)) begin
        fail("image_out output active while busy is low");
      end
    end
  end

  // ---------------------------------------------------------------- sequence
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    check_decoder();

    run_firing("full rate", 0, -1, 1'b0, '0, 0, 2059);
    run_firing("gaps 70", 70, -1, 1'b0, '0, 0);
    run_firing("gaps 20", 20, -1, 1'b0, '0, 0);
    run_firing("tlast early", 0, 1000, 1'b0, '0, 1);
    run_firing("tlast missing", 60, -1, 1'b1, '0, 1);
    run_firing("tlast both", 0, 5, 1'b1, '0, 1);

    // single flip armed before the firing lands on the bank's first write
    inject_bank = 2'd2;
    inject_bit_a = 6'd7;
    inject_two = 1'b0;
    inject_arm = 1'b1;
    run_firing("inject one", 0, -1, 1'b0, 39'd1 << 7, 0);
    if (inject_written_bank != 2 || inject_address != 0) begin
      fail("single injection not on the armed bank's first write");
    end

    inject_bank = 2'd3;
    inject_bit_a = 6'd35;
    inject_bit_b = 6'd12;
    inject_two = 1'b1;
    inject_arm = 1'b1;
    run_firing("inject two", 50, -1, 1'b0, (39'd1 << 35) | (39'd1 << 12), 0);

    inject_bank = 2'd0;
    inject_bit_a = 6'd38;
    inject_two = 1'b0;
    inject_arm = 1'b1;
    run_firing("inject check", 0, -1, 1'b0, 39'd1 << 38, 0);

    // armed in mid-firing
    inject_bank = 2'd1;
    inject_bit_a = 6'd20;
    inject_bit_b = 6'd33;
    inject_two = 1'b1;
    late_arm = 1'b1;
    run_firing("inject late", 0, -1, 1'b0, (39'd1 << 20) | (39'd1 << 33), 0);
    if (inject_written_bank != 1 || inject_address == 0) begin
      fail($sformatf("late injection at bank %0d address %0d", inject_written_bank, inject_address));
    end

    run_image("ready", 0, PIXELS + 5);
    run_image("1,1,0", 1, PIXELS * 3 / 2 + 7);
    run_image("random 50", 50, PIXELS * 3);
    run_image("random 90", 90, PIXELS * 2);

    // reset in mid-firing and mid-image, then a clean run of each
    run_firing_start_only();
    rst = 1'b1;
    source_on = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (capture_busy || ascan_tready || abank_ce != 0 || out_busy || image_tvalid) begin
      fail("units not idle after reset");
    end
    run_firing("after reset", 0, -1, 1'b0, '0, 0);
    run_image("after reset", 1, PIXELS * 3 / 2 + 7);

    if (ready_in_reset != 0) begin
      fail("ascan_tready high in reset");
    end
    if (valid_in_reset != 0) begin
      fail("image_tvalid high in reset");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "stream_tb failed");
    end
    $finish;
  end

  // Starts a firing and an image, and leaves both in mid-work for the reset.
  task automatic run_firing_start_only();
    randomize_samples();
    source_mode = 0;
    misplaced_at = -1;
    drop_last = 1'b0;
    source_limit = BEATS;
    sink_mode = 1;
    received = 0;
    @(negedge clk);
    source_on = 1'b1;
    capture_start = 1'b1;
    out_start = 1'b1;
    @(negedge clk);
    capture_start = 1'b0;
    out_start = 1'b0;
    repeat (700) @(negedge clk);
    if (!capture_busy || !out_busy) begin
      fail("units idle in mid-work");
    end
  endtask

endmodule
