// Pipelined unsigned divider giving the quotient of dividend * 2^FRACTION / divisor rounded to
// nearest even, saturated to all ones when it does not fit. It is a restoring radix-2 recurrence
// with one quotient bit per step and a partial remainder that stays below the divisor, plus one
// more step for the round bit. The last step compares twice the remainder with the divisor, so
// the exact half and hence the tie are known without a separate sticky tree. Steps are spread
// over STAGES register ranks, and the result leaves a flop STAGES cycles after the operands.
module divider #(
  parameter int DIVIDEND_WIDTH = 28,
  parameter int DIVISOR_WIDTH = 31,
  parameter int FRACTION = 16,
  parameter int QUOTIENT_WIDTH = 19,
  parameter int STAGES = 10
) (
  input  logic                      clk,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int EXTENDED_WIDTH = DIVIDEND_WIDTH + FRACTION;
  localparam int COMPARE_WIDTH = EXTENDED_WIDTH + DIVISOR_WIDTH;
  localparam int STEPS = QUOTIENT_WIDTH + 1;

  // Dividend bits still to be shifted in after step s (the lowest ones)
  function automatic int feed_after(input int s);
    int count;
    count = QUOTIENT_WIDTH - 1 - s;
    if (count > EXTENDED_WIDTH) count = EXTENDED_WIDTH;
    count = count - FRACTION;
    if (count < 0) count = 0;
    return count;
  endfunction

  // Relative delay of each step, the last one carrying the rounding increment
  function automatic int step_cost(input int s);
    return (s == STEPS - 1) ? 6 : 4;
  endfunction

  function automatic int stage_of(input int s);
    int preceding;
    int total;
    preceding = 0;
    total = 0;
    for (int i = 0; i < STEPS; i++) begin
      if (i < s) preceding += step_cost(i);
      total += step_cost(i);
    end
    return (STAGES * (2 * preceding + step_cost(s))) / (2 * total);
  endfunction

  // Last step of each stage. Every stage keeps at least one step, so there are exactly STAGES
  // ranks whenever STAGES does not exceed STEPS.
  function automatic bit rank_after(input int s);
    int last;
    int boundary;
    last = -1;
    for (int k = 0; k < STAGES; k++) begin
      boundary = last;
      for (int i = 0; i < STEPS; i++) begin
        if (stage_of(i) <= k) boundary = i;
      end
      if (boundary < last + 1) boundary = last + 1;
      if (boundary > STEPS - STAGES + k) boundary = STEPS - STAGES + k;
      if (boundary == s) return 1'b1;
      last = boundary;
    end
    return 1'b0;
  endfunction

  // Overflow and first remainder
  logic [EXTENDED_WIDTH-1:0] extended;
  logic [COMPARE_WIDTH-1:0]  high_part;
  logic                      overflow;
  logic [DIVISOR_WIDTH-1:0]  first_remainder;

  assign extended = EXTENDED_WIDTH'(dividend) << FRACTION;
  assign high_part = COMPARE_WIDTH'(extended) >> QUOTIENT_WIDTH;
  assign overflow = high_part >= COMPARE_WIDTH'(divisor);
  assign first_remainder = high_part[DIVISOR_WIDTH-1:0];

  for (genvar s = 0; s < STEPS; s++) begin : step
    localparam int FEED_IN = feed_after(s - 1);
    localparam int FEED_OUT = feed_after(s);
    localparam int POSITION = QUOTIENT_WIDTH - 1 - s;

    logic [DIVISOR_WIDTH-1:0]   remainder_in;
    logic [DIVISOR_WIDTH-1:0]   divisor_in;
    logic                       overflow_in;
    logic [(s > 0 ? s : 1)-1:0] quotient_in;
    logic [(FEED_IN > 0 ? FEED_IN : 1)-1:0] feed_in;

    // Step inputs
    if (s == 0) begin : first
      assign remainder_in = first_remainder;
      assign divisor_in = divisor;
      assign overflow_in = overflow;
      assign quotient_in = '0;
      if (FEED_IN > 0) begin : feed
        assign feed_in = dividend[FEED_IN-1:0];
      end else begin : nofeed
        assign feed_in = '0;
      end
    end else begin : later
      assign remainder_in = step[s-1].iterate.remainder_out;
      assign divisor_in = step[s-1].iterate.divisor_out;
      assign overflow_in = step[s-1].iterate.overflow_out;
      assign quotient_in = step[s-1].iterate.quotient_out;
      assign feed_in = step[s-1].iterate.feed_out;
    end

    // Trial subtraction
    logic                     next_bit;
    logic [DIVISOR_WIDTH:0]   shifted;
    logic [DIVISOR_WIDTH+1:0] difference;
    logic                     fits;

    if (POSITION >= FRACTION && POSITION < EXTENDED_WIDTH) begin : dividend_bit
      assign next_bit = feed_in[POSITION-FRACTION];
    end else begin : zero_bit
      assign next_bit = 1'b0;
    end

    assign shifted = {remainder_in, next_bit};
    assign difference = {1'b0, shifted} - {2'b00, divisor_in};
    assign fits = !difference[DIVISOR_WIDTH+1];

    if (s < STEPS - 1) begin : iterate
      logic [DIVISOR_WIDTH-1:0] remainder_next;
      logic [s:0]               quotient_next;
      logic [DIVISOR_WIDTH-1:0] remainder_out;
      logic [DIVISOR_WIDTH-1:0] divisor_out;
      logic                     overflow_out;
      logic [s:0]               quotient_out;
      logic [(FEED_OUT > 0 ? FEED_OUT : 1)-1:0] feed_out;

      assign remainder_next = fits ? difference[DIVISOR_WIDTH-1:0] : shifted[DIVISOR_WIDTH-1:0];
      if (s == 0) begin : lead
        assign quotient_next = fits;
      end else begin : append
        assign quotient_next = {quotient_in, fits};
      end

      if (rank_after(s)) begin : rank
        always_ff @(posedge clk) begin
          remainder_out <= remainder_next;
          divisor_out <= divisor_in;
          overflow_out <= overflow_in;
          quotient_out <= quotient_next;
        end
        if (FEED_OUT > 0) begin : feed
          always_ff @(posedge clk) begin
            feed_out <= feed_in[FEED_OUT-1:0];
          end
        end else begin : nofeed
          assign feed_out = '0;
        end
      end else begin : pass
        assign remainder_out = remainder_next;
        assign divisor_out = divisor_in;
        assign overflow_out = overflow_in;
        assign quotient_out = quotient_next;
        if (FEED_OUT > 0) begin : feed
          assign feed_out = feed_in[FEED_OUT-1:0];
        end else begin : nofeed
          assign feed_out = '0;
        end
      end
    end else begin : round
      // The round bit is set when twice the remainder reaches the divisor, and equality
      // means the exact value lies halfway, so the tie goes to the even quotient.
      logic                    exact_half;
      logic                    increment;
      logic [QUOTIENT_WIDTH:0] rounded;
      logic                    saturate;

      assign exact_half = shifted == {1'b0, divisor_in};
      assign increment = fits && (!exact_half || quotient_in[0]);
      assign rounded = {1'b0, quotient_in} + (QUOTIENT_WIDTH + 1)'(increment);
      assign saturate = overflow_in || rounded[QUOTIENT_WIDTH];

      always_ff @(posedge clk) begin
        quotient <= saturate ? '1 : rounded[QUOTIENT_WIDTH-1:0];
      end
    end
  end

endmodule
