// Pipelined unsigned square root giving sqrt(radicand * 4^FRACTION) rounded to nearest, saturated
// to all ones when it does not fit. It is a restoring radix-2 recurrence that takes two radicand
// bits per step and develops one root bit, carrying an exact remainder that never exceeds twice
// the partial root. We develop one root bit beyond the result, and that bit alone decides the
// rounding because the square root of an integer never lies exactly halfway between two integers.
// Steps are spread over STAGES register ranks, and the root leaves a flop STAGES cycles after
// the radicand.
module square_root #(
  parameter int RADICAND_WIDTH = 39,
  parameter int FRACTION = 0,
  parameter int ROOT_WIDTH = 20,
  parameter int STAGES = 8
) (
  input  logic                      clk,
  input  logic [RADICAND_WIDTH-1:0] radicand,
  output logic [ROOT_WIDTH-1:0]     root
);

  // Radicand shifted left by 2 * FRACTION + 2, taken two bits at a time
  localparam int SHIFT = 2 * FRACTION + 2;
  localparam int STEPS = (RADICAND_WIDTH + SHIFT + 1) / 2;

  // Radicand bits still to be taken after step j (the lowest ones)
  function automatic int feed_after(input int j);
    int count;
    count = 2 * (STEPS - 1 - j) - SHIFT;
    if (count > RADICAND_WIDTH) count = RADICAND_WIDTH;
    if (count < 0) count = 0;
    return count;
  endfunction

  // Relative delay of each step, which grows with the width of its subtraction
  function automatic int step_cost(input int j);
    int cost;
    cost = 2 + $clog2(j + 4);
    if (j == STEPS - 1) cost += 1 + $clog2(STEPS);
    return cost;
  endfunction

  function automatic int stage_of(input int j);
    int preceding;
    int total;
    preceding = 0;
    total = 0;
    for (int i = 0; i < STEPS; i++) begin
      if (i < j) preceding += step_cost(i);
      total += step_cost(i);
    end
    return (STAGES * (2 * preceding + step_cost(j))) / (2 * total);
  endfunction

  // Last step of each stage. Every stage keeps at least one step, so there are exactly STAGES
  // ranks whenever STAGES does not exceed STEPS.
  function automatic bit rank_after(input int j);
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
      if (boundary == j) return 1'b1;
      last = boundary;
    end
    return 1'b0;
  endfunction

  for (genvar j = 0; j < STEPS; j++) begin : step
    localparam int FEED_IN = feed_after(j - 1);
    localparam int FEED_OUT = feed_after(j);
    localparam int LOW = 2 * (STEPS - 1 - j) - SHIFT;
    localparam int PARTIAL = (j > 0) ? j : 1;

    // The partial root has j bits and the remainder at most j + 1, because it never exceeds
    // twice the partial root. Step 0 starts from a one-bit zero for both.
    logic [PARTIAL-1:0] root_in;
    logic [j:0]         remainder_in;
    logic [(FEED_IN > 0 ? FEED_IN : 1)-1:0] feed_in;

    // Step inputs
    if (j == 0) begin : first
      assign root_in = '0;
      assign remainder_in = '0;
      if (FEED_IN > 0) begin : feed
        assign feed_in = radicand[FEED_IN-1:0];
      end else begin : nofeed
        assign feed_in = '0;
      end
    end else begin : later
      assign root_in = step[j-1].iterate.root_out;
      assign remainder_in = step[j-1].iterate.remainder_out;
      assign feed_in = step[j-1].iterate.feed_out;
    end

    // Next two radicand bits
    logic [1:0] pair;

    for (genvar b = 0; b < 2; b++) begin : take
      if (LOW + b >= 0 && LOW + b < RADICAND_WIDTH) begin : radicand_bit
        assign pair[b] = feed_in[LOW+b];
      end else begin : zero_bit
        assign pair[b] = 1'b0;
      end
    end

    // Trial subtraction of 4 * root + 1
    logic [j+2:0] shifted;
    logic [j+3:0] difference;
    logic         fits;

    assign shifted = {remainder_in, pair};
    assign difference = {1'b0, shifted} - (j + 4)'({root_in, 2'b01});
    assign fits = !difference[j+3];

    if (j < STEPS - 1) begin : iterate
      logic [j+1:0] remainder_next;
      logic [j:0]   root_next;
      logic [j+1:0] remainder_out;
      logic [j:0]   root_out;
      logic [(FEED_OUT > 0 ? FEED_OUT : 1)-1:0] feed_out;

      assign remainder_next = fits ? difference[j+1:0] : shifted[j+1:0];
      if (j == 0) begin : lead
        assign root_next = fits;
      end else begin : append
        assign root_next = {root_in, fits};
      end

      if (rank_after(j)) begin : rank
        always_ff @(posedge clk) begin
          remainder_out <= remainder_next;
          root_out <= root_next;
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
        assign root_out = root_next;
        if (FEED_OUT > 0) begin : feed
          assign feed_out = feed_in[FEED_OUT-1:0];
        end else begin : nofeed
          assign feed_out = '0;
        end
      end
    end else begin : round
      // The last bit is the first one below the result, so adding it rounds to nearest.
      logic [PARTIAL:0] rounded;

      assign rounded = {1'b0, root_in} + (PARTIAL + 1)'(fits);

      if (ROOT_WIDTH > PARTIAL) begin : wide
        always_ff @(posedge clk) begin
          root <= ROOT_WIDTH'(rounded);
        end
      end else begin : narrow
        logic saturate;

        assign saturate = |rounded[PARTIAL:ROOT_WIDTH];

        always_ff @(posedge clk) begin
          root <= saturate ? '1 : rounded[ROOT_WIDTH-1:0];
        end
      end
    end
  end

endmodule
