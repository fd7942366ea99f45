// Corner fetch for the imaging lanes.
// For every pixel, z outer and x inner, we read the four corner words of its cell from the four
// delay banks in one cycle and register them exactly as they leave the macros. The bilinear
// weights follow the banks instead of the corners, so no select sits behind the read data.
// Each lane gets its own channels' fields and its own copy of the weights, transmit delay and gate.
module corner_fetch #(
  parameter int LANES = 4
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              start,
  input  logic [3:0]                        firing,
  input  logic                              pass,
  input  logic [8:0]                        surf_gate_start,
  input  logic [8:0]                        surf_gate_end,
  input  logic [8:0]                        flaw_gate_start,
  input  logic [8:0]                        flaw_gate_end,
  output logic                              busy,
  output logic [3:0]                        dbank_ce,
  output logic [4*6-1:0]                    dbank_addr,
  input  logic [4*256-1:0]                  dbank_rdata,
  output logic [LANES-1:0]                  lane_valid,
  output logic [LANES*$clog2(16/LANES)-1:0] lane_channel,
  output logic [1023:0]                     lane_corner,
  output logic [LANES*8-1:0]                lane_weight,
  output logic [LANES*16-1:0]               lane_tx,
  output logic [LANES*9-1:0]                lane_gate_start,
  output logic [LANES*9-1:0]                lane_gate_end
);

  localparam int CHANNELS = 16 / LANES;
  localparam int CHANNEL_BITS = $clog2(CHANNELS);
  localparam int SLICE = 1024 / LANES;

  logic                    issuing;
  logic [11:0]             pixel;
  logic [11:0]             cell_pixel;
  logic [CHANNEL_BITS-1:0] phase;
  logic [2:0]              drain;
  logic [15:0]             element_select [4];

  // pixel and channel counters
  // The counter has a copy (cell_pixel) for the cell, weight and address logic, so that each
  // copy drives few loads and the counter's own carry chain stays short.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      pixel <= '0;
      cell_pixel <= '0;
      phase <= '0;
      drain <= '0;
    end
    else if (start) begin
      busy <= 1'b1;
      issuing <= 1'b1;
      pixel <= '0;
      cell_pixel <= '0;
      phase <= '0;
      drain <= '0;
    end
    else if (issuing) begin
      phase <= phase + 1'b1;
      if (phase == CHANNEL_BITS'(CHANNELS - 1)) begin
        pixel <= pixel + 1'b1;
        cell_pixel <= cell_pixel + 1'b1;
        if (pixel == 12'd4095) begin
          issuing <= 1'b0;
        end
      end
    end
    else if (busy) begin
      // hold busy until the last transmit delay has been loaded
      drain <= drain + 1'b1;
      if (drain == 3'd5) begin
        busy <= 1'b0;
      end
    end
  end

  // firing element, one-hot, with one copy for each bank's field select
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) begin
        element_select[b] <= 16'd1;
      end
    end
    else if (start) begin
      for (int b = 0; b < 4; b++) begin
        element_select[b] <= 16'd1 << firing;
      end
    end
  end

  // cell of the pixel
  logic [3:0] cell_x;
  logic [3:0] cell_z;
  logic [2:0] offset_x;
  logic [2:0] offset_z;

  always_comb begin
    cell_x = (cell_pixel[5:2] == 4'd15) ? 4'd14 : cell_pixel[5:2];
    cell_z = (cell_pixel[11:8] == 4'd15) ? 4'd14 : cell_pixel[11:8];
    offset_x = {cell_pixel[5:2] == 4'd15, cell_pixel[1:0]};
    offset_z = {cell_pixel[11:8] == 4'd15, cell_pixel[7:6]};
  end

  // weights of the even bank column and row, and addresses by bank
  logic signed [3:0] weight_x;
  logic signed [3:0] weight_z;
  logic [5:0]        bank_address [4];

  always_comb begin
    weight_x = cell_x[0] ? $signed({1'b0, offset_x}) : 4'sd4 - $signed({1'b0, offset_x});
    weight_z = cell_z[0] ? $signed({1'b0, offset_z}) : 4'sd4 - $signed({1'b0, offset_z});
    for (int b = 0; b < 4; b++) begin
      logic [2:0] address_x;
      logic [2:0] address_z;
      address_x = b[0] ? cell_x[3:1] : 3'((cell_x + 4'd1) >> 1);
      address_z = b[1] ? cell_z[3:1] : 3'((cell_z + 4'd1) >> 1);
      bank_address[b] = {address_z, address_x};
    end
  end

  // delay bank reads
  // The cell's words are read in every cycle of the pixel, not once, so the corner registers
  // load on every clock and need no enable in front of their 1024 bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      dbank_ce <= '0;
      dbank_addr <= '0;
    end
    else begin
      for (int b = 0; b < 4; b++) begin
        dbank_ce[b] <= issuing;
        dbank_addr[6*b +: 6] <= issuing ? bank_address[b] : 6'd0;
      end
    end
  end

  // weight, valid and channel pipeline up to the corner registers
  logic [7:0]              weight_1;
  logic [7:0]              weight_2;
  logic [7:0]              weight_3;
  logic                    valid_1;
  logic                    valid_2;
  logic [CHANNEL_BITS-1:0] channel_1;
  logic [CHANNEL_BITS-1:0] channel_2;

  always_ff @(posedge clk) begin
    weight_1 <= {weight_z, weight_x};
    weight_2 <= weight_1;
    weight_3 <= weight_2;
    channel_1 <= phase;
    channel_2 <= channel_1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end
    else begin
      valid_1 <= issuing;
      valid_2 <= valid_1;
    end
  end

  // per-lane registers
  // Weights, channel, valid and gates repeat in every lane on purpose, so that each copy can sit
  // beside its lane. Synthesis must keep them apart.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [SLICE-1:0]        corner;
    logic [7:0]              weight;
    logic [CHANNEL_BITS-1:0] channel;
    logic                    valid;
    logic [8:0]              gate_start;
    logic [8:0]              gate_end;

    always_ff @(posedge clk) begin
      for (int b = 0; b < 4; b++) begin
        corner[16*CHANNELS*b +: 16*CHANNELS] <= dbank_rdata[256*b + 16*CHANNELS*l +: 16*CHANNELS];
      end
    end

    always_ff @(posedge clk) begin
      weight <= weight_2;
      channel <= channel_2;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end
      else begin
        valid <= valid_2;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        gate_start <= pass ? flaw_gate_start : surf_gate_start;
        gate_end <= pass ? flaw_gate_end : surf_gate_end;
      end
    end

    assign lane_corner[SLICE*l +: SLICE] = corner;
    assign lane_weight[8*l +: 8] = weight;
    assign lane_channel[CHANNEL_BITS*l +: CHANNEL_BITS] = channel;
    assign lane_valid[l] = valid;
    assign lane_gate_start[9*l +: 9] = gate_start;
    assign lane_gate_end[9*l +: 9] = gate_end;
  end

  // transmit delay fields of the firing element
  // The field is picked by the registered one-hot select, so no decoder of the element sits in
  // front of the select and every index is a constant.
  logic [15:0] transmit_field [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      transmit_field[b] = '0;
      for (int e = 0; e < 16; e++) begin
        transmit_field[b] = transmit_field[b]
                          | ({16{element_select[b][e]}}
                             & lane_corner[SLICE*(e / CHANNELS) + 16*CHANNELS*b
                                           + 16*(e % CHANNELS) +: 16]);
      end
    end
  end

  // transmit bilinear, as in the lanes
  // Weights enter the products as two radix-4 digits each (weight = 4 * high + low), decoded a
  // stage ahead. A negative digit inverts its term and adds one at bit 0 of the sum.
  function automatic logic [5:0] weight_digits(input logic [3:0] factor);
    weight_digits[5] = factor[3:1] == 3'b011 || factor[3:1] == 3'b100;
    weight_digits[4] = factor[2] ^ factor[1];
    weight_digits[3] = factor[3] && !(factor[2] && factor[1]);
    weight_digits[2] = factor[1] && !factor[0];
    weight_digits[1] = factor[0];
    weight_digits[0] = factor[1];
  endfunction

  function automatic logic [23:0] digit_term(input logic [2:0] digit, input logic [23:0] value);
    logic [23:0] magnitude;
    magnitude = ({24{digit[2]}} & (value << 1)) | ({24{digit[1]}} & value);
    return magnitude ^ {24{digit[0]}};
  endfunction

  function automatic logic [23:0] save_sum(input logic [23:0] a, input logic [23:0] b,
                                           input logic [23:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [23:0] save_carry(input logic [23:0] a, input logic [23:0] b,
                                             input logic [23:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic signed [16:0] transmit_difference [2];
  logic [15:0]        transmit_base [2];
  logic [5:0]         transmit_digits_x;
  logic [1:0]         transmit_carry_x;
  logic signed [3:0]  transmit_weight_z;
  logic [5:0]         transmit_digits_z [2];
  logic [3:0]         transmit_carry_z;
  logic [3:0]         transmit_bias_z;
  logic [23:0]        transmit_row_sum [2];
  logic [23:0]        transmit_row_carry [2];
  logic [23:0]        transmit_sum;
  logic [23:0]        transmit_carry;
  logic [3:0]         transmit_carry_count;
  logic [3:0]         transmit_bias;
  logic [4:0]         transmit_low;
  logic signed [24:0] transmit_biased;
  logic signed [20:0] transmit_rounded;
  logic [15:0]        transmit_delay;

  always_ff @(posedge clk) begin
    logic [5:0] digits;
    for (int row = 0; row < 2; row++) begin
      transmit_difference[row] <= $signed({1'b0, transmit_field[2*row]})
                                - $signed({1'b0, transmit_field[2*row + 1]});
      transmit_base[row] <= transmit_field[2*row + 1];
    end
    digits = weight_digits(weight_3[3:0]);
    transmit_digits_x <= digits;
    transmit_carry_x <= {digits[3] & digits[0], digits[3] ^ digits[0]};
    transmit_weight_z <= weight_3[7:4];
  end

  // The rows and the z step are left as carry-save pairs, and the carry-propagate add moves to
  // the rounding, exact for the weights sent here (-3 to 7) as in the lanes.
  always_ff @(posedge clk) begin
    logic [5:0] digits_even;
    logic [5:0] digits_odd;
    logic [3:0] carries;
    for (int row = 0; row < 2; row++) begin
      logic [23:0] difference;
      logic [23:0] base;
      logic [23:0] high;
      logic [23:0] low;
      difference = 24'(transmit_difference[row]);
      base = {6'd0, transmit_base[row], transmit_carry_x};
      high = digit_term(transmit_digits_x[5:3], difference << 2);
      low = digit_term(transmit_digits_x[2:0], difference);
      transmit_row_sum[row] <= save_sum(base, high, low);
      transmit_row_carry[row] <= save_carry(base, high, low);
    end
    digits_even = weight_digits(transmit_weight_z);
    digits_odd = weight_digits(4'sd4 - transmit_weight_z);
    transmit_digits_z[0] <= digits_even;
    transmit_digits_z[1] <= digits_odd;
    carries = 4'(digits_even[3]) + 4'(digits_even[0]) + 4'(digits_odd[3]) + 4'(digits_odd[0]);
    transmit_carry_z <= carries << 1;
    transmit_bias_z <= (carries << 1) + 4'd7;
  end

  always_ff @(posedge clk) begin
    logic [23:0] term [8];
    logic [23:0] first [4];
    logic [23:0] second [4];
    logic [23:0] third [2];
    for (int row = 0; row < 2; row++) begin
      term[4*row] = digit_term(transmit_digits_z[row][5:3], transmit_row_sum[row] << 2);
      term[4*row + 1] = digit_term(transmit_digits_z[row][5:3], transmit_row_carry[row] << 2);
      term[4*row + 2] = digit_term(transmit_digits_z[row][2:0], transmit_row_sum[row]);
      term[4*row + 3] = digit_term(transmit_digits_z[row][2:0], transmit_row_carry[row]);
    end
    first[0] = save_sum(term[0], term[1], term[2]);
    first[1] = save_carry(term[0], term[1], term[2]);
    first[2] = save_sum(term[3], term[4], term[5]);
    first[3] = save_carry(term[3], term[4], term[5]);
    second[0] = save_sum(first[0], first[1], first[2]);
    second[1] = save_carry(first[0], first[1], first[2]);
    second[2] = save_sum(first[3], term[6], term[7]);
    second[3] = save_carry(first[3], term[6], term[7]);
    third[0] = save_sum(second[0], second[1], second[2]);
    third[1] = save_carry(second[0], second[1], second[2]);
    transmit_sum <= save_sum(third[0], third[1], second[3]);
    transmit_carry <= save_carry(third[0], third[1], second[3]);
    transmit_carry_count <= transmit_carry_z;
    transmit_bias <= transmit_bias_z;
  end

  always_comb begin
    transmit_low = transmit_sum[4:0] + transmit_carry[4:0] + 5'(transmit_carry_count);
    transmit_biased = 25'($signed(transmit_sum + transmit_carry + 24'(transmit_bias)
                                  + 24'(transmit_low[4])));
    transmit_rounded = 21'(transmit_biased >>> 4);
    if (transmit_rounded < 0) begin
      transmit_delay = 16'd0;
    end
    else if (transmit_rounded > 21'sd65535) begin
      transmit_delay = 16'hFFFF;
    end
    else begin
      transmit_delay = transmit_rounded[15:0];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_transmit
    logic [15:0] delay;

    always_ff @(posedge clk) begin
      delay <= transmit_delay;
    end

    assign lane_tx[16*l +: 16] = delay;
  end

endmodule
