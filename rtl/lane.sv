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

  // S0: fields of the channel, differences along x
  logic signed [16:0]      difference_1 [2];
  logic [15:0]             base_1 [2];
  logic signed [3:0]       weight_x_1;
  logic signed [3:0]       weight_z_1;
  logic [CHANNEL_BITS-1:0] channel_1;
  logic                    valid_1;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      logic [15:0] even_field;
      logic [15:0] odd_field;
      even_field = corner[16*(CHANNELS*(2*row) + int'(channel)) +: 16];
      odd_field = corner[16*(CHANNELS*(2*row + 1) + int'(channel)) +: 16];
      difference_1[row] <= $signed({1'b0, even_field}) - $signed({1'b0, odd_field});
      base_1[row] <= odd_field;
    end
    weight_x_1 <= weight[3:0];
    weight_z_1 <= weight[7:4];
    channel_1 <= channel;
  end

  // S1: interpolate each bank row along x
  logic signed [20:0]      row_2 [2];
  logic signed [3:0]       weight_z_2;
  logic signed [3:0]       weight_z_odd_2;
  logic [CHANNEL_BITS-1:0] channel_2;
  logic                    valid_2;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      row_2[row] <= $signed({3'd0, base_1[row], 2'd0}) + 21'(difference_1[row]) * 21'(weight_x_1);
    end
    weight_z_2 <= weight_z_1;
    weight_z_odd_2 <= 4'sd4 - weight_z_1;
    channel_2 <= channel_1;
  end

  // S2: interpolate along z
  logic signed [23:0]      sum_3;
  logic [CHANNEL_BITS-1:0] channel_3;
  logic                    valid_3;

  always_ff @(posedge clk) begin
    sum_3 <= 24'(row_2[0]) * 24'(weight_z_2) + 24'(row_2[1]) * 24'(weight_z_odd_2);
    channel_3 <= channel_2;
  end

  // S3: round and clamp the receive delay
  logic signed [24:0]      biased_3;
  logic signed [20:0]      rounded_3;
  logic [15:0]             receive_4;
  logic [CHANNEL_BITS-1:0] channel_4;
  logic                    valid_4;

  always_comb begin
    biased_3 = 25'(sum_3) + 25'sd7 + $signed({24'd0, sum_3[4]});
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
  logic [3:0]         frac_8;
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
    frac_8 <= frac_7;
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

  // S8: correction product
  logic signed [20:0] correction_9;
  logic signed [15:0] sample0_9;
  logic               read_9;
  logic               valid_9;

  always_ff @(posedge clk) begin
    correction_9 <= (21'(sample1_8) - 21'(sample0_8)) * 21'($signed({1'b0, frac_8}));
    sample0_9 <= sample0_8;
  end

  // S9: sample value, rounded correction tie to even
  logic signed [15:0] value_9;
  logic signed [15:0] value_10;
  logic               valid_10;

  always_comb begin
    value_9 = 16'((25'(sample0_9) * 25'sd16 + 25'(correction_9) + 25'sd7
                  + $signed({24'd0, correction_9[4]})) >>> 4);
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
