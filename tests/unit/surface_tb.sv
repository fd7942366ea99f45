// Unit testbench of surface_extract and spline_fit against surface_model_pkg
`timescale 1ps/1ps

module surface_tb;
  import surface_model_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #444 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #(64'd20_000_000_000);
    $error("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // While a reset sweep checks one offset, its failures are collected and reported as one.
  bit    collecting = 1'b0;
  int    problems;
  string first_problem;

  task automatic fail(input string text);
    if (collecting) begin
      if (problems == 0) begin
        first_problem = text;
      end
      problems++;
      return;
    end
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // design under test
  logic         start = 1'b0;
  logic [5:0]   row_min = '0;
  logic [5:0]   row_max = '0;
  logic [2:0]   track_win = '0;
  logic [1:0]   extract_ce;
  logic [15:0]  extract_addr;
  logic [511:0] bank_rdata;
  logic         col_valid;
  logic [5:0]   col_index;
  logic [15:0]  col_depth;
  logic         extract_busy;
  logic [16*96-1:0] spline_coef;
  logic [17*16-1:0] knot_y;
  logic         spline_busy;

  surface_extract u_extract (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .surf_row_min (row_min),
    .surf_row_max (row_max),
    .track_win    (track_win),
    .ibank_ce     (extract_ce),
    .ibank_addr   (extract_addr),
    .ibank_rdata  (bank_rdata),
    .col_valid    (col_valid),
    .col_index    (col_index),
    .col_depth    (col_depth),
    .busy         (extract_busy)
  );

  spline_fit u_spline (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .col_valid   (col_valid),
    .col_index   (col_index),
    .col_depth   (col_depth),
    .spline_coef (spline_coef),
    .knot_y      (knot_y),
    .busy        (spline_busy)
  );

  // image banks, loaded by the bench through the same ports
  logic [1:0]   load_ce = '0;
  logic [7:0]   load_addr = '0;
  logic [255:0] load_wdata = '0;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_256x256 u_bank (
      .clk   (clk),
      .test_enable (1'b0),
      .ce    (extract_ce[b] | load_ce[b]),
      .we    (load_ce[b]),
      .addr  (extract_addr[8 * b +: 8] | load_addr),
      .wdata (load_wdata),
      .rdata (bank_rdata[256 * b +: 256])
    );
  end

  // port rules: reads only while busy, one bank at a time, idle inputs zero
  always @(posedge clk) begin
    if (!rst) begin
      if (extract_ce == 2'b11) begin
        fail("both image banks read in one cycle");
      end
      if (!extract_ce[0] && extract_addr[7:0] != 8'd0) begin
        fail("bank 0 address not zero while idle");
      end
      if (!extract_ce[1] && extract_addr[15:8] != 8'd0) begin
        fail("bank 1 address not zero while idle");
      end
      if (extract_ce != 2'b00 && !extract_busy) begin
        fail("image bank read outside busy");
      end
      if (extract_busy && !spline_busy) begin
        fail("spline busy low while the extractor runs");
      end
      if (col_valid && !extract_busy) begin
        fail("column outside extractor busy");
      end
    end
  end

  // column stream
  surface_depth_t seen_depth;
  int             seen_count;

  always @(posedge clk) begin
    if (!rst && col_valid) begin
      if (col_index != 6'(seen_count)) begin
        fail($sformatf("column %0d arrived as number %0d", col_index, seen_count));
      end
      seen_depth[col_index] = col_depth;
      seen_count++;
    end
  end

  // scenes
  surface_image_t image;
  real            surface_row [64];

  function automatic int echo(input int x, input int z, input real amplitude, input real noise);
    real distance;
    real value;
    distance = (real'(z) - surface_row[x]) / 1.6;
    value = amplitude * $exp(-distance * distance);
    if (noise > 0.0) begin
      value = value + noise * (real'($urandom_range(2000)) / 1000.0 - 1.0);
    end
    if ((7 * x + z) % 3 == 0) begin
      value = -value;
    end
    return $rtoi(value);
  endfunction

  task automatic draw_surface(input real amplitude, input real noise);
    for (int x = 0; x < 64; x++) begin
      for (int z = 0; z < 64; z++) begin
        image[x][z] = echo(x, z, amplitude, noise);
      end
    end
  endtask

  task automatic draw_random();
    for (int x = 0; x < 64; x++) begin
      for (int z = 0; z < 64; z++) begin
        image[x][z] = $urandom();
      end
    end
  endtask

  task automatic load_image();
    for (int z = 0; z < 64; z++) begin
      for (int group = 0; group < 8; group++) begin
        @(negedge clk);
        load_ce = z >= 32 ? 2'b10 : 2'b01;
        load_addr = {z[4:0], group[2:0]};
        for (int p = 0; p < 8; p++) begin
          load_wdata[32 * p +: 32] = image[8 * group + p][z];
        end
      end
    end
    @(negedge clk);
    load_ce = '0;
    load_addr = '0;
    load_wdata = '0;
  endtask

  // real-arithmetic spline on the model's knots
  real worst_a;
  real worst_b;
  real worst_c;
  real worst_d;
  real worst_z;

  function automatic real coefficient(input logic [16*96-1:0] bus, input int k, input int field,
                                      input int fraction);
    logic signed [23:0] raw;
    raw = bus[96 * k + 24 * (3 - field) +: 24];
    return real'(raw) / real'(64'd1 << fraction);
  endfunction

  function automatic real worse(input real worst, input real error);
    real size;
    size = error < 0.0 ? -error : error;
    return size > worst ? size : worst;
  endfunction

  task automatic compare_real_spline(input logic [17*16-1:0] knots, input logic [16*96-1:0] coef,
                                     input string name);
    real y [17];
    real reduced [17];
    real factor [17];
    real second [17];
    real a;
    real b;
    real c;
    real d;
    real t;
    real exact;
    real fitted;
    real case_z;
    case_z = 0.0;
    for (int k = 0; k < 17; k++) begin
      y[k] = real'($signed(knots[16 * k +: 16])) / 256.0;
    end
    factor[0] = 0.0;
    reduced[0] = 0.0;
    for (int k = 1; k < 16; k++) begin
      factor[k] = 1.0 / (4.0 - factor[k - 1]);
      reduced[k] = (6.0 * (y[k + 1] - 2.0 * y[k] + y[k - 1]) / 16.0 - reduced[k - 1]) * factor[k];
    end
    second[0] = 0.0;
    second[16] = 0.0;
    second[15] = reduced[15];
    for (int k = 14; k >= 1; k--) begin
      second[k] = reduced[k] - factor[k] * second[k + 1];
    end
    for (int k = 0; k < 16; k++) begin
      a = y[k];
      b = (y[k + 1] - y[k]) / 4.0 - 4.0 * (2.0 * second[k] + second[k + 1]) / 6.0;
      c = second[k] / 2.0;
      d = (second[k + 1] - second[k]) / 24.0;
      worst_a = worse(worst_a, (a - coefficient(coef, k, 0, 12)) * 4096.0);
      worst_b = worse(worst_b, (b - coefficient(coef, k, 1, 16)) * 65536.0);
      worst_c = worse(worst_c, (c - coefficient(coef, k, 2, 20)) * 1048576.0);
      worst_d = worse(worst_d, (d - coefficient(coef, k, 3, 24)) * 16777216.0);
      for (int step = 0; step <= 64; step++) begin
        t = real'(step) / 16.0;
        exact = a + t * (b + t * (c + t * d));
        fitted = coefficient(coef, k, 0, 12) + t * (coefficient(coef, k, 1, 16)
               + t * (coefficient(coef, k, 2, 20) + t * coefficient(coef, k, 3, 24)));
        case_z = worse(case_z, (exact - fitted));
      end
    end
    worst_z = worse(worst_z, case_z);
    $display("  %s: spline z error against real arithmetic %0.3e row", name, case_z);
  endtask

  int extract_end;
  int spline_end;

  always @(negedge extract_busy) begin
    extract_end = cycle;
  end

  always @(negedge spline_busy) begin
    spline_end = cycle;
  end

  // rows read for column x: the search window and one row either side inside the image
  function automatic int column_reads(input int x, input int peak_row [64], input int low,
                                      input int high, input int window);
    int top;
    int first;
    int last;
    top = high < low ? low : high;
    if (x == 0) begin
      first = low;
      last = top;
    end else begin
      first = peak_row[x - 1] - window < low ? low : peak_row[x - 1] - window;
      last = peak_row[x - 1] + window > top ? top : peak_row[x - 1] + window;
    end
    first = first == 0 ? 0 : first - 1;
    last = last == 63 ? 63 : last + 1;
    return last - first + 1;
  endfunction

  // one extraction and fit, checked against the model
  int worst_cycles = 0;
  int saturated = 0;
  int scene_cycles;

  // Without reload the banks keep the last image and start is asserted at the current negedge.
  task automatic run_scene(input string name, input int low, input int high, input int window,
                           input bit smooth, input bit quiet = 1'b0, input bit reload = 1'b1);
    int peak_row [64];
    surface_depth_t expected_depth;
    logic [17*16-1:0] expected_knots;
    logic [16*96-1:0] expected_coef;
    longint second [17];
    int begin_cycle;
    int cycles;
    int errors_before;
    int reads;
    errors_before = errors;
    if (reload) begin
      load_image();
    end
    extract_surface(image, low, high, window, peak_row, expected_depth);
    fit_spline(expected_depth, expected_knots, expected_coef, second);
    seen_count = 0;
    if (reload) begin
      @(negedge clk);
    end
    row_min = 6'(low);
    row_max = 6'(high);
    track_win = 3'(window);
    start = 1'b1;
    begin_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    @(negedge clk);
    while (extract_busy || spline_busy) begin
      @(negedge clk);
    end
    cycles = cycle - begin_cycle;
    scene_cycles = cycles;
    reads = 0;
    for (int x = 0; x < 64; x++) begin
      reads += column_reads(x, peak_row, low, high, window);
    end
    if (cycles != reads + 422) begin
      fail($sformatf("%s: %0d cycles for %0d rows read, expected %0d", name, cycles, reads,
                     reads + 422));
    end
    for (int k = 0; k < 16; k++) begin
      for (int field = 1; field < 4; field++) begin
        if (spline_coef[96 * k + 24 * (3 - field) +: 24] == 24'h7FFFFF
            || spline_coef[96 * k + 24 * (3 - field) +: 24] == 24'h800000) begin
          saturated++;
        end
      end
    end
    worst_cycles = cycles > worst_cycles ? cycles : worst_cycles;
    if (seen_count != 64) begin
      fail($sformatf("%s: %0d columns", name, seen_count));
    end
    for (int x = 0; x < 64; x++) begin
      if (seen_depth[x] !== expected_depth[x]) begin
        fail($sformatf("%s: column %0d depth %h, model %h (row %0d)", name, x, seen_depth[x],
                       expected_depth[x], peak_row[x]));
      end
    end
    for (int k = 0; k < 17; k++) begin
      if (knot_y[16 * k +: 16] !== expected_knots[16 * k +: 16]) begin
        fail($sformatf("%s: knot %0d %h, model %h", name, k, knot_y[16 * k +: 16],
                       expected_knots[16 * k +: 16]));
      end
    end
    for (int k = 0; k < 16; k++) begin
      if (spline_coef[96 * k +: 96] !== expected_coef[96 * k +: 96]) begin
        fail($sformatf("%s: segment %0d %h, model %h", name, k, spline_coef[96 * k +: 96],
                       expected_coef[96 * k +: 96]));
      end
    end
    if (!quiet) begin
      $display("%s: window %0d..%0d track %0d, %0d cycles, knot 8 = %h, knot 16 = %h, %s", name, low,
               high, window, cycles, knot_y[16 * 8 +: 16], knot_y[16 * 16 +: 16],
               errors == errors_before ? "match" : "MISMATCH");
    end
    if (smooth) begin
      compare_real_spline(expected_knots, expected_coef, name);
    end
  endtask

  // core reset across an extraction
  task automatic reset_sweep(input string name, input int low, input int high, input int window,
                             input int hold, input bit reload);
    int length;
    int tried;
    int failed;
    int first_failed;
    string first_text;
    run_scene(name, low, high, window, 1'b0);
    length = scene_cycles;
    tried = 0;
    failed = 0;
    first_failed = -1;

    // Offset k puts the first reset edge k edges after the edge that takes start, so offset 0
    // meets start itself and the last offset falls just after both units went idle.
    for (int offset = 0; offset <= length; offset++) begin
      problems = 0;
      collecting = 1'b1;
      seen_count = 0;
      @(negedge clk);
      row_min = 6'(low);
      row_max = 6'(high);
      track_win = 3'(window);
      start = 1'b1;
      for (int k = 0; k < offset; k++) begin
        @(negedge clk);
        start = 1'b0;
      end
      rst = 1'b1;
      start = 1'b0;
      repeat (hold) @(negedge clk);
      rst = 1'b0;

      run_scene("run after reset", low, high, window, 1'b0, 1'b1, reload);
      collecting = 1'b0;
      tried++;
      if (problems != 0) begin
        failed++;
        if (first_failed < 0) begin
          first_failed = offset;
          first_text = first_problem;
        end
        fail($sformatf("%s, reset at offset %0d for %0d cycle%s: %0d problems, first %s", name,
                       offset, hold, hold == 1 ? "" : "s", problems, first_problem));
      end
    end

    $display("reset sweep %s: reset length %0d, %s, offsets 0..%0d, %0d tried, %0d failed%s", name,
             hold, reload ? "image reloaded" : "restart in the first cycle after", length, tried,
             failed, failed == 0 ? "" : $sformatf(", first at %0d (%s)", first_failed, first_text));
  endtask

  function automatic void set_line(input real depth, input real slope);
    for (int x = 0; x < 64; x++) begin
      surface_row[x] = depth + slope * real'(x);
    end
  endfunction

  // model self-checks with hand-worked values
  task automatic check_model();
    if (peak_offset(32'd100, 32'd200, 32'd200, 1'b0) != 8) begin
      fail("model: equal neighbour must give +1/2 row");
    end
    if (peak_offset(32'd150, 32'd200, 32'd100, 1'b0) != -3) begin
      fail("model: offset (150, 200, 100) must be -3/16");
    end
    if (peak_offset(32'd300, 32'd200, 32'd200, 1'b0) != 0) begin
      fail("model: a convex triple must give 0");
    end
    if (peak_offset(32'd40, 32'd60, 32'd79, 1'b0) != 8) begin
      fail("model: a larger neighbour must limit the offset to +1/2 row");
    end
    if (peak_offset(32'd40, 32'd60, 32'd80, 1'b0) != 0) begin
      fail("model: a zero second difference must give 0");
    end
    if (peak_offset(32'd0, 32'd0, 32'd0, 1'b0) != 0) begin
      fail("model: a column without an echo must give 0");
    end
    if (magnitude(32'h80000000) != 32'h80000000) begin
      fail("model: |-2^31| must be 2^31");
    end
    if (rne_shift(64'd24, 4) != 2 || rne_shift(64'd40, 4) != 2 || rne_shift(-64'd24, 4) != -2) begin
      fail("model: ties must go to even");
    end
    if (knot_extension(64'd5120, 64'd4352) != 5376) begin
      fail("model: knot 16 of 20, 17 (Q8) must be 21");
    end
  endtask

  initial begin
    worst_a = 0.0;
    worst_b = 0.0;
    worst_c = 0.0;
    worst_d = 0.0;
    worst_z = 0.0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    check_model();

    set_line(20.5, 0.0);
    draw_surface(1048576.0, 0.0);
    run_scene("flat 20.5", 4, 40, 3, 1'b1);

    set_line(12.0, 0.12278);
    draw_surface(1048576.0, 2000.0);
    run_scene("slope 7 degrees", 2, 50, 2, 1'b1);

    set_line(10.0, 0.2);
    draw_surface(1048576.0, 2000.0);
    run_scene("slope 0.2", 2, 50, 2, 1'b1);

    set_line(8.0, 0.3);
    draw_surface(1048576.0, 2000.0);
    run_scene("slope 0.3", 2, 50, 7, 1'b1);

    for (int x = 0; x < 64; x++) begin
      surface_row[x] = 30.0 + 8.0 * $sin(6.2831853 * real'(x) / 64.0);
    end
    draw_surface(1048576.0, 2000.0);
    run_scene("sine", 0, 63, 7, 1'b1);

    // equal magnitudes at rows 28 and 32, and a most negative pixel against 2^31 - 1
    set_line(30.0, 0.0);
    draw_surface(1000.0, 0.0);
    for (int x = 0; x < 64; x++) begin
      image[x][28] = (x % 2) ? 32'sd5000 : -32'sd5000;
      image[x][32] = 32'sd5000;
    end
    image[10][29] = 32'h80000000;
    image[10][31] = 32'h7FFFFFFF;
    image[11][30] = 32'h7FFFFFFF;
    image[11][33] = 32'h80000000;
    run_scene("ties", 20, 40, 4, 1'b0);

    // peak beyond the window edge, neighbours outside the window
    set_line(45.0, 0.0);
    draw_surface(1048576.0, 2000.0);
    run_scene("window edge below", 10, 35, 7, 1'b0);
    set_line(4.0, 0.05);
    draw_surface(1048576.0, 2000.0);
    run_scene("window edge above", 7, 30, 1, 1'b0);

    // Weld toe with a track window of 1 after a peak at row 20: rows 20 to 22 of column 8 hold
    // 40, 60 and 79 (the search stops at row 21, the parabola's vertex is 19.5 rows away), of
    // column 12 40, 60 and 80 (zero second difference), and column 16 has no echo at all.
    for (int x = 0; x < 64; x++) begin
      for (int z = 0; z < 64; z++) begin
        image[x][z] = 0;
      end
      image[x][19] = 30;
      image[x][20] = 100;
      image[x][21] = 30;
    end
    for (int x = 8; x <= 12; x += 4) begin
      image[x][19] = 0;
      image[x][20] = 40;
      image[x][21] = -60;
      image[x][22] = x == 8 ? 79 : 80;
    end
    for (int z = 0; z < 64; z++) begin
      image[16][z] = 0;
    end
    run_scene("weld toe", 10, 40, 1, 1'b0);
    if (seen_depth[8] !== 16'h1580 || seen_depth[12] !== 16'h1500 || seen_depth[16] !== 16'h1300) begin
      fail($sformatf("weld toe: columns 8, 12 and 16 at %h, %h and %h, expected 1580, 1500 and 1300",
                     seen_depth[8], seen_depth[12], seen_depth[16]));
    end

    // image edges and a reversed window
    set_line(0.2, 0.0);
    draw_surface(1048576.0, 0.0);
    run_scene("row 0", 0, 10, 2, 1'b0);
    set_line(63.0, 0.0);
    draw_surface(1048576.0, 0.0);
    run_scene("row 63", 50, 63, 2, 1'b0);
    run_scene("reversed window", 40, 30, 2, 1'b0);

    // steep surface that the track cannot follow, and full-range noise
    set_line(2.0, 0.95);
    draw_surface(1048576.0, 2000.0);
    run_scene("steep", 0, 63, 1, 1'b0);
    // zigzag of 7 rows a column, knots alternate between rows 5 and 33, so d saturates
    for (int x = 0; x < 64; x++) begin
      surface_row[x] = 5.0 + 7.0 * real'((x % 8) < 4 ? x % 8 : 8 - x % 8);
    end
    draw_surface(1048576.0, 2000.0);
    run_scene("zigzag", 0, 63, 7, 1'b0);
    for (int seed = 0; seed < 4; seed++) begin
      draw_random();
      run_scene($sformatf("random %0d", seed), seed * 3, 63 - seed * 5, 7 - seed, 1'b0);
    end
    draw_random();
    run_scene("random full window", 0, 63, 7, 1'b0);

    // core resets across the extraction
    set_line(6.0, 0.45);
    draw_surface(1048576.0, 2000.0);
    reset_sweep("slope 0.45 track 1", 2, 50, 1, 1, 1'b0);
    reset_sweep("slope 0.45 track 1", 2, 50, 1, 2, 1'b0);
    reset_sweep("slope 0.45 track 1", 2, 50, 1, 5, 1'b1);
    set_line(44.0, -0.4);
    draw_surface(1048576.0, 2000.0);
    reset_sweep("slope -0.4 track 5", 0, 63, 5, 1, 1'b0);
    reset_sweep("slope -0.4 track 5", 0, 63, 5, 3, 1'b1);

    $display("FIGURE surface_cycles %0d", worst_cycles);
    $display("saturated coefficients over all scenes: %0d", saturated);
    if (saturated == 0) begin
      fail("no scene drove a coefficient into saturation");
    end
    $display("worst spline error against real arithmetic: a %0.2f, b %0.2f, c %0.2f, d %0.2f LSB, z %0.3e row",
             worst_a, worst_b, worst_c, worst_d, worst_z);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("surface bench failed");
    end
    $finish;
  end

endmodule
