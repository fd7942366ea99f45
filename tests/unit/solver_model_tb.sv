// Solver model against a brute-force minimum of the flight time across its operating range, and its clamp cases
module solver_model_tb;

  import solver_model_pkg::*;
  import solver_scene_pkg::*;

  localparam real LIMIT_LSB = 0.75;

  // the wave after the plan's cases is reported, not judged
  localparam int PLAN_SCENES = 6;

  // Operating range of the refracted delays, on the surface that the knots sample. The largest
  // standoff allowed falls with the slope, in three rows, in one column for s_p up to s_w / 4 and
  // one for s_p up to s_w / 2. RANGE_ECHO bounds s_w times the largest standoff, in samples.
  localparam real RANGE_RATIO = 0.5;
  localparam real RANGE_REACH = 36.0;
  localparam real RANGE_D_MIN = 2.0;
  localparam real RANGE_STANDOFF = 2.0;
  localparam real RANGE_BENDING = 0.25;
  localparam real RANGE_ECHO = 256.0;
  localparam real RANGE_SLOPE [3] = '{0.1, 0.2, 0.3};
  localparam real RANGE_HEIGHT [2][3] = '{'{64.0, 48.0, 32.0}, '{48.0, 40.0, 32.0}};

  localparam int RANGE_CORNERS = 85;
  localparam int RANGE_DRAWS = 24;
  localparam int RANGE_CORNER_DRAWS = 240;
  localparam int RANGE_GRID = 4;

  typedef struct {
    int refracted;
    real worst;
    real total;
    int near;
    real worst_near;
    real bias;
    int water;
    real worst_water;
    int over;
    real deepest;
  } tally_t;

  int failures;
  real worst_all;
  real range_bound;
  real range_stretch;
  int range_draws;
  int range_corner_draws;

  // Pairs whose true minimum puts the part leg under D_MIN are compared with the minimum of the
  // flight time with the solver's quadratic part leg, which is what the solver minimizes; their bias against the true
  // minimum is printed apart.
  task automatic compare(input scene_t setting, input int grid, input real bound, output tally_t tally,
                         input logic [16*17-1:0] given_knots = '0);
    logic [16*17-1:0] knot_bus;
    logic [16*96-1:0] coef;
    real element;
    real best_x;
    real clamped_x;
    real exact;
    real clamped;
    real difference;
    real floor_distance;
    real distance;
    longint delay;

    knot_bus = given_knots != '0 ? given_knots : knots(setting);
    coef = spline(knot_bus);
    tally = '{default: 0};
    floor_distance = real'(setting.d_min) / 256.0;
    floor_distance = floor_distance < 0.5 ? 0.5 : (floor_distance > 16.0 ? 16.0 : floor_distance);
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
            tally.water++;
            tally.worst_water = difference > tally.worst_water ? difference : tally.worst_water;
            continue;
          end
          if (4.0 * k - spline_depth(coef, 4.0 * i) > tally.deepest) begin
            tally.deepest = 4.0 * k - spline_depth(coef, 4.0 * i);
          end
          exact = brute_minimum(setting, coef, element, i, k, 0.0, best_x, grid);
          distance = $sqrt((4.0 * i - best_x) ** 2 + (4.0 * k - spline_depth(coef, best_x)) ** 2);
          if (distance < floor_distance) begin
            clamped = brute_minimum(setting, coef, element, i, k, floor_distance, clamped_x, grid);
            difference = real'(delay) - 16.0 * clamped;
            difference = difference < 0 ? -difference : difference;
            tally.near++;
            tally.worst_near = difference > tally.worst_near ? difference : tally.worst_near;
            tally.bias = 16.0 * (clamped - exact) > tally.bias ? 16.0 * (clamped - exact) : tally.bias;
          end else begin
            difference = real'(delay) - 16.0 * exact;
            difference = difference < 0 ? -difference : difference;
            tally.refracted++;
            tally.total += difference;
            tally.worst = difference > tally.worst ? difference : tally.worst;
          end
          if (difference > bound) begin
            tally.over++;
            if (tally.over <= 3) begin
              $display("  over: node (%0d, %0d) element %0d delay %0d exact %0.3f at x %0.3f",
                       i, k, e, delay, 16.0 * exact, best_x);
            end
          end
        end
      end
    end
  endtask

  // largest standoff of a slope row, in the column of the setting's slowness ratio
  function automatic real range_height(input int row, input scene_t setting);
    return RANGE_HEIGHT[4 * setting.slow_part <= setting.slow_water ? 0 : 1][row] * range_stretch;
  endfunction

  // s_p set to exactly s_w / 4 (column 0) or s_w / 2 (column 1) of the register value
  function automatic scene_t at_ratio(input scene_t setting, input int column);
    setting.slow_part = setting.slow_water >> (column == 0 ? 2 : 1);
    return setting;
  endfunction

  // Empty when the setting lies inside the operating range, else the first limit that it breaks.
  // The standoff rows are stretched by range_stretch.
  function automatic string outside_range(input scene_t setting);
    real slope;
    real curvature;
    real standoff_low;
    real standoff_high;
    real first;
    real last;
    real height;
    surface_extent(setting, slope, curvature, standoff_low, standoff_high);
    first = real'(element_x(setting.elem_x0, setting.elem_pitch, 0)) / 256.0;
    last = real'(element_x(setting.elem_x0, setting.elem_pitch, 15)) / 256.0;
    height = -1.0;
    for (int row = 2; row >= 0; row--) begin
      if (slope <= RANGE_SLOPE[row] + 1.0e-9) begin
        height = range_height(row, setting);
      end
    end
    if (real'(setting.slow_part) > RANGE_RATIO * real'(setting.slow_water)) begin
      return "slowness ratio";
    end
    if (first < -RANGE_REACH || first > 64.0 + RANGE_REACH || last < -RANGE_REACH || last > 64.0 + RANGE_REACH) begin
      return "element position";
    end
    if (height < 0.0) begin
      return $sformatf("slope %0.3f", slope);
    end
    if (standoff_low < RANGE_STANDOFF || standoff_high > height + 1.0e-9) begin
      return $sformatf("standoff %0.1f to %0.1f at slope %0.3f", standoff_low, standoff_high, slope);
    end
    if (real'(setting.slow_water) / 4096.0 * standoff_high > RANGE_ECHO + 1.0e-9) begin
      return $sformatf("water delay %0.1f samples", real'(setting.slow_water) / 4096.0 * standoff_high);
    end
    if (curvature * standoff_high > RANGE_BENDING * range_stretch + 1.0e-9) begin
      return $sformatf("curvature %0.4f at standoff %0.1f", curvature, standoff_high);
    end
    if (real'(setting.d_min) / 256.0 < RANGE_D_MIN) begin
      return "D_MIN";
    end
    return "";
  endfunction

  // probe placed so that the largest standoff is height, rounded up to the register's 1/256 pixel
  function automatic scene_t under_probe(input scene_t setting, input real height);
    real slope;
    real curvature;
    real standoff_low;
    real standoff_high;
    setting.probe_z = 16'sd0;
    surface_extent(setting, slope, curvature, standoff_low, standoff_high);
    setting.probe_z = 16'($rtoi($ceil((standoff_high - height) * 256.0)));
    return setting;
  endfunction

  // Corners of the range: for each standoff row, planes of either sign at the largest and the least
  // standoff, a tilted wave and a tilted bump at the largest curvature, all with the slowness
  // ratio at the limit of its column and the elements spread to the reach. Four more add a ripple
  // under a shallow probe, nodes on a sloped surface, the slowest and the fastest water, and D_MIN
  // of 16. The last 54 put a near-flat surface 1 to 3 pixels above a node row at the largest
  // standoff, with the slowest water that the water delay allows and D_MIN of 2 and of 18.
  function automatic scene_t range_scene(input int index);
    scene_t setting;
    int row;
    int shape;
    int column;
    int gap;
    real slope;
    real height;
    real curvature;
    real period;
    real amplitude;
    real water;
    real d_min;
    real x0;
    real pitch;
    x0 = index % 2 == 0 ? -RANGE_REACH : 64.0 + RANGE_REACH;
    pitch = (index % 2 == 0 ? 1.0 : -1.0) * (64.0 + 2.0 * RANGE_REACH) / 15.0;
    column = index % 3 == 2 ? 0 : 1;
    if (index < 27) begin
      row = index / 9;
      shape = index % 9;
      slope = RANGE_SLOPE[row];
      height = RANGE_HEIGHT[column][row] * range_stretch;
      water = 4.0 * height > RANGE_ECHO ? 0.999 * RANGE_ECHO / height : 4.0;
      curvature = RANGE_BENDING * range_stretch / height;
      case (shape)
        0, 1: begin
          setting = make_scene($sformatf("plane %0.2f", shape == 0 ? slope : -slope), 1, 24.0, 0.0, x0, pitch, 0.0, water,
                               water, RANGE_D_MIN, 48.0, 0.0, shape == 0 ? slope : -slope);
          return under_probe(at_ratio(setting, column), height);
        end
        2, 3: begin
          setting = make_scene($sformatf("plane %0.2f, shallow", shape == 2 ? slope : -slope), 1, 24.0, 0.0, x0, pitch,
                               0.0, water, water, RANGE_D_MIN, 48.0, 0.0, shape == 2 ? slope : -slope);
          return under_probe(at_ratio(setting, column), RANGE_STANDOFF + 64.0 * slope + 1.0 / 256.0);
        end
        4, 5, 6: begin
          // Wave and tilt share the slope, 2 pi A / P = slope / 2 and A (2 pi / P)^2 = curvature. The
          // phases put a point of steepest wave inside the image, where the tilt adds to it.
          period = PI * slope / curvature;
          amplitude = curvature * (period / (2.0 * PI)) ** 2;
          setting = make_scene($sformatf("wave P %0.1f A %0.2f", period, amplitude), 1, 24.0, amplitude, x0, pitch, 0.0,
                               water, water, RANGE_D_MIN, period,
                               shape == 4 ? 0.0 : (shape == 5 ? 32.0 : 64.0 - period / 2.0),
                               shape == 6 ? -slope / 2.0 : slope / 2.0);
          return under_probe(at_ratio(setting, column), height);
        end
        default: begin
          // peak slope of a bump exp(-1/2) A / sigma, peak curvature A / sigma^2
          period = slope / 2.0 / (curvature * $exp(-0.5));
          amplitude = (shape == 7 ? -1.0 : 1.0) * curvature * period * period;
          setting = make_scene($sformatf("bump sigma %0.1f A %0.2f", period, amplitude), 3, 24.0, amplitude, x0, pitch,
                               0.0, water, water, RANGE_D_MIN, period, 20.0 + 6.0 * row, slope / 2.0);
          return under_probe(at_ratio(setting, column), height);
        end
      endcase
    end
    if (index >= 31) begin
      row = (index - 31) / 18;
      shape = (index - 31) % 18;
      column = shape < 12 ? 1 : 0;
      gap = shape < 12 ? 1 + shape / 4 : 1 + (shape - 12) / 2;
      d_min = (shape < 12 ? (shape / 2) % 2 : shape % 2) == 1 ? 18.0 : RANGE_D_MIN;
      if ((shape < 12 ? shape : gap) % 2 == 1) begin
        x0 = 64.0 + RANGE_REACH;
        pitch = -(64.0 + 2.0 * RANGE_REACH) / 15.0;
      end else begin
        x0 = -RANGE_REACH;
        pitch = (64.0 + 2.0 * RANGE_REACH) / 15.0;
      end
      height = RANGE_HEIGHT[column][row] * range_stretch;
      water = 0.999 * RANGE_ECHO / height;
      water = water > 15.99 ? 15.99 : water;

      // rises 1/4 row across the image, so the knots round to four different 1/16 rows
      setting = make_scene($sformatf("near-flat, node row %0d below, s_p = s_w / %0d, D_MIN %0.0f", gap,
                                     column == 0 ? 4 : 2, d_min),
                           0, 4.0 * (2 + row) - gap - 0.25, 1.0 / 256.0, x0, pitch, 0.0, water, water, d_min);
      return under_probe(at_ratio(setting, column), height);
    end
    case (index)
      27: begin
        // ripple of 0.4 pixel under a standoff of 2.2 to 3 pixels, at the curvature limit
        curvature = RANGE_BENDING * range_stretch / 3.0;
        period = 2.0 * PI * $sqrt(0.4 / curvature);
        setting = make_scene($sformatf("ripple P %0.1f A 0.40, shallow", period), 1, 30.0, 0.4, x0, pitch, 0.0, 4.0,
                             4.0, RANGE_D_MIN, period, 5.0, 0.0);
        return under_probe(at_ratio(setting, column), 3.0);
      end
      28: begin
        setting = make_scene("plane 0.25 through nodes", 0, 12.0, 0.25, x0, pitch, 0.0, 4.0, 4.0, RANGE_D_MIN);
        return under_probe(at_ratio(setting, column), RANGE_HEIGHT[1][2]);
      end
      29: begin
        setting = make_scene("slowest water, D_MIN 16", 1, 30.0, 0.0, x0, pitch, 0.0, 15.99, 15.99, 16.0, 48.0, 0.0,
                             0.1);
        return under_probe(at_ratio(setting, 1), RANGE_ECHO / 16.0);
      end
      default: begin
        setting = make_scene("fast water", 1, 4.0, 0.0, x0, pitch, 0.0, 1.0, 0.125, RANGE_D_MIN, 48.0, 0.0, 0.2);
        return under_probe(setting, RANGE_HEIGHT[0][1] * range_stretch);
      end
    endcase
  endfunction

  // Random settings inside the range. The xorshift state starts from a fixed seed, so every run
  // draws the same settings.
  int unsigned draw_state;

  function automatic real uniform(input real low, input real high);
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return low + (high - low) * (real'(draw_state) / 4294967296.0);
  endfunction

  // Plane, wave or bump with every limit drawn. Near the corners, the largest standoff lies within
  // 6 pixels of its limit, s_p is s_w / 2 in three draws of four and s_w / 4 in the others, s_w
  // within 40% of the water delay limit, one end of the array within 6 pixels of the reach, and
  // D_MIN either 2 to 3 or 16 to 40 pixels.
  function automatic scene_t random_scene(input int index, input bit corner);
    scene_t setting;
    int row;
    int shape;
    int column;
    real slope;
    real tilt;
    real height;
    real curvature;
    real period;
    real amplitude;
    real ratio;
    real water;
    real d_min;
    real x0;
    real last;
    row = $rtoi(uniform(0.0, 2.999));
    shape = $rtoi(uniform(0.0, 2.999));
    slope = RANGE_SLOPE[row];
    if (corner) begin
      column = uniform(0.0, 1.0) < 0.75 ? 1 : 0;
      ratio = column == 0 ? 0.25 : RANGE_RATIO;
      height = RANGE_HEIGHT[column][row] * range_stretch;
      height = uniform(height - 6.0, height);
      water = 0.999 * RANGE_ECHO / height * uniform(0.6, 1.0);
      x0 = uniform(0.0, 1.0) < 0.5 ? uniform(-RANGE_REACH, 6.0 - RANGE_REACH)
                                   : uniform(58.0 + RANGE_REACH, 64.0 + RANGE_REACH);
      d_min = uniform(0.0, 1.0) < 0.5 ? uniform(RANGE_D_MIN, RANGE_D_MIN + 1.0) : uniform(16.0, 40.0);
    end else begin
      ratio = uniform(0.1, RANGE_RATIO - 0.001);
      column = ratio < 0.249 ? 0 : 1;
      height = uniform(RANGE_STANDOFF + 64.0 * slope + 0.01, RANGE_HEIGHT[column][row] * range_stretch);
      water = uniform(1.0, 12.0);
      water = water * height > RANGE_ECHO ? uniform(1.0, 0.999 * RANGE_ECHO / height) : water;
      x0 = uniform(0.1 - RANGE_REACH, 63.9 + RANGE_REACH);
      d_min = uniform(RANGE_D_MIN, 16.0);
    end
    water = water > 15.99 ? 15.99 : water;
    tilt = uniform(-slope, slope);
    curvature = uniform(0.0, RANGE_BENDING * range_stretch / height);
    last = uniform(0.1 - RANGE_REACH, 63.9 + RANGE_REACH);
    if (shape == 1) begin
      period = uniform(16.0, 96.0);
      amplitude = curvature * (period / (2.0 * PI)) ** 2;
      if (amplitude * 2.0 * PI / period > 0.999 * (slope - (tilt < 0 ? -tilt : tilt))) begin
        amplitude = 0.999 * (slope - (tilt < 0 ? -tilt : tilt)) * period / (2.0 * PI);
      end
    end else begin
      period = uniform(3.0, 16.0);
      amplitude = curvature * period * period;
      if (amplitude * $exp(-0.5) / period > 0.999 * (slope - (tilt < 0 ? -tilt : tilt))) begin
        amplitude = 0.999 * (slope - (tilt < 0 ? -tilt : tilt)) * period / $exp(-0.5);
      end
    end
    amplitude = uniform(0.0, 1.0) < 0.5 ? -amplitude : amplitude;
    setting = make_scene($sformatf("%s %0d", corner ? "corner draw" : "draw", index), shape == 2 ? 3 : 1,
                         uniform(2.0, 50.0), shape == 0 ? 0.0 : amplitude, x0, (last - x0) / 15.0, 0.0, water,
                         water * ratio, d_min, period, uniform(0.0, 64.0), tilt);
    if (corner) begin
      setting = at_ratio(setting, column);
    end
    return under_probe(setting, height);
  endfunction

  task automatic check_scene(input int index);
    scene_t setting;
    tally_t tally;
    string outside;
    setting = scene(index);
    compare(setting, 16, LIMIT_LSB, tally);

    outside = outside_range(setting);
    $display("FIGURE %s: refracted %0d worst %0.3f mean %0.3f; part leg under D_MIN %0d worst %0.3f (bias of the clamp up to %0.3f); water %0d worst %0.3f; over %0.2f: %0d (lsb = 1/16 sample); %s",
             setting.name, tally.refracted, tally.worst, tally.refracted > 0 ? tally.total / tally.refracted : 0.0,
             tally.near, tally.worst_near, tally.bias, tally.water, tally.worst_water, LIMIT_LSB, tally.over,
             outside == "" ? "inside the range" : {"outside the range (", outside, ")"});
    if (index < PLAN_SCENES && (tally.over > 0 || tally.worst_water > 0.55)) begin
      $error("scene %s: %0d delays differ by more than %0.2f lsb", setting.name, tally.over, LIMIT_LSB);
      failures++;
    end
    worst_all = tally.worst > worst_all ? tally.worst : worst_all;
    worst_all = tally.worst_near > worst_all ? tally.worst_near : worst_all;
  endtask

  // Two settings just outside the range, one limit broken each, reported and not judged
  task automatic report_outside();
    scene_t setting;
    tally_t tally;
    string outside;
    for (int index = 0; index < 2; index++) begin
      if (index == 0) begin
        setting = make_scene("plane 0.30, s_p 0.75 s_w", 1, 24.0, 0.0, -RANGE_REACH,
                             (64.0 + 2.0 * RANGE_REACH) / 15.0, 0.0, 4.0, 3.0, RANGE_D_MIN, 48.0, 0.0,
                             RANGE_SLOPE[2]);
        setting = under_probe(setting, RANGE_HEIGHT[1][2]);
      end else begin
        setting = make_scene("plane 0.25 through nodes, D_MIN 0.5", 0, 12.0, 0.25, -RANGE_REACH,
                             (64.0 + 2.0 * RANGE_REACH) / 15.0, 0.0, 4.0, 4.0 * RANGE_RATIO, 0.5);
        setting = under_probe(setting, RANGE_HEIGHT[1][2]);
      end

      outside = outside_range(setting);
      compare(setting, RANGE_GRID, LIMIT_LSB, tally);
      $display("FIGURE outside the range (%s), %s: refracted %0d worst %0.3f, under D_MIN %0d worst %0.3f, over %0.2f: %0d (lsb = 1/16 sample)",
               outside, setting.name, tally.refracted, tally.worst, tally.near, tally.worst_near, LIMIT_LSB, tally.over);
      if (outside == "") begin
        $error("setting %s lies inside the range", setting.name);
        failures++;
      end
    end
  endtask

  // Knots of two surfaces under deep, slow water with s_p = s_w / 2, where a far element misses the
  // least flight time by up to 2.6/16 sample. Both break the standoff and water delay limits.
  localparam logic [15:0] DEEP_KNOTS [2][17] = '{
    '{16'd1888, 16'd1888, 16'd1904, 16'd1888, 16'd1888, 16'd1888, 16'd1904, 16'd1888, 16'd1888,
      16'd1888, 16'd1904, 16'd1888, 16'd1888, 16'd1888, 16'd1904, 16'd1888, 16'd1888},
    '{16'd3632, 16'd3632, 16'd3648, 16'd3632, 16'd3632, 16'd3600, 16'd3584, 16'd3568, 16'd3552,
      16'd3536, 16'd3536, 16'd3552, 16'd3568, 16'd3584, 16'd3616, 16'd3632, 16'd3632}};
  localparam logic [15:0] DEEP_REGISTERS [2][6] = '{
    '{16'hE140, 16'h08B7, 16'hC797, 16'hA627, 16'h5313, 16'h0200},
    '{16'h5E39, 16'hF752, 16'hD05D, 16'hF74E, 16'h7BA7, 16'h128E}};
  localparam int DEEP_PAIR [2][3] = '{'{14, 1, 5}, '{14, 9, 4}};

  task automatic report_deep();
    scene_t setting;
    tally_t tally;
    logic [16*17-1:0] knot_bus;
    logic [16*96-1:0] coef;
    real standoff;
    real echo;
    real best_x;
    real exact;
    longint delay;
    for (int index = 0; index < 2; index++) begin
      setting = make_scene(index == 0 ? "flat at 7.4 rows" : "dip from 14.2 to 13.8 rows", 0, 0.0, 0.0, 0.0, 0.0,
                           0.0, 1.0, 0.5, RANGE_D_MIN);
      setting.elem_x0 = DEEP_REGISTERS[index][0];
      setting.elem_pitch = DEEP_REGISTERS[index][1];
      setting.probe_z = DEEP_REGISTERS[index][2];
      setting.slow_water = DEEP_REGISTERS[index][3];
      setting.slow_part = DEEP_REGISTERS[index][4];
      setting.d_min = DEEP_REGISTERS[index][5];
      for (int k = 0; k < 17; k++) begin
        knot_bus[16*k +: 16] = DEEP_KNOTS[index][k];
      end
      coef = spline(knot_bus);

      standoff = -1.0e30;
      for (int step = 0; step <= 512; step++) begin
        standoff = spline_depth(coef, step / 8.0) > standoff ? spline_depth(coef, step / 8.0) : standoff;
      end
      standoff = standoff - real'($signed(setting.probe_z)) / 256.0;
      echo = real'(setting.slow_water) / 4096.0 * standoff;

      delay = node_delay(DEEP_PAIR[index][1], DEEP_PAIR[index][2], DEEP_PAIR[index][0], 1'b1, setting.elem_x0,
                         setting.elem_pitch, setting.probe_z, setting.slow_water, setting.slow_part, setting.d_min,
                         coef, knot_bus);
      exact = brute_minimum(setting, coef, real'(element_x(setting.elem_x0, setting.elem_pitch, DEEP_PAIR[index][0])) / 256.0,
                            DEEP_PAIR[index][1], DEEP_PAIR[index][2], 0.0, best_x);
      compare(setting, RANGE_GRID, LIMIT_LSB, tally, knot_bus);
      $display("FIGURE outside the range (standoff %0.1f at s_p/s_w %0.3f, water delay %0.1f samples), %s: element %0d node (%0d, %0d) delay %0d minimum %0.3f at x %0.2f; refracted %0d worst %0.3f, under D_MIN %0d worst %0.3f, over %0.2f: %0d (lsb = 1/16 sample)",
               standoff, real'(setting.slow_part) / real'(setting.slow_water), echo, setting.name, DEEP_PAIR[index][0],
               DEEP_PAIR[index][1], DEEP_PAIR[index][2], delay, 16.0 * exact, best_x, tally.refracted, tally.worst,
               tally.near, tally.worst_near, LIMIT_LSB, tally.over);
      if (standoff <= RANGE_HEIGHT[1][0] * range_stretch && echo <= RANGE_ECHO) begin
        $error("setting %s lies inside the standoff and water delay limits", setting.name);
        failures++;
      end
    end
  endtask

  // Every setting of the sweep must lie inside the range, and every delay of it within range_bound.
  task automatic check_range();
    scene_t setting;
    tally_t tally;
    tally_t sum;
    string outside;
    int settings;
    int missed;
    real slope;
    real curvature;
    real standoff_low;
    real standoff_high;
    sum = '{default: 0};
    settings = 0;
    missed = 0;
    if (!$value$plusargs("range_seed=%d", draw_state)) begin
      draw_state = 32'h2545_f491;
    end
    for (int index = 0; index < RANGE_CORNERS + range_draws + range_corner_draws; index++) begin
      if (index < RANGE_CORNERS) begin
        setting = range_scene(index);
      end else if (index < RANGE_CORNERS + range_draws) begin
        setting = random_scene(index - RANGE_CORNERS, 1'b0);
      end else begin
        setting = random_scene(index - RANGE_CORNERS - range_draws, 1'b1);
      end
      outside = outside_range(setting);
      if (outside != "") begin
        $error("range sweep %s: outside the range (%s)", setting.name, outside);
        failures++;
        continue;
      end

      surface_extent(setting, slope, curvature, standoff_low, standoff_high);
      compare(setting, RANGE_GRID, range_bound, tally);
      $display("  range %s: slope %0.3f curvature %0.4f standoff %0.1f to %0.1f s_w %0.3f s_p/s_w %0.3f D_MIN %0.2f: refracted %0d worst %0.3f, under D_MIN %0d worst %0.3f, water %0d worst %0.3f, over %0d",
               setting.name, slope, curvature, standoff_low, standoff_high, real'(setting.slow_water) / 4096.0,
               real'(setting.slow_part) / real'(setting.slow_water), real'(setting.d_min) / 256.0,
               tally.refracted, tally.worst, tally.near, tally.worst_near, tally.water, tally.worst_water, tally.over);

      settings++;
      missed += tally.over > 0 || tally.worst_water > 0.55 ? 1 : 0;
      sum.refracted += tally.refracted;
      sum.total += tally.total;
      sum.worst = tally.worst > sum.worst ? tally.worst : sum.worst;
      sum.near += tally.near;
      sum.worst_near = tally.worst_near > sum.worst_near ? tally.worst_near : sum.worst_near;
      sum.water += tally.water;
      sum.worst_water = tally.worst_water > sum.worst_water ? tally.worst_water : sum.worst_water;
      sum.over += tally.over;
      sum.deepest = tally.deepest > sum.deepest ? tally.deepest : sum.deepest;
    end

    $display("FIGURE range sweep: %0d settings (%0d corners, %0d drawn, %0d drawn near the corners), refracted %0d worst %0.3f mean %0.3f; part leg under D_MIN %0d worst %0.3f; water %0d worst %0.3f; deepest node %0.1f pixels; over %0.2f: %0d (lsb = 1/16 sample)",
             settings, RANGE_CORNERS, range_draws, range_corner_draws, sum.refracted, sum.worst, sum.refracted > 0 ? sum.total / sum.refracted : 0.0,
             sum.near, sum.worst_near, sum.water, sum.worst_water, sum.deepest, range_bound, sum.over);
    if (missed > 0) begin
      $error("range sweep: %0d of %0d settings have delays more than %0.2f lsb off", missed, settings, range_bound);
      failures++;
    end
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
    if (!$value$plusargs("range_bound=%f", range_bound)) begin
      range_bound = LIMIT_LSB;
    end
    if (!$value$plusargs("range_stretch=%f", range_stretch)) begin
      range_stretch = 1.0;
    end
    if (!$value$plusargs("range_draws=%d", range_draws)) begin
      range_draws = RANGE_DRAWS;
    end
    if (!$value$plusargs("range_corner_draws=%d", range_corner_draws)) begin
      range_corner_draws = RANGE_CORNER_DRAWS;
    end
    for (int index = 0; index < SCENES; index++) begin
      check_scene(index);
    end
    check_far_node();
    check_clamps();
    check_range();
    report_outside();
    report_deep();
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
