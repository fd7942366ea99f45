// Fills the four delay banks, with straight water delays (refract_mode 0) or refracted delays.
// A ring of 48 issue slots holds three node words of 16 elements. Each slot reissues its solve
// exactly 48 cycles after the last issue, which is when the solver hands the next x back. A
// setup unit with one sequential divider prepares each node's straight-ray ratio and cone reach
// ahead of the ring, and finished node words are collected and written to their bank.
module refill_sequencer (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic              refract_mode,

  input  logic [15:0]       elem_x0,
  input  logic [15:0]       elem_pitch,
  input  logic [15:0]       probe_z,
  input  logic [15:0]       slow_water,
  input  logic [15:0]       slow_part,
  input  logic [15:0]       d_min,
  input  logic [16*96-1:0]  spline_coef,
  input  logic [16*17-1:0]  knot_y,

  output logic [3:0]        dbank_ce,
  output logic [3:0]        dbank_we,
  output logic [4*6-1:0]    dbank_addr,
  output logic [4*256-1:0]  dbank_wdata,
  output logic              busy
);

  localparam int NODES = 256;
  localparam int LEAD = 6;

  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_PICK,
    SETUP_DIVIDE,
    SETUP_ROUND,
    SETUP_REACH,
    SETUP_PUSH
  } setup_state_t;

  logic refract;

  // node setup: cone ratio first, then one queue entry per node
  setup_state_t       setup_state;
  logic               cone_pending;
  logic [14:0]        cone;
  logic [8:0]         fill_node;
  logic [18:0]        remainder;
  logic [17:0]        denominator;
  logic [14:0]        quotient;
  logic [3:0]         count;
  logic [16:0]        height;
  logic [12:0]        ratio;
  logic [1:0]         reach_wait;
  logic signed [20:0] reach_product;

  logic [3:0]         pick_i;
  logic [3:0]         pick_k;
  logic signed [16:0] pick_knot;
  logic signed [17:0] pick_numerator;
  logic signed [17:0] pick_denominator;
  logic               pick_straight;
  logic [19:0]        doubled;
  logic [18:0]        shifted;
  logic               round_up;

  assign pick_i = fill_node[3:0];
  assign pick_k = fill_node[7:4];
  assign pick_knot = 17'($signed(knot_y[16*pick_i +: 16]));
  assign pick_numerator = 18'(pick_knot) - 18'($signed(probe_z));
  assign pick_denominator = $signed({4'd0, pick_k, 10'd0}) - 18'($signed(probe_z));
  assign pick_straight = !refract || $signed({3'd0, pick_k, 10'd0}) < pick_knot;
  assign shifted = {remainder[17:0], 1'b0};
  assign doubled = {remainder, 1'b0};
  assign round_up = doubled > 20'(denominator) || (doubled == 20'(denominator) && quotient[0]);

  // node queue
  logic [3:0]  queue_i [4];
  logic [3:0]  queue_k [4];
  logic        queue_straight [4];
  logic [12:0] queue_ratio [4];
  logic [18:0] queue_reach [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic        push_straight;

  assign queue_push = setup_state == SETUP_PUSH || (setup_state == SETUP_PICK && fill_node != 9'(NODES)
                      && queue_count < 3'd3 && pick_straight);
  assign push_straight = setup_state == SETUP_PICK;

  product_sum #(.A_WIDTH(18), .B_WIDTH(16), .SHIFT(12), .RESULT_WIDTH(21)) reach_multiply (
    .clk(clk), .a($signed({1'b0, height})), .b($signed({1'b0, cone})), .c(2'sd0), .d(2'sd0),
    .addend(2'sd0), .result(reach_product));

  always_ff @(posedge clk) begin
    if (rst || (start && !busy)) begin
      setup_state <= SETUP_IDLE;
      cone_pending <= 1'b0;
      fill_node <= 9'd0;
      reach_wait <= 2'd0;
    end else begin
      case (setup_state)
        SETUP_IDLE: begin
          if (busy) begin
            if (refract && (slow_water == 16'd0 || {2'd0, slow_part} >= {slow_water, 2'b00})) begin
              cone <= 15'd16384;
              setup_state <= SETUP_PICK;
            end else if (refract) begin
              cone_pending <= 1'b1;
              remainder <= {3'd0, slow_part};
              denominator <= {slow_water, 2'b00};
              quotient <= 15'd0;
              count <= 4'd14;
              setup_state <= SETUP_DIVIDE;
            end else begin
              setup_state <= SETUP_PICK;
            end
          end
        end
        SETUP_PICK: begin
          if (fill_node != 9'(NODES) && queue_count < 3'd3) begin
            if (pick_straight) begin
              fill_node <= fill_node + 9'd1;
            end else begin
              height <= pick_numerator > 0 ? 17'(pick_numerator) : 17'd0;
              quotient <= 15'd0;
              if (pick_numerator <= 0) begin
                ratio <= 13'd0;
                reach_wait <= 2'd0;
                setup_state <= SETUP_REACH;
              end else if (pick_numerator >= pick_denominator) begin
                ratio <= 13'd4096;
                reach_wait <= 2'd0;
                setup_state <= SETUP_REACH;
              end else begin
                remainder <= 19'(pick_numerator);
                denominator <= 18'(pick_denominator);
                count <= 4'd12;
                setup_state <= SETUP_DIVIDE;
              end
            end
          end
        end
        SETUP_DIVIDE: begin
          if (shifted >= 19'(denominator)) begin
            remainder <= shifted - 19'(denominator);
            quotient <= {quotient[13:0], 1'b1};
          end else begin
            remainder <= shifted;
            quotient <= {quotient[13:0], 1'b0};
          end
          count <= count - 4'd1;
          if (count == 4'd1) begin
            setup_state <= SETUP_ROUND;
          end
        end
        SETUP_ROUND: begin
          if (cone_pending) begin
            cone <= quotient + 15'(round_up);
            cone_pending <= 1'b0;
            setup_state <= SETUP_PICK;
          end else begin
            ratio <= 13'(quotient) + 13'(round_up);
            reach_wait <= 2'd0;
            setup_state <= SETUP_REACH;
          end
        end
        SETUP_REACH: begin
          reach_wait <= reach_wait + 2'd1;
          if (reach_wait == 2'd2) begin
            setup_state <= SETUP_PUSH;
          end
        end
        default: begin
          fill_node <= fill_node + 9'd1;
          setup_state <= SETUP_PICK;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (start && !busy)) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_i[queue_tail] <= pick_i;
        queue_k[queue_tail] <= pick_k;
        queue_straight[queue_tail] <= push_straight;
        queue_ratio[queue_tail] <= push_straight ? 13'd0 : ratio;
        queue_reach[queue_tail] <= push_straight ? 19'd0 : 19'(reach_product);
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // ring of 48 slots, three lanes of 16 elements
  logic        running;
  logic [5:0]  slot;
  logic [1:0]  lane;
  logic [3:0]  element;
  logic        lane_active [4];
  logic [3:0]  lane_i [4];
  logic [3:0]  lane_k [4];
  logic        lane_straight [4];
  logic [12:0] lane_ratio [4];
  logic [18:0] lane_reach [4];
  logic [2:0]  lane_iteration [4];
  logic        take;
  logic [2:0]  final_iteration;

  assign lane = slot[5:4];
  assign element = slot[3:0];
  assign take = running && element == 4'd0 && !lane_active[lane] && queue_count != 3'd0;
  assign queue_pop = take;
  assign final_iteration = refract ? 3'd5 : 3'd0;

  always_ff @(posedge clk) begin
    if (rst || (start && !busy)) begin
      running <= 1'b0;
      slot <= 6'd0;
      for (int l = 0; l < 4; l++) begin
        lane_active[l] <= 1'b0;
      end
    end else begin
      if (queue_count != 3'd0) begin
        running <= 1'b1;
      end
      if (running) begin
        slot <= slot == 6'd47 ? 6'd0 : slot + 6'd1;
      end
      if (take) begin
        lane_active[lane] <= 1'b1;
        lane_i[lane] <= queue_i[queue_head];
        lane_k[lane] <= queue_k[queue_head];
        lane_straight[lane] <= queue_straight[queue_head];
        lane_ratio[lane] <= queue_ratio[queue_head];
        lane_reach[lane] <= queue_reach[queue_head];
        lane_iteration[lane] <= 3'd0;
      end else if (running && element == 4'd15 && lane_active[lane]) begin
        if (lane_iteration[lane] == final_iteration) begin
          lane_active[lane] <= 1'b0;
        end else begin
          lane_iteration[lane] <= lane_iteration[lane] + 3'd1;
        end
      end
    end
  end

  // issue lead: element x, straight-ray start
  logic              lead_valid [1:LEAD];
  logic              lead_first [1:LEAD];
  logic              lead_last [1:LEAD];
  logic              lead_straight [1:LEAD];
  logic [3:0]        lead_i [1:LEAD];
  logic [3:0]        lead_k [1:LEAD];
  logic [3:0]        lead_element [1:LEAD];
  logic [12:0]       lead_ratio [1:2];
  logic [18:0]       lead_reach [1:5];
  logic signed [19:0] lead_x [1:LEAD];
  logic signed [20:0] span_2;
  logic signed [21:0] offset_4;
  logic signed [21:0] offset_5;
  logic [22:0]        start_6;
  logic signed [21:0] reach_signed;
  logic signed [21:0] moved;

  always_ff @(posedge clk) begin
    if (rst || (start && !busy)) begin
      for (int s = 1; s <= LEAD; s++) begin
        lead_valid[s] <= 1'b0;
      end
    end else begin
      lead_valid[1] <= running && (take || lane_active[lane]);
      for (int s = 2; s <= LEAD; s++) begin
        lead_valid[s] <= lead_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    lead_first[1] <= take || lane_iteration[lane] == 3'd0;
    lead_last[1] <= take ? final_iteration == 3'd0 : lane_iteration[lane] == final_iteration;
    lead_straight[1] <= take ? queue_straight[queue_head] : lane_straight[lane];
    lead_i[1] <= take ? queue_i[queue_head] : lane_i[lane];
    lead_k[1] <= take ? queue_k[queue_head] : lane_k[lane];
    lead_element[1] <= element;
    lead_ratio[1] <= take ? queue_ratio[queue_head] : lane_ratio[lane];
    lead_reach[1] <= take ? queue_reach[queue_head] : lane_reach[lane];
    lead_x[1] <= element == 4'd0 ? 20'($signed(elem_x0)) : lead_x[1] + 20'($signed(elem_pitch));
    for (int s = 2; s <= LEAD; s++) begin
      lead_first[s] <= lead_first[s-1];
      lead_last[s] <= lead_last[s-1];
      lead_straight[s] <= lead_straight[s-1];
      lead_i[s] <= lead_i[s-1];
      lead_k[s] <= lead_k[s-1];
      lead_element[s] <= lead_element[s-1];
      lead_x[s] <= lead_x[s-1];
    end
    lead_ratio[2] <= lead_ratio[1];
    for (int s = 2; s <= 5; s++) begin
      lead_reach[s] <= lead_reach[s-1];
    end
  end

  always_ff @(posedge clk) begin
    span_2 <= $signed({7'd0, lead_i[1], 10'd0}) - 21'(lead_x[1]);
  end

  product_sum #(.A_WIDTH(21), .B_WIDTH(14), .SHIFT(12), .RESULT_WIDTH(22)) span_multiply (
    .clk(clk), .a(span_2), .b($signed({1'b0, lead_ratio[2]})), .c(2'sd0), .d(2'sd0), .addend(2'sd0),
    .result(offset_4));

  assign reach_signed = $signed({3'd0, lead_reach[4]});
  assign moved = 22'(lead_x[5]) + offset_5;

  always_ff @(posedge clk) begin
    if (offset_4 > reach_signed) begin
      offset_5 <= reach_signed;
    end else if (offset_4 < -reach_signed) begin
      offset_5 <= -reach_signed;
    end else begin
      offset_5 <= offset_4;
    end
    if (moved < 0) begin
      start_6 <= 23'd0;
    end else if (moved > 22'sd16384) begin
      start_6 <= 23'd4194304;
    end else begin
      start_6 <= {moved[14:0], 8'd0};
    end
  end

  // issue register
  logic        issue_valid;
  logic        issue_first;
  logic        issue_last;
  logic        issue_straight;
  logic [22:0] issue_x;
  logic [19:0] issue_element;
  logic [3:0]  issue_i;
  logic [3:0]  issue_k;
  logic [1:0]  issue_shrink;
  logic        issue_negative;
  logic        next_valid;
  logic [22:0] next_x;
  logic [1:0]  next_shrink;
  logic        next_negative;
  logic        delay_valid;
  logic [15:0] delay;

  always_ff @(posedge clk) begin
    if (rst || (start && !busy)) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= lead_valid[LEAD];
    end
    issue_first <= lead_first[LEAD];
    issue_last <= lead_last[LEAD];
    issue_straight <= lead_straight[LEAD];
    issue_x <= lead_first[LEAD] ? start_6 : next_x;
    issue_element <= lead_x[LEAD];
    issue_i <= lead_i[LEAD];
    issue_k <= lead_k[LEAD];
    issue_shrink <= lead_first[LEAD] ? 2'd0 : next_shrink;
    issue_negative <= lead_first[LEAD] ? 1'b0 : next_negative;
    if (!rst && lead_valid[LEAD] && !lead_first[LEAD]) begin
      assert (next_valid)
      else $error("solve of node (%0d, %0d) element %0d reissued without its write-back",
                  lead_i[LEAD], lead_k[LEAD], lead_element[LEAD]);
    end
  end

  refraction_solver solver (
    .clk(clk),
    .rst(rst),
    .issue_valid(issue_valid),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_straight(issue_straight),
    .issue_x(issue_x),
    .issue_element(issue_element),
    .issue_i(issue_i),
    .issue_k(issue_k),
    .issue_shrink(issue_shrink),
    .issue_negative(issue_negative),
    .spline_coef(spline_coef),
    .probe_z(probe_z),
    .slow_water(slow_water),
    .slow_part(slow_part),
    .d_min(d_min),
    .next_valid(next_valid),
    .next_x(next_x),
    .next_shrink(next_shrink),
    .next_negative(next_negative),
    .delay_valid(delay_valid),
    .delay(delay)
  );

  // node addresses of the words on their way, in issue order
  logic [7:0] address_queue [8];
  logic [2:0] address_head;
  logic [2:0] address_tail;
  logic       address_push;
  logic [3:0] word_count;
  logic       word_done;

  assign address_push = lead_valid[LEAD] && lead_last[LEAD] && lead_element[LEAD] == 4'd0;
  assign word_done = delay_valid && word_count == 4'd15;

  always_ff @(posedge clk) begin
    if (rst || (start && !busy)) begin
      address_head <= 3'd0;
      address_tail <= 3'd0;
    end else begin
      if (address_push) begin
        address_queue[address_tail] <= {lead_k[LEAD], lead_i[LEAD]};
        address_tail <= address_tail + 3'd1;
      end
      if (word_done) begin
        address_head <= address_head + 3'd1;
      end
    end
  end

  // word assembly and bank write
  // The head entry is read into a register a cycle ahead, so the bank select and address leave
  // a flop on their way to the banks. The entry was written at least 48 cycles before its word
  // completes, and the head moves at most once in 16 cycles, so the copy is current whenever
  // word_done is 1.
  logic [239:0] word;
  logic [8:0]   words_written;
  logic [7:0]   head_address;
  logic [3:0]   node_i;
  logic [3:0]   node_k;
  logic [1:0]   bank;

  always_ff @(posedge clk) begin
    head_address <= address_queue[address_head];
    if (!rst && word_done) begin
      assert (head_address == address_queue[address_head])
      else $error("node address of word %0d taken before its queue entry settled", words_written);
    end
  end

  assign node_k = head_address[7:4];
  assign node_i = head_address[3:0];
  assign bank = {node_k[0], node_i[0]};

  always_ff @(posedge clk) begin
    if (rst || (start && !busy)) begin
      word_count <= 4'd0;
      words_written <= 9'd0;
      dbank_ce <= 4'd0;
      dbank_we <= 4'd0;
      dbank_addr <= '0;
      dbank_wdata <= '0;
    end else begin
      if (delay_valid) begin
        word <= {delay, word[239:16]};
        word_count <= word_count + 4'd1;
      end
      if (word_done) begin
        words_written <= words_written + 9'd1;
      end
      for (int b = 0; b < 4; b++) begin
        if (word_done && bank == 2'(b)) begin
          dbank_ce[b] <= 1'b1;
          dbank_we[b] <= 1'b1;
          dbank_addr[6*b +: 6] <= {node_k[3:1], node_i[3:1]};
          dbank_wdata[256*b +: 256] <= {delay, word};
        end else begin
          dbank_ce[b] <= 1'b0;
          dbank_we[b] <= 1'b0;
          dbank_addr[6*b +: 6] <= 6'd0;
          dbank_wdata[256*b +: 256] <= 256'd0;
        end
      end
    end
  end

  // busy from start to the cycle after the last write has been cleared
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      refract <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      refract <= refract_mode;
    end else if (words_written == 9'(NODES) && dbank_ce == 4'd0) begin
      busy <= 1'b0;
    end
  end

endmodule
