// Test surfaces for the solver benches, spline fit and brute-force flight time in real arithmetic
package solver_scene_pkg;

  typedef struct {
    string name;
    int shape;
    real depth;
    real rise;
    real period;
    real phase;
    real tilt;
    logic [15:0] elem_x0;
    logic [15:0] elem_pitch;
    logic [15:0] probe_z;
    logic [15:0] slow_water;
    logic [15:0] slow_part;
    logic [15:0] d_min;
  } scene_t;

  localparam real PI = 3.14159265358979;

  // shapes: 0 plane depth + rise * x, 1 wave depth + tilt * (x - 32) + rise * sin(2 pi (x - phase) / period),
  // 2 knots alternating between depth - rise and depth + rise,
  // 3 bump depth + tilt * (x - 32) + rise * exp(-((x - phase) / period)^2 / 2)
  function automatic real surface(input scene_t scene, input real x);
    if (scene.shape == 1) begin
      return scene.depth + scene.tilt * (x - 32.0) + scene.rise * $sin(2.0 * PI * (x - scene.phase) / scene.period);
    end
    if (scene.shape == 2) begin
      return scene.depth + ($rtoi(x / 4.0) % 2 == 0 ? -scene.rise : scene.rise);
    end
    if (scene.shape == 3) begin
      return scene.depth + scene.tilt * (x - 32.0)
           + scene.rise * $exp(-0.5 * ((x - scene.phase) / scene.period) ** 2);
    end
    return scene.depth + scene.rise * x;
  endfunction

  function automatic logic [15:0] fixed16(input real value, input int fraction);
    return 16'($rtoi(value * (2.0 ** fraction) + (value < 0 ? -0.5 : 0.5)));
  endfunction

  function automatic logic [23:0] fixed24(input real value, input int fraction);
    return 24'($rtoi(value * (2.0 ** fraction) + (value < 0 ? -0.5 : 0.5)));
  endfunction

  function automatic scene_t make_scene(input string name, input int shape, input real depth, input real rise,
                                        input real x0, input real pitch, input real probe,
                                        input real water, input real part, input real dmin,
                                        input real period = 48.0, input real phase = 0.0, input real tilt = 0.0);
    scene_t scene;
    scene.name = name;
    scene.shape = shape;
    scene.depth = depth;
    scene.rise = rise;
    scene.period = period;
    scene.phase = phase;
    scene.tilt = tilt;
    scene.elem_x0 = fixed16(x0, 8);
    scene.elem_pitch = fixed16(pitch, 8);
    scene.probe_z = fixed16(probe, 8);
    scene.slow_water = fixed16(water, 12);
    scene.slow_part = fixed16(part, 12);
    scene.d_min = fixed16(dmin, 8);
    return scene;
  endfunction

  // the plan's cases, with one curved surface added
  function automatic scene_t scene(input int index);
    case (index)
      0: return make_scene("flat 20.5", 0, 20.5, 0.0, 2.0, 4.0, 10.0, 4.0, 1.0, 2.0);
      1: return make_scene("slope 7 deg", 0, 16.0, 0.12278, 2.0, 4.0, 5.0, 4.0, 1.0, 2.0);
      2: return make_scene("slope 0.2, outside", 0, 25.0, 0.2, -20.0, 8.0, -10.0, 4.0, 1.5, 2.0);
      3: return make_scene("slope 0.3", 0, 14.0, 0.3, 0.0, 4.0, -20.0, 3.5, 1.75, 2.0);
      4: return make_scene("nodes on surface", 0, 24.0, 0.0, -6.0, 5.0, 15.0, 4.0, 1.0, 2.0);
      5: return make_scene("flat 20, deep water, steel", 0, 20.0, 0.0, 0.0, 4.0, -40.0, 2.0, 0.5, 2.0);
      default: return make_scene("wave", 1, 28.0, 4.0, -10.0, 5.0, 0.0, 4.0, 1.0, 1.0);
    endcase
  endfunction

  localparam int SCENES = 7;

  // Geometry at the edges of the operating range, for bit-exact checks of the clamps and
  // saturations only: far elements and full slownesses (delays saturate, differences clamp),
  // a steep and strongly curved surface (slope and curvature clamp), D_MIN of 0 and of 40.
  function automatic scene_t extreme_scene(input int index);
    case (index)
      0: return make_scene("far, saturating", 0, 2.0, 0.0, -127.0, 16.9, -127.0, 15.99, 15.99, 0.0);
      1: return make_scene("zigzag", 2, 30.0, 50.0, -30.0, 9.0, -40.0, 2.0, 3.0, 40.0);
      default: return make_scene("steep plane", 0, -40.0, 2.5, 70.0, -5.0, -60.0, 0.3, 0.1, 0.25);
    endcase
  endfunction

  localparam int EXTREME_SCENES = 3;

  // Largest slope and curvature of the surface over the image, by differences over 1/8 pixel, and
  // the least and largest standoff below the probe.
  function automatic void surface_extent(input scene_t scene, output real slope, output real curvature,
                                         output real standoff_low, output real standoff_high);
    real step;
    real x;
    real left;
    real middle;
    real right;
    real value;
    step = 0.125;
    slope = 0.0;
    curvature = 0.0;
    standoff_low = 1.0e30;
    standoff_high = -1.0e30;
    for (int index = 0; index <= 512; index++) begin
      x = index * step;
      left = surface(scene, x - step);
      middle = surface(scene, x);
      right = surface(scene, x + step);
      value = (right - left) / (2.0 * step);
      value = value < 0.0 ? -value : value;
      slope = value > slope ? value : slope;
      value = (right - 2.0 * middle + left) / (step * step);
      value = value < 0.0 ? -value : value;
      curvature = value > curvature ? value : curvature;
      value = middle - real'($signed(scene.probe_z)) / 256.0;
      standoff_low = value < standoff_low ? value : standoff_low;
      standoff_high = value > standoff_high ? value : standoff_high;
    end
  endfunction

  // knots refined to 1/16 row (Q8 word), x = 4k
  function automatic logic [16*17-1:0] knots(input scene_t scene);
    logic [16*17-1:0] bus;
    for (int k = 0; k < 17; k++) begin
      bus[16*k +: 16] = fixed16($floor(surface(scene, 4.0 * k) * 16.0 + 0.5) / 16.0, 8);
    end
    return bus;
  endfunction

  // natural cubic spline through the knots, coefficients rounded to the bus format
  function automatic logic [16*96-1:0] spline(input logic [16*17-1:0] knot_bus);
    real y [17];
    real m [17];
    real diagonal [17];
    real right [17];
    real h;
    logic [16*96-1:0] bus;
    h = 4.0;
    for (int k = 0; k < 17; k++) begin
      y[k] = real'($signed(knot_bus[16*k +: 16])) / 256.0;
      m[k] = 0.0;
    end
    for (int k = 1; k < 16; k++) begin
      diagonal[k] = 4.0;
      right[k] = 6.0 * (y[k+1] - 2.0 * y[k] + y[k-1]) / (h * h);
    end
    for (int k = 2; k < 16; k++) begin
      diagonal[k] = diagonal[k] - 1.0 / diagonal[k-1];
      right[k] = right[k] - right[k-1] / diagonal[k-1];
    end
    m[15] = right[15] / diagonal[15];
    for (int k = 14; k >= 1; k--) begin
      m[k] = (right[k] - m[k+1]) / diagonal[k];
    end
    for (int k = 0; k < 16; k++) begin
      bus[96*k + 72 +: 24] = fixed24(y[k], 12);
      bus[96*k + 48 +: 24] = fixed24((y[k+1] - y[k]) / h - h * (2.0 * m[k] + m[k+1]) / 6.0, 16);
      bus[96*k + 24 +: 24] = fixed24(m[k] / 2.0, 20);
      bus[96*k +: 24] = fixed24((m[k+1] - m[k]) / (6.0 * h), 24);
    end
    return bus;
  endfunction

  // spline depth at x from the rounded coefficients, in real arithmetic
  function automatic real spline_depth(input logic [16*96-1:0] bus, input real x);
    int segment;
    real t;
    segment = x >= 64.0 ? 15 : $rtoi($floor(x / 4.0));
    t = x - 4.0 * segment;
    return real'($signed(bus[96*segment + 72 +: 24])) / 4096.0
         + t * (real'($signed(bus[96*segment + 48 +: 24])) / 65536.0
         + t * (real'($signed(bus[96*segment + 24 +: 24])) / 1048576.0
         + t * real'($signed(bus[96*segment +: 24])) / 16777216.0));
  endfunction

  // flight time in samples; with floor > 0 a part leg under floor pixels takes the solver's quadratic
  function automatic real flight(input scene_t scene, input logic [16*96-1:0] bus, input real element,
                                 input int i, input int k, input real x, input real floor);
    real z;
    real ze;
    real part;
    z = spline_depth(bus, x);
    ze = real'($signed(scene.probe_z)) / 256.0;
    part = $sqrt((4.0 * i - x) ** 2 + (4.0 * k - z) ** 2);
    if (part < floor) begin
      part = (part * part + floor * floor) / (2.0 * floor);
    end
    return real'(scene.slow_water) / 4096.0 * $sqrt((x - element) ** 2 + (z - ze) ** 2)
         + real'(scene.slow_part) / 4096.0 * part;
  endfunction

  // global minimum over [0, 64]: a grid of 1/grid pixel, then golden sections around the best point
  function automatic real brute_minimum(input scene_t scene, input logic [16*96-1:0] bus, input real element,
                                        input int i, input int k, input real floor, output real best_x,
                                        input int grid = 16);
    real best;
    real value;
    real low;
    real high;
    real left;
    real right;
    real ratio;
    best = 1.0e30;
    best_x = 0.0;
    for (int step = 0; step <= 64 * grid; step++) begin
      value = flight(scene, bus, element, i, k, real'(step) / grid, floor);
      if (value < best) begin
        best = value;
        best_x = real'(step) / grid;
      end
    end
    low = best_x - 1.0 / grid < 0.0 ? 0.0 : best_x - 1.0 / grid;
    high = best_x + 1.0 / grid > 64.0 ? 64.0 : best_x + 1.0 / grid;
    ratio = 0.6180339887;
    for (int round = 0; round < 40; round++) begin
      left = high - ratio * (high - low);
      right = low + ratio * (high - low);
      if (flight(scene, bus, element, i, k, left, floor) < flight(scene, bus, element, i, k, right, floor)) begin
        high = right;
      end else begin
        low = left;
      end
    end
    value = flight(scene, bus, element, i, k, (low + high) / 2.0, floor);
    if (value < best) begin
      best = value;
      best_x = (low + high) / 2.0;
    end
    return best;
  endfunction

endpackage
