// Pipelined unsigned divider giving the quotient of dividend * 2^FRACTION / divisor rounded to
// nearest even, saturated to all ones when it does not fit. It is a restoring recurrence with a
// partial remainder that stays below the divisor, developing one quotient bit per radix-2 step
// plus one more for the round bit. Adjacent radix-2 steps are merged into radix-4 steps, which
// compare four times the remainder with one, two and three divisors side by side, from the last
// step back until one stage is left for two radix-2 steps. The last step compares twice the
// remainder with the divisor, so the exact half and hence the tie are known without a separate
// sticky tree. STAGES must be at most QUOTIENT_WIDTH - 1, and the result leaves a flop STAGES
// cycles after the operands.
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
  localparam int BITS = QUOTIENT_WIDTH + 1;

  // Radix-2 steps merged in pairs, the last ones first, and the steps that remain
  localparam int PAIRS = (BITS - STAGES - 1 < BITS / 2) ? BITS - STAGES - 1 : BITS / 2;
  localparam int SINGLES = BITS - 2 * PAIRS;
  localparam int STEPS = SINGLES + PAIRS;

  function automatic int step_bits(input int s);
    return (s < SINGLES) ? 1 : 2;
  endfunction

  // First radix-2 step (quotient bit) of step s
  function automatic int first_bit(input int s);
    return (s < SINGLES) ? s : SINGLES + 2 * (s - SINGLES);
  endfunction

  // Dividend bits still to be shifted in after radix-2 step b (the lowest ones)
  function automatic int feed_after(input int b);
    int count;
    count = QUOTIENT_WIDTH - 1 - b;
    if (count > EXTENDED_WIDTH) count = EXTENDED_WIDTH;
    count = count - FRACTION;
    if (count < 0) count = 0;
    return count;
  endfunction

  // Relative delay of each step, the last one carrying the rounding increment
  function automatic int step_cost(input int s);
    int cost;
    cost = (step_bits(s) == 1) ? 4 : 6;
    if (s == STEPS - 1) cost += 2;
    return cost;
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
  logic [DIVISOR_WIDTH+1:0]  first_triple;

  assign extended = EXTENDED_WIDTH'(dividend) << FRACTION;
  assign high_part = COMPARE_WIDTH'(extended) >> QUOTIENT_WIDTH;
  assign overflow = high_part >= COMPARE_WIDTH'(divisor);
  assign first_remainder = high_part[DIVISOR_WIDTH-1:0];
  assign first_triple = {2'b00, divisor} + {1'b0, divisor, 1'b0};

  for (genvar s = 0; s < STEPS; s++) begin : step
    localparam int FIRST = first_bit(s);
    localparam int KNOWN = FIRST + step_bits(s);
    localparam int FEED_IN = feed_after(FIRST - 1);
    localparam int FEED_OUT = feed_after(KNOWN - 1);

    logic [DIVISOR_WIDTH-1:0]   remainder_in;
    logic [DIVISOR_WIDTH-1:0]   divisor_in;
    logic [DIVISOR_WIDTH+1:0]   triple_in;
    logic                       overflow_in;
    logic [(FIRST > 0 ? FIRST : 1)-1:0] quotient_in;
    logic [(FEED_IN > 0 ? FEED_IN : 1)-1:0] feed_in;

    // Step inputs
    if (s == 0) begin : first
      assign remainder_in = first_remainder;
      assign divisor_in = divisor;
      assign triple_in = first_triple;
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
      assign triple_in = step[s-1].iterate.triple_out;
      assign overflow_in = step[s-1].iterate.overflow_out;
      assign quotient_in = step[s-1].iterate.quotient_out;
      assign feed_in = step[s-1].iterate.feed_out;
    end

    // Dividend bits brought in by the step
    logic [1:0] next_bits;

    for (genvar j = 0; j < 2; j++) begin : bring
      localparam int POSITION = QUOTIENT_WIDTH - 1 - FIRST - j;
      localparam bit FED = j < step_bits(s) && POSITION >= FRACTION && POSITION < EXTENDED_WIDTH;

      if (FED) begin : dividend_bit
        assign next_bits[1-j] = feed_in[POSITION-FRACTION];
      end else begin : zero_bit
        assign next_bits[1-j] = 1'b0;
      end
    end

    // Trial subtractions
    logic [DIVISOR_WIDTH-1:0] remainder_next;
    logic [1:0]               digit;

    if (step_bits(s) == 1) begin : radix_two
      logic [DIVISOR_WIDTH:0]   shifted;
      logic [DIVISOR_WIDTH+1:0] difference;

      assign shifted = {remainder_in, next_bits[1]};
      assign difference = {1'b0, shifted} - {2'b00, divisor_in};
      assign digit = {1'b0, !difference[DIVISOR_WIDTH+1]};
      assign remainder_next = digit[0] ? difference[DIVISOR_WIDTH-1:0] : shifted[DIVISOR_WIDTH-1:0];
    end else begin : radix_four
      logic [DIVISOR_WIDTH+1:0] shifted;
      logic [DIVISOR_WIDTH+2:0] once;
      logic [DIVISOR_WIDTH+2:0] twice;
      logic [DIVISOR_WIDTH+2:0] thrice;

      assign shifted = {remainder_in, next_bits};
      assign once = {1'b0, shifted} - {3'b000, divisor_in};
      assign twice = {1'b0, shifted} - {2'b00, divisor_in, 1'b0};

      // The first step takes 3d as two subtrahends, so the adder of 3d is not in its path.
      if (s == 0) begin : sum_of_two
        assign thrice = {1'b0, shifted} - {3'b000, divisor_in} - {2'b00, divisor_in, 1'b0};
      end else begin : carried
        assign thrice = {1'b0, shifted} - {1'b0, triple_in};
      end

      always_comb begin
        if (!thrice[DIVISOR_WIDTH+2]) begin
          digit = 2'd3;
          remainder_next = thrice[DIVISOR_WIDTH-1:0];
        end else if (!twice[DIVISOR_WIDTH+2]) begin
          digit = 2'd2;
          remainder_next = twice[DIVISOR_WIDTH-1:0];
        end else if (!once[DIVISOR_WIDTH+2]) begin
          digit = 2'd1;
          remainder_next = once[DIVISOR_WIDTH-1:0];
        end else begin
          digit = 2'd0;
          remainder_next = shifted[DIVISOR_WIDTH-1:0];
        end
      end
    end

    logic [KNOWN-1:0] quotient_next;

    if (s == 0) begin : lead
      assign quotient_next = digit[KNOWN-1:0];
    end else begin : append
      assign quotient_next = {quotient_in, digit[step_bits(s)-1:0]};
    end

    if (s < STEPS - 1) begin : iterate
      logic [DIVISOR_WIDTH-1:0] remainder_out;
      logic [DIVISOR_WIDTH-1:0] divisor_out;
      logic [DIVISOR_WIDTH+1:0] triple_out;
      logic                     overflow_out;
      logic [KNOWN-1:0]         quotient_out;
      logic [(FEED_OUT > 0 ? FEED_OUT : 1)-1:0] feed_out;

      if (rank_after(s)) begin : rank
        always_ff @(posedge clk) begin
          remainder_out <= remainder_next;
          divisor_out <= divisor_in;
          triple_out <= triple_in;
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
        assign triple_out = triple_in;
        assign overflow_out = overflow_in;
        assign quotient_out = quotient_next;
        if (FEED_OUT > 0) begin : feed
          assign feed_out = feed_in[FEED_OUT-1:0];
        end else begin : nofeed
          assign feed_out = '0;
        end
      end
    end else begin : round
      // The last step is always a radix-4 one, and its lower digit bit is the round bit. With q
      // the quotient's lowest bit, 2R = d after q means that the step's input is (2q + 1) d.
      // Only q = 0 needs that flag, because a tie with q odd rounds up anyway.
      logic [QUOTIENT_WIDTH-1:0] truncated;
      logic                      exact_half;
      logic                      increment;
      logic [QUOTIENT_WIDTH:0]   rounded;
      logic                      saturate;

      assign truncated = quotient_next[BITS-1:1];
      assign exact_half = radix_four.shifted == {2'b00, divisor_in};
      assign increment = quotient_next[0] && (!exact_half || truncated[0]);
      assign rounded = {1'b0, truncated} + (QUOTIENT_WIDTH + 1)'(increment);
      assign saturate = overflow_in || rounded[QUOTIENT_WIDTH];

      always_ff @(posedge clk) begin
        quotient <= saturate ? '1 : rounded[QUOTIENT_WIDTH-1:0];
      end
    end
  end

endmodule
