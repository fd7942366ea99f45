// Reference model of surface extraction and the spline fit
package surface_model_pkg;

  // image[x][z], s32 pixels
  typedef logic signed [31:0] surface_image_t [64][64];
  typedef logic [15:0] surface_depth_t [64];

  localparam longint SPLINE_TWO_THIRDS = 64'd11184811;
  localparam longint SPLINE_ONE_THIRD = 64'd5592405;
  localparam longint SPLINE_HALF = 64'd8388608;

  function automatic logic [31:0] magnitude(input logic signed [31:0] value);
    return value[31] ? 32'(-value) : 32'(value);
  endfunction

  // round value / 2^shift to nearest, ties to even
  function automatic longint rne_shift(input longint value, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 64'd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  function automatic longint saturate(input longint value, input int width);
    longint high;
    longint low;
    high = (64'd1 <<< (width - 1)) - 1;
    low = -(64'd1 <<< (width - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  // sub-row offset in 1/16 row, -8..8
  function automatic int peak_offset(input logic [31:0] above, input logic [31:0] peak,
                                     input logic [31:0] below, input bit on_edge);
    longint numerator;
    longint denominator;
    longint quotient;
    longint remainder;
    numerator = longint'(above) - longint'(below);
    denominator = longint'(above) - 2 * longint'(peak) + longint'(below);
    if (on_edge || denominator >= 0) begin
      return 0;
    end
    numerator = 8 * numerator;
    if (numerator < 0) begin
      numerator = -numerator;
    end
    denominator = -denominator;
    quotient = numerator / denominator;
    remainder = numerator % denominator;
    if (2 * remainder > denominator || (2 * remainder == denominator && quotient[0])) begin
      quotient = quotient + 1;
    end
    if (quotient > 8) begin
      quotient = 8;
    end
    // the parabola's vertex lies toward the larger neighbour
    return (above > below) ? -int'(quotient) : int'(quotient);
  endfunction

  // tracked peak and refined depth (s8.8) of every column
  function automatic void extract_surface(input surface_image_t image, input int row_min,
                                          input int row_max, input int track_win,
                                          output int peak_row[64], output surface_depth_t depth);
    int top;
    int low;
    int high;
    int best;
    int offset;
    logic [31:0] best_magnitude;
    logic [31:0] above;
    logic [31:0] below;
    top = row_max < row_min ? row_min : row_max;
    best = row_min;
    for (int x = 0; x < 64; x++) begin
      if (x == 0) begin
        low = row_min;
        high = top;
      end else begin
        low = best - track_win < row_min ? row_min : best - track_win;
        high = best + track_win > top ? top : best + track_win;
      end
      best = low;
      best_magnitude = magnitude(image[x][low]);
      for (int z = low + 1; z <= high; z++) begin
        if (magnitude(image[x][z]) > best_magnitude) begin
          best = z;
          best_magnitude = magnitude(image[x][z]);
        end
      end
      above = best > 0 ? magnitude(image[x][best - 1]) : 32'd0;
      below = best < 63 ? magnitude(image[x][best + 1]) : 32'd0;
      offset = peak_offset(above, best_magnitude, below, best == 0 || best == 63);
      peak_row[x] = best;
      depth[x] = 16'(256 * best + 16 * offset);
    end
  endfunction

  // C_k = 1 / (4 - c'_(k-1)) in Q24, from c'_k = q_(k-1) / q_k with q_k = 4 q_(k-1) - q_(k-2)
  function automatic longint thomas_constant(input int k);
    longint previous;
    longint current;
    longint next;
    longint numerator;
    longint quotient;
    longint remainder;
    previous = 1;
    current = 4;
    for (int step = 1; step < k; step++) begin
      next = 4 * current - previous;
      previous = current;
      current = next;
    end
    numerator = previous <<< 24;
    quotient = numerator / current;
    remainder = numerator % current;
    if (2 * remainder > current || (2 * remainder == current && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  // one multiply-add step: saturate(RNE((addend + x * constant) / 2^shift))
  function automatic longint spline_step(input longint x, input longint constant,
                                         input longint addend, input int shift,
                                         input int width);
    return saturate(rne_shift(addend + x * constant, shift), width);
  endfunction

  function automatic longint knot_extension(input longint last, input longint third_last);
    return spline_step(last - third_last, SPLINE_ONE_THIRD, last <<< 24, 24, 16);
  endfunction

  // knots Q8, second derivatives and coefficients
  function automatic void fit_spline(input surface_depth_t depth,
                                     output logic [17*16-1:0] knot_y,
                                     output logic [16*96-1:0] spline_coef,
                                     output longint second[17]);
    longint y[17];
    longint reduced[16];
    longint right;
    longint a;
    longint b;
    longint c;
    longint d;
    for (int k = 0; k < 16; k++) begin
      y[k] = longint'($signed(depth[4 * k]));
    end
    y[16] = knot_extension(longint'($signed(depth[63])), longint'($signed(depth[60])));

    // forward sweep, Q20
    reduced[0] = 0;
    for (int k = 1; k < 16; k++) begin
      right = 3 * (y[k + 1] - 2 * y[k] + y[k - 1]) <<< 9;
      reduced[k] = spline_step(right - reduced[k - 1], thomas_constant(k), 0, 24, 28);
    end

    // back substitution, Q20
    second[0] = 0;
    second[16] = 0;
    second[15] = reduced[15];
    for (int k = 14; k >= 1; k--) begin
      second[k] = spline_step(second[k + 1], -thomas_constant(k), reduced[k] <<< 24, 24, 28);
    end

    // segments
    for (int k = 0; k < 16; k++) begin
      a = y[k] <<< 4;
      b = spline_step(2 * second[k] + second[k + 1], -SPLINE_TWO_THIRDS,
                      (y[k + 1] - y[k]) <<< 34, 28, 24);
      c = spline_step(second[k], SPLINE_HALF, 0, 24, 24);
      d = spline_step(second[k + 1] - second[k], SPLINE_TWO_THIRDS, 0, 24, 24);
      spline_coef[96 * k +: 96] = {a[23:0], b[23:0], c[23:0], d[23:0]};
    end
    for (int k = 0; k < 17; k++) begin
      knot_y[16 * k +: 16] = y[k][15:0];
    end
  endfunction

endpackage
