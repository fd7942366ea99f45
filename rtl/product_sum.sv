// Two-stage a*b +/- c*d + addend, rounded to nearest even after a right shift by SHIFT.
// Each multiplier is split at the middle of its second operand: the first stage registers the
// partial products and the addend, the second adds them and rounds. With SQUARE set, b and d
// are ignored and the products are a*a and c*c, split into the squares of both halves and their
// cross product. The caller sizes RESULT_WIDTH so that the rounded value fits. With COPIES above
// one, result holds that many equal copies side by side, one per consumer, to split the fanout.
module product_sum #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int C_WIDTH = 2,
  parameter int D_WIDTH = 2,
  parameter int ADDEND_WIDTH = 2,
  parameter int SHIFT = 0,
  parameter bit SUBTRACT = 1'b0,
  parameter bit SQUARE = 1'b0,
  parameter int RESULT_WIDTH = 32,
  parameter int COPIES = 1
) (
  input  logic                                  clk,
  input  logic signed [A_WIDTH-1:0]             a,
  input  logic signed [B_WIDTH-1:0]             b,
  input  logic signed [C_WIDTH-1:0]             c,
  input  logic signed [D_WIDTH-1:0]             d,
  input  logic signed [ADDEND_WIDTH-1:0]        addend,
  output logic signed [COPIES*RESULT_WIDTH-1:0] result
);

  localparam int B_LOW = B_WIDTH / 2;
  localparam int D_LOW = D_WIDTH / 2;
  localparam int FIRST_WIDTH = SQUARE ? 2 * A_WIDTH : A_WIDTH + B_WIDTH;
  localparam int SECOND_WIDTH = SQUARE ? 2 * C_WIDTH : C_WIDTH + D_WIDTH;
  localparam int WIDEST = FIRST_WIDTH > SECOND_WIDTH ? FIRST_WIDTH : SECOND_WIDTH;
  localparam int SUM_WIDTH = (WIDEST > ADDEND_WIDTH ? WIDEST : ADDEND_WIDTH) + 3;

  // partial products
  logic signed [SUM_WIDTH-1:0] first_sum;
  logic signed [SUM_WIDTH-1:0] second_sum;
  logic signed [ADDEND_WIDTH-1:0] addend_held;

  always_ff @(posedge clk) begin
    addend_held <= addend;
  end

  generate
    if (SQUARE) begin : squares
      localparam int A_LOW = A_WIDTH / 2;
      localparam int C_LOW = C_WIDTH / 2;
      localparam int A_HIGH = 2 * (A_WIDTH - A_LOW);
      localparam int C_HIGH = 2 * (C_WIDTH - C_LOW);

      logic [A_LOW-1:0]                  a_low;
      logic signed [A_WIDTH-A_LOW-1:0]   a_high;
      logic [C_LOW-1:0]                  c_low;
      logic signed [C_WIDTH-C_LOW-1:0]   c_high;
      logic [2*A_LOW-1:0]                first_low;
      logic signed [A_WIDTH:0]           first_cross;
      logic signed [A_HIGH-1:0]          first_high;
      logic [2*C_LOW-1:0]                second_low;
      logic signed [C_WIDTH:0]           second_cross;
      logic signed [C_HIGH-1:0]          second_high;

      assign a_low = a[A_LOW-1:0];
      assign a_high = a[A_WIDTH-1:A_LOW];
      assign c_low = c[C_LOW-1:0];
      assign c_high = c[C_WIDTH-1:C_LOW];

      always_ff @(posedge clk) begin
        first_low <= a_low * a_low;
        first_cross <= a_high * $signed({1'b0, a_low});
        first_high <= a_high * a_high;
        second_low <= c_low * c_low;
        second_cross <= c_high * $signed({1'b0, c_low});
        second_high <= c_high * c_high;
      end

      assign first_sum = SUM_WIDTH'({1'b0, first_low}) + (SUM_WIDTH'(first_cross) <<< (A_LOW + 1))
                       + (SUM_WIDTH'(first_high) <<< (2 * A_LOW));
      assign second_sum = SUM_WIDTH'({1'b0, second_low}) + (SUM_WIDTH'(second_cross) <<< (C_LOW + 1))
                        + (SUM_WIDTH'(second_high) <<< (2 * C_LOW));
    end else begin : products
      logic signed [B_LOW:0]                 b_low;
      logic signed [B_WIDTH-B_LOW-1:0]       b_high;
      logic signed [D_LOW:0]                 d_low;
      logic signed [D_WIDTH-D_LOW-1:0]       d_high;
      logic signed [A_WIDTH+B_LOW:0]         first_low;
      logic signed [FIRST_WIDTH-B_LOW-1:0]   first_high;
      logic signed [C_WIDTH+D_LOW:0]         second_low;
      logic signed [SECOND_WIDTH-D_LOW-1:0]  second_high;

      assign b_low = $signed({1'b0, b[B_LOW-1:0]});
      assign b_high = b[B_WIDTH-1:B_LOW];
      assign d_low = $signed({1'b0, d[D_LOW-1:0]});
      assign d_high = d[D_WIDTH-1:D_LOW];

      always_ff @(posedge clk) begin
        first_low <= a * b_low;
        first_high <= a * b_high;
        second_low <= c * d_low;
        second_high <= c * d_high;
      end

      assign first_sum = SUM_WIDTH'(first_low) + (SUM_WIDTH'(first_high) <<< B_LOW);
      assign second_sum = SUM_WIDTH'(second_low) + (SUM_WIDTH'(second_high) <<< D_LOW);
    end
  endgenerate

  // sum
  logic signed [SUM_WIDTH-1:0] sum;

  assign sum = SUBTRACT ? first_sum - second_sum + SUM_WIDTH'(addend_held)
                        : first_sum + second_sum + SUM_WIDTH'(addend_held);

  // round to nearest even
  generate
    if (SHIFT == 0) begin : exact
      always_ff @(posedge clk) begin
        for (int k = 0; k < COPIES; k++) begin
          result[RESULT_WIDTH*k +: RESULT_WIDTH] <= RESULT_WIDTH'(sum);
        end
      end
    end else begin : rounded
      logic signed [SUM_WIDTH-1:0] biased;
      logic signed [SUM_WIDTH-1:0] shifted;
      logic                        tie;

      assign biased = sum + (SUM_WIDTH'(1) <<< (SHIFT - 1));
      assign shifted = biased >>> SHIFT;
      assign tie = biased[SHIFT-1:0] == '0;

      always_ff @(posedge clk) begin
        for (int k = 0; k < COPIES; k++) begin
          result[RESULT_WIDTH*k +: RESULT_WIDTH] <= RESULT_WIDTH'({shifted[SUM_WIDTH-1:1],
                                                                  shifted[0] & ~tie});
        end
      end
    end
  endgenerate

endmodule
