// Unit testbench of the square root, reciprocal and divider cores.
//
// The solver's instances take a new random operand every cycle and are compared with the model
// exactly STAGES cycles later. Small instances sweep every operand of their range, saturation
// and division by zero included, and one of them has a root one bit wider than the partial root.
// Every model result is also checked against the exact value: the root must bracket the
// radicand, and the quotient must leave a remainder of at most half the divisor, with ties on an
// even quotient.
module arith_tb;


  import arith_model_pkg::*;

  // Solver instances
  localparam int SQRT_WIDTH = 39;
  localparam int SQRT_FRACTION = 0;
  localparam int SQRT_ROOT = 20;
  localparam int SQRT_STAGES = 8;
  localparam int RECIP_WIDTH = 20;
  localparam int RECIP_POWER = 32;
  localparam int RECIP_QUOTIENT = 22;
  localparam int RECIP_STAGES = 8;
  localparam int DIV_DIVIDEND = 28;
  localparam int DIV_DIVISOR = 31;
  localparam int DIV_FRACTION = 16;
  localparam int DIV_QUOTIENT = 19;
  localparam int DIV_STAGES = 10;

  // Small instances, swept in full
  localparam int SMALL_SQRT_WIDTH = 9;
  localparam int SMALL_SQRT_FRACTION = 1;
  localparam int SMALL_SQRT_ROOT = 5;
  localparam int SMALL_SQRT_STAGES = 1;
  localparam int WIDE_SQRT_WIDTH = 10;
  localparam int WIDE_SQRT_ROOT = 6;
  localparam int WIDE_SQRT_STAGES = 2;
  localparam int SMALL_RECIP_WIDTH = 7;
  localparam int SMALL_RECIP_POWER = 8;
  localparam int SMALL_RECIP_QUOTIENT = 6;
  localparam int SMALL_RECIP_STAGES = 4;
  localparam int SMALL_DIV_DIVIDEND = 6;
  localparam int SMALL_DIV_DIVISOR = 5;
  localparam int SMALL_DIV_FRACTION = 2;
  localparam int SMALL_DIV_QUOTIENT = 5;
  localparam int SMALL_DIV_STAGES = 4;

  localparam int HISTORY = 16;

  logic clk = 1'b0;

  always #1 clk = !clk;

  // Devices under test
  logic [SQRT_WIDTH-1:0]         sqrt_radicand;
  logic [SQRT_ROOT-1:0]          sqrt_root;
  logic [RECIP_WIDTH-1:0]        recip_divisor;
  logic [RECIP_QUOTIENT-1:0]     recip_quotient;
  logic [DIV_DIVIDEND-1:0]       div_dividend;
  logic [DIV_DIVISOR-1:0]        div_divisor;
  logic [DIV_QUOTIENT-1:0]       div_quotient;
  logic [SMALL_SQRT_WIDTH-1:0]   small_sqrt_radicand;
  logic [SMALL_SQRT_ROOT-1:0]    small_sqrt_root;
  logic [WIDE_SQRT_WIDTH-1:0]    wide_sqrt_radicand;
  logic [WIDE_SQRT_ROOT-1:0]     wide_sqrt_root;
  logic [SMALL_RECIP_WIDTH-1:0]  small_recip_divisor;
  logic [SMALL_RECIP_QUOTIENT-1:0] small_recip_quotient;
  logic [SMALL_DIV_DIVIDEND-1:0] small_div_dividend;
  logic [SMALL_DIV_DIVISOR-1:0]  small_div_divisor;
  logic [SMALL_DIV_QUOTIENT-1:0] small_div_quotient;

  square_root #(
    .RADICAND_WIDTH(SQRT_WIDTH),
    .FRACTION(SQRT_FRACTION),
    .ROOT_WIDTH(SQRT_ROOT),
    .STAGES(SQRT_STAGES)
  ) sqrt_dut (
    .clk(clk),
    .radicand(sqrt_radicand),
    .root(sqrt_root)
  );

  reciprocal #(
    .DIVISOR_WIDTH(RECIP_WIDTH),
    .POWER(RECIP_POWER),
    .QUOTIENT_WIDTH(RECIP_QUOTIENT),
    .STAGES(RECIP_STAGES)
  ) recip_dut (
    .clk(clk),
    .divisor(recip_divisor),
    .quotient(recip_quotient)
  );

  divider #(
    .DIVIDEND_WIDTH(DIV_DIVIDEND),
    .DIVISOR_WIDTH(DIV_DIVISOR),
    .FRACTION(DIV_FRACTION),
    .QUOTIENT_WIDTH(DIV_QUOTIENT),
    .STAGES(DIV_STAGES)
  ) div_dut (
    .clk(clk),
    .dividend(div_dividend),
    .divisor(div_divisor),
    .quotient(div_quotient)
  );

  square_root #(
    .RADICAND_WIDTH(SMALL_SQRT_WIDTH),
    .FRACTION(SMALL_SQRT_FRACTION),
    .ROOT_WIDTH(SMALL_SQRT_ROOT),
    .STAGES(SMALL_SQRT_STAGES)
  ) small_sqrt_dut (
    .clk(clk),
    .radicand(small_sqrt_radicand),
    .root(small_sqrt_root)
  );

  // The root can reach 2^(WIDE_SQRT_WIDTH/2), one bit more than the partial root.
  square_root #(
    .RADICAND_WIDTH(WIDE_SQRT_WIDTH),
    .FRACTION(0),
    .ROOT_WIDTH(WIDE_SQRT_ROOT),
    .STAGES(WIDE_SQRT_STAGES)
  ) wide_sqrt_dut (
    .clk(clk),
    .radicand(wide_sqrt_radicand),
    .root(wide_sqrt_root)
  );

  reciprocal #(
    .DIVISOR_WIDTH(SMALL_RECIP_WIDTH),
    .POWER(SMALL_RECIP_POWER),
    .QUOTIENT_WIDTH(SMALL_RECIP_QUOTIENT),
    .STAGES(SMALL_RECIP_STAGES)
  ) small_recip_dut (
    .clk(clk),
    .divisor(small_recip_divisor),
    .quotient(small_recip_quotient)
  );

  divider #(
    .DIVIDEND_WIDTH(SMALL_DIV_DIVIDEND),
    .DIVISOR_WIDTH(SMALL_DIV_DIVISOR),
    .FRACTION(SMALL_DIV_FRACTION),
    .QUOTIENT_WIDTH(SMALL_DIV_QUOTIENT),
    .STAGES(SMALL_DIV_STAGES)
  ) small_div_dut (
    .clk(clk),
    .dividend(small_div_dividend),
    .divisor(small_div_divisor),
    .quotient(small_div_quotient)
  );

  // Exact checks of a model result
  function automatic bit root_is_exact(input wide_t radicand, input int fraction, input int width,
                                       input wide_t root);
    wide_t scaled;
    wide_t lower;
    wide_t upper;
    scaled = radicand << (2 * fraction + 2);
    lower = (root == 0) ? '0 : (2 * root - 1) * (2 * root - 1);
    upper = (2 * root + 1) * (2 * root + 1);
    if (root == all_ones(width)) return (root == 0) || scaled > lower;
    return (root == 0 || scaled > lower) && scaled < upper;
  endfunction

  function automatic bit quotient_is_exact(input wide_t dividend, input wide_t divisor,
                                           input int fraction, input int width,
                                           input wide_t quotient);
    signed_wide_t error;
    signed_wide_t span;
    if (divisor == 0) return quotient == all_ones(width);
    error = 2 * (signed_wide_t'(dividend << fraction) - signed_wide_t'(quotient * divisor));
    span = signed_wide_t'(divisor);
    if (error < -span) return 1'b0;
    if (error == -span) return !quotient[0];
    if (quotient == all_ones(width)) return 1'b1;
    if (error > span) return 1'b0;
    if (error == span) return !quotient[0];
    return 1'b1;
  endfunction

  // Expected results, indexed by the cycle of the operand
  wide_t sqrt_expected [HISTORY];
  wide_t recip_expected [HISTORY];
  wide_t div_expected [HISTORY];
  wide_t small_sqrt_expected [HISTORY];
  wide_t wide_sqrt_expected [HISTORY];
  wide_t small_recip_expected [HISTORY];
  wide_t small_div_expected [HISTORY];

  int unsigned checks;
  int unsigned errors;
  int unsigned model_checks;
  int unsigned model_errors;
  int unsigned cycles;
  int unsigned ties;
  int unsigned saturations;

  task automatic compare(input string name, input int cycle, input wide_t got,
                         input wide_t expected);
    checks++;
    if (got !== expected) begin
      errors++;
      if (errors <= 10)
        $display("FAIL %s, operand of cycle %0d: got %0d, expected %0d", name, cycle, got,
                 expected);
    end
  endtask

  task automatic model_check(input string name, input bit good, input wide_t operand_a,
                             input wide_t operand_b, input wide_t result);
    model_checks++;
    if (!good) begin
      model_errors++;
      if (model_errors <= 10)
        $display("FAIL model %s operands %0d %0d: result %0d is not the rounded exact value",
                 name, operand_a, operand_b, result);
    end
  endtask

  function automatic wide_t random_wide(input int width);
    wide_t value;
    value = {$urandom, $urandom, $urandom, $urandom};
    return value & all_ones(width);
  endfunction

  // Radicand: uniform, any length, next to a square or next to a midpoint, or an edge
  function automatic wide_t next_radicand();
    wide_t root;
    wide_t value;
    int kind;
    kind = $urandom_range(0, 9);
    if (kind < 3) return random_wide(SQRT_WIDTH);
    if (kind < 6) return random_wide($urandom_range(1, SQRT_WIDTH));
    root = random_wide($urandom_range(1, (SQRT_WIDTH + 1) / 2));
    case ($urandom_range(0, 5))
      0: value = root * root;
      1: value = root * root - 1;
      2: value = root * root + root;
      3: value = root * root + root + 1;
      4: value = root * root + 1;
      default: value = all_ones(SQRT_WIDTH) - wide_t'($urandom_range(0, 3));
    endcase
    return value & all_ones(SQRT_WIDTH);
  endfunction

  // Reciprocal divisor: the stated range, the full word, or an edge of the range
  function automatic wide_t next_recip_divisor();
    wide_t edges [10];
    int kind;
    edges = '{0, 1, 1023, 1024, 1025, 2047, 2048, 2049, 741455, 1048575};
    kind = $urandom_range(0, 9);
    if (kind < 6) return 2048 + wide_t'($urandom_range(0, 741455 - 2048));
    if (kind < 8) return random_wide(RECIP_WIDTH);
    if (kind < 9) return random_wide($urandom_range(1, RECIP_WIDTH));
    return edges[$urandom_range(0, 9)];
  endfunction

  // Divider operands: uniform, any lengths, exact halves, exact quotients, near the largest
  // quotient, or edges
  task automatic next_division(output wide_t dividend, output wide_t divisor);
    wide_t scale;
    wide_t quotient;
    case ($urandom_range(0, 9))
      0, 1: begin
        dividend = random_wide(DIV_DIVIDEND);
        divisor = random_wide(DIV_DIVISOR);
      end
      2, 3: begin
        dividend = random_wide($urandom_range(1, DIV_DIVIDEND));
        divisor = random_wide($urandom_range(1, DIV_DIVISOR));
      end
      4, 5: begin
        // dividend * 2^F = (quotient + 1/2) * divisor with divisor = scale * 2^(F+1)
        scale = 1 + random_wide($urandom_range(0, 13));
        divisor = scale << (DIV_FRACTION + 1);
        quotient = random_wide($urandom_range(0, 19)) % ((all_ones(DIV_DIVIDEND) / scale - 1) / 2);
        dividend = scale * (2 * quotient + 1);
      end
      6: begin
        scale = 1 + random_wide($urandom_range(0, 14));
        divisor = scale << DIV_FRACTION;
        dividend = (random_wide(DIV_DIVIDEND) / scale) * scale;
      end
      7, 8: begin
        divisor = 1 + random_wide($urandom_range(1, 24));
        dividend = ((all_ones(DIV_QUOTIENT) * 2 + 1) * divisor >> (DIV_FRACTION + 1)) +
                   wide_t'($urandom_range(0, 2));
        dividend = dividend - 1;
        dividend = dividend & all_ones(DIV_DIVIDEND);
      end
      default: begin
        if ($urandom_range(0, 1) == 1) dividend = all_ones(DIV_DIVIDEND);
        else dividend = wide_t'($urandom_range(0, 2));
        case ($urandom_range(0, 3))
          0: divisor = 0;
          1: divisor = 1;
          2: divisor = all_ones(DIV_DIVISOR);
          default: divisor = random_wide(DIV_DIVISOR);
        endcase
      end
    endcase
  endtask

  // Stimulus and checks, each at the falling edge
  initial begin
    int unsigned total;
    wide_t radicand;
    wide_t recip_operand;
    wide_t dividend;
    wide_t divisor;
    wide_t expected;
    int slot;
    bit sweep;

    // +sweep walks the solver's reciprocal through every divisor, in 2^20 cycles
    total = 400000;
    sweep = $test$plusargs("sweep");
    if (sweep) total = 1 << RECIP_WIDTH;
    void'($value$plusargs("cycles=%d", total));
    checks = 0;
    errors = 0;
    model_checks = 0;
    model_errors = 0;
    ties = 0;
    saturations = 0;

    for (cycles = 0; cycles < total + HISTORY; cycles++) begin
      @(negedge clk);

      // Results of earlier operands
      if (cycles >= SQRT_STAGES)
        compare("square_root", cycles - SQRT_STAGES, wide_t'(sqrt_root),
                sqrt_expected[(cycles - SQRT_STAGES) % HISTORY]);
      if (cycles >= RECIP_STAGES)
        compare("reciprocal", cycles - RECIP_STAGES, wide_t'(recip_quotient),
                recip_expected[(cycles - RECIP_STAGES) % HISTORY]);
      if (cycles >= DIV_STAGES)
        compare("divider", cycles - DIV_STAGES, wide_t'(div_quotient),
                div_expected[(cycles - DIV_STAGES) % HISTORY]);
      if (cycles >= SMALL_SQRT_STAGES)
        compare("small square_root", cycles - SMALL_SQRT_STAGES, wide_t'(small_sqrt_root),
                small_sqrt_expected[(cycles - SMALL_SQRT_STAGES) % HISTORY]);
      if (cycles >= WIDE_SQRT_STAGES)
        compare("wide square_root", cycles - WIDE_SQRT_STAGES, wide_t'(wide_sqrt_root),
                wide_sqrt_expected[(cycles - WIDE_SQRT_STAGES) % HISTORY]);
      if (cycles >= SMALL_RECIP_STAGES)
        compare("small reciprocal", cycles - SMALL_RECIP_STAGES, wide_t'(small_recip_quotient),
                small_recip_expected[(cycles - SMALL_RECIP_STAGES) % HISTORY]);
      if (cycles >= SMALL_DIV_STAGES)
        compare("small divider", cycles - SMALL_DIV_STAGES, wide_t'(small_div_quotient),
                small_div_expected[(cycles - SMALL_DIV_STAGES) % HISTORY]);

      // New operands and their model results
      slot = cycles % HISTORY;

      radicand = next_radicand();
      sqrt_radicand = radicand[SQRT_WIDTH-1:0];
      expected = sqrt_rne(radicand, SQRT_FRACTION, SQRT_ROOT);
      sqrt_expected[slot] = expected;
      model_check("sqrt_rne", root_is_exact(radicand, SQRT_FRACTION, SQRT_ROOT, expected),
                  radicand, 0, expected);

      recip_operand = sweep ? (wide_t'(cycles) & all_ones(RECIP_WIDTH)) : next_recip_divisor();
      recip_divisor = recip_operand[RECIP_WIDTH-1:0];
      expected = recip_rne(recip_operand, RECIP_POWER, RECIP_QUOTIENT);
      recip_expected[slot] = expected;
      model_check("recip_rne", quotient_is_exact(1, recip_operand, RECIP_POWER, RECIP_QUOTIENT,
                  expected), 1, recip_operand, expected);

      next_division(dividend, divisor);
      div_dividend = dividend[DIV_DIVIDEND-1:0];
      div_divisor = divisor[DIV_DIVISOR-1:0];
      expected = div_rne(dividend, divisor, DIV_FRACTION, DIV_QUOTIENT);
      div_expected[slot] = expected;
      model_check("div_rne", quotient_is_exact(dividend, divisor, DIV_FRACTION, DIV_QUOTIENT,
                  expected), dividend, divisor, expected);
      if (divisor != 0 && 2 * ((dividend << DIV_FRACTION) % divisor) == divisor) ties++;
      if (expected == all_ones(DIV_QUOTIENT)) saturations++;

      // Small instances walk through every operand
      radicand = wide_t'(cycles) & all_ones(SMALL_SQRT_WIDTH);
      small_sqrt_radicand = radicand[SMALL_SQRT_WIDTH-1:0];
      expected = sqrt_rne(radicand, SMALL_SQRT_FRACTION, SMALL_SQRT_ROOT);
      small_sqrt_expected[slot] = expected;
      model_check("small sqrt_rne", root_is_exact(radicand, SMALL_SQRT_FRACTION, SMALL_SQRT_ROOT,
                  expected), radicand, 0, expected);

      radicand = wide_t'(cycles) & all_ones(WIDE_SQRT_WIDTH);
      wide_sqrt_radicand = radicand[WIDE_SQRT_WIDTH-1:0];
      expected = sqrt_rne(radicand, 0, WIDE_SQRT_ROOT);
      wide_sqrt_expected[slot] = expected;
      model_check("wide sqrt_rne", root_is_exact(radicand, 0, WIDE_SQRT_ROOT, expected),
                  radicand, 0, expected);

      recip_operand = wide_t'(cycles) & all_ones(SMALL_RECIP_WIDTH);
      small_recip_divisor = recip_operand[SMALL_RECIP_WIDTH-1:0];
      expected = recip_rne(recip_operand, SMALL_RECIP_POWER, SMALL_RECIP_QUOTIENT);
      small_recip_expected[slot] = expected;
      model_check("small recip_rne", quotient_is_exact(1, recip_operand, SMALL_RECIP_POWER,
                  SMALL_RECIP_QUOTIENT, expected), 1, recip_operand, expected);

      dividend = wide_t'(cycles) & all_ones(SMALL_DIV_DIVIDEND);
      divisor = (wide_t'(cycles) >> SMALL_DIV_DIVIDEND) & all_ones(SMALL_DIV_DIVISOR);
      small_div_dividend = dividend[SMALL_DIV_DIVIDEND-1:0];
      small_div_divisor = divisor[SMALL_DIV_DIVISOR-1:0];
      expected = div_rne(dividend, divisor, SMALL_DIV_FRACTION, SMALL_DIV_QUOTIENT);
      small_div_expected[slot] = expected;
      model_check("small div_rne", quotient_is_exact(dividend, divisor, SMALL_DIV_FRACTION,
                  SMALL_DIV_QUOTIENT, expected), dividend, divisor, expected);
    end

    $display("arith_tb: %0d core results compared, %0d mismatches", checks, errors);
    $display("arith_tb: %0d model results checked against the exact value, %0d wrong",
             model_checks, model_errors);
    $display("arith_tb: divider operands with an exact half %0d, saturated %0d", ties, saturations);
    if (errors == 0 && model_errors == 0 && checks > 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $error("arith_tb failed");
      $finish;
    end
  end

endmodule
