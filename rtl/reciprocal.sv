// Pipelined reciprocal 2^POWER / divisor, rounded to nearest and saturated to all ones. It is a
// restoring radix-4 recurrence: each step compares four times the remainder with one, two and
// three divisors in parallel and keeps the largest multiple that fits, which halves the chain of
// carry-propagate subtractions against a radix-2 divider. An odd bit count starts with one
// radix-2 step. One bit beyond the result is developed and added in, because a tie would need
// 2^(POWER+1) to be an odd multiple of the divisor, and none below 2^(POWER+1) is. With COPIES
// above one, quotient holds that many equal copies side by side, one per consumer.
module reciprocal #(
  parameter int DIVISOR_WIDTH = 20,
  parameter int POWER = 32,
  parameter int QUOTIENT_WIDTH = 22,
  parameter int STAGES = 8,
  parameter int COPIES = 1
) (
  input  logic                             clk,
  input  logic [DIVISOR_WIDTH-1:0]         divisor,
  output logic [COPIES*QUOTIENT_WIDTH-1:0] quotient
);

  // Bits developed, the round bit included, and how they group into steps
  localparam int BITS = QUOTIENT_WIDTH + 1;
  localparam int LEAD = BITS % 2;
  localparam int STEPS = LEAD + BITS / 2;
  localparam int COMPARE_WIDTH = POWER + 2;

  function automatic int step_bits(input int s);
    return (s == 0 && LEAD == 1) ? 1 : 2;
  endfunction

  // Quotient bits known after step s
  function automatic int bits_after(input int s);
    int count;
    count = 0;
    for (int i = 0; i <= s; i++) count += step_bits(i);
    return count;
  endfunction

  // Relative delay of each step
  function automatic int step_cost(input int s);
    int cost;
    cost = (step_bits(s) == 1) ? 3 : 5;
    if (s == STEPS - 1) cost += 3;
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
  logic [COMPARE_WIDTH-1:0]   high_part;
  logic                       overflow;
  logic [DIVISOR_WIDTH-1:0]   first_remainder;
  logic [DIVISOR_WIDTH+1:0]   first_triple;

  assign high_part = COMPARE_WIDTH'(1) << (POWER - QUOTIENT_WIDTH);
  assign overflow = high_part >= COMPARE_WIDTH'(divisor);
  assign first_remainder = high_part[DIVISOR_WIDTH-1:0];
  assign first_triple = {2'b00, divisor} + {1'b0, divisor, 1'b0};

  for (genvar s = 0; s < STEPS; s++) begin : step
    localparam int KNOWN = bits_after(s);
    localparam int BEFORE = (s > 0) ? bits_after(s - 1) : 1;

    logic [DIVISOR_WIDTH-1:0]   remainder_in;
    logic [DIVISOR_WIDTH-1:0]   divisor_in;
    logic [DIVISOR_WIDTH+1:0]   triple_in;
    logic                       overflow_in;
    logic [BEFORE-1:0]          quotient_in;

    // Step inputs
    if (s == 0) begin : first
      assign remainder_in = first_remainder;
      assign divisor_in = divisor;
      assign triple_in = first_triple;
      assign overflow_in = overflow;
      assign quotient_in = '0;
    end else begin : later
      assign remainder_in = step[s-1].iterate.remainder_out;
      assign divisor_in = step[s-1].iterate.divisor_out;
      assign triple_in = step[s-1].iterate.triple_out;
      assign overflow_in = step[s-1].iterate.overflow_out;
      assign quotient_in = step[s-1].iterate.quotient_out;
    end

    // Trial subtractions
    logic [DIVISOR_WIDTH-1:0] remainder_next;
    logic [1:0]               digit;

    if (step_bits(s) == 1) begin : radix_two
      logic [DIVISOR_WIDTH:0]   shifted;
      logic [DIVISOR_WIDTH+1:0] difference;

      assign shifted = {remainder_in, 1'b0};
      assign difference = {1'b0, shifted} - {2'b00, divisor_in};
      assign digit = {1'b0, !difference[DIVISOR_WIDTH+1]};
      assign remainder_next = digit[0] ? difference[DIVISOR_WIDTH-1:0] : shifted[DIVISOR_WIDTH-1:0];
    end else begin : radix_four
      logic [DIVISOR_WIDTH+1:0] shifted;
      logic [DIVISOR_WIDTH+2:0] once;
      logic [DIVISOR_WIDTH+2:0] twice;
      logic [DIVISOR_WIDTH+2:0] thrice;

      assign shifted = {remainder_in, 2'b00};
      assign once = {1'b0, shifted} - {3'b000, divisor_in};
      assign twice = {1'b0, shifted} - {2'b00, divisor_in, 1'b0};
      assign thrice = {1'b0, shifted} - {1'b0, triple_in};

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

      if (rank_after(s)) begin : rank
        always_ff @(posedge clk) begin
          remainder_out <= remainder_next;
          divisor_out <= divisor_in;
          triple_out <= triple_in;
          overflow_out <= overflow_in;
          quotient_out <= quotient_next;
        end
      end else begin : pass
        assign remainder_out = remainder_next;
        assign divisor_out = divisor_in;
        assign triple_out = triple_in;
        assign overflow_out = overflow_in;
        assign quotient_out = quotient_next;
      end
    end else begin : round
      // The lowest bit developed is the round bit.
      logic [QUOTIENT_WIDTH:0] rounded;
      logic                    saturate;

      assign rounded = {1'b0, quotient_next[BITS-1:1]} + (QUOTIENT_WIDTH + 1)'(quotient_next[0]);
      assign saturate = overflow_in || rounded[QUOTIENT_WIDTH];

      always_ff @(posedge clk) begin
        for (int k = 0; k < COPIES; k++) begin
          quotient[QUOTIENT_WIDTH*k +: QUOTIENT_WIDTH] <= saturate ? '1
                                                                   : rounded[QUOTIENT_WIDTH-1:0];
        end
      end
    end
  end

endmodule
