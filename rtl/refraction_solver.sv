// One Newton iteration of the refracted flight time per cycle, for one element and one node.
// The iterate x enters with its element, node and step state. After the spline, the two legs'
// lengths, their reciprocals and the derivatives, the divider gives the step, and the next x
// leaves 47 cycles after issue, so that the issuing register closes a ring of 48 cycles. The
// delay of the quadratic model at the applied step follows six cycles later.
module refraction_solver (
  input  logic              clk,
  input  logic              rst,

  input  logic              issue_valid,
  input  logic              issue_first,
  input  logic              issue_last,
  input  logic              issue_straight,
  input  logic [22:0]       issue_x,
  input  logic [19:0]       issue_element,
  input  logic [3:0]        issue_i,
  input  logic [3:0]        issue_k,
  input  logic [1:0]        issue_shrink,
  input  logic              issue_negative,

  input  logic [16*96-1:0]  spline_coef,
  input  logic [15:0]       probe_z,
  input  logic [15:0]       slow_water,
  input  logic [15:0]       slow_part,
  input  logic [15:0]       d_min,

  output logic              next_valid,
  output logic [22:0]       next_x,
  output logic [1:0]        next_shrink,
  output logic              next_negative,

  output logic              delay_valid,
  output logic [15:0]       delay
);

  localparam int RING = 48;
  localparam int WRITE_BACK = 47;
  localparam int DELAY_STAGE = 53;
  localparam logic signed [63:0] X_LIMIT = 64'sd1 <<< 22;
  localparam logic signed [63:0] DIFFERENCE_LIMIT = (64'sd1 <<< 19) - 1;
  localparam logic signed [63:0] DISTANCE_FLOOR = 64'sd2048;

  function automatic logic signed [63:0] round_even(input logic signed [63:0] value, input int shift);
    logic signed [63:0] biased;
    logic signed [63:0] shifted;
    biased = value + (64'sd1 <<< (shift - 1));
    shifted = biased >>> shift;
    if ((biased & ((64'sd1 <<< shift) - 1)) == 0) begin
      shifted[0] = 1'b0;
    end
    return shifted;
  endfunction

  function automatic logic signed [63:0] limit(input logic signed [63:0] value,
                                                input logic signed [63:0] low,
                                                input logic signed [63:0] high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // Constants of the refill. Each slowness has one copy per use to keep the fanout low. The
  // copies only help where synthesis is told to keep equal registers apart. The probe depth is
  // registered here as well, because it comes from the register file across the block.
  logic signed [17:0] low;
  logic signed [15:0] probe_depth;
  logic signed [16:0] water_weight;
  logic signed [16:0] water_slope;
  logic signed [16:0] water_time;
  logic signed [16:0] part_weight;
  logic signed [16:0] part_slope;
  logic signed [16:0] part_time;

  always_ff @(posedge clk) begin
    low <= 18'(limit(64'(d_min) <<< 4, DISTANCE_FLOOR, 64'sd1 <<< 16));
    water_weight <= $signed({1'b0, slow_water});
    water_slope <= $signed({1'b0, slow_water});
    water_time <= $signed({1'b0, slow_water});
    part_weight <= $signed({1'b0, slow_part});
    part_slope <= $signed({1'b0, slow_part});
    part_time <= $signed({1'b0, slow_part});
    probe_depth <= $signed(probe_z);
  end

  // control and carried operands
  logic              valid [1:DELAY_STAGE];
  logic              last [1:DELAY_STAGE];
  logic              straight [1:WRITE_BACK];
  logic [22:0]       x [1:WRITE_BACK];
  logic [3:0]        node_k [1:5];
  logic              first_iteration [1:30];
  logic [1:0]        shrink [1:30];
  logic              last_negative [1:30];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= DELAY_STAGE; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[1] <= issue_valid;
      for (int s = 2; s <= DELAY_STAGE; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    last[1] <= issue_last;
    straight[1] <= issue_straight;
    x[1] <= issue_x;
    node_k[1] <= issue_k;
    first_iteration[1] <= issue_first;
    shrink[1] <= issue_shrink;
    last_negative[1] <= issue_negative;
    for (int s = 2; s <= DELAY_STAGE; s++) begin
      last[s] <= last[s-1];
    end
    for (int s = 2; s <= WRITE_BACK; s++) begin
      straight[s] <= straight[s-1];
      x[s] <= x[s-1];
    end
    for (int s = 2; s <= 5; s++) begin
      node_k[s] <= node_k[s-1];
    end
    for (int s = 2; s <= 30; s++) begin
      first_iteration[s] <= first_iteration[s-1];
      shrink[s] <= shrink[s-1];
      last_negative[s] <= last_negative[s-1];
    end
  end

  // stage 1: segment, coefficients, lateral differences
  logic [3:0]         segment;
  logic [95:0]        coefficients;
  logic [22:0]        lateral_x;
  logic [22:0]        node_x;
  logic [18:0]        offset;
  logic [15:0]        t_rounded;
  logic signed [15:0] t_1;
  logic signed [15:0] t_g;
  logic signed [15:0] t_linear;
  logic signed [15:0] t_square;
  logic signed [23:0] a_1;
  logic signed [23:0] b_1;
  logic signed [23:0] c_1;
  logic signed [23:0] d_1;
  logic signed [25:0] d3_1;
  logic signed [28:0] lateral_1;
  logic signed [23:0] lateral_part_1;

  assign segment = issue_x[22] ? 4'd15 : issue_x[21:18];
  assign offset = issue_x[22] ? 19'd262144 : {1'b0, issue_x[17:0]};
  assign t_rounded = 16'(round_even(64'(offset), 4));
  assign coefficients = spline_coef[96*segment +: 96];
  assign node_x = {1'b0, issue_i, 18'd0};
  assign lateral_x = issue_straight ? node_x : issue_x;

  always_ff @(posedge clk) begin
    t_1 <= $signed(t_rounded);
    t_g <= $signed(t_rounded);
    t_linear <= $signed(t_rounded);
    t_square <= $signed(t_rounded);
    a_1 <= coefficients[95:72];
    b_1 <= coefficients[71:48];
    c_1 <= coefficients[47:24];
    d_1 <= coefficients[23:0];
    d3_1 <= 26'($signed(coefficients[23:0])) + (26'($signed(coefficients[23:0])) <<< 1);
    lateral_1 <= $signed({6'd0, lateral_x}) - (29'($signed(issue_element)) <<< 8);
    lateral_part_1 <= $signed({1'b0, node_x}) - $signed({1'b0, issue_x});
  end

  // stage 2: lateral differences in Q12
  logic signed [19:0] dx1 [2:7];
  logic signed [19:0] dx2 [2:7];

  always_ff @(posedge clk) begin
    dx1[2] <= 20'(limit(round_even(64'(lateral_1), 4), -DIFFERENCE_LIMIT, DIFFERENCE_LIMIT));
    dx2[2] <= straight[1] ? 20'sd0 : 20'(limit(round_even(64'(lateral_part_1), 4), -DIFFERENCE_LIMIT, DIFFERENCE_LIMIT));
    for (int s = 3; s <= 7; s++) begin
      dx1[s] <= dx1[s-1];
      dx2[s] <= dx2[s-1];
    end
  end

  // stages 2-3: first spline products
  logic signed [24:0] qz_3;
  logic signed [25:0] g_3;
  logic signed [28:0] linear_3;
  logic signed [17:0] t2_3;

  product_sum #(.A_WIDTH(16), .B_WIDTH(24), .ADDEND_WIDTH(40), .SHIFT(16), .RESULT_WIDTH(25)) qz_product (
    .clk(clk), .a(t_1), .b(d_1), .c(2'sd0), .d(2'sd0), .addend(40'(c_1) <<< 16), .result(qz_3));

  product_sum #(.A_WIDTH(16), .B_WIDTH(26), .ADDEND_WIDTH(41), .SHIFT(16), .RESULT_WIDTH(26)) g_product (
    .clk(clk), .a(t_g), .b(d3_1), .c(2'sd0), .d(2'sd0), .addend(41'(c_1) <<< 17), .result(g_3));

  product_sum #(.A_WIDTH(16), .B_WIDTH(24), .ADDEND_WIDTH(40), .SHIFT(12), .RESULT_WIDTH(29)) linear_product (
    .clk(clk), .a(t_linear), .b(b_1), .c(2'sd0), .d(2'sd0), .addend(40'(a_1) <<< 16), .result(linear_3));

  product_sum #(.A_WIDTH(16), .B_WIDTH(2), .SHIFT(12), .SQUARE(1'b1), .RESULT_WIDTH(18)) t2_product (
    .clk(clk), .a(t_square), .b(2'sd0), .c(2'sd0), .d(2'sd0), .addend(2'sd0), .result(t2_3));

  logic signed [15:0] t_3;
  logic signed [23:0] b_3;
  logic signed [23:0] c_3;
  logic signed [15:0] t_2;
  logic signed [23:0] b_2;
  logic signed [23:0] c_2;

  always_ff @(posedge clk) begin
    t_2 <= t_1;
    b_2 <= b_1;
    c_2 <= c_1;
    t_3 <= t_2;
    b_3 <= b_2;
    c_3 <= c_2;
  end

  // stages 4-5: slope, depth and curvature
  logic signed [20:0] slope_5;
  logic signed [28:0] z_5;
  logic signed [26:0] curvature_4;
  logic signed [19:0] curvature_5;

  product_sum #(.A_WIDTH(16), .B_WIDTH(26), .ADDEND_WIDTH(40), .SHIFT(20), .RESULT_WIDTH(21)) slope_product (
    .clk(clk), .a(t_3), .b(g_3), .c(2'sd0), .d(2'sd0), .addend(40'(b_3) <<< 16), .result(slope_5));

  product_sum #(.A_WIDTH(18), .B_WIDTH(25), .ADDEND_WIDTH(45), .SHIFT(16), .RESULT_WIDTH(29)) z_product (
    .clk(clk), .a(t2_3), .b(qz_3), .c(2'sd0), .d(2'sd0), .addend(45'(linear_3) <<< 16), .result(z_5));

  always_ff @(posedge clk) begin
    curvature_4 <= 27'(g_3) - 27'(c_3);
    curvature_5 <= 20'(round_even(64'(curvature_4), 7));
  end

  // stage 6: clamps and depth differences
  logic signed [14:0] slope_6;
  logic signed [13:0] curvature_6;
  logic signed [29:0] depth_6;
  logic signed [29:0] depth_part_6;
  logic signed [29:0] node_z;
  logic signed [29:0] surface_z;

  assign node_z = $signed({8'd0, node_k[5], 18'd0});
  assign surface_z = straight[5] ? node_z : 30'(z_5);

  always_ff @(posedge clk) begin
    slope_6 <= 15'(limit(64'(slope_5), -(64'sd1 <<< 14), (64'sd1 <<< 14) - 1));
    curvature_6 <= 14'(limit(64'(curvature_5), -(64'sd1 <<< 13), (64'sd1 <<< 13) - 1));
    depth_6 <= surface_z - (30'(probe_depth) <<< 8);
    depth_part_6 <= node_z - 30'(z_5);
  end

  // stage 7: depth differences in Q12
  logic signed [19:0] dz1_7;
  logic signed [19:0] dz2_7;
  logic signed [14:0] slope_7;
  logic signed [13:0] curvature_7;

  always_ff @(posedge clk) begin
    dz1_7 <= 20'(limit(round_even(64'(depth_6), 4), -DIFFERENCE_LIMIT, DIFFERENCE_LIMIT));
    dz2_7 <= straight[6] ? 20'sd0 : 20'(limit(round_even(64'(depth_part_6), 4), -DIFFERENCE_LIMIT, DIFFERENCE_LIMIT));
    slope_7 <= slope_6;
    curvature_7 <= curvature_6;
  end

  // stages 8-9: squared lengths, projections, curvature terms
  logic signed [39:0] n1_9;
  logic signed [39:0] n2_9;
  logic signed [18:0] u1_9;
  logic signed [18:0] u2_9;
  logic signed [21:0] ez1_9;
  logic signed [21:0] ez2_9;
  logic signed [19:0] zsq_9;

  product_sum #(.A_WIDTH(20), .B_WIDTH(2), .C_WIDTH(20), .D_WIDTH(2), .SQUARE(1'b1), .RESULT_WIDTH(40)) n1_product (
    .clk(clk), .a(dx1[7]), .b(2'sd0), .c(dz1_7), .d(2'sd0), .addend(2'sd0), .result(n1_9));

  product_sum #(.A_WIDTH(20), .B_WIDTH(2), .C_WIDTH(20), .D_WIDTH(2), .SQUARE(1'b1), .RESULT_WIDTH(40)) n2_product (
    .clk(clk), .a(dx2[7]), .b(2'sd0), .c(dz2_7), .d(2'sd0), .addend(2'sd0), .result(n2_9));

  product_sum #(.A_WIDTH(20), .B_WIDTH(15), .ADDEND_WIDTH(32), .SHIFT(16), .RESULT_WIDTH(19)) u1_product (
    .clk(clk), .a(dz1_7), .b(slope_7), .c(2'sd0), .d(2'sd0), .addend(32'(dx1[7]) <<< 12), .result(u1_9));

  product_sum #(.A_WIDTH(20), .B_WIDTH(15), .ADDEND_WIDTH(32), .SHIFT(16), .RESULT_WIDTH(19)) u2_product (
    .clk(clk), .a(dz2_7), .b(slope_7), .c(2'sd0), .d(2'sd0), .addend(32'(dx2[7]) <<< 12), .result(u2_9));

  product_sum #(.A_WIDTH(20), .B_WIDTH(14), .SHIFT(12), .RESULT_WIDTH(22)) ez1_product (
    .clk(clk), .a(dz1_7), .b(curvature_7), .c(2'sd0), .d(2'sd0), .addend(2'sd0), .result(ez1_9));

  product_sum #(.A_WIDTH(20), .B_WIDTH(14), .SHIFT(12), .RESULT_WIDTH(22)) ez2_product (
    .clk(clk), .a(dz2_7), .b(curvature_7), .c(2'sd0), .d(2'sd0), .addend(2'sd0), .result(ez2_9));

  product_sum #(.A_WIDTH(15), .B_WIDTH(2), .SHIFT(10), .SQUARE(1'b1), .RESULT_WIDTH(20)) zsq_product (
    .clk(clk), .a(slope_7), .b(2'sd0), .c(2'sd0), .d(2'sd0), .addend(2'sd0), .result(zsq_9));

  // carried to the weights
  logic signed [18:0] u1 [10:26];
  logic signed [18:0] u2 [10:26];
  logic signed [21:0] ez1 [10:30];
  logic signed [21:0] ez2 [10:30];
  logic signed [20:0] base [10:28];
  logic [21:0]        part_square [10:26];

  always_ff @(posedge clk) begin
    u1[10] <= u1_9;
    u2[10] <= u2_9;
    ez1[10] <= ez1_9;
    ez2[10] <= ez2_9;
    base[10] <= 21'(zsq_9) + 21'sd16384;
    part_square[10] <= 22'(round_even(64'(n2_9), 12));
    for (int s = 11; s <= 26; s++) begin
      u1[s] <= u1[s-1];
      u2[s] <= u2[s-1];
      part_square[s] <= part_square[s-1];
    end
    for (int s = 11; s <= 30; s++) begin
      ez1[s] <= ez1[s-1];
      ez2[s] <= ez2[s-1];
    end
    for (int s = 11; s <= 28; s++) begin
      base[s] <= base[s-1];
    end
  end

  // stages 10-17: leg lengths
  logic [19:0] d1_17;
  logic [19:0] d2_17;

  square_root #(.RADICAND_WIDTH(39), .FRACTION(0), .ROOT_WIDTH(20), .STAGES(8)) water_root (
    .clk(clk), .radicand(n1_9[38:0]), .root(d1_17));

  square_root #(.RADICAND_WIDTH(39), .FRACTION(0), .ROOT_WIDTH(20), .STAGES(8)) part_root (
    .clk(clk), .radicand(n2_9[38:0]), .root(d2_17));

  // stage 18: floors of the reciprocal operands
  logic [19:0] d1 [18:29];
  logic [19:0] d2 [18:28];
  logic        near [18:29];
  logic [19:0] d1_floor_18;
  logic [19:0] d2_floor_18;

  always_ff @(posedge clk) begin
    d1[18] <= d1_17;
    d2[18] <= d2_17;
    near[18] <= $signed({1'b0, d2_17}) < 21'(low);
    d1_floor_18 <= d1_17 < 20'd2048 ? 20'd2048 : d1_17;
    d2_floor_18 <= $signed({1'b0, d2_17}) < 21'(low) ? 20'(low) : d2_17;
    for (int s = 19; s <= 29; s++) begin
      d1[s] <= d1[s-1];
      near[s] <= near[s-1];
    end
    for (int s = 19; s <= 28; s++) begin
      d2[s] <= d2[s-1];
    end
  end

  // stages 19-26: reciprocals
  // Each reciprocal leaves one copy per multiplier that reads it, so no copy is pulled across
  // the block between them.
  logic [43:0] r1_copies_26;
  logic [65:0] r2_copies_26;
  logic [21:0] r1_26;
  logic [21:0] r1_weight_26;
  logic [21:0] r2_26;
  logic [21:0] r2_weight_26;
  logic [21:0] r2_leg_26;

  reciprocal #(.DIVISOR_WIDTH(20), .POWER(32), .QUOTIENT_WIDTH(22), .STAGES(8),
               .COPIES(2)) water_reciprocal (
    .clk(clk), .divisor(d1_floor_18), .quotient(r1_copies_26));

  reciprocal #(.DIVISOR_WIDTH(20), .POWER(32), .QUOTIENT_WIDTH(22), .STAGES(8),
               .COPIES(3)) part_reciprocal (
    .clk(clk), .divisor(d2_floor_18), .quotient(r2_copies_26));

  assign r1_26 = r1_copies_26[21:0];
  assign r1_weight_26 = r1_copies_26[43:22];
  assign r2_26 = r2_copies_26[21:0];
  assign r2_weight_26 = r2_copies_26[43:22];
  assign r2_leg_26 = r2_copies_26[65:44];

  // stages 27-28: cosines, weights and the part leg below D_MIN
  // Each cosine leaves its product in two copies, one for the square and one for the slope
  // product, because one register per bit was too slow for both multipliers behind it.
  logic [35:0]        v1_copies_28;
  logic [35:0]        v2_copies_28;
  logic signed [17:0] v1_28;
  logic signed [17:0] v2_28;
  logic signed [17:0] v1_slope_28;
  logic signed [17:0] v2_slope_28;
  logic signed [20:0] rho1_28;
  logic signed [20:0] rho2_28;
  logic signed [22:0] leg_near_28;

  product_sum #(.A_WIDTH(19), .B_WIDTH(23), .SHIFT(14), .RESULT_WIDTH(18), .COPIES(2)) v1_product (
    .clk(clk), .a(u1[26]), .b($signed({1'b0, r1_26})), .c(2'sd0), .d(2'sd0), .addend(2'sd0),
    .result(v1_copies_28));

  product_sum #(.A_WIDTH(19), .B_WIDTH(23), .SHIFT(14), .RESULT_WIDTH(18), .COPIES(2)) v2_product (
    .clk(clk), .a(u2[26]), .b($signed({1'b0, r2_26})), .c(2'sd0), .d(2'sd0), .addend(2'sd0),
    .result(v2_copies_28));

  assign v1_28 = $signed(v1_copies_28[17:0]);
  assign v2_28 = $signed(v2_copies_28[17:0]);
  assign v1_slope_28 = $signed(v1_copies_28[35:18]);
  assign v2_slope_28 = $signed(v2_copies_28[35:18]);

  product_sum #(.A_WIDTH(17), .B_WIDTH(23), .SHIFT(18), .RESULT_WIDTH(21)) rho1_product (
    .clk(clk), .a(water_weight), .b($signed({1'b0, r1_weight_26})), .c(2'sd0), .d(2'sd0), .addend(2'sd0),
    .result(rho1_28));

  product_sum #(.A_WIDTH(17), .B_WIDTH(23), .SHIFT(18), .RESULT_WIDTH(21)) rho2_product (
    .clk(clk), .a(part_weight), .b($signed({1'b0, r2_weight_26})), .c(2'sd0), .d(2'sd0), .addend(2'sd0),
    .result(rho2_28));

  product_sum #(.A_WIDTH(23), .B_WIDTH(23), .ADDEND_WIDTH(39), .SHIFT(21), .RESULT_WIDTH(23)) leg_product (
    .clk(clk), .a($signed({1'b0, part_square[26]})), .b($signed({1'b0, r2_leg_26})), .c(2'sd0), .d(2'sd0),
    .addend(39'(low) <<< 20), .result(leg_near_28));

  // stage 29: part leg
  logic signed [23:0] leg_29;

  always_ff @(posedge clk) begin
    if (straight[28]) begin
      leg_29 <= 24'sd0;
    end else if (near[28]) begin
      leg_29 <= 24'(leg_near_28);
    end else begin
      leg_29 <= $signed({4'd0, d2[28]});
    end
  end

  // stages 29-30: second-derivative weights and the slope of the flight time
  logic signed [17:0] w1_30;
  logic signed [17:0] w2_30;
  logic signed [28:0] first_30;
  logic signed [17:0] v2_kept;

  assign v2_kept = near[28] ? 18'sd0 : v2_28;

  product_sum #(.A_WIDTH(2), .B_WIDTH(2), .C_WIDTH(18), .D_WIDTH(2), .ADDEND_WIDTH(35), .SHIFT(16),
                .SUBTRACT(1'b1), .SQUARE(1'b1), .RESULT_WIDTH(18)) w1_product (
    .clk(clk), .a(2'sd0), .b(2'sd0), .c(v1_28), .d(2'sd0), .addend(35'(base[28]) <<< 14), .result(w1_30));

  product_sum #(.A_WIDTH(2), .B_WIDTH(2), .C_WIDTH(18), .D_WIDTH(2), .ADDEND_WIDTH(35), .SHIFT(16),
                .SUBTRACT(1'b1), .SQUARE(1'b1), .RESULT_WIDTH(18)) w2_product (
    .clk(clk), .a(2'sd0), .b(2'sd0), .c(v2_kept), .d(2'sd0), .addend(35'(base[28]) <<< 14), .result(w2_30));

  product_sum #(.A_WIDTH(17), .B_WIDTH(18), .C_WIDTH(17), .D_WIDTH(18), .SHIFT(6), .SUBTRACT(1'b1),
                .RESULT_WIDTH(29)) first_product (
    .clk(clk), .a(water_slope), .b(v1_slope_28), .c(part_slope), .d(v2_slope_28), .addend(2'sd0),
    .result(first_30));

  logic signed [20:0] rho1 [29:31];
  logic signed [20:0] rho2 [29:31];

  always_ff @(posedge clk) begin
    rho1[29] <= rho1_28;
    rho2[29] <= rho2_28;
    for (int s = 30; s <= 31; s++) begin
      rho1[s] <= rho1[s-1];
      rho2[s] <= rho2[s-1];
    end
  end

  // stages 30-31: flight time
  logic signed [26:0] total_31;

  product_sum #(.A_WIDTH(17), .B_WIDTH(21), .C_WIDTH(17), .D_WIDTH(24), .SHIFT(12), .RESULT_WIDTH(27)) total_product (
    .clk(clk), .a(water_time), .b($signed({1'b0, d1[29]})), .c(part_time), .d(leg_29), .addend(2'sd0), .result(total_31));

  // stage 31: step state, second-derivative numerators
  logic signed [21:0] m1_31;
  logic signed [21:0] m2_31;
  logic signed [17:0] g1_31;
  logic signed [17:0] g2_31;
  logic        [27:0] magnitude [31:34];
  logic               negative [31:47];
  logic        [1:0]  step_shrink [31:45];
  logic               sign_change;

  assign sign_change = !first_iteration[30] && first_30 != 0 && (first_30 < 0) != last_negative[30];

  always_ff @(posedge clk) begin
    m1_31 <= 22'(w1_30) + ez1[30];
    m2_31 <= 22'(w2_30) - ez2[30];
    g1_31 <= w1_30 < 0 ? 18'sd0 : w1_30;
    g2_31 <= w2_30 < 0 ? 18'sd0 : w2_30;
    magnitude[31] <= first_30 < 0 ? 28'(-first_30) : 28'(first_30);
    negative[31] <= first_30 < 0;
    step_shrink[31] <= sign_change && shrink[30] != 2'd3 ? shrink[30] + 2'd1 : shrink[30];
    for (int s = 32; s <= 34; s++) begin
      magnitude[s] <= magnitude[s-1];
    end
    for (int s = 32; s <= 47; s++) begin
      negative[s] <= negative[s-1];
    end
    for (int s = 32; s <= 45; s++) begin
      step_shrink[s] <= step_shrink[s-1];
    end
  end

  // stages 32-33: second derivative and its safe bound
  logic signed [31:0] gauss_33;
  logic signed [35:0] curve_33;

  product_sum #(.A_WIDTH(21), .B_WIDTH(18), .C_WIDTH(21), .D_WIDTH(18), .SHIFT(6), .RESULT_WIDTH(32)) gauss_product (
    .clk(clk), .a(rho1[31]), .b(g1_31), .c(rho2[31]), .d(g2_31), .addend(2'sd0), .result(gauss_33));

  product_sum #(.A_WIDTH(21), .B_WIDTH(22), .C_WIDTH(21), .D_WIDTH(22), .SHIFT(6), .RESULT_WIDTH(36)) curve_product (
    .clk(clk), .a(rho1[31]), .b(m1_31), .c(rho2[31]), .d(m2_31), .addend(2'sd0), .result(curve_33));

  // stage 34: divisor
  logic signed [20:0] curve [34:48];
  logic [30:0]        divisor_34;
  logic signed [35:0] larger;

  assign larger = curve_33 > 36'(gauss_33) ? curve_33 : 36'(gauss_33);

  always_ff @(posedge clk) begin
    curve[34] <= 21'(limit(round_even(64'(curve_33), 8), -(64'sd1 <<< 20), (64'sd1 <<< 20) - 1));
    if (larger < 36'sd1) begin
      divisor_34 <= 31'd1;
    end else if (larger > 36'sh7FFFFFFF) begin
      divisor_34 <= 31'h7FFFFFFF;
    end else begin
      divisor_34 <= 31'(larger);
    end
    for (int s = 35; s <= 48; s++) begin
      curve[s] <= curve[s-1];
    end
  end

  // stages 35-44: step
  logic [18:0] quotient_44;

  divider #(.DIVIDEND_WIDTH(28), .DIVISOR_WIDTH(31), .FRACTION(16), .QUOTIENT_WIDTH(19), .STAGES(10)) step_divider (
    .clk(clk), .dividend(magnitude[34]), .divisor(divisor_34), .quotient(quotient_44));

  // stages 45-47: limited step and the next x
  logic [18:0]        step_45;
  logic [18:0]        step_limit;
  logic signed [24:0] candidate_46;
  logic [22:0]        x_47;
  logic [1:0]         shrink_46;
  logic [1:0]         shrink_47;

  assign step_limit = 19'd262144 >> step_shrink[44];

  always_ff @(posedge clk) begin
    step_45 <= quotient_44 > step_limit ? step_limit : quotient_44;
    shrink_46 <= step_shrink[45];
    shrink_47 <= shrink_46;
    if (negative[45]) begin
      candidate_46 <= $signed({2'd0, x[45]}) + $signed({6'd0, step_45});
    end else begin
      candidate_46 <= $signed({2'd0, x[45]}) - $signed({6'd0, step_45});
    end
    if (straight[46]) begin
      x_47 <= x[46];
    end else begin
      x_47 <= 23'(limit(64'(candidate_46), 64'sd0, X_LIMIT));
    end
  end

  assign next_valid = valid[WRITE_BACK];
  assign next_x = x_47;
  assign next_shrink = shrink_47;
  assign next_negative = negative[47];

  // stages 48-53: delay of the quadratic model at the applied step, T - Delta (T' - T'' Delta / 2)
  // The bend product reads its own copy of the applied step, apart from the one carried along.
  logic signed [19:0] applied [48:50];
  logic signed [19:0] applied_bend_48;
  logic signed [26:0] total [32:50];
  logic signed [28:0] first [31:48];
  logic signed [30:0] bend_50;
  logic signed [21:0] delay_52;
  logic [15:0]        delay_53;

  always_ff @(posedge clk) begin
    applied[48] <= 20'($signed({1'b0, x[47]}) - $signed({1'b0, x_47}));
    applied_bend_48 <= 20'($signed({1'b0, x[47]}) - $signed({1'b0, x_47}));
    for (int s = 49; s <= 50; s++) begin
      applied[s] <= applied[s-1];
    end
    total[32] <= total_31;
    first[31] <= first_30;
    for (int s = 33; s <= 50; s++) begin
      total[s] <= total[s-1];
    end
    for (int s = 32; s <= 48; s++) begin
      first[s] <= first[s-1];
    end
  end

  product_sum #(.A_WIDTH(2), .B_WIDTH(2), .C_WIDTH(21), .D_WIDTH(20), .ADDEND_WIDTH(38), .SHIFT(9), .SUBTRACT(1'b1),
                .RESULT_WIDTH(31)) bend_product (
    .clk(clk), .a(2'sd0), .b(2'sd0), .c(curve[48]), .d(applied_bend_48), .addend(38'(first[48]) <<< 9),
    .result(bend_50));

  product_sum #(.A_WIDTH(2), .B_WIDTH(2), .C_WIDTH(20), .D_WIDTH(31), .ADDEND_WIDTH(51), .SHIFT(32), .SUBTRACT(1'b1),
                .RESULT_WIDTH(22)) delay_product (
    .clk(clk), .a(2'sd0), .b(2'sd0), .c(applied[50]), .d(bend_50), .addend(51'(total[50]) <<< 24), .result(delay_52));

  always_ff @(posedge clk) begin
    delay_53 <= 16'(limit(64'(delay_52), 64'sd0, 64'sd65535));
  end

  assign delay_valid = valid[DELAY_STAGE] & last[DELAY_STAGE];
  assign delay = delay_53;

  // write-back bound: every iteration returns to the ring within 48 cycles of its issue
  logic [7:0] cycle;
  logic [7:0] issued [1:WRITE_BACK];

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= 8'd0;
    end else begin
      cycle <= cycle + 8'd1;
    end
    issued[1] <= cycle;
    for (int s = 2; s <= WRITE_BACK; s++) begin
      issued[s] <= issued[s-1];
    end
    if (!rst && valid[WRITE_BACK]) begin
      assert (8'(cycle - issued[WRITE_BACK]) <= 8'(RING))
      else $error("solver write-back %0d cycles after issue", 8'(cycle - issued[WRITE_BACK]));
    end
  end

endmodule
