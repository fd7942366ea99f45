// Clock checks: SRAM clock edges against chip enables, and the corner and out gates
module clock_checks;

  // Bound into the locked bench, so the design is read by hierarchical names. A violation goes
  // through the bench's own fail(), because $error in a Verilator binary stops the run before
  // any summary is printed.
  localparam int BANKS = 10;
  localparam logic [2:0] PHASE_SURFACE = 3'd2;
  localparam logic [2:0] PHASE_FLAW = 3'd5;
  localparam logic [2:0] PHASE_OUT = 3'd6;

  typedef enum int {
    RULE_EDGE,
    RULE_ENABLE,
    RULE_DOUBLE,
    RULE_GATE_IDLE,
    RULE_GATE_RESET,
    RULES
  } clock_rule_t;

  // Block clock, scan enable and core reset
  logic clk;
  logic scan_en;
  logic core_reset;

  assign clk = tfm_tb.dut.clk;
  assign scan_en = tfm_tb.dut.scan_en;
  assign core_reset = tfm_tb.dut.core_rst;

  // SRAM macro pins: A-scan 0 to 3, delay 0 to 3, image 0 and 1
  logic [BANKS-1:0] macro_clk;
  logic [BANKS-1:0] macro_ce;

  for (genvar bank = 0; bank < 4; bank++) begin : g_ascan_pins
    assign macro_clk[bank] = tfm_tb.dut.g_abank[bank].u_abank.u_macro.clk;
    assign macro_ce[bank] = tfm_tb.dut.g_abank[bank].u_abank.u_macro.ce_in;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_delay_pins
    assign macro_clk[4 + bank] = tfm_tb.dut.g_dbank[bank].u_dbank.u_macro.clk;
    assign macro_ce[4 + bank] = tfm_tb.dut.g_dbank[bank].u_dbank.u_macro.ce_in;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_image_pins
    assign macro_clk[8 + bank] = tfm_tb.dut.g_ibank[bank].u_ibank.u_macro.clk;
    assign macro_ce[8 + bank] = tfm_tb.dut.g_ibank[bank].u_ibank.u_macro.ce_in;
  end

  function automatic string bank_label(input int bank);
    if (bank < 4)
      return $sformatf("A-scan %0d", bank);
    else if (bank < 8)
      return $sformatf("delay %0d", bank - 4);
    else
      return $sformatf("image %0d", bank - 8);
  endfunction

  // Corner and out gate pins, and their units at work in their own phases
  logic [1:0] gate_enable;
  logic [1:0] gate_test;
  logic [1:0] unit_works;
  logic [1:0] unit_phase;

  assign gate_enable[0] = tfm_tb.dut.u_gate_corner.u_icg.ENA;
  assign gate_test[0] = tfm_tb.dut.u_gate_corner.u_icg.SE;
  assign unit_works[0] = tfm_tb.dut.image_start | tfm_tb.dut.accumulate_busy;
  assign unit_phase[0] = tfm_tb.dut.phase == PHASE_SURFACE || tfm_tb.dut.phase == PHASE_FLAW;

  assign gate_enable[1] = tfm_tb.dut.u_gate_out.u_icg.ENA;
  assign gate_test[1] = tfm_tb.dut.u_gate_out.u_icg.SE;
  assign unit_works[1] = tfm_tb.dut.out_start | tfm_tb.dut.out_busy;
  assign unit_phase[1] = tfm_tb.dut.phase == PHASE_OUT;

  function automatic string gate_label(input int gate);
    return gate == 0 ? "corner" : "out";
  endfunction

  // Rising edges of each macro clock pin since the start
  longint edges_seen [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_edge_count
    always @(posedge macro_clk[bank])
      edges_seen[bank]++;
  end

  // Violations, the first of each rule reported through the bench
  int clock_violations [RULES];
  string first_violation [RULES];

  function automatic void clock_fail(input clock_rule_t rule, input string message);
    if (clock_violations[rule] == 0) begin
      first_violation[rule] = message;
      tfm_tb.fail({"clock: ", message});
    end else begin
      tfm_tb.errors++;
    end
    clock_violations[rule]++;
  endfunction

  // State of the cycle in progress, taken at its falling clk edge
  bit armed = 1'b0;
  bit cycle_valid = 1'b0;
  logic [BANKS-1:0] cycle_ce;
  logic cycle_scan;
  logic cycle_reset;
  logic [2:0] cycle_phase;
  logic [1:0] cycle_gate_enable;
  logic [1:0] cycle_gate_test;
  logic [1:0] cycle_unit_works;
  logic [1:0] cycle_unit_phase;
  longint edges_before [BANKS];

  longint clock_cycles = 0;
  longint enable_cycles [BANKS];
  longint clock_edges [BANKS];
  longint gate_open_cycles [2];
  longint reset_cycles = 0;

  // The macro clock rises in the same time step as clk, so a cycle is judged at the falling clk
  // edge that follows it, half a period away from both, where the edges counted since the last
  // falling edge are the one that ended the cycle and the chip enable saved then is the cycle's own.
  always @(negedge clk) begin
    if (cycle_valid && !cycle_scan) begin
      clock_cycles++;
      for (int bank = 0; bank < BANKS; bank++) begin
        longint edges;
        edges = edges_seen[bank] - edges_before[bank];
        if (cycle_ce[bank])
          enable_cycles[bank]++;
        clock_edges[bank] += edges;
        if (edges > 1)
          clock_fail(RULE_DOUBLE, $sformatf("%s SRAM clock rose %0d times in one cycle", bank_label(bank), edges));
        else if (edges == 1 && !cycle_ce[bank])
          clock_fail(RULE_EDGE, $sformatf("%s SRAM clock rose after a cycle without its chip enable, phase %0d",
                                          bank_label(bank), cycle_phase));
        else if (edges == 0 && cycle_ce[bank])
          clock_fail(RULE_ENABLE, $sformatf("%s SRAM chip enable 1 without a clock edge, phase %0d",
                                            bank_label(bank), cycle_phase));
      end
      if (cycle_reset)
        reset_cycles++;
      for (int gate = 0; gate < 2; gate++) begin
        if (!cycle_reset && cycle_gate_enable[gate])
          gate_open_cycles[gate]++;
        if (cycle_reset) begin
          if (!cycle_gate_enable[gate] && !cycle_gate_test[gate])
            clock_fail(RULE_GATE_RESET, $sformatf("%s gate closed in a core reset", gate_label(gate)));
        end else if (cycle_gate_enable[gate] && !cycle_gate_test[gate]) begin
          if (!cycle_unit_works[gate])
            clock_fail(RULE_GATE_IDLE, $sformatf("%s gate open while its unit is idle, phase %0d", gate_label(gate),
                                                 cycle_phase));
          else if (!cycle_unit_phase[gate])
            clock_fail(RULE_GATE_IDLE, $sformatf("%s gate open in phase %0d", gate_label(gate), cycle_phase));
        end
      end
    end
    if (core_reset)
      armed = 1'b1;
    cycle_valid = armed;
    cycle_ce = macro_ce;
    cycle_scan = scan_en;
    cycle_reset = core_reset;
    cycle_phase = tfm_tb.dut.phase;
    cycle_gate_enable = gate_enable;
    cycle_gate_test = gate_test;
    cycle_unit_works = unit_works;
    cycle_unit_phase = unit_phase;
    edges_before = edges_seen;
  end

  // Summary, after the bench's verdict: a violation has already failed the bench, and the
  // powercheck recipe also requires "clock violations: total 0" and at least one cycle.
  final begin
    int total;
    string duties;
    total = 0;
    for (int rule = 0; rule < RULES; rule++)
      total += clock_violations[rule];
    duties = "";
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank != 0)
        duties = {duties, ", "};
      duties = {duties, $sformatf("%s %0.1f", bank_label(bank),
                                  clock_cycles == 0 ? 0.0 : 100.0 * real'(clock_edges[bank]) / real'(clock_cycles))};
    end
    $display("clock checks: %0d cycles, SRAM clock duty %%: %s", clock_cycles, duties);
    for (int bank = 0; bank < BANKS; bank++)
      $display("clock bank %s: %0d chip enable cycles, %0d clock edges, duty %0.2f %%", bank_label(bank),
               enable_cycles[bank], clock_edges[bank],
               clock_cycles == 0 ? 0.0 : 100.0 * real'(clock_edges[bank]) / real'(clock_cycles));
    $display("clock gates: corner open %0d and out open %0d cycles outside a core reset, %0d core reset cycles",
             gate_open_cycles[0], gate_open_cycles[1], reset_cycles);
    $display("clock violations: total %0d; edge without enable %0d, enable without edge %0d, double edge %0d, gate idle %0d, gate reset %0d",
             total, clock_violations[RULE_EDGE], clock_violations[RULE_ENABLE], clock_violations[RULE_DOUBLE],
             clock_violations[RULE_GATE_IDLE], clock_violations[RULE_GATE_RESET]);
    for (int rule = 0; rule < RULES; rule++)
      if (clock_violations[rule] != 0)
        $display("clock first violation: %s", first_violation[rule]);
  end

endmodule

bind tfm_tb clock_checks u_clock_checks ();
