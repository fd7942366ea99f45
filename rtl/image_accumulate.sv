// Image accumulation of one firing.
// We add the lane sums into the pixel sum and keep one image word (eight pixels of a row) in a
// register. The word is read when its first pixel sum is ready, updated pixel by pixel and written
// back after its last one. Firing 0 of a pass writes without reading.
module image_accumulate #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic [3:0]            firing,
  input  logic [LANES*19-1:0]   lane_sum,
  input  logic                  sum_valid,
  output logic                  busy,
  output logic                  last_write,
  output logic [1:0]            ibank_ce,
  output logic [1:0]            ibank_we,
  output logic [2*8-1:0]        ibank_addr,
  output logic [2*256-1:0]      ibank_wdata,
  input  logic [2*256-1:0]      ibank_rdata
);

  logic        first;
  logic [11:0] pixel;
  logic        closing;

  // firing state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      first <= 1'b0;
      pixel <= '0;
      closing <= 1'b0;
    end
    else begin
      if (start) begin
        busy <= 1'b1;
        first <= (firing == 4'd0);
        pixel <= '0;
      end
      else begin
        if (sum_valid) begin
          pixel <= pixel + 1'b1;
        end
        if (closing) begin
          busy <= 1'b0;
        end
      end
      closing <= last_write;
    end
  end

  // word position through the update stages
  logic       read_now;
  logic       read_1;
  logic       read_2;
  logic       valid_1;
  logic       valid_2;
  logic       valid_3;
  logic [2:0] slot_1;
  logic [2:0] slot_2;
  logic [2:0] slot_3;
  logic       bank_1;
  logic       bank_2;
  logic       bank_3;
  logic [7:0] address_1;
  logic [7:0] address_2;
  logic [7:0] address_3;
  logic       last_1;
  logic       last_2;
  logic       last_3;

  assign read_now = sum_valid && (pixel[2:0] == 3'd0) && !first;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end
    else begin
      read_1 <= read_now;
      read_2 <= read_1;
      valid_1 <= sum_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    slot_1 <= pixel[2:0];
    slot_2 <= slot_1;
    slot_3 <= slot_2;
    bank_1 <= pixel[11];
    bank_2 <= bank_1;
    bank_3 <= bank_2;
    address_1 <= pixel[10:3];
    address_2 <= address_1;
    address_3 <= address_2;
    last_1 <= (pixel == 12'd4095);
    last_2 <= last_1;
    last_3 <= last_2;
  end

  // pixel sum
  // The lane sums are registered here before they are added, so the wires from the lanes and the
  // adder fall in separate cycles. The sum is ready a cycle before the word update needs it and
  // holds until the next pixel, at least four cycles on.
  logic [LANES*19-1:0] lane_sum_held;
  logic signed [19:0]  pixel_sum;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      lane_sum_held <= lane_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      logic signed [19:0] total;
      total = '0;
      for (int l = 0; l < LANES; l++) begin
        total = total + 20'($signed(lane_sum_held[19*l +: 19]));
      end
      pixel_sum <= total;
    end
  end

  // word register, rotated by one slot per pixel
  // The slot being updated always sits at the bottom, which saves the slot select. After eight
  // updates the word is back in its own order.
  logic [31:0] word [8];
  logic [31:0] slot_next;
  logic        write_now;

  always_comb begin
    slot_next = (first ? 32'd0 : word[0]) + 32'(pixel_sum);
  end

  assign write_now = valid_3 && (slot_3 == 3'd7);

  always_ff @(posedge clk) begin
    if (read_2) begin
      for (int s = 0; s < 8; s++) begin
        word[s] <= ibank_rdata[256*bank_2 + 32*s +: 32];
      end
    end
    else if (valid_3) begin
      for (int s = 0; s < 7; s++) begin
        word[s] <= word[s + 1];
      end
      word[7] <= slot_next;
    end
  end

  // image bank ports
  always_ff @(posedge clk) begin
    if (rst) begin
      ibank_ce <= '0;
      ibank_we <= '0;
      ibank_addr <= '0;
      ibank_wdata <= '0;
    end
    else begin
      for (int b = 0; b < 2; b++) begin
        logic read_bank;
        logic write_bank;
        read_bank = read_now && (pixel[11] == 1'(b));
        write_bank = write_now && (bank_3 == 1'(b));
        ibank_ce[b] <= read_bank || write_bank;
        ibank_we[b] <= write_bank;
        if (read_bank) begin
          ibank_addr[8*b +: 8] <= pixel[10:3];
        end
        else if (write_bank) begin
          ibank_addr[8*b +: 8] <= address_3;
        end
        else begin
          ibank_addr[8*b +: 8] <= 8'd0;
        end
        for (int s = 0; s < 7; s++) begin
          ibank_wdata[256*b + 32*s +: 32] <= write_bank ? word[s + 1] : 32'd0;
        end
        ibank_wdata[256*b + 224 +: 32] <= write_bank ? slot_next : 32'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_write <= 1'b0;
    end
    else begin
      last_write <= write_now && last_3;
    end
  end

endmodule
