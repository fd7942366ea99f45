// Multiply-add of the spline fit: result = sat(RNE((addend * 2^A + operand * constant) / 2^R))
// with A = 0, 24 or 34 and R = 24 or 28.
// One operation can issue every cycle and its result is in the output flops four cycles later.
// The constant is split into three slices so that each partial product is a 28 x 9 array.
module spline_mac (
  input  logic               clk,
  input  logic               rst,
  input  logic               issue,
  input  logic signed [27:0] operand,
  input  logic signed [24:0] constant,
  input  logic signed [27:0] addend,
  input  logic [1:0]         addend_shift,
  input  logic               round_shift,
  input  logic [1:0]         width,
  input  logic [6:0]         tag_in,
  output logic               done,
  output logic [6:0]         tag_out,
  output logic signed [27:0] result
);

  // shift and width codes
  localparam logic [1:0] ADD_NONE = 2'd0;
  localparam logic [1:0] ADD_24 = 2'd1;
  localparam logic [1:0] WIDTH_24 = 2'd1;
  localparam logic [1:0] WIDTH_16 = 2'd2;

  logic               valid1;
  logic signed [27:0] operand1;
  logic signed [24:0] constant1;
  logic signed [27:0] addend1;
  logic [1:0]         addend_shift1;
  logic               round_shift1;
  logic [1:0]         width1;
  logic [6:0]         tag1;

  logic               valid2;
  logic signed [37:0] product_low2;
  logic signed [36:0] product_mid2;
  logic signed [35:0] product_high2;
  logic signed [52:0] aligned2;
  logic               round_shift2;
  logic [1:0]         width2;
  logic [6:0]         tag2;

  logic               valid3;
  logic signed [52:0] sum3;
  logic               round_shift3;
  logic [1:0]         width3;
  logic [6:0]         tag3;

  logic signed [52:0] aligned;
  logic signed [32:0] truncated;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic signed [33:0] rounded;
  logic signed [33:0] high_limit;
  logic signed [33:0] low_limit;

  // operands
  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      done <= 1'b0;
    end else begin
      valid1 <= issue;
      valid2 <= valid1;
      valid3 <= valid2;
      done <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    operand1 <= operand;
    constant1 <= constant;
    addend1 <= addend;
    addend_shift1 <= addend_shift;
    round_shift1 <= round_shift;
    width1 <= width;
    tag1 <= tag_in;
  end

  // partial products
  always_comb begin
    case (addend_shift1)
      ADD_NONE: aligned = 53'(addend1);
      ADD_24:   aligned = 53'(addend1) <<< 24;
      default:  aligned = 53'(addend1) <<< 34;
    endcase
  end

  always_ff @(posedge clk) begin
    product_low2 <= operand1 * $signed({1'b0, constant1[8:0]});
    product_mid2 <= operand1 * $signed({1'b0, constant1[16:9]});
    product_high2 <= operand1 * $signed(constant1[24:17]);
    aligned2 <= aligned;
    round_shift2 <= round_shift1;
    width2 <= width1;
    tag2 <= tag1;
  end

  // sum
  always_ff @(posedge clk) begin
    sum3 <= aligned2 + 53'(product_low2) + (53'(product_mid2) <<< 9) + (53'(product_high2) <<< 17);
    round_shift3 <= round_shift2;
    width3 <= width2;
    tag3 <= tag2;
  end

  // round to nearest even, then saturate
  always_comb begin
    if (round_shift3) begin
      truncated = 33'($signed(sum3[52:28]));
      guard = sum3[27];
      sticky = |sum3[26:0];
    end else begin
      truncated = 33'($signed(sum3[52:24]));
      guard = sum3[23];
      sticky = |sum3[22:0];
    end
    round_up = guard & (sticky | truncated[0]);
    rounded = 34'(truncated) + 34'(round_up);
    case (width3)
      WIDTH_24: begin
        high_limit = 34'sd8388607;
        low_limit = -34'sd8388608;
      end
      WIDTH_16: begin
        high_limit = 34'sd32767;
        low_limit = -34'sd32768;
      end
      default: begin
        high_limit = 34'sd134217727;
        low_limit = -34'sd134217728;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (valid3) begin
      tag_out <= tag3;
      if (rounded > high_limit) begin
        result <= high_limit[27:0];
      end else if (rounded < low_limit) begin
        result <= low_limit[27:0];
      end else begin
        result <= rounded[27:0];
      end
    end
  end

endmodule
