// Solver model against a brute-force minimum of the flight time, and its clamp cases
module solver_model_tb;

  import solver_model_pkg::*;
  import solver_scene_pkg::*;

  localparam real LIMIT_LSB = 0.75;

  // the wave after the plan's cases is reported, not judged
  localparam int PLAN_SCENES = 6;

  int failures;
  real worst_all;

  // Pairs whose true minimum puts the part leg under D_MIN are compared with the minimum of the
  // flight time with the solver's quadratic part leg, which is what the solver minimizes; their bias against the true
  // minimum is printed apart.
  task automatic check_scene(input int index);
    scene_t setting;
    logic [16*17-1:0] knot_bus;
    logic [16*96-1:0] coef;
    real element;
    real best_x;
    real clamped_x;
    real exact;
    real clamped;
    real difference;
    real worst_clear;
    real worst_near;
    real worst_bias;
    real worst_above;
    real total_clear;
    real floor_distance;
    real distance;
    int count_clear;
    int count_near;
    int count_above;
    int over;
    longint delay;

    setting = scene(index);
    knot_bus = knots(setting);
    coef = spline(knot_bus);
    worst_clear = 0.0;
    worst_near = 0.0;
    worst_bias = 0.0;
    worst_above = 0.0;
    total_clear = 0.0;
    count_clear = 0;
    count_near = 0;
    count_above = 0;
    over = 0;
    floor_distance = real'(setting.d_min) / 256.0;
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i < 16; i++) begin
        for (int e = 0; e < 16; e++) begin
          element = real'(element_x(setting.elem_x0, setting.elem_pitch, e)) / 256.0;
          delay = node_delay(i, k, e, 1'b1, setting.elem_x0, setting.elem_pitch, setting.probe_z,
                             setting.slow_water, setting.slow_part, setting.d_min, coef, knot_bus);
          if (above_surface(knot_bus, i, k)) begin
            exact = real'(setting.slow_water) / 4096.0
                  * $sqrt((4.0 * i - element) ** 2 + (4.0 * k - real'($signed(setting.probe_z)) / 256.0) ** 2);
            difference = real'(delay) - 16.0 * exact;
            difference = difference < 0 ? -difference : difference;
            count_above++;
            worst_above = difference > worst_above ? difference : worst_above;
            continue;
          end
          exact = brute_minimum(setting, coef, element, i, k, 0.0, best_x);
          distance = $sqrt((4.0 * i - best_x) ** 2 + (4.0 * k - spline_depth(coef, best_x)) ** 2);
          if (distance < floor_distance) begin
            clamped = brute_minimum(setting, coef, element, i, k, floor_distance, clamped_x);
            difference = real'(delay) - 16.0 * clamped;
            difference = difference < 0 ? -difference : difference;
            count_near++;
            worst_near = difference > worst_near ? difference : worst_near;
            worst_bias = 16.0 * (clamped - exact) > worst_bias ? 16.0 * (clamped - exact) : worst_bias;
          end else begin
            difference = real'(delay) - 16.0 * exact;
            difference = difference < 0 ? -difference : difference;
            count_clear++;
            total_clear += difference;
            worst_clear = difference > worst_clear ? difference : worst_clear;
          end
          if (difference > LIMIT_LSB) begin
            over++;
            if (over <= 3) begin
              $display("  over: node (%0d, %0d) element %0d delay %0d exact %0.3f at x %0.3f",
                       i, k, e, delay, 16.0 * exact, best_x);
            end
          end
        end
      end
    end
    $display("FIGURE %s: refracted %0d worst %0.3f mean %0.3f; part leg under D_MIN %0d worst %0.3f (bias of the clamp up to %0.3f); water %0d worst %0.3f; over %0.2f: %0d (lsb = 1/16 sample)",
             setting.name, count_clear, worst_clear, count_clear > 0 ? total_clear / count_clear : 0.0,
             count_near, worst_near, worst_bias, count_above, worst_above, LIMIT_LSB, over);
    if (index < PLAN_SCENES && (over > 0 || worst_above > 0.55)) begin
      $error("scene %s: %0d delays differ by more than %0.2f lsb", setting.name, over, LIMIT_LSB);
      failures++;
    end
    worst_all = worst_clear > worst_all ? worst_clear : worst_all;
    worst_all = worst_near > worst_all ? worst_near : worst_all;
  endtask

  // Flat surface at row 20 under 60 pixels of water, s_p = s_w / 4, element 0 at x = 0 and the
  // node at (60, 24). The straight ray crosses the surface at x = 56.25 and the minimum lies at
  // x = 15.4, which six steps of 4 pixels reach only from the cone-limited start.
  task automatic check_far_node();
    scene_t setting;
    logic [16*17-1:0] knot_bus;
    logic [16*96-1:0] coef;
    real best_x;
    real exact;
    longint delay;
    setting = scene(5);
    knot_bus = knots(setting);
    coef = spline(knot_bus);
    delay = node_delay(15, 6, 0, 1'b1, setting.elem_x0, setting.elem_pitch, setting.probe_z,
                       setting.slow_water, setting.slow_part, setting.d_min, coef, knot_bus);
    exact = brute_minimum(setting, coef, 0.0, 15, 6, 0.0, best_x);
    $display("FIGURE far node: delay %0d, minimum %0.3f at x %0.3f (lsb = 1/16 sample)", delay, 16.0 * exact,
             best_x);
    if (real'(delay) - 16.0 * exact > LIMIT_LSB || 16.0 * exact - real'(delay) > LIMIT_LSB) begin
      $error("far node: delay %0d against a minimum of %0.3f", delay, 16.0 * exact);
      failures++;
    end
  endtask

  // saturation, step limit and domain clamp
  task automatic check_clamps();
    scene_t setting;
    logic [16*17-1:0] knot_bus;
    logic [16*96-1:0] coef;
    longint x;
    longint x_next;
    longint delay;
    longint element;
    int seed;
    int shrink;
    bit negative;
    setting = make_scene("far", 0, 0.5, 0.0, -127.0, 0.0, -127.0, 15.99, 15.99, 2.0);
    knot_bus = knots(setting);
    coef = spline(knot_bus);
    delay = node_delay(15, 15, 0, 1'b1, setting.elem_x0, setting.elem_pitch, setting.probe_z,
                       setting.slow_water, setting.slow_part, setting.d_min, coef, knot_bus);
    if (delay != 65535) begin
      $error("saturation: delay %0d, expected 65535", delay);
      failures++;
    end
    setting = scene(5);
    knot_bus = knots(setting);
    coef = spline(knot_bus);
    seed = 7;
    for (int trial = 0; trial < 20000; trial++) begin
      x = longint'($urandom(seed) % ((64 << 16) + 1));
      seed = seed + 1;
      element = element_x(setting.elem_x0, setting.elem_pitch, trial % 16);
      iterate(x, element, (trial / 16) % 16, 8 + (trial / 256) % 8, 1'b0, 1'b1, 0, 1'b0, coef, setting.probe_z,
              setting.slow_water, setting.slow_part, setting.d_min, x_next, shrink, negative, delay);
      if (x_next < 0 || x_next > (64 << 16) || x_next - x > STEP_LIMIT || x - x_next > STEP_LIMIT) begin
        $error("step: x %0d to %0d", x, x_next);
        failures++;
        break;
      end
    end
  endtask

  initial begin
    failures = 0;
    worst_all = 0.0;
    for (int index = 0; index < SCENES; index++) begin
      check_scene(index);
    end
    check_far_node();
    check_clamps();
    $display("FIGURE worst difference %0.3f lsb (1/16 sample) over all scenes", worst_all);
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
