// One receive lane of the imaging datapath.
// Each cycle we take one channel of the current pixel: bilinear receive delay, plus the transmit
// delay, gate check, A-scan read, SEC-DED decode, linear sample interpolation, and the lane sum.
// The latency is fixed, so every lane loads its sum in the same cycle.
module lane #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          valid,
  input  logic [$clog2(16/LANES)-1:0]   channel,
  input  logic [1024/LANES-1:0]         corner,
  input  logic [7:0]                    weight,
  input  logic [15:0]                   tx,
  input  logic [8:0]                    gate_start,
  input  logic [8:0]                    gate_end,
  output logic [4/LANES-1:0]            abank_ce,
  output logic [(4/LANES)*11-1:0]       abank_addr,
  input  logic [(4/LANES)*39-1:0]       abank_rdata,
  output logic signed [18:0]            lane_sum,
  output logic                          sum_valid,
  output logic                          sec_event,
  output logic                          ded_event
);

  localparam int CHANNELS = 16 / LANES;
  localparam int CHANNEL_BITS = $clog2(CHANNELS);
  localparam int BANKS = 4 / LANES;

  // Each weight enters a product as two radix-4 digits (weight = 4 * high + low, each digit in
  // -2..2), decoded one stage ahead. A negative digit inverts its term and adds one at bit 0 of the
  // sum, so the products are plain sums of selected terms with no multiplier in the stage.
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

  // Full adders side by side: three vectors in, a sum and a carry vector out
  function automatic logic [23:0] save_sum(input logic [23:0] a, input logic [23:0] b,
                                           input logic [23:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [23:0] save_carry(input logic [23:0] a, input logic [23:0] b,
                                             input logic [23:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // S0: fields of the channel, differences along x
  logic signed [16:0]      difference_1 [2];
  logic [15:0]             base_1 [2];
  logic [5:0]              digits_x_1;
  logic [1:0]              carry_x_1;
  logic signed [3:0]       weight_z_1;
  logic [CHANNEL_BITS-1:0] channel_1;
  logic                    valid_1;

  always_ff @(posedge clk) begin
    logic [5:0] digits;
    for (int row = 0; row < 2; row++) begin
      logic [15:0] even_field;
      logic [15:0] odd_field;
      even_field = corner[16*(CHANNELS*(2*row) + int'(channel)) +: 16];
      odd_field = corner[16*(CHANNELS*(2*row + 1) + int'(channel)) +: 16];
      difference_1[row] <= $signed({1'b0, even_field}) - $signed({1'b0, odd_field});
      base_1[row] <= odd_field;
    end
    digits = weight_digits(weight[3:0]);
    digits_x_1 <= digits;
    carry_x_1 <= {digits[3] & digits[0], digits[3] ^ digits[0]};
    weight_z_1 <= weight[7:4];
    channel_1 <= channel;
  end

  // S1: interpolate each bank row along x, as carry-save pairs
  // The rows and the z step are left as carry-save pairs, and the only carry-propagate add of the
  // bilinear is done in S3 with the rounding. That add wraps at 24 bits after the rounding bias
  // instead of before it, which gives the same result while the sum stays below 2^23 - 8, as it
  // does for every weight that corner_fetch sends (-3 to 7).
  logic [23:0]             row_sum_2 [2];
  logic [23:0]             row_carry_2 [2];
  logic [5:0]              digits_z_2 [2];
  logic [3:0]              carry_z_2;
  logic [3:0]              bias_z_2;
  logic [CHANNEL_BITS-1:0] channel_2;
  logic                    valid_2;

  always_ff @(posedge clk) begin
    logic [5:0] digits_even;
    logic [5:0] digits_odd;
    logic [3:0] carries;
    for (int row = 0; row < 2; row++) begin
      logic [23:0] difference;
      logic [23:0] base;
      logic [23:0] high;
      logic [23:0] low;
      difference = 24'(difference_1[row]);
      base = {6'd0, base_1[row], carry_x_1};
      high = digit_term(digits_x_1[5:3], difference << 2);
      low = digit_term(digits_x_1[2:0], difference);
      row_sum_2[row] <= save_sum(base, high, low);
      row_carry_2[row] <= save_carry(base, high, low);
    end
    digits_even = weight_digits(weight_z_1);
    digits_odd = weight_digits(4'sd4 - weight_z_1);
    digits_z_2[0] <= digits_even;
    digits_z_2[1] <= digits_odd;
    carries = 4'(digits_even[3]) + 4'(digits_even[0]) + 4'(digits_odd[3]) + 4'(digits_odd[0]);
    carry_z_2 <= carries << 1;
    bias_z_2 <= (carries << 1) + 4'd7;
    channel_2 <= channel_1;
  end

  // S2: interpolate along z, as a carry-save pair
  // Each digit of a z weight takes both vectors of its row, so a negative digit adds two ones.
  logic [23:0]             sum_3;
  logic [23:0]             carry_3;
  logic [3:0]              carry_count_3;
  logic [3:0]              bias_3;
  logic [CHANNEL_BITS-1:0] channel_3;
  logic                    valid_3;

  always_ff @(posedge clk) begin
    logic [23:0] term [8];
    logic [23:0] first [4];
    logic [23:0] second [4];
    logic [23:0] third [2];
    for (int row = 0; row < 2; row++) begin
      term[4*row] = digit_term(digits_z_2[row][5:3], row_sum_2[row] << 2);
      term[4*row + 1] = digit_term(digits_z_2[row][5:3], row_carry_2[row] << 2);
      term[4*row + 2] = digit_term(digits_z_2[row][2:0], row_sum_2[row]);
      term[4*row + 3] = digit_term(digits_z_2[row][2:0], row_carry_2[row]);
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
    sum_3 <= save_sum(third[0], third[1], second[3]);
    carry_3 <= save_carry(third[0], third[1], second[3]);
    carry_count_3 <= carry_z_2;
    bias_3 <= bias_z_2;
    channel_3 <= channel_2;
  end

  // S3: round and clamp the receive delay
  logic [4:0]              low_3;
  logic signed [24:0]      biased_3;
  logic signed [20:0]      rounded_3;
  logic [15:0]             receive_4;
  logic [CHANNEL_BITS-1:0] channel_4;
  logic                    valid_4;

  always_comb begin
    low_3 = sum_3[4:0] + carry_3[4:0] + 5'(carry_count_3);
    biased_3 = 25'($signed(sum_3 + carry_3 + 24'(bias_3) + 24'(low_3[4])));
    rounded_3 = 21'(biased_3 >>> 4);
  end

  always_ff @(posedge clk) begin
    if (rounded_3 < 0) begin
      receive_4 <= 16'd0;
    end
    else if (rounded_3 > 21'sd65535) begin
      receive_4 <= 16'hFFFF;
    end
    else begin
      receive_4 <= rounded_3[15:0];
    end
    channel_4 <= channel_3;
  end

  // S4: total delay, gate and A-scan address
  logic [16:0] total_4;
  logic [12:0] sample_4;
  logic        in_gate_4;
  logic [3:0]  frac_5;
  logic        read_5;
  logic        bank_5;
  logic        valid_5;

  always_comb begin
    total_4 = 17'(receive_4) + 17'(tx);
    sample_4 = total_4[16:4];
    in_gate_4 = valid_4
              && sample_4 >= 13'(gate_start)
              && sample_4 <= 13'(gate_end)
              && sample_4 <= 13'd511;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      abank_ce <= '0;
      abank_addr <= '0;
      read_5 <= 1'b0;
    end
    else begin
      for (int g = 0; g < BANKS; g++) begin
        logic hit;
        hit = in_gate_4 && (BANKS == 1 || int'(channel_4) / 4 == g);
        abank_ce[g] <= hit;
        abank_addr[11*g +: 11] <= hit ? {channel_4[1:0], sample_4[8:0]} : 11'd0;
      end
      read_5 <= in_gate_4;
    end
  end

  always_ff @(posedge clk) begin
    frac_5 <= total_4[3:0];
    bank_5 <= (BANKS == 2) && (int'(channel_4) >= 4);
  end

  // S5: A-scan read
  logic [3:0] frac_6;
  logic       read_6;
  logic       bank_6;
  logic       valid_6;

  always_ff @(posedge clk) begin
    frac_6 <= frac_5;
    bank_6 <= bank_5;
  end

  // S6: read data straight into a register
  logic [38:0] word_7;
  logic [3:0]  frac_7;
  logic        read_7;
  logic        valid_7;

  always_ff @(posedge clk) begin
    word_7 <= (BANKS == 2 && bank_6) ? abank_rdata[39*(BANKS-1) +: 39] : abank_rdata[38:0];
    frac_7 <= frac_6;
  end

  // S7: decode
  logic [31:0]        decoded_7;
  logic               single_error_7;
  logic               double_error_7;
  logic signed [15:0] sample0_8;
  logic signed [15:0] sample1_8;
  logic [5:0]         frac_digits_8;
  logic               frac_top_8;
  logic               read_8;
  logic               valid_8;

  secded_decode u_decode (
    .word         (word_7),
    .data         (decoded_7),
    .single_error (single_error_7),
    .double_error (double_error_7)
  );

  always_ff @(posedge clk) begin
    sample0_8 <= decoded_7[15:0];
    sample1_8 <= decoded_7[31:16];
    frac_digits_8 <= weight_digits(frac_7);
    frac_top_8 <= frac_7[3];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sec_event <= 1'b0;
      ded_event <= 1'b0;
    end
    else begin
      sec_event <= read_7 && single_error_7;
      ded_event <= read_7 && double_error_7;
    end
  end

  // S8: correction product, as a carry-save pair
  // The product (s[n+1] - s[n]) x frac is the sum of radix-4 digit terms of both samples, taken
  // from frac = 4 h + l + 16 frac[3], with the digits of s[n] negated. Its carry-propagate add
  // moves into the rounding of S9. The value keeps bits 19..4 of the rounded sum alone, so sums
  // modulo 2^24 are exact for it.
  logic [23:0]        correction_sum_9;
  logic [23:0]        correction_carry_9;
  logic [1:0]         correction_count_9;
  logic [3:0]         correction_bias_9;
  logic signed [15:0] sample0_9;
  logic               read_9;
  logic               valid_9;

  always_ff @(posedge clk) begin
    logic [23:0] high;
    logic [23:0] low;
    logic [23:0] term [6];
    logic [23:0] first_sum [2];
    logic [23:0] first_carry [2];
    logic [23:0] second_sum;
    logic [23:0] second_carry;
    logic [1:0]  count;
    high = 24'(sample1_8);
    low = 24'(sample0_8);
    term[0] = digit_term(frac_digits_8[5:3], high << 2);
    term[1] = digit_term(frac_digits_8[2:0], high);
    term[2] = frac_top_8 ? high << 4 : 24'd0;
    term[3] = digit_term({frac_digits_8[5:4], !frac_digits_8[3]}, low << 2);
    term[4] = digit_term({frac_digits_8[2:1], !frac_digits_8[0]}, low);
    term[5] = digit_term({1'b0, frac_top_8, frac_top_8}, low << 4);
    for (int g = 0; g < 2; g++) begin
      first_sum[g] = save_sum(term[3*g], term[3*g + 1], term[3*g + 2]);
      first_carry[g] = save_carry(term[3*g], term[3*g + 1], term[3*g + 2]);
    end
    second_sum = save_sum(first_sum[0], first_carry[0], first_sum[1]);
    second_carry = save_carry(first_sum[0], first_carry[0], first_sum[1]);
    correction_sum_9 <= save_sum(second_sum, second_carry, first_carry[1]);
    correction_carry_9 <= save_carry(second_sum, second_carry, first_carry[1]);
    count = 2'd2 + 2'(frac_top_8);
    correction_count_9 <= count;
    correction_bias_9 <= 4'(count) + 4'd7;
    sample0_9 <= sample0_8;
  end

  // S9: sample value, rounded correction tie to even
  logic [4:0]         correction_low_9;
  logic signed [15:0] value_9;
  logic signed [15:0] value_10;
  logic               valid_10;

  always_comb begin
    correction_low_9 = correction_sum_9[4:0] + correction_carry_9[4:0] + 5'(correction_count_9);
    value_9 = 16'(((24'(sample0_9) << 4) + correction_sum_9 + correction_carry_9
                   + 24'(correction_bias_9) + 24'(correction_low_9[4])) >> 4);
  end

  always_ff @(posedge clk) begin
    value_10 <= read_9 ? value_9 : 16'sd0;
  end

  // S10: lane sum
  logic signed [18:0] partial;
  logic               first_10;
  logic               last_10;

  always_ff @(posedge clk) begin
    if (valid_10) begin
      partial <= (first_10 ? 19'sd0 : partial) + 19'(value_10);
    end
    if (valid_10 && last_10) begin
      lane_sum <= (first_10 ? 19'sd0 : partial) + 19'(value_10);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end
    else begin
      sum_valid <= valid_10 && last_10;
    end
  end

  // valid and channel position through the stages
  logic [CHANNEL_BITS-1:0] channel_5;
  logic [CHANNEL_BITS-1:0] channel_6;
  logic [CHANNEL_BITS-1:0] channel_7;
  logic [CHANNEL_BITS-1:0] channel_8;
  logic [CHANNEL_BITS-1:0] channel_9;
  logic [CHANNEL_BITS-1:0] channel_10;

  always_ff @(posedge clk) begin
    channel_5 <= channel_4;
    channel_6 <= channel_5;
    channel_7 <= channel_6;
    channel_8 <= channel_7;
    channel_9 <= channel_8;
    channel_10 <= channel_9;
  end

  assign first_10 = (channel_10 == '0);
  assign last_10 = (channel_10 == CHANNEL_BITS'(CHANNELS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
      valid_9 <= 1'b0;
      valid_10 <= 1'b0;
      read_6 <= 1'b0;
      read_7 <= 1'b0;
      read_8 <= 1'b0;
      read_9 <= 1'b0;
    end
    else begin
      valid_1 <= valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
      valid_8 <= valid_7;
      valid_9 <= valid_8;
      valid_10 <= valid_9;
      read_6 <= read_5;
      read_7 <= read_6;
      read_8 <= read_7;
      read_9 <= read_8;
    end
  end

endmodule
