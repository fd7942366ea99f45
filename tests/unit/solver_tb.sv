// Refill sequencer and solver against the model: a water fill and refraction refills
`timescale 1ns / 1ps
module solver_tb;

  import solver_model_pkg::*;
  import solver_scene_pkg::*;

  localparam int WATER_CYCLES = 4200;
  localparam int REFILL_CYCLES = 24900;

  logic              clk;
  logic              rst;
  logic              start;
  logic              refract_mode;
  logic [15:0]       elem_x0;
  logic [15:0]       elem_pitch;
  logic [15:0]       probe_z;
  logic [15:0]       slow_water;
  logic [15:0]       slow_part;
  logic [15:0]       d_min;
  logic [16*96-1:0]  spline_coef;
  logic [16*17-1:0]  knot_y;
  logic [3:0]        dbank_ce;
  logic [3:0]        dbank_we;
  logic [4*6-1:0]    dbank_addr;
  logic [4*256-1:0]  dbank_wdata;
  logic              busy;

  refill_sequencer dut (
    .clk(clk),
    .rst(rst),
    .start(start),
    .refract_mode(refract_mode),
    .elem_x0(elem_x0),
    .elem_pitch(elem_pitch),
    .probe_z(probe_z),
    .slow_water(slow_water),
    .slow_part(slow_part),
    .d_min(d_min),
    .spline_coef(spline_coef),
    .knot_y(knot_y),
    .dbank_ce(dbank_ce),
    .dbank_we(dbank_we),
    .dbank_addr(dbank_addr),
    .dbank_wdata(dbank_wdata),
    .busy(busy)
  );

  initial begin
    clk = 1'b0;
    forever #0.4445 clk = ~clk;
  end

  // delay banks as the writes leave them
  logic [255:0] bank_word [4][64];
  int           writes [4][64];
  int           failures;
  int           port_faults;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (dbank_ce[b]) begin
        if (!dbank_we[b]) begin
          port_faults++;
        end
        bank_word[b][dbank_addr[6*b +: 6]] = dbank_wdata[256*b +: 256];
        writes[b][dbank_addr[6*b +: 6]]++;
      end else if (dbank_we[b] || dbank_addr[6*b +: 6] != 0 || dbank_wdata[256*b +: 256] != 0) begin
        port_faults++;
      end
    end
  end

  // A reset part-way through a fill of the other mode, or a start of the other mode while busy,
  // must leave no trace in the fill that fill() checks.
  int interrupt_at;
  bit interrupt_reset;

  task automatic fill(input scene_t setting, input bit refract, input int limit, input string name);
    logic [255:0] expected [256];
    int cycles;
    int mismatches;
    int bank;
    int address;
    logic [255:0] got;

    elem_x0 = setting.elem_x0;
    elem_pitch = setting.elem_pitch;
    probe_z = setting.probe_z;
    slow_water = setting.slow_water;
    slow_part = setting.slow_part;
    d_min = setting.d_min;
    knot_y = knots(setting);
    spline_coef = spline(knot_y);
    refract_mode = refract;
    delay_table(refract, elem_x0, elem_pitch, probe_z, slow_water, slow_part, d_min, spline_coef, knot_y, expected);

    if (interrupt_at > 0 && interrupt_reset) begin
      refract_mode = !refract;
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat (interrupt_at) @(negedge clk);
      rst = 1'b1;
      @(negedge clk);
      rst = 1'b0;
      refract_mode = refract;
      if (busy || dbank_ce != 0) begin
        $error("%s: busy or bank ports after reset", name);
        failures++;
      end
    end

    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 64; a++) begin
        writes[b][a] = 0;
        bank_word[b][a] = '0;
      end
    end
    port_faults = 0;

    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (busy && cycles < 40000) begin
      if (interrupt_at > 0 && !interrupt_reset && cycles == 1000) begin
        start = 1'b1;
        refract_mode = !refract;
      end else begin
        start = 1'b0;
        refract_mode = refract;
      end
      @(negedge clk);
      cycles++;
    end

    mismatches = 0;
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i < 16; i++) begin
        bank = 2 * (k % 2) + (i % 2);
        address = 8 * (k / 2) + (i / 2);
        got = bank_word[bank][address];
        if (writes[bank][address] != 1 || got !== expected[16 * k + i]) begin
          mismatches++;
          if (mismatches <= 4) begin
            $display("  node (%0d, %0d): %0d writes", i, k, writes[bank][address]);
            for (int e = 0; e < 16; e++) begin
              if (got[16*e +: 16] !== expected[16 * k + i][16*e +: 16]) begin
                $display("    element %0d: got %0d expected %0d", e, got[16*e +: 16], expected[16 * k + i][16*e +: 16]);
              end
            end
          end
        end
      end
    end
    $display("FIGURE %s: %0d cycles, %0d of 256 node words differ, %0d port faults", name, cycles, mismatches, port_faults);
    if (mismatches != 0 || port_faults != 0 || busy) begin
      $error("%s: node words or ports wrong", name);
      failures++;
    end
    if (cycles > limit) begin
      $error("%s: %0d cycles, more than %0d", name, cycles, limit);
      failures++;
    end
  endtask

  initial begin
    failures = 0;
    rst = 1'b1;
    start = 1'b0;
    refract_mode = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    interrupt_at = 0;
    interrupt_reset = 1'b0;
    fill(scene(0), 1'b0, WATER_CYCLES, "water fill");
    for (int index = 0; index < SCENES; index++) begin
      fill(scene(index), 1'b1, REFILL_CYCLES, {"refill ", scene(index).name});
    end

    for (int index = 0; index < EXTREME_SCENES; index++) begin
      fill(extreme_scene(index), 1'b1, REFILL_CYCLES, {"refill ", extreme_scene(index).name});
      fill(extreme_scene(index), 1'b0, WATER_CYCLES, {"water fill ", extreme_scene(index).name});
    end

    interrupt_at = 9000;
    interrupt_reset = 1'b1;
    fill(scene(1), 1'b0, WATER_CYCLES, "water fill after a reset in a refill");
    interrupt_at = 2000;
    fill(scene(2), 1'b1, REFILL_CYCLES, "refill after a reset in a water fill");
    interrupt_at = 1;
    interrupt_reset = 1'b0;
    fill(scene(3), 1'b1, REFILL_CYCLES, "refill with a start while busy");

    if (failures == 0) begin
      $display("1 passed, 0 failed");
      $display("BENCH PASS");
    end else begin
      $display("0 passed, 1 failed");
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
