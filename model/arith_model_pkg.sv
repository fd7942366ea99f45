// Reference functions for the arithmetic cores and the shared rounding rule.
package arith_model_pkg;

  typedef logic [127:0] wide_t;
  typedef logic signed [127:0] signed_wide_t;

  // Largest value of a width, all ones
  function automatic wide_t all_ones(input int width);
    return (width >= 128) ? '1 : ((wide_t'(1) << width) - 1);
  endfunction

  function automatic wide_t saturate(input wide_t value, input int width);
    return (value > all_ones(width)) ? all_ones(width) : value;
  endfunction

  function automatic signed_wide_t saturate_signed(input signed_wide_t value, input int width);
    signed_wide_t high;
    signed_wide_t low;
    high = signed_wide_t'(all_ones(width - 1));
    low = -high - 1;
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  // Round to nearest even of value / 2^shift
  function automatic wide_t rne_shift(input wide_t value, input int shift);
    wide_t quotient;
    wide_t remainder;
    wide_t half;
    if (shift <= 0) return value;
    quotient = value >> shift;
    remainder = value & all_ones(shift);
    half = wide_t'(1) << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 1;
    return quotient;
  endfunction

  // The same for two's complement values. The floor quotient and a remainder in [0, 2^shift)
  // give the rule above for either sign.
  function automatic signed_wide_t rne_shift_signed(input signed_wide_t value, input int shift);
    signed_wide_t quotient;
    wide_t remainder;
    wide_t half;
    if (shift <= 0) return value;
    quotient = value >>> shift;
    remainder = wide_t'(value) & all_ones(shift);
    half = wide_t'(1) << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 1;
    return quotient;
  endfunction

  // Product of two signed values, rounded to nearest even after dropping shift bits
  function automatic signed_wide_t rne_product(input signed_wide_t a, input signed_wide_t b,
                                               input int shift);
    return rne_shift_signed(a * b, shift);
  endfunction

  // Integer square root, rounded down
  function automatic wide_t floor_sqrt(input wide_t value);
    wide_t root;
    wide_t remainder;
    wide_t trial;
    root = '0;
    remainder = '0;
    for (int i = 63; i >= 0; i--) begin
      remainder = (remainder << 2) | ((value >> (2 * i)) & 3);
      trial = (root << 2) | 1;
      root = root << 1;
      if (remainder >= trial) begin
        remainder = remainder - trial;
        root = root | 1;
      end
    end
    return root;
  endfunction

  // Operands below 2^62 take native 64-bit arithmetic with the same results, because the
  // 128-bit loop and shifts dominated the frame model's run time. The double estimate of the
  // root is within one of it and is corrected.
  typedef logic [63:0] short_t;

  function automatic short_t short_ones(input int width);
    return (short_t'(1) << width) - 1;
  endfunction

  function automatic short_t floor_sqrt_short(input short_t value);
    short_t root;
    root = short_t'($floor($sqrt(real'(value))));
    while (root * root > value) root = root - 1;
    while ((root + 1) * (root + 1) <= value) root = root + 1;
    return root;
  endfunction

  // sqrt(radicand * 4^fraction) rounded to nearest and saturated. A tie would need
  // radicand * 4^fraction = root^2 + root + 1/4, which no integer is.
  function automatic wide_t sqrt_rne(input wide_t radicand, input int fraction,
                                     input int root_width);
    wide_t scaled;
    wide_t root;
    short_t short_scaled;
    short_t short_root;
    if (radicand[127:62] == '0 && fraction < 31 && (radicand[63:0] >> (62 - 2 * fraction)) == '0) begin
      short_scaled = radicand[63:0] << (2 * fraction);
      short_root = floor_sqrt_short(short_scaled);
      if (short_scaled - short_root * short_root > short_root) short_root = short_root + 1;
      if (root_width < 64 && short_root > short_ones(root_width)) short_root = short_ones(root_width);
      return wide_t'(short_root);
    end
    scaled = radicand << (2 * fraction);
    root = floor_sqrt(scaled);
    if (scaled - root * root > root) root = root + 1;
    return saturate(root, root_width);
  endfunction

  // dividend * 2^fraction / divisor rounded to nearest even and saturated, all ones for a
  // zero divisor
  function automatic wide_t div_rne(input wide_t dividend, input wide_t divisor,
                                    input int fraction, input int quotient_width);
    wide_t scaled;
    wide_t quotient;
    wide_t remainder;
    short_t short_scaled;
    short_t short_quotient;
    short_t short_remainder;
    if (divisor == 0) return all_ones(quotient_width);
    if (dividend[127:62] == '0 && divisor[127:62] == '0 && fraction < 62
        && (dividend[63:0] >> (62 - fraction)) == '0) begin
      short_scaled = dividend[63:0] << fraction;
      short_quotient = short_scaled / divisor[63:0];
      short_remainder = short_scaled - short_quotient * divisor[63:0];
      if (2 * short_remainder > divisor[63:0] || (2 * short_remainder == divisor[63:0] && short_quotient[0]))
        short_quotient = short_quotient + 1;
      if (quotient_width < 64 && short_quotient > short_ones(quotient_width))
        short_quotient = short_ones(quotient_width);
      return wide_t'(short_quotient);
    end
    scaled = dividend << fraction;
    quotient = scaled / divisor;
    remainder = scaled - quotient * divisor;
    if (2 * remainder > divisor || (2 * remainder == divisor && quotient[0]))
      quotient = quotient + 1;
    return saturate(quotient, quotient_width);
  endfunction

  // 2^power / divisor rounded to nearest even and saturated
  function automatic wide_t recip_rne(input wide_t divisor, input int power,
                                      input int quotient_width);
    return div_rne(wide_t'(1), divisor, power, quotient_width);
  endfunction

endpackage
