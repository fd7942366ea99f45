// Reference model of one frame, composed from the unit models
package tfm_model_pkg;

  import secded_model_pkg::*;
  import imaging_model_pkg::*;
  import surface_model_pkg::*;
  import solver_model_pkg::*;

  localparam int MAX_INJECTIONS = 24;

  // Working set of the frame
  logic [15:0] elem_x0;
  logic [15:0] elem_pitch;
  logic [15:0] probe_z;
  logic [15:0] slow_water;
  logic [15:0] slow_part;
  logic [15:0] d_min;
  int surf_gate_start;
  int surf_gate_end;
  int flaw_gate_start;
  int flaw_gate_end;
  int surf_row_min;
  int surf_row_max;
  int track_win;

  // A-scans as captured, pass, firing, channel, sample
  shortint ascan_sample [2][16][16][512];

  // Injected bit flips: pass, firing, bank, address and the flipped bits
  int injection_count = 0;
  int injection_pass [MAX_INJECTIONS];
  int injection_firing [MAX_INJECTIONS];
  int injection_bank [MAX_INJECTIONS];
  int injection_address [MAX_INJECTIONS];
  logic [38:0] injection_mask [MAX_INJECTIONS];
  int injection_reads [MAX_INJECTIONS];

  // Results
  logic [255:0] water_delay [256];
  logic [255:0] refracted_delay [256];
  logic [31:0] surface_image [4096];
  logic [31:0] flaw_image [4096];
  int peak_row [64];
  surface_depth_t column_depth;
  logic [16*17-1:0] knot_y;
  logic [16*96-1:0] spline_coef;
  longint second_derivative [17];
  int single_reads [2];
  int double_reads [2];

  function automatic void model_geometry(input logic [15:0] x0, input logic [15:0] pitch,
                                         input logic [15:0] depth, input logic [15:0] water,
                                         input logic [15:0] part, input logic [15:0] least,
                                         input logic [8:0] surf_start, input logic [8:0] surf_end,
                                         input logic [8:0] flaw_start, input logic [8:0] flaw_end,
                                         input logic [5:0] row_min, input logic [5:0] row_max,
                                         input logic [2:0] window);
    elem_x0 = x0;
    elem_pitch = pitch;
    probe_z = depth;
    slow_water = water;
    slow_part = part;
    d_min = least;
    surf_gate_start = int'(surf_start);
    surf_gate_end = int'(surf_end);
    flaw_gate_start = int'(flaw_start);
    flaw_gate_end = int'(flaw_end);
    surf_row_min = int'(row_min);
    surf_row_max = int'(row_max);
    track_win = int'(window);
  endfunction

  function automatic void model_sample(input int pass, input int firing, input int channel,
                                       input int sample, input shortint value);
    ascan_sample[pass][firing][channel][sample] = value;
  endfunction

  function automatic void clear_injections();
    injection_count = 0;
  endfunction

  function automatic void add_injection(input int pass, input int firing, input int bank,
                                        input int address, input logic [38:0] mask);
    injection_pass[injection_count] = pass;
    injection_firing[injection_count] = firing;
    injection_bank[injection_count] = bank;
    injection_address[injection_count] = address;
    injection_mask[injection_count] = mask;
    injection_reads[injection_count] = 0;
    injection_count++;
  endfunction

  // Bank contents after the capture of one firing
  function automatic void fill_banks(input int pass, input int firing, output logic [38:0] banks [4][2048]);
    logic [15:0] next;
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++) begin
      for (int n = 0; n < 512; n++) begin
        next = (n == 511) ? 16'd0 : 16'(ascan_sample[pass][firing][c][n + 1]);
        banks[c >> 2][512 * (c & 3) + n] = secded_word({next, 16'(ascan_sample[pass][firing][c][n])});
      end
    end
    for (int j = 0; j < injection_count; j++)
      if (injection_pass[j] == pass && injection_firing[j] == firing)
        banks[injection_bank[j]][injection_address[j]] ^= injection_mask[j];
  endfunction

  // Pixel sums of one firing, pixel by pixel from the imaging model's steps. The loops are kept
  // rolled, because the simulator would otherwise unroll the channel loop and the decoder
  // inside it for every pixel.
  function automatic void firing_sums_rolled(input logic [255:0] delay [256], input logic [38:0] banks [4][2048],
                                             input int firing, input int gate_start, input int gate_end,
                                             output logic signed [19:0] sums [4096],
                                             output int single_count, output int double_count,
                                             output bit error_read [4][2048]);
    /*verilator no_inline_task*/
    int x;
    int z;
    int i;
    int k;
    int fx;
    int fz;
    int total;
    int n;
    logic [15:0] tx;
    logic [15:0] rx;
    logic [31:0] data;
    logic single_error;
    logic double_error;
    longint pixel;
    single_count = 0;
    double_count = 0;
    error_read = '{default: '{default: 1'b0}};
    /*verilator unroll_disable*/
    for (int p = 0; p < 4096; p++) begin
      x = p % 64;
      z = p / 64;
      i = cell_of(x);
      k = cell_of(z);
      fx = x - 4 * i;
      fz = z - 4 * k;
      tx = bilinear(field(delay[16 * k + i], firing), field(delay[16 * k + i + 1], firing),
                    field(delay[16 * (k + 1) + i], firing), field(delay[16 * (k + 1) + i + 1], firing), fx, fz);
      pixel = 0;
      /*verilator unroll_disable*/
      for (int c = 0; c < 16; c++) begin
        rx = bilinear(field(delay[16 * k + i], c), field(delay[16 * k + i + 1], c),
                      field(delay[16 * (k + 1) + i], c), field(delay[16 * (k + 1) + i + 1], c), fx, fz);
        total = int'(tx) + int'(rx);
        n = total >> 4;
        if (n >= gate_start && n <= gate_end && n <= 511) begin
          secded_decode_word(banks[c >> 2][512 * (c & 3) + n], data, single_error, double_error);
          single_count += int'(single_error);
          double_count += int'(double_error);
          if (single_error || double_error)
            error_read[c >> 2][512 * (c & 3) + n] = 1'b1;
          pixel += longint'(interpolate(data[15:0], data[31:16], 4'(total & 15)));
        end
      end
      sums[p] = 20'(pixel);
    end
  endfunction

  function automatic void image_pass(input int pass, input logic [255:0] delay [256],
                                     output logic [31:0] image [4096]);
    logic [38:0] banks [4][2048];
    logic signed [19:0] sums [4096];
    int single_count;
    int double_count;
    bit error_read [4][2048];
    single_reads[pass] = 0;
    double_reads[pass] = 0;
    for (int j = 0; j < injection_count; j++)
      if (injection_pass[j] == pass)
        injection_reads[j] = 0;
    /*verilator unroll_disable*/
    for (int f = 0; f < 16; f++) begin
      fill_banks(pass, f, banks);
      firing_sums_rolled(delay, banks, f, pass == 0 ? surf_gate_start : flaw_gate_start,
                         pass == 0 ? surf_gate_end : flaw_gate_end, sums, single_count, double_count, error_read);
      for (int j = 0; j < injection_count; j++)
        if (injection_pass[j] == pass && injection_firing[j] == f
            && error_read[injection_bank[j]][injection_address[j]])
          injection_reads[j]++;
      single_reads[pass] += single_count;
      double_reads[pass] += double_count;
      accumulate(image, sums, f == 0);
    end
  endfunction

  // Delay table, node 16k + i, element e at bits 16e+15..16e
  function automatic void delay_fill(input bit refract, input logic [15:0] x0, input logic [15:0] pitch,
                                     input logic [15:0] depth, input logic [15:0] water, input logic [15:0] part,
                                     input logic [15:0] least, input logic [16*96-1:0] coef,
                                     input logic [16*17-1:0] knots, output logic [255:0] delay [256]);
    /*verilator no_inline_task*/
    /*verilator unroll_disable*/
    for (int node = 0; node < 256; node++) begin
      /*verilator unroll_disable*/
      for (int e = 0; e < 16; e++) begin
        delay[node][16 * e +: 16] = 16'(node_delay(node % 16, node / 16, e, refract, x0, pitch, depth, water, part,
                                                   least, coef, knots));
      end
    end
  endfunction

  function automatic void surface_fit(input surface_image_t columns, input int row_min, input int row_max,
                                      input int window, output int rows [64], output surface_depth_t depth,
                                      output logic [16*17-1:0] knots, output logic [16*96-1:0] coef,
                                      output longint second [17]);
    /*verilator no_inline_task*/
    extract_surface(columns, row_min, row_max, window, rows, depth);
    fit_spline(depth, knots, coef, second);
  endfunction

  // Both passes run through one loop so that each unit model is elaborated once.
  function automatic void model_frame();
    surface_image_t columns;
    logic [255:0] delay [256];
    logic [31:0] image [4096];
    spline_coef = '0;
    knot_y = '0;
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 2; pass++) begin
      delay_fill(pass == 1, elem_x0, elem_pitch, probe_z, slow_water, slow_part, d_min, spline_coef, knot_y,
                 delay);
      image_pass(pass, delay, image);
      if (pass == 0) begin
        water_delay = delay;
        surface_image = image;
        /*verilator unroll_disable*/
        for (int p = 0; p < 4096; p++)
          columns[p % 64][p / 64] = image[p];
        surface_fit(columns, surf_row_min, surf_row_max, track_win, peak_row, column_depth, knot_y, spline_coef,
                    second_derivative);
      end else begin
        refracted_delay = delay;
        flaw_image = image;
      end
    end
  endfunction

  function automatic int model_knot_y(input int k);
    return int'($signed(knot_y[16 * k +: 16]));
  endfunction

  function automatic int model_flaw_pixel(input int x, input int z);
    return int'($signed(flaw_image[64 * z + x]));
  endfunction

  // Delay (1/16 sample) of element e to node (i, k), water or refracted table
  function automatic int model_delay(input bit refracted, input int i, input int k, input int e);
    return refracted ? int'(refracted_delay[16 * k + i][16 * e +: 16]) : int'(water_delay[16 * k + i][16 * e +: 16]);
  endfunction

  // Spline depth at x in real arithmetic, for the testbench's own checks
  function automatic real spline_depth(input real x);
    int segment;
    real t;
    real a;
    real b;
    real c;
    real d;
    segment = (x >= 60.0) ? 15 : ((x < 0.0) ? 0 : int'($floor(x / 4.0)));
    t = x - 4.0 * real'(segment);
    a = real'(signed24(spline_coef[96 * segment + 72 +: 24])) / 4096.0;
    b = real'(signed24(spline_coef[96 * segment + 48 +: 24])) / 65536.0;
    c = real'(signed24(spline_coef[96 * segment + 24 +: 24])) / 1048576.0;
    d = real'(signed24(spline_coef[96 * segment +: 24])) / 16777216.0;
    return a + t * (b + t * (c + t * d));
  endfunction

endpackage
