// Reference model of the delay fill: straight water delays and refracted delays
package solver_model_pkg;

  import arith_model_pkg::*;

  localparam int ITERATIONS = 6;
  localparam longint STEP_LIMIT = 64'sd1 <<< 18;
  localparam longint X_LIMIT = 64'sd64 <<< 16;
  localparam longint DIFFERENCE_LIMIT = (64'sd1 <<< 19) - 1;
  localparam longint SLOPE_LIMIT = 64'sd4 <<< 12;
  localparam longint CURVATURE_LIMIT = 64'sd2 <<< 12;
  localparam longint CURVE_LIMIT = 64'sd1 <<< 31;
  localparam longint CURVE_SHORT_LIMIT = 64'sd1 <<< 20;
  localparam longint DISTANCE_FLOOR = 64'sd128 <<< 4;
  localparam longint DISTANCE_CEILING = 64'sd16 <<< 12;

  // round to nearest, ties to even, of value / 2^shift
  function automatic longint rne(input longint value, input int shift);
    longint floor_value;
    longint remainder;
    longint half;
    if (shift == 0) begin
      return value;
    end
    floor_value = value >>> shift;
    remainder = value - (floor_value <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && floor_value[0])) begin
      floor_value = floor_value + 1;
    end
    return floor_value;
  endfunction

  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic longint maximum(input longint first, input longint second);
    return first > second ? first : second;
  endfunction

  function automatic longint signed16(input logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint signed24(input logic [23:0] value);
    return longint'(signed'(value));
  endfunction

  // geometry
  function automatic longint element_x(input logic [15:0] elem_x0, input logic [15:0] elem_pitch, input int e);
    return signed16(elem_x0) + longint'(e) * signed16(elem_pitch);
  endfunction

  function automatic longint knot(input logic [16*17-1:0] knot_y, input int index);
    return signed16(knot_y[16*index +: 16]);
  endfunction

  function automatic bit above_surface(input logic [16*17-1:0] knot_y, input int i, input int k);
    return (longint'(4 * k) <<< 8) < knot(knot_y, i);
  endfunction

  // straight-ray start: ratio (Q12) of the knot depth along the ray, per node
  function automatic longint start_ratio(input logic [16*17-1:0] knot_y, input logic [15:0] probe_z,
                                         input int i, input int k);
    longint numerator;
    longint denominator;
    longint quotient;
    longint remainder;
    numerator = knot(knot_y, i) - signed16(probe_z);
    denominator = (longint'(4 * k) <<< 8) - signed16(probe_z);
    if (numerator <= 0) begin
      return 0;
    end
    if (numerator >= denominator) begin
      return 4096;
    end
    quotient = (numerator <<< 12) / denominator;
    remainder = (numerator <<< 12) - quotient * denominator;
    if (2 * remainder > denominator || (2 * remainder == denominator && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  // ratio of the slownesses (Q12), the sine of the critical angle, limited to 4
  function automatic longint cone_ratio(input logic [15:0] slow_water, input logic [15:0] slow_part);
    longint quotient;
    longint remainder;
    longint numerator;
    numerator = longint'(slow_part) <<< 12;
    if (slow_water == 0 || numerator >= (longint'(slow_water) <<< 14)) begin
      return 64'sd4 <<< 12;
    end
    quotient = numerator / longint'(slow_water);
    remainder = numerator - quotient * longint'(slow_water);
    if (2 * remainder > longint'(slow_water) || (2 * remainder == longint'(slow_water) && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  // lateral reach (Q8) of a water ray inside the critical cone down to knot i
  function automatic longint cone_reach(input logic [16*17-1:0] knot_y, input logic [15:0] probe_z,
                                        input int i, input longint ratio);
    longint height;
    height = knot(knot_y, i) - signed16(probe_z);
    if (height <= 0) begin
      return 0;
    end
    return rne(height * ratio, 12);
  endfunction

  // start x in Q16 from the element x (Q8), the node's ratio and its cone reach
  function automatic longint start_x(input longint element, input int i, input longint ratio, input longint reach);
    longint span;
    longint x8;
    span = (longint'(4 * i) <<< 8) - element;
    x8 = element + clamp(rne(span * ratio, 12), -reach, reach);
    x8 = clamp(x8, 0, 64 <<< 8);
    return x8 <<< 8;
  endfunction

  // Coefficients of one segment. The loop gives the simulator constant part-selects, because a
  // variable select shifts all 1536 bits and took most of the model's run time.
  function automatic logic [95:0] segment_coefficients(input logic [16*96-1:0] spline_coef,
                                                       input longint segment);
    logic [95:0] coefficients;
    coefficients = '0;
    for (int s = 0; s < 16; s++) begin
      if (segment == longint'(s)) begin
        coefficients = spline_coef[96 * s +: 96];
      end
    end
    return coefficients;
  endfunction

  // One Newton iteration at x (Q16). Returns the next x and the delay (Q4 samples) that the
  // quadratic model gives at the applied step.
  function automatic void iterate(
    input longint x,
    input longint element,
    input int i,
    input int k,
    input bit straight,
    input bit first_iteration,
    input int shrink,
    input bit last_negative,
    input logic [16*96-1:0] spline_coef,
    input logic [15:0] probe_z,
    input logic [15:0] slow_water,
    input logic [15:0] slow_part,
    input logic [15:0] d_min,
    output longint x_next,
    output int next_shrink,
    output bit negative,
    output longint delay
  );
    longint segment;
    logic [95:0] coefficients;
    longint t;
    longint a;
    longint b;
    longint c;
    longint d;
    longint qz;
    longint g;
    longint linear;
    longint t2;
    longint curvature;
    longint slope;
    longint z;
    longint xs;
    longint zs;
    longint node_x;
    longint node_z;
    longint dx1;
    longint dz1;
    longint dx2;
    longint dz2;
    longint n1;
    longint n2;
    longint u1;
    longint u2;
    longint ez1;
    longint ez2;
    longint zsq;
    longint d1;
    longint d2;
    longint low;
    longint d1c;
    longint d2c;
    longint near;
    longint leg;
    longint r1;
    longint r2;
    longint total;
    longint v1;
    longint v2;
    longint rho1;
    longint rho2;
    longint base;
    longint w1;
    longint w2;
    longint m1;
    longint m2;
    longint first;
    longint gauss;
    longint curve;
    longint divisor;
    longint quotient;
    longint step;
    longint applied;
    longint bend;
    longint curve_wide;
    longint curve_short;
    longint sw;
    longint sp;

    sw = longint'(slow_water);
    sp = longint'(slow_part);
    node_x = longint'(4 * i) <<< 16;
    node_z = longint'(4 * k) <<< 16;

    // segment and coefficients
    segment = x >= X_LIMIT ? 15 : x >>> 18;
    t = rne(x - (segment <<< 18), 4);
    coefficients = segment_coefficients(spline_coef, segment);
    a = signed24(coefficients[72 +: 24]);
    b = signed24(coefficients[48 +: 24]);
    c = signed24(coefficients[24 +: 24]);
    d = signed24(coefficients[0 +: 24]);

    // spline: t and t2 in Q12, z in Q16, z' and z'' in Q12
    qz = rne(t * d + (c <<< 16), 16);
    g = rne(t * 3 * d + (c <<< 17), 16);
    linear = rne(t * b + (a <<< 16), 12);
    t2 = rne(t * t, 12);
    curvature = clamp(rne(g - c, 7), -CURVATURE_LIMIT, CURVATURE_LIMIT - 1);
    slope = clamp(rne(t * g + (b <<< 16), 20), -SLOPE_LIMIT, SLOPE_LIMIT - 1);
    z = rne(t2 * qz + (linear <<< 16), 16);

    // differences (Q12)
    xs = straight ? node_x : x;
    zs = straight ? node_z : z;
    dx1 = clamp(rne(xs - (element <<< 8), 4), -DIFFERENCE_LIMIT, DIFFERENCE_LIMIT);
    dz1 = clamp(rne(zs - (signed16(probe_z) <<< 8), 4), -DIFFERENCE_LIMIT, DIFFERENCE_LIMIT);
    dx2 = straight ? 0 : clamp(rne(node_x - x, 4), -DIFFERENCE_LIMIT, DIFFERENCE_LIMIT);
    dz2 = straight ? 0 : clamp(rne(node_z - z, 4), -DIFFERENCE_LIMIT, DIFFERENCE_LIMIT);

    // squares, projections and curvature terms
    n1 = dx1 * dx1 + dz1 * dz1;
    n2 = dx2 * dx2 + dz2 * dz2;
    u1 = rne((dx1 <<< 12) + dz1 * slope, 16);
    u2 = rne((dx2 <<< 12) + dz2 * slope, 16);
    ez1 = rne(dz1 * curvature, 12);
    ez2 = rne(dz2 * curvature, 12);
    zsq = rne(slope * slope, 10);

    // distances and reciprocals
    d1 = longint'(sqrt_rne(128'(n1), 0, 20));
    d2 = longint'(sqrt_rne(128'(n2), 0, 20));
    low = clamp(longint'(d_min) <<< 4, DISTANCE_FLOOR, DISTANCE_CEILING);
    d1c = maximum(d1, DISTANCE_FLOOR);
    d2c = maximum(d2, low);
    near = d2 < low;
    r1 = longint'(recip_rne(128'(d1c), 32, 22));
    r2 = longint'(recip_rne(128'(d2c), 32, 22));

    // part leg: below D_MIN the quadratic (d2^2 + low^2) / (2 low), which meets d2 with its slope at low
    leg = near ? rne(rne(n2, 12) * r2 + (low <<< 20), 21) : d2;
    total = rne(sw * d1 + (straight ? 0 : sp * leg), 12);

    // cosines and weights
    v1 = rne(u1 * r1, 14);
    v2 = rne(u2 * r2, 14);
    rho1 = rne(sw * r1, 18);
    rho2 = rne(sp * r2, 18);
    base = (64'sd1 <<< 14) + zsq;
    w1 = rne((base <<< 14) - v1 * v1, 16);
    w2 = rne((base <<< 14) - (near ? 0 : v2 * v2), 16);
    m1 = w1 + ez1;
    m2 = w2 - ez2;
    first = rne(sw * v1 - sp * v2, 6);

    // second derivative, its safe bound and the step
    gauss = rne(rho1 * maximum(w1, 0) + rho2 * maximum(w2, 0), 6);
    curve_wide = rne(rho1 * m1 + rho2 * m2, 6);
    curve = clamp(curve_wide, -CURVE_LIMIT, CURVE_LIMIT - 1);
    curve_short = clamp(rne(curve_wide, 8), -CURVE_SHORT_LIMIT, CURVE_SHORT_LIMIT - 1);
    divisor = maximum(maximum(curve, gauss), 1);
    quotient = longint'(div_rne(128'(first < 0 ? -first : first), 128'(divisor), 16, 19));
    negative = first < 0;
    next_shrink = shrink;
    if (!first_iteration && first != 0 && negative != last_negative && shrink < 3) begin
      next_shrink = shrink + 1;
    end
    step = quotient > (STEP_LIMIT >>> next_shrink) ? (STEP_LIMIT >>> next_shrink) : quotient;
    if (first < 0) begin
      step = -step;
    end
    x_next = straight ? x : clamp(x - step, 0, X_LIMIT);

    // delay of the quadratic model at the applied step, T - Delta (T' - T'' Delta / 2)
    applied = x - x_next;
    bend = rne((first <<< 9) - curve_short * applied, 9);
    delay = clamp(rne((total <<< 24) - applied * bend, 32), 0, 65535);
  endfunction

  // delay of element e to node (i, k)
  function automatic longint node_delay(
    input int i,
    input int k,
    input int e,
    input bit refract,
    input logic [15:0] elem_x0,
    input logic [15:0] elem_pitch,
    input logic [15:0] probe_z,
    input logic [15:0] slow_water,
    input logic [15:0] slow_part,
    input logic [15:0] d_min,
    input logic [16*96-1:0] spline_coef,
    input logic [16*17-1:0] knot_y
  );
    longint element;
    longint x;
    longint x_next;
    longint delay;
    bit straight;
    bit negative;
    bit last_negative;
    int shrink;
    int next_shrink;
    int count;
    element = element_x(elem_x0, elem_pitch, e);
    straight = !refract || above_surface(knot_y, i, k);
    x = straight ? 0 : start_x(element, i, start_ratio(knot_y, probe_z, i, k),
                                 cone_reach(knot_y, probe_z, i, cone_ratio(slow_water, slow_part)));
    count = refract ? ITERATIONS : 1;
    delay = 0;
    shrink = 0;
    last_negative = 0;
    for (int iteration = 0; iteration < count; iteration++) begin
      iterate(x, element, i, k, straight, iteration == 0, shrink, last_negative, spline_coef, probe_z,
              slow_water, slow_part, d_min, x_next, next_shrink, negative, delay);
      x = x_next;
      shrink = next_shrink;
      last_negative = negative;
    end
    return delay;
  endfunction

  // node word: element e at bits 16e+15..16e
  function automatic logic [255:0] node_word(
    input int i,
    input int k,
    input bit refract,
    input logic [15:0] elem_x0,
    input logic [15:0] elem_pitch,
    input logic [15:0] probe_z,
    input logic [15:0] slow_water,
    input logic [15:0] slow_part,
    input logic [15:0] d_min,
    input logic [16*96-1:0] spline_coef,
    input logic [16*17-1:0] knot_y
  );
    logic [255:0] word;
    for (int e = 0; e < 16; e++) begin
      word[16*e +: 16] = 16'(node_delay(i, k, e, refract, elem_x0, elem_pitch, probe_z, slow_water,
                                        slow_part, d_min, spline_coef, knot_y));
    end
    return word;
  endfunction

  // whole table, indexed by node 16k + i
  function automatic void delay_table(
    input bit refract,
    input logic [15:0] elem_x0,
    input logic [15:0] elem_pitch,
    input logic [15:0] probe_z,
    input logic [15:0] slow_water,
    input logic [15:0] slow_part,
    input logic [15:0] d_min,
    input logic [16*96-1:0] spline_coef,
    input logic [16*17-1:0] knot_y,
    output logic [255:0] table_words [256]
  );
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i < 16; i++) begin
        table_words[16 * k + i] = node_word(i, k, refract, elem_x0, elem_pitch, probe_z, slow_water,
                                            slow_part, d_min, spline_coef, knot_y);
      end
    end
  endfunction

endpackage
