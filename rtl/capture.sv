// A-scan capture from the west-edge stream into the four A-scan banks.
// Beat b carries sample b >> 2 of the four channels of bank b & 3. Each bank
// keeps its last two beats in two sample slots and from them writes the four
// words {s[t], s[t-1]} of each new sample t, plus {0, s[511]} at the end, one
// word a cycle. A beat for a bank comes at most every fourth cycle, so the
// previous beat's words are drained by the time the next beat lands. A marked firing drops beats
// until the frame marker on tuser, and a misplaced beat ends the firing with stream_error.
module capture #(
  parameter int REVISION = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         marked,
  output logic         busy,

  input  logic [63:0]  ascan_tdata,
  input  logic         ascan_tvalid,
  input  logic         ascan_tlast,
  input  logic         ascan_tuser,
  output logic         ascan_tready,

  output logic         first_beat,
  output logic         stream_error,
  output logic [2:0]   stream_cause_set,

  input  logic         inject_arm,
  input  logic [1:0]   inject_bank,
  input  logic [5:0]   inject_bit_a,
  input  logic [5:0]   inject_bit_b,
  input  logic         inject_two,
  output logic         inject_done,

  output logic [3:0]   abank_ce,
  output logic [3:0]   abank_we,
  output logic [43:0]  abank_addr,
  output logic [155:0] abank_wdata
);

  localparam int BEATS = 2048;

  // pin flops
  logic [63:0] beat_data;
  logic        beat_valid;
  logic        beat_last;
  logic        beat_user;
  logic        beat_ready;

  always_ff @(posedge clk) begin
    beat_data <= ascan_tdata;
    beat_last <= ascan_tlast;
    beat_user <= ascan_tuser;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      beat_valid <= ascan_tvalid;
      beat_ready <= ascan_tready;
    end
  end

  // framing and beat count
  logic        accept;
  logic        hunting;
  logic        marker;
  logic        counted;
  logic        misplaced;
  logic        store;
  logic [11:0] beat_count;
  logic [11:0] granted;
  logic        ready_next;
  logic        receiving;
  logic [10:0] index;
  logic [1:0]  beat_bank;
  logic [8:0]  beat_sample;

  assign accept = beat_valid & beat_ready & receiving;
  assign marker = hunting & beat_user;
  assign counted = accept & (~hunting | beat_user);
  assign misplaced = counted & ((beat_user & ~hunting) | (beat_last != (index == 11'(BEATS - 1))));
  assign store = counted & ~misplaced;
  assign index = beat_count[10:0];
  assign beat_bank = index[1:0];
  assign beat_sample = index[10:2];

  // Ready is a flop, so it must fall while a beat may still be on the pins:
  // count the current cycle as a beat whenever ready is high.
  assign granted = beat_count + 12'(store) + 12'(ascan_tready);
  assign ready_next = receiving & ~misplaced & (granted < 12'(BEATS));

  always_ff @(posedge clk) begin
    if (rst) begin
      receiving <= 1'b0;
      hunting <= 1'b0;
      beat_count <= '0;
      ascan_tready <= 1'b0;
    end else if (start) begin
      receiving <= 1'b1;
      hunting <= marked;
      beat_count <= '0;
      ascan_tready <= 1'b1;
    end else begin
      if (store) begin
        beat_count <= beat_count + 12'd1;
      end
      if (accept && marker) begin
        hunting <= 1'b0;
      end
      if (misplaced || (store && index == 11'(BEATS - 1))) begin
        receiving <= 1'b0;
      end
      ascan_tready <= ready_next;
    end
  end

  // Rules broken by a misplaced beat, for STREAM_CAUSE, in the cycle that it is judged
  if (REVISION >= 2) begin : g_cause
    logic last_index;

    assign last_index = index == 11'(BEATS - 1);
    assign stream_cause_set[0] = misplaced & beat_user & ~hunting;
    assign stream_cause_set[1] = misplaced & beat_last & ~last_index;
    assign stream_cause_set[2] = misplaced & ~beat_last & last_index;
  end else begin : g_no_cause
    assign stream_cause_set = '0;
  end

  // status pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      first_beat <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      first_beat <= store & (index == 11'd0);
      stream_error <= misplaced;
    end
  end

  // injection arm, taken once until the arm falls or a firing starts
  logic        inject_taken;
  logic        inject_ready;
  logic [3:0]  inject_go;
  logic [38:0] flip_mask;

  assign inject_ready = inject_arm & ~inject_taken;

  always_comb begin
    for (int k = 0; k < 39; k++) begin
      flip_mask[k] = (inject_bit_a == 6'(k)) | (inject_two & (inject_bit_b == 6'(k)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_taken <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_done <= |inject_go;
      if (|inject_go) begin
        inject_taken <= 1'b1;
      end else if (start || !inject_arm) begin
        inject_taken <= 1'b0;
      end
    end
  end

  // per-bank slots, word jobs and SRAM port
  logic [3:0] job_valid;

  for (genvar g = 0; g < 4; g++) begin : bank

    logic [63:0] slot [2];
    logic [8:0]  job_sample;
    logic [2:0]  job_word;
    logic        job_long;
    logic        job_end;
    logic        enqueue;
    logic [1:0]  channel;
    logic        tail;
    logic [8:0]  address;
    logic [15:0] sample_new;
    logic [15:0] sample_old;
    logic [31:0] data;
    logic [6:0]  check;
    logic [38:0] word;

    assign enqueue = store & (beat_bank == 2'(g));

    // beat t lands in slot t[0]
    always_ff @(posedge clk) begin
      if (enqueue) begin
        slot[beat_sample[0]] <= beat_data;
      end
    end

    assign job_end = job_long ? (job_word == 3'd7) : (job_word == 3'd3);

    always_ff @(posedge clk) begin
      if (rst) begin
        job_valid[g] <= 1'b0;
        job_word <= '0;
        job_sample <= '0;
        job_long <= 1'b0;
      end else if (enqueue && beat_sample != 9'd0) begin
        job_valid[g] <= 1'b1;
        job_word <= '0;
        job_sample <= beat_sample - 9'd1;
        job_long <= (beat_sample == 9'd511);
      end else if (job_valid[g]) begin
        job_valid[g] <= ~job_end;
        job_word <= job_word + 3'd1;
      end
    end

    // A new beat overwrites the slot that the previous pairs read as s[t-1].
    always_ff @(posedge clk) begin
      if (!rst && enqueue && beat_sample != 9'd0) begin
        assert (!job_valid[g] || job_end)
          else $error("capture bank %0d: write queue overflow at sample %0d", g, beat_sample);
      end
    end

    // word (c, n) = {s[n+1], s[n]}, and (c, 511) = {0, s[511]}
    assign channel = job_word[1:0];
    assign tail = job_word[2];
    assign address = tail ? 9'd511 : job_sample;
    assign sample_new = tail ? 16'd0 : slot[~job_sample[0]][16 * channel +: 16];
    assign sample_old = tail ? slot[1][16 * channel +: 16] : slot[job_sample[0]][16 * channel +: 16];
    assign data = {sample_new, sample_old};

    secded_encode u_encode (
      .data  (data),
      .check (check)
    );

    assign inject_go[g] = inject_ready & job_valid[g] & (inject_bank == 2'(g));
    assign word = {check, data} ^ (inject_go[g] ? flip_mask : 39'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        abank_ce[g] <= 1'b0;
        abank_we[g] <= 1'b0;
        abank_addr[11 * g +: 11] <= '0;
        abank_wdata[39 * g +: 39] <= '0;
      end else begin
        abank_ce[g] <= job_valid[g];
        abank_we[g] <= job_valid[g];
        abank_addr[11 * g +: 11] <= job_valid[g] ? {channel, address} : 11'd0;
        abank_wdata[39 * g +: 39] <= job_valid[g] ? word : 39'd0;
      end
    end

  end

  // busy from start to the last write, with every pulse already low
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (!receiving && job_valid == 4'd0 && abank_ce == 4'd0
                 && !first_beat && !stream_error && !inject_done) begin
      busy <= 1'b0;
    end
  end

endmodule
