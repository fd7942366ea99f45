// Imaging datapath with its ten SRAMs, wired as the top wires them
module imaging_harness #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  input  logic [3:0]             firing,
  input  logic                   pass,
  input  logic [8:0]             surf_gate_start,
  input  logic [8:0]             surf_gate_end,
  input  logic [8:0]             flaw_gate_start,
  input  logic [8:0]             flaw_gate_end,
  output logic                   busy,
  output logic                   fetch_busy,
  output logic                   last_write,
  output logic [LANES-1:0]       sec_event,
  output logic [LANES-1:0]       ded_event,
  // bench access, ORed with the datapath's drivers
  input  logic [3:0]             load_dbank_ce,
  input  logic [3:0]             load_dbank_we,
  input  logic [5:0]             load_dbank_addr,
  input  logic [255:0]           load_dbank_wdata,
  input  logic [3:0]             load_abank_ce,
  input  logic [3:0]             load_abank_we,
  input  logic [10:0]            load_abank_addr,
  input  logic [38:0]            load_abank_wdata [4],
  input  logic [1:0]             load_ibank_ce,
  input  logic [1:0]             load_ibank_we,
  input  logic [7:0]             load_ibank_addr,
  input  logic [255:0]           load_ibank_wdata,
  output logic [255:0]           ibank_read [2],
  output int                     idle_faults,
  output int                     image_reads,
  output int                     image_writes
);

  localparam int CHANNEL_BITS = $clog2(16 / LANES);
  localparam int BANKS = 4 / LANES;

  logic [3:0]                    dbank_ce;
  logic [4*6-1:0]                dbank_addr;
  logic [4*256-1:0]              dbank_rdata;
  logic [LANES-1:0]              lane_valid;
  logic [LANES*CHANNEL_BITS-1:0] lane_channel;
  logic [1023:0]                 lane_corner;
  logic [LANES*8-1:0]            lane_weight;
  logic [LANES*16-1:0]           lane_tx;
  logic [LANES*9-1:0]            lane_gate_start;
  logic [LANES*9-1:0]            lane_gate_end;
  logic [3:0]                    abank_ce;
  logic [4*11-1:0]               abank_addr;
  logic [4*39-1:0]               abank_rdata;
  logic [LANES*19-1:0]           lane_sum;
  logic [LANES-1:0]              sum_valid;
  logic [1:0]                    ibank_ce;
  logic [1:0]                    ibank_we;
  logic [2*8-1:0]                ibank_addr;
  logic [2*256-1:0]              ibank_wdata;
  logic [2*256-1:0]              ibank_rdata;

  corner_fetch #(.LANES(LANES)) u_corner_fetch (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .firing          (firing),
    .pass            (pass),
    .surf_gate_start (surf_gate_start),
    .surf_gate_end   (surf_gate_end),
    .flaw_gate_start (flaw_gate_start),
    .flaw_gate_end   (flaw_gate_end),
    .busy            (fetch_busy),
    .dbank_ce        (dbank_ce),
    .dbank_addr      (dbank_addr),
    .dbank_rdata     (dbank_rdata),
    .lane_valid      (lane_valid),
    .lane_channel    (lane_channel),
    .lane_corner     (lane_corner),
    .lane_weight     (lane_weight),
    .lane_tx         (lane_tx),
    .lane_gate_start (lane_gate_start),
    .lane_gate_end   (lane_gate_end)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane #(.LANES(LANES), .LANE(l)) u_lane (
      .clk         (clk),
      .rst         (rst),
      .valid       (lane_valid[l]),
      .channel     (lane_channel[CHANNEL_BITS*l +: CHANNEL_BITS]),
      .corner      (lane_corner[(1024/LANES)*l +: 1024/LANES]),
      .weight      (lane_weight[8*l +: 8]),
      .tx          (lane_tx[16*l +: 16]),
      .gate_start  (lane_gate_start[9*l +: 9]),
      .gate_end    (lane_gate_end[9*l +: 9]),
      .abank_ce    (abank_ce[BANKS*l +: BANKS]),
      .abank_addr  (abank_addr[11*BANKS*l +: 11*BANKS]),
      .abank_rdata (abank_rdata[39*BANKS*l +: 39*BANKS]),
      .lane_sum    (lane_sum[19*l +: 19]),
      .sum_valid   (sum_valid[l]),
      .sec_event   (sec_event[l]),
      .ded_event   (ded_event[l])
    );
  end

  image_accumulate #(.LANES(LANES)) u_image_accumulate (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .firing      (firing),
    .lane_sum    (lane_sum),
    .sum_valid   (sum_valid[0]),
    .busy        (busy),
    .last_write  (last_write),
    .ibank_ce    (ibank_ce),
    .ibank_we    (ibank_we),
    .ibank_addr  (ibank_addr),
    .ibank_wdata (ibank_wdata),
    .ibank_rdata (ibank_rdata)
  );

  // delay banks
  for (genvar b = 0; b < 4; b++) begin : g_dbank
    sram_64x256 u_dbank (
      .clk   (clk),
      .test_enable (1'b0),
      .ce    (dbank_ce[b] | load_dbank_ce[b]),
      .we    (load_dbank_we[b]),
      .addr  (dbank_addr[6*b +: 6] | load_dbank_addr),
      .wdata (load_dbank_wdata),
      .rdata (dbank_rdata[256*b +: 256])
    );
  end

  // A-scan banks
  for (genvar g = 0; g < 4; g++) begin : g_abank
    sram_2048x39 u_abank (
      .clk   (clk),
      .test_enable (1'b0),
      .ce    (abank_ce[g] | load_abank_ce[g]),
      .we    (load_abank_we[g]),
      .addr  (abank_addr[11*g +: 11] | load_abank_addr),
      .wdata (load_abank_wdata[g]),
      .rdata (abank_rdata[39*g +: 39])
    );
  end

  // image banks
  for (genvar b = 0; b < 2; b++) begin : g_ibank
    sram_256x256 u_ibank (
      .clk   (clk),
      .test_enable (1'b0),
      .ce    (ibank_ce[b] | load_ibank_ce[b]),
      .we    (ibank_we[b] | load_ibank_we[b]),
      .addr  (ibank_addr[8*b +: 8] | load_ibank_addr),
      .wdata (ibank_wdata[256*b +: 256] | load_ibank_wdata),
      .rdata (ibank_rdata[256*b +: 256])
    );
    assign ibank_read[b] = ibank_rdata[256*b +: 256];
  end

  // image accesses of the datapath
  always_ff @(posedge clk) begin
    if (rst || start) begin
      image_reads <= 0;
      image_writes <= 0;
    end
    else begin
      image_reads <= image_reads + $countones(ibank_ce & ~ibank_we);
      image_writes <= image_writes + $countones(ibank_ce & ibank_we);
    end
  end

  // every SRAM input of the datapath is 0 while it does not access
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_faults <= 0;
    end
    else begin
      for (int b = 0; b < 4; b++) begin
        if (!dbank_ce[b] && dbank_addr[6*b +: 6] != '0) begin
          idle_faults <= idle_faults + 1;
        end
        if (!abank_ce[b] && abank_addr[11*b +: 11] != '0) begin
          idle_faults <= idle_faults + 1;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (!ibank_ce[b] && (ibank_we[b] || ibank_addr[8*b +: 8] != '0
                             || ibank_wdata[256*b +: 256] != '0)) begin
          idle_faults <= idle_faults + 1;
        end
        if (!ibank_we[b] && ibank_wdata[256*b +: 256] != '0) begin
          idle_faults <= idle_faults + 1;
        end
      end
      if (sum_valid != {LANES{sum_valid[0]}}) begin
        idle_faults <= idle_faults + 1;
      end
    end
  end

endmodule
