// Parabolic sub-row refinement of one column peak. A load takes the peak magnitude and its two
// neighbours, and a radix-2 restoring division gives RNE(8 |N| / |D|) with N = above - below and
// D = above - 2 peak + below, clamped to 8 sixteenths. The column depth leaves on col_valid eight
// cycles after the load, and a new load is accepted whenever idle is 1.
module surface_refine (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [31:0] above,
  input  logic [31:0] peak,
  input  logic [31:0] below,
  input  logic        on_edge,
  input  logic [5:0]  row,
  input  logic [5:0]  column,
  output logic        idle,
  output logic        col_valid,
  output logic [5:0]  col_index,
  output logic [15:0] col_depth
);

  logic [2:0]         step;
  logic signed [32:0] numerator;
  logic signed [33:0] denominator;
  logic               flat;
  logic               toward_above;
  logic [33:0]        divisor;
  logic [33:0]        remainder;
  logic [3:0]         quotient;
  logic               clamp;
  logic [5:0]         peak_row;
  logic [5:0]         peak_column;

  logic [33:0] doubled;
  logic [34:0] difference;
  logic [3:0]  magnitude;
  logic        round_up;
  logic signed [5:0] offset;

  assign idle = (step == 3'd0);
  assign doubled = {remainder[32:0], 1'b0};
  assign difference = {1'b0, doubled} - {1'b0, divisor};
  assign round_up = quotient[0] & ((remainder != 34'd0) | quotient[1]);
  assign magnitude = clamp ? 4'd8 : ({1'b0, quotient[3:1]} + {3'd0, round_up});
  assign offset = (flat | ~toward_above) ? $signed({2'b00, magnitude & {4{~flat}}}) : -$signed({2'b00, magnitude});

  // step 1: differences, steps 2..7: magnitudes, clamp test, four quotient bits
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 3'd0;
    end else if (load && idle) begin
      step <= 3'd1;
    end else if (step != 3'd0) begin
      step <= step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load && idle) begin
      numerator <= $signed({1'b0, above}) - $signed({1'b0, below});
      denominator <= $signed({2'b00, above}) + $signed({2'b00, below}) - $signed({1'b0, peak, 1'b0});
      flat <= on_edge;
      peak_row <= row;
      peak_column <= column;
    end

    if (step == 3'd1) begin
      flat <= flat | ~denominator[33];
      toward_above <= ~numerator[32];
      remainder <= numerator[32] ? 34'(-numerator) : 34'(numerator);
      divisor <= 34'(-denominator);
    end

    if (step == 3'd2) begin
      clamp <= (remainder >= divisor);
      quotient <= 4'd0;
    end

    if (step >= 3'd3 && step <= 3'd6) begin
      quotient <= {quotient[2:0], ~difference[34]};
      remainder <= difference[34] ? doubled : difference[33:0];
    end
  end

  // column result
  always_ff @(posedge clk) begin
    if (rst) begin
      col_valid <= 1'b0;
    end else begin
      col_valid <= (step == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (step == 3'd7) begin
      col_index <= peak_column;
      col_depth <= {2'b00, peak_row, 8'd0} + {{6{offset[5]}}, offset, 4'd0};
    end
  end

endmodule
