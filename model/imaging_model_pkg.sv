// Reference model of one firing of the imaging datapath
package imaging_model_pkg;

  import secded_model_pkg::*;

  // signed value / 16, ties to even
  function automatic longint rne_div16(input longint value);
    longint quotient;
    longint remainder;
    quotient = value >>> 4;
    remainder = value & 64'd15;
    if (remainder > 8 || (remainder == 8 && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  function automatic int cell_of(input int coordinate);
    return (coordinate >> 2) > 14 ? 14 : coordinate >> 2;
  endfunction

  function automatic int node_bank(input int i, input int k);
    return 2 * (k & 1) + (i & 1);
  endfunction

  function automatic int node_address(input int i, input int k);
    return 8 * (k >> 1) + (i >> 1);
  endfunction

  // four corners in the order (i, k), (i + 1, k), (i, k + 1), (i + 1, k + 1)
  function automatic logic [15:0] bilinear(input logic [15:0] d00, input logic [15:0] d10,
                                           input logic [15:0] d01, input logic [15:0] d11,
                                           input int fx, input int fz);
    longint near_x;
    longint near_z;
    longint sum;
    longint value;
    near_x = 4 - longint'(fx);
    near_z = 4 - longint'(fz);
    sum = near_x * near_z * longint'(d00)
        + longint'(fx) * near_z * longint'(d10)
        + near_x * longint'(fz) * longint'(d01)
        + longint'(fx) * longint'(fz) * longint'(d11);
    value = rne_div16(sum);
    if (value < 0) begin
      value = 0;
    end
    if (value > 65535) begin
      value = 65535;
    end
    return 16'(value);
  endfunction

  function automatic logic signed [15:0] interpolate(input logic signed [15:0] sample0,
                                                     input logic signed [15:0] sample1,
                                                     input logic [3:0] frac);
    longint difference;
    difference = longint'(sample1) - longint'(sample0);
    return 16'(longint'(sample0) + rne_div16(difference * longint'(frac)));
  endfunction

  function automatic logic [15:0] field(input logic [255:0] word, input int element);
    return word[16 * element +: 16];
  endfunction

  // Pixel sums of one firing. delay[16 k + i] is the word of node (i, k) and
  // ascan[g][a] the word at address a of A-scan bank g. The counts cover
  // in-gate reads only.
  function automatic void firing_sums(input  logic [255:0]       delay [256],
                                      input  logic [38:0]        ascan [4][2048],
                                      input  int                 firing,
                                      input  int                 gate_start,
                                      input  int                 gate_end,
                                      output logic signed [19:0] sums [4096],
                                      output int                 single_count,
                                      output int                 double_count);
    single_count = 0;
    double_count = 0;
    for (int z = 0; z < 64; z++) begin
      for (int x = 0; x < 64; x++) begin
        int i;
        int k;
        int fx;
        int fz;
        logic [15:0] tx;
        longint pixel;
        i = cell_of(x);
        k = cell_of(z);
        fx = x - 4 * i;
        fz = z - 4 * k;
        tx = bilinear(field(delay[16 * k + i], firing), field(delay[16 * k + i + 1], firing),
                      field(delay[16 * (k + 1) + i], firing),
                      field(delay[16 * (k + 1) + i + 1], firing), fx, fz);
        pixel = 0;
        for (int c = 0; c < 16; c++) begin
          logic [15:0] rx;
          int total;
          int n;
          logic [3:0] frac;
          logic [31:0] data;
          logic single_error;
          logic double_error;
          rx = bilinear(field(delay[16 * k + i], c), field(delay[16 * k + i + 1], c),
                        field(delay[16 * (k + 1) + i], c), field(delay[16 * (k + 1) + i + 1], c),
                        fx, fz);
          total = int'(tx) + int'(rx);
          n = total >> 4;
          frac = 4'(total & 15);
          if (n >= gate_start && n <= gate_end && n <= 511) begin
            secded_decode_word(ascan[c >> 2][512 * (c & 3) + n], data, single_error,
                               double_error);
            single_count += int'(single_error);
            double_count += int'(double_error);
            pixel += longint'(interpolate(data[15:0], data[31:16], frac));
          end
        end
        sums[64 * z + x] = 20'(pixel);
      end
    end
  endfunction

  // image[64 z + x]; firing 0 of a pass replaces, later firings add
  function automatic void accumulate(ref   logic [31:0]        image [4096],
                                     input logic signed [19:0] sums [4096],
                                     input bit                 first);
    for (int p = 0; p < 4096; p++) begin
      if (first) begin
        image[p] = 32'(sums[p]);
      end
      else begin
        image[p] = image[p] + 32'(sums[p]);
      end
    end
  endfunction

endpackage
