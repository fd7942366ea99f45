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
    $error("BENCH FAIL watchdog at cycle %0d", cycle);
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
  logic         capture_marked = 1'b0;
  logic [63:0]  ascan_tdata = '0;
  logic         ascan_tvalid = 1'b0;
  logic         ascan_tlast = 1'b0;
  logic         ascan_tuser = 1'b0;
  logic         ascan_tready;
  logic         first_beat;
  logic         stream_error;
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
    .marked       (capture_marked),
    .busy         (capture_busy),
    .ascan_tdata  (ascan_tdata),
    .ascan_tvalid (ascan_tvalid),
    .ascan_tlast  (ascan_tlast),
    .ascan_tuser  (ascan_tuser),
    .ascan_tready (ascan_tready),
    .first_beat   (first_beat),
    .stream_error (stream_error),
    .stream_cause_set (),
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
      .test_enable (1'b0),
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
  // A marked firing may be preceded by junk beats from the source's previous frame, and
  // beat b of the firing is source beat junk_before + b.
  logic [15:0] samples [16][512];
  int          source_mode = 0;      // 0 full rate, else percent of cycles with tvalid
  int          source_sent = 0;
  int          source_limit = 0;     // beats offered, past the firing to see the extra one refused
  int          misplaced_at = -1;    // beat that carries a stray tlast
  logic        drop_last = 1'b0;     // beat 2047 without tlast
  int          user_at = -1;         // beat that carries a stray tuser
  int          junk_before = 0;
  logic        junk_last = 1'b0;     // tlast on every third junk beat
  logic        marked_run = 1'b0;
  logic        source_on = 1'b0;
  int          gap_before = -1;      // one idle cycle in front of this beat
  logic        gap_taken = 1'b0;
  logic        start_at_once = 1'b0; // start in this cycle, the first after a reset

  function automatic logic [63:0] beat_payload(input int b);
    logic [63:0] payload;
    int group;
    int sample;
    if (b < 0) begin
      return {$urandom(), $urandom()};
    end
    group = b & 3;
    sample = b >> 2;
    for (int j = 0; j < 4; j++) begin
      payload[16 * j +: 16] = (b < BEATS) ? samples[4 * group + j][sample] : 16'hDEAD;
    end
    return payload;
  endfunction

  function automatic logic beat_last_flag(input int b);
    if (b < 0) begin
      return junk_last && (b % 3 == 0);
    end
    if (b == misplaced_at) begin
      return 1'b1;
    end
    if (b == BEATS - 1) begin
      return ~drop_last;
    end
    return 1'b0;
  endfunction

  function automatic logic beat_user_flag(input int b);
    return (b == 0 && marked_run) || (b >= 0 && b == user_at);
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
    end else if (gap_before >= 0 && next - junk_before == gap_before && !gap_taken) begin
      gap_taken = 1'b1;
      ascan_tvalid <= 1'b0;
    end else if (next < source_limit
                 && (source_mode == 0 || $urandom_range(99) < source_mode)) begin
      ascan_tvalid <= 1'b1;
      ascan_tdata <= beat_payload(next - junk_before);
      ascan_tlast <= beat_last_flag(next - junk_before);
      ascan_tuser <= beat_user_flag(next - junk_before);
    end else begin
      ascan_tvalid <= 1'b0;
      ascan_tdata <= {$urandom(), $urandom()};
      ascan_tlast <= 1'($urandom_range(1));
      ascan_tuser <= 1'($urandom_range(1));
    end
    source_sent <= next;
  end

  // capture monitors
  // The bench frames the beats that it sees taken on its own: a marked firing drops beats up
  // to the first with tuser, and the first misplaced beat after that ends the firing.
  int   accepted = 0;
  int   dropped = 0;
  int   framed = 0;
  logic hunting = 1'b0;
  int   first_accept_cycle = -1;
  int   last_accept_cycle = -1;
  int   first_beat_count = 0;
  int   first_beat_cycle = -1;
  int   stream_error_count = 0;
  int   misplaced_cycle = -1;
  int   misplaced_beat = -1;
  int   taken_after_stop = 0;
  int   ready_after_stop = 0;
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
      if (misplaced_cycle >= 0 && cycle >= misplaced_cycle + 2 && ascan_tready) begin
        ready_after_stop++;
      end
      if (ascan_tvalid && ascan_tready) begin
        if (misplaced_cycle >= 0 || framed == BEATS) begin
          taken_after_stop++;
        end else if (hunting && !ascan_tuser) begin
          dropped++;
        end else begin
          if ((ascan_tuser && !hunting) || ascan_tlast != (framed == BEATS - 1)) begin
            misplaced_cycle = cycle;
            misplaced_beat = framed;
          end
          if (framed == 0) begin
            first_accept_cycle = cycle;
          end
          last_accept_cycle = cycle;
          hunting = 1'b0;
          framed++;
        end
        accepted++;
      end
      if (first_beat) begin
        first_beat_count++;
        first_beat_cycle = cycle;
      end
      if (stream_error) begin
        if (cycle != misplaced_cycle + 2) begin
          fail($sformatf("stream_error at %0d for a misplaced beat at %0d", cycle, misplaced_cycle));
        end
        stream_error_count++;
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
    stream_error_count = 0;
    misplaced_cycle = -1;
    misplaced_beat = -1;
    taken_after_stop = 0;
    ready_after_stop = 0;
    dropped = 0;
    framed = 0;
    hunting = marked_run;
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

  // Words that a firing cut short after `stored` beats has written: bank g writes word (c, n) once
  // sample n + 1 is stored, and every word once sample 511 is stored.
  function automatic int expected_writes(input int g, input int address, input int stored);
    int last_sample;
    if (stored - 1 - g < 0) begin
      return 0;
    end
    last_sample = (stored - 1 - g) / 4;
    return int'((address & 511) < last_sample || last_sample == 511);
  endfunction

  // One firing: start, stream, wait for busy to fall, then read back every word. The framing
  // knobs (marked_run, junk_before, junk_last, user_at, start_at_once) go back to their defaults
  // afterwards. A source that is still on keeps its place, so only the junk it has not yet sent
  // is dropped.
  task automatic run_firing(input string name, input int mode, input int stray,
                            input logic no_last, input logic [38:0] flip,
                            input int expect_misplaced, input int busy_limit = 0);
    int start_cycle;
    int busy_cycles;
    int bad_words;
    int single_count;
    int double_count;
    int stored;
    int junk_left;
    logic [31:0] expected;

    randomize_samples();
    clear_capture_monitors();
    source_mode = mode;
    misplaced_at = stray;
    drop_last = no_last;
    source_limit = junk_before + BEATS + 1;
    junk_left = source_on ? junk_before - source_sent : junk_before;

    // marked is sampled with start only, so it holds the other value around it
    if (!start_at_once) begin
      @(negedge clk);
    end
    source_on = 1'b1;
    capture_start = 1'b1;
    capture_marked = marked_run;
    start_cycle = capture_busy_cycles;
    @(negedge clk);
    capture_start = 1'b0;
    capture_marked = ~marked_run;
    @(negedge clk);
    while (capture_busy) begin
      @(negedge clk);
      if (capture_busy_cycles - start_cycle > 50_000) begin
        fail($sformatf("%s: capture still busy after 50,000 cycles", name));
        finish_bench();
      end
    end
    busy_cycles = capture_busy_cycles - start_cycle;
    if (busy_limit > 0 && busy_cycles != busy_limit) begin
      fail($sformatf("%s: busy for %0d cycles, expected %0d", name, busy_cycles, busy_limit));
    end

    // the offered beat after the firing must stay refused
    repeat (20) @(negedge clk);
    if (ascan_tready) begin
      fail("ascan_tready high after the firing");
    end
    source_on = 1'b0;
    capture_marked = 1'b0;
    @(negedge clk);

    // framing as the bench saw it
    stored = (misplaced_beat >= 0) ? misplaced_beat : framed;
    if (misplaced_beat != expect_misplaced) begin
      fail($sformatf("%s: misplaced beat %0d, expected %0d", name, misplaced_beat, expect_misplaced));
    end
    if (dropped != junk_left) begin
      fail($sformatf("%s: %0d beats dropped before the marker, %0d sent", name, dropped, junk_left));
    end
    if (expect_misplaced < 0 && (framed != BEATS || taken_after_stop != 0)) begin
      fail($sformatf("%s: %0d beats accepted", name, accepted));
    end
    if (expect_misplaced >= 0) begin
      if (taken_after_stop > 1 || ready_after_stop != 0) begin
        fail($sformatf("%s: %0d beats taken after the misplaced beat, ready high in %0d cycles from the second",
                       name, taken_after_stop, ready_after_stop));
      end
      if (mode == 0 && expect_misplaced < BEATS - 1 && taken_after_stop != 1) begin
        fail($sformatf("%s: the beat behind the misplaced one was not taken at full rate", name));
      end
    end
    if (mode == 0 && gap_before < 0 && expect_misplaced < 0
        && last_accept_cycle - first_accept_cycle != BEATS - 1) begin
      fail($sformatf("%s: full-rate beats spread over %0d cycles",
                     name, last_accept_cycle - first_accept_cycle + 1));
    end
    if (stored > 0) begin
      if (first_beat_count != 1 || first_beat_cycle != first_accept_cycle + 2) begin
        fail($sformatf("%s: first_beat %0d pulses, at %0d for a beat at %0d",
                       name, first_beat_count, first_beat_cycle, first_accept_cycle));
      end
    end else if (first_beat_count != 0) begin
      fail($sformatf("%s: first_beat without a stored beat", name));
    end
    if (stream_error_count != int'(expect_misplaced >= 0)) begin
      fail($sformatf("%s: %0d stream errors", name, stream_error_count));
    end

    // every word written as often as expected, read back and decoded
    bad_words = 0;
    single_count = 0;
    double_count = 0;
    for (int g = 0; g < 4; g++) begin
      for (int a = 0; a < 2048; a++) begin
        logic [38:0] stored_word;
        logic [38:0] reference;
        logic [31:0] model_data;
        logic        model_single;
        logic        model_double;
        if (writes[g][a] != expected_writes(g, a, stored)) begin
          fail($sformatf("%s: bank %0d address %0d written %0d times", name, g, a, writes[g][a]));
        end
        if (writes[g][a] == 0) begin
          continue;
        end
        readback_ce = 1'b1;
        readback_addr = 11'(a);
        @(negedge clk);
        readback_ce = 1'b0;
        readback_addr = '0;
        @(negedge clk);
        stored_word = bank_rdata[39 * g +: 39];
        expected = expected_data(g, a);
        reference = secded_word(expected);
        if (g == inject_written_bank && a == inject_address) begin
          reference = reference ^ flip;
        end
        if (stored_word !== reference) begin
          bad_words++;
          if (bad_words <= 4) begin
            fail($sformatf("%s: bank %0d address %0d holds %h, expected %h",
                           name, g, a, stored_word, reference));
          end
        end
        decode_word = stored_word;
        #1;
        secded_decode_word(stored_word, model_data, model_single, model_double);
        if (decode_data !== model_data || decode_single !== model_single
            || decode_double !== model_double) begin
          fail($sformatf("%s: decoder and model differ on %h", name, stored_word));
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
    $display("capture %s: busy %0d cycles, beats %0d taken, %0d stored, stream errors %0d, injected at %0d, %0d",
             name, busy_cycles, accepted, stored, stream_error_count, inject_written_bank, inject_address);
    marked_run = 1'b0;
    junk_before = 0;
    junk_last = 1'b0;
    user_at = -1;
    start_at_once = 1'b0;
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
      if (!capture_busy && (ascan_tready || first_beat || stream_error || inject_done || abank_ce != 0)) begin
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

    run_firing("full rate", 0, -1, 1'b0, '0, -1, 2059);
    run_firing("gaps 70", 70, -1, 1'b0, '0, -1);
    run_firing("gaps 20", 20, -1, 1'b0, '0, -1);
    // One idle cycle in front of the last beat, and in front of the one before it: ready is a
    // flop and falls one beat ahead, so it must rise again for a beat that did not come.
    gap_before = BEATS - 1;
    gap_taken = 1'b0;
    run_firing("gap before beat 2047", 0, -1, 1'b0, '0, -1, 2061);
    gap_before = BEATS - 2;
    gap_taken = 1'b0;
    run_firing("gap before beat 2046", 0, -1, 1'b0, '0, -1, 2060);
    gap_before = -1;
    run_firing("tlast early", 0, 1000, 1'b0, '0, 1000);
    run_firing("tlast missing", 60, -1, 1'b1, '0, BEATS - 1);
    run_firing("tlast both", 0, 5, 1'b1, '0, 5);

    // Marked firings hunt for the marker. Junk beats are taken at full rate and dropped.
    marked_run = 1'b1;
    run_firing("marked in step", 0, -1, 1'b0, '0, -1, 2059);
    marked_run = 1'b1;
    junk_before = 37;
    run_firing("marked 37 junk", 0, -1, 1'b0, '0, -1, 2059 + 37);
    marked_run = 1'b1;
    junk_before = 300;
    run_firing("marked 300 junk gaps 50", 50, -1, 1'b0, '0, -1);
    marked_run = 1'b1;
    junk_before = 40;
    junk_last = 1'b1;
    run_firing("marked tlast on junk", 0, -1, 1'b0, '0, -1, 2059 + 40);

    // Misplaced markers
    marked_run = 1'b1;
    junk_before = 10;
    run_firing("marker with tlast", 0, 0, 1'b0, '0, 0);
    marked_run = 1'b1;
    junk_before = 5;
    user_at = 300;
    run_firing("second marker", 0, -1, 1'b0, '0, 300);
    user_at = 700;
    run_firing("tuser unmarked", 0, -1, 1'b0, '0, 700);
    user_at = 0;
    run_firing("tuser unmarked beat 0", 30, -1, 1'b0, '0, 0);

    // single flip armed before the firing lands on the bank's first write
    inject_bank = 2'd2;
    inject_bit_a = 6'd7;
    inject_two = 1'b0;
    inject_arm = 1'b1;
    run_firing("inject one", 0, -1, 1'b0, 39'd1 << 7, -1);
    if (inject_written_bank != 2 || inject_address != 0) begin
      fail("single injection not on the armed bank's first write");
    end

    inject_bank = 2'd3;
    inject_bit_a = 6'd35;
    inject_bit_b = 6'd12;
    inject_two = 1'b1;
    inject_arm = 1'b1;
    run_firing("inject two", 50, -1, 1'b0, (39'd1 << 35) | (39'd1 << 12), -1);

    inject_bank = 2'd0;
    inject_bit_a = 6'd38;
    inject_two = 1'b0;
    inject_arm = 1'b1;
    run_firing("inject check", 0, -1, 1'b0, 39'd1 << 38, -1);

    // armed in mid-firing
    inject_bank = 2'd1;
    inject_bit_a = 6'd20;
    inject_bit_b = 6'd33;
    inject_two = 1'b1;
    late_arm = 1'b1;
    run_firing("inject late", 0, -1, 1'b0, (39'd1 << 20) | (39'd1 << 33), -1);
    if (inject_written_bank != 1 || inject_address == 0) begin
      fail($sformatf("late injection at bank %0d address %0d", inject_written_bank, inject_address));
    end

    // Armed for bank 2, whose first words would come from beat 6, which has a stray tlast. Banks 0
    // and 1 are written, bank 2 is not, so the arm must stay for the next firing and flip its
    // word (0, 0) there.
    inject_bank = 2'd2;
    inject_bit_a = 6'd11;
    inject_two = 1'b0;
    inject_arm = 1'b1;
    run_firing("inject at a misplaced beat", 0, 6, 1'b0, '0, 6);
    if (!inject_arm) begin
      fail("arm cleared by a firing that never wrote its bank");
    end
    marked_run = 1'b1;
    junk_before = 9;
    run_firing("inject after the misplaced beat", 0, -1, 1'b0, 39'd1 << 11, -1, 2059 + 9);
    if (inject_written_bank != 2 || inject_address != 0) begin
      fail($sformatf("kept arm landed at bank %0d address %0d", inject_written_bank, inject_address));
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
    marked_run = 1'b1;
    junk_before = 25;
    run_firing("after reset", 0, -1, 1'b0, '0, -1, 2059 + 25);
    run_image("after reset", 1, PIXELS * 3 / 2 + 7);

    run_hunt_reset(400, 150);

    if (ready_in_reset != 0) begin
      fail("ascan_tready high in reset");
    end
    if (valid_in_reset != 0) begin
      fail("image_tvalid high in reset");
    end

    finish_bench();
  end

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "stream_tb failed");
    end
    $finish;
  endtask

  // A marked firing reset while it hunts, after some junk beats. The source is not reset, so it
  // keeps its place and holds the beat it offers. Nothing may be stored, and the next marked
  // firing, started in the first cycle after the reset, drops the rest of the junk and stores
  // from the marker.
  task automatic run_hunt_reset(input int junk, input int before_reset);
    int active;
    int written;
    randomize_samples();
    marked_run = 1'b1;
    clear_capture_monitors();
    junk_before = junk;
    source_mode = 0;
    misplaced_at = -1;
    drop_last = 1'b0;
    source_limit = junk_before + BEATS + 1;

    @(negedge clk);
    source_on = 1'b1;
    capture_start = 1'b1;
    capture_marked = 1'b1;
    @(negedge clk);
    capture_start = 1'b0;
    capture_marked = 1'b0;
    while (accepted < before_reset) begin
      @(negedge clk);
    end

    rst = 1'b1;
    active = 0;
    repeat (4) begin
      @(negedge clk);
      active += int'(abank_ce != 0 || first_beat || stream_error || inject_done);
    end
    rst = 1'b0;

    // The beat on the pins at the first reset edge is taken and lost, so the source may be one
    // beat ahead of the beats that the bench saw taken.
    written = 0;
    for (int g = 0; g < 4; g++) begin
      for (int a = 0; a < 2048; a++) begin
        written += writes[g][a];
      end
    end
    if (active != 0 || capture_busy || ascan_tready) begin
      fail($sformatf("reset in the hunt: busy %b and ready %b after it, outputs active in %0d of its cycles",
                     capture_busy, ascan_tready, active));
    end
    if (written != 0 || framed != 0 || first_beat_count != 0 || stream_error_count != 0) begin
      fail($sformatf("reset in the hunt: %0d writes, %0d beats framed", written, framed));
    end
    if (dropped != accepted || source_sent < accepted || source_sent > accepted + 1) begin
      fail($sformatf("reset in the hunt: %0d beats taken, %0d dropped, the source at %0d",
                     accepted, dropped, source_sent));
    end
    $display("capture reset in the hunt: %0d junk beats dropped, the source at beat %0d of %0d junk",
             dropped, source_sent, junk);

    marked_run = 1'b1;
    start_at_once = 1'b1;
    run_firing("marked after a reset in the hunt", 0, -1, 1'b0, '0, -1, 2059 + junk - source_sent);
  endtask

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
