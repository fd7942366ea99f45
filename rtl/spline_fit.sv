// Natural cubic spline through 17 knots at x = 4k, taken from the column stream. The forward
// sweep of the Thomas algorithm runs while columns arrive, one step per knot, and its results wait
// in the coefficient flops. Knot 16 and the last forward step follow column 63, then the back
// substitution gives M_k from k = 15 down to 0 with each segment's b, c and d right behind it.
module spline_fit (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic              col_valid,
  input  logic [5:0]        col_index,
  input  logic [15:0]       col_depth,
  output logic [16*96-1:0]  spline_coef,
  output logic [17*16-1:0]  knot_y,
  output logic              busy
);

  // operation codes, carried in the tag with the knot or segment index
  localparam logic [2:0] OP_FORWARD = 3'd0;
  localparam logic [2:0] OP_EXTEND = 3'd1;
  localparam logic [2:0] OP_BACK = 3'd2;
  localparam logic [2:0] OP_C = 3'd3;
  localparam logic [2:0] OP_D = 3'd4;
  localparam logic [2:0] OP_B = 3'd5;

  // constants, Q24
  localparam logic signed [24:0] TWO_THIRDS = 25'sd11184811;
  localparam logic signed [24:0] ONE_THIRD = 25'sd5592405;
  localparam logic signed [24:0] HALF = 25'sd8388608;

  function automatic logic signed [24:0] thomas_constant(input logic [3:0] k);
    case (k)
      4'd1:    return 25'sh0400000;
      4'd2:    return 25'sh0444444;
      4'd3:    return 25'sh0449249;
      4'd4:    return 25'sh04497E3;
      4'd5:    return 25'sh044984A;
      default: return 25'sh0449851;
    endcase
  endfunction

  logic [15:0] last_depth;
  logic [15:0] window_older;
  logic [15:0] window_old;
  logic signed [17:0] second_difference;
  logic        forward_pending;
  logic [3:0]  forward_index;
  logic        extend_pending;
  logic signed [27:0] reduced_previous;
  logic [3:0]         reduced_index;

  logic        back_active;
  logic [3:0]  back_index;
  logic [2:0]  back_step;
  logic signed [27:0] second_current;
  logic signed [27:0] second_next;
  logic signed [15:0] knot_current;
  logic signed [15:0] knot_next;

  logic               issue;
  logic signed [27:0] operand;
  logic signed [24:0] constant;
  logic signed [27:0] addend;
  logic [1:0]         addend_shift;
  logic               round_shift;
  logic [1:0]         width;
  logic [6:0]         tag;
  logic               done;
  logic [6:0]         done_tag;
  logic signed [27:0] result;
  logic [2:0]         done_op;
  logic [3:0]         done_index;

  logic        knot_event;
  logic [4:0]  knot_number;
  logic [15:0] knot_value;
  logic        back_start;

  assign done_op = done_tag[6:4];
  assign done_index = done_tag[3:0];
  assign back_start = done && done_op == OP_FORWARD && done_index == 4'd15;

  // knot arrivals: columns 0, 4, .., 60 and the extended knot 16
  always_comb begin
    knot_event = 1'b0;
    knot_number = 5'd0;
    knot_value = col_depth;
    if (done && done_op == OP_EXTEND) begin
      knot_event = 1'b1;
      knot_number = 5'd16;
      knot_value = result[15:0];
    end else if (busy && col_valid && col_index[1:0] == 2'b00) begin
      knot_event = 1'b1;
      knot_number = {1'b0, col_index[5:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      knot_y <= '0;
      forward_pending <= 1'b0;
      extend_pending <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (done && done_op == OP_B && done_index == 4'd0) begin
        busy <= 1'b0;
      end
      for (int k = 0; k < 17; k++) begin
        if (knot_event && knot_number == 5'(k)) begin
          knot_y[16 * k +: 16] <= knot_value;
        end
      end
      forward_pending <= knot_event && knot_number >= 5'd2;
      extend_pending <= busy && col_valid && col_index == 6'd63;
    end
  end

  always_ff @(posedge clk) begin
    if (knot_event) begin
      window_older <= window_old;
      window_old <= knot_value;
      second_difference <= 18'($signed(knot_value)) - 18'($signed({window_old, 1'b0})) + 18'($signed(window_older));
      forward_index <= knot_number[3:0] - 4'd1;
    end
    if (busy && col_valid && col_index == 6'd63) begin
      last_depth <= col_depth;
    end
  end

  // forward sweep results, d'_k also waits in the low 28 bits of segment k
  always_ff @(posedge clk) begin
    if (start) begin
      reduced_previous <= 28'sd0;
    end else if (done && done_op == OP_FORWARD) begin
      reduced_previous <= result;
    end
  end

  assign reduced_index = (back_index >= 4'd2) ? back_index - 4'd1 : 4'd1;

  // back substitution, five cycles per segment
  always_ff @(posedge clk) begin
    if (rst) begin
      back_active <= 1'b0;
      back_index <= 4'd0;
      back_step <= 3'd0;
    end else if (back_start) begin
      back_active <= 1'b1;
      back_index <= 4'd15;
      back_step <= 3'd1;
    end else if (back_active) begin
      if (back_step == 3'd4) begin
        back_step <= 3'd0;
        back_index <= back_index - 4'd1;
        back_active <= (back_index != 4'd0);
      end else begin
        back_step <= back_step + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      second_current <= 28'sd0;
    end else if (back_start || (back_active && back_step == 3'd0)) begin
      second_next <= second_current;
      second_current <= (back_active && back_index == 4'd0) ? 28'sd0 : result;
      knot_next <= knot_current;
      knot_current <= knot_y[16 * (back_start ? 5'd15 : {1'b0, back_index}) +: 16];
    end else if (done && done_op == OP_EXTEND) begin
      knot_current <= result[15:0];
    end
  end

  // operation issue
  always_comb begin
    issue = 1'b0;
    operand = 28'sd0;
    constant = 25'sd0;
    addend = 28'sd0;
    addend_shift = 2'd0;
    round_shift = 1'b0;
    width = 2'd0;
    tag = 7'd0;
    if (forward_pending) begin
      issue = 1'b1;
      operand = (28'(second_difference) <<< 10) + (28'(second_difference) <<< 9) - reduced_previous;
      constant = thomas_constant(forward_index);
      tag = {OP_FORWARD, forward_index};
    end else if (extend_pending) begin
      issue = 1'b1;
      operand = 28'($signed(last_depth)) - 28'($signed(window_old));
      constant = ONE_THIRD;
      addend = 28'($signed(last_depth));
      addend_shift = 2'd1;
      width = 2'd2;
      tag = {OP_EXTEND, 4'd0};
    end else if (back_active) begin
      case (back_step)
        3'd1: begin
          issue = (back_index >= 4'd2);
          operand = second_current;
          constant = -thomas_constant(back_index - 4'd1);
          addend = spline_coef[96 * reduced_index +: 28];
          addend_shift = 2'd1;
          tag = {OP_BACK, back_index - 4'd1};
        end
        3'd2: begin
          issue = 1'b1;
          operand = second_current;
          constant = HALF;
          width = 2'd1;
          tag = {OP_C, back_index};
        end
        3'd3: begin
          issue = 1'b1;
          operand = second_next - second_current;
          constant = TWO_THIRDS;
          width = 2'd1;
          tag = {OP_D, back_index};
        end
        3'd4: begin
          issue = 1'b1;
          operand = (second_current <<< 1) + second_next;
          constant = -TWO_THIRDS;
          addend = 28'(knot_next) - 28'(knot_current);
          addend_shift = 2'd2;
          round_shift = 1'b1;
          width = 2'd1;
          tag = {OP_B, back_index};
        end
        default: begin
          issue = 1'b0;
        end
      endcase
    end
  end

  // the three issuers are spaced by the column stream, never in one cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(forward_pending && (extend_pending || back_active)) && !(extend_pending && back_active))
        else $error("spline_fit: two multiply-add issues in one cycle");
    end
  end

  spline_mac u_mac (
    .clk          (clk),
    .rst          (rst),
    .issue        (issue),
    .operand      (operand),
    .constant     (constant),
    .addend       (addend),
    .addend_shift (addend_shift),
    .round_shift  (round_shift),
    .width        (width),
    .tag_in       (tag),
    .done         (done),
    .tag_out      (done_tag),
    .result       (result)
  );

  // coefficients, segment k = {a, b, c, d}. While the fit runs, bits 27..0 of segment k hold
  // d'_k, which is read for M_(k-1) before c_k and d_k are written over it.
  always_ff @(posedge clk) begin
    if (rst) begin
      spline_coef <= '0;
    end else begin
      for (int k = 0; k < 16; k++) begin
        if (done && done_op == OP_FORWARD && done_index == 4'(k)) begin
          spline_coef[96 * k +: 28] <= result;
        end
        if (back_active && back_step == 3'd1 && back_index == 4'(k)) begin
          spline_coef[96 * k + 72 +: 24] <= {{4{knot_current[15]}}, knot_current, 4'd0};
        end
        if (done && done_op == OP_B && done_index == 4'(k)) begin
          spline_coef[96 * k + 48 +: 24] <= result[23:0];
        end
        if (done && done_op == OP_C && done_index == 4'(k)) begin
          spline_coef[96 * k + 24 +: 24] <= result[23:0];
        end
        if (done && done_op == OP_D && done_index == 4'(k)) begin
          spline_coef[96 * k +: 24] <= result[23:0];
        end
      end
    end
  end

endmodule
