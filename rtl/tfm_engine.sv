// Waccamaw-TFM top level. It holds the reset synchronizers, the APB bridge and register file, the
// frame sequencer, one clock gate per unit enable and the ten SRAM wrappers. Every SRAM input is the
// OR of its drivers, because each driver is 0 whenever its unit does not access that SRAM.
module tfm_engine #(
  parameter int LANES = 2,
  parameter int REVISION = 2
) (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,

  input  logic [63:0] ascan_tdata,
  input  logic        ascan_tvalid,
  input  logic        ascan_tlast,
  input  logic        ascan_tuser,
  output logic        ascan_tready,

  output logic [31:0] image_tdata,
  output logic        image_tvalid,
  output logic        image_tlast,
  output logic        image_tuser,
  input  logic        image_tready,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        scan_apb_in,
  output logic        scan_apb_out
);

  localparam int BANKS_PER_LANE = 4 / LANES;
  localparam int CHANNEL_BITS = $clog2(16 / LANES);
  localparam int CORNER_SLICE = 1024 / LANES;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;
  assign scan_apb_out = 1'b0;

  // Resets
  logic core_rst;
  logic apb_rst;
  logic core_in_reset_apb;
  logic apb_in_reset_core;

  reset_sync u_reset_sync (
    .clk               (clk),
    .pclk              (pclk),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .core_rst          (core_rst),
    .apb_rst           (apb_rst),
    .core_in_reset_apb (core_in_reset_apb),
    .apb_in_reset_core (apb_in_reset_core)
  );

  // APB bridge and registers
  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        irq_level;

  apb_bridge u_apb_bridge (
    .pclk          (pclk),
    .rst           (apb_rst),
    .core_in_reset (core_in_reset_apb),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .irq_level     (irq_level),
    .irq           (irq)
  );

  logic             start_request;
  logic             continuous;
  logic             frame_start;
  logic             frame_done;
  logic [2:0]       phase;
  logic [3:0]       firing;
  logic             pass;
  logic             refract_mode;
  logic [31:0]      frame_cycles;
  logic [31:0]      turnaround_cycles;

  logic             stream_error;
  logic [2:0]       stream_cause_set;
  logic [LANES-1:0] sec_event;
  logic [LANES-1:0] ded_event;
  logic             inject_arm;
  logic [1:0]       inject_bank;
  logic [5:0]       inject_bit_a;
  logic [5:0]       inject_bit_b;
  logic             inject_two;
  logic             inject_done;

  logic [15:0]      elem_x0;
  logic [15:0]      elem_pitch;
  logic [15:0]      probe_z;
  logic [15:0]      slow_water;
  logic [15:0]      slow_part;
  logic [15:0]      d_min;
  logic [8:0]       surf_gate_start;
  logic [8:0]       surf_gate_end;
  logic [8:0]       flaw_gate_start;
  logic [8:0]       flaw_gate_end;
  logic [5:0]       surf_row_min;
  logic [5:0]       surf_row_max;
  logic [2:0]       track_win;

  logic [16*96-1:0] spline_coef;
  logic [17*16-1:0] knot_y;

  tfm_regs #(
    .LANES    (LANES),
    .REVISION (REVISION)
  ) u_regs (
    .clk               (clk),
    .rst               (core_rst),
    .apb_in_reset      (apb_in_reset_core),
    .req               (req),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .irq_level         (irq_level),
    .start_request     (start_request),
    .continuous        (continuous),
    .frame_start       (frame_start),
    .frame_done        (frame_done),
    .phase             (phase),
    .firing            (firing),
    .frame_cycles      (frame_cycles),
    .turnaround_cycles (turnaround_cycles),
    .stream_error      (stream_error),
    .stream_cause_set  (stream_cause_set),
    .sec_event         (sec_event),
    .ded_event         (ded_event),
    .inject_arm        (inject_arm),
    .inject_bank       (inject_bank),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .inject_two        (inject_two),
    .inject_done       (inject_done),
    .elem_x0           (elem_x0),
    .elem_pitch        (elem_pitch),
    .probe_z           (probe_z),
    .slow_water        (slow_water),
    .slow_part         (slow_part),
    .d_min             (d_min),
    .surf_gate_start   (surf_gate_start),
    .surf_gate_end     (surf_gate_end),
    .flaw_gate_start   (flaw_gate_start),
    .flaw_gate_end     (flaw_gate_end),
    .surf_row_min      (surf_row_min),
    .surf_row_max      (surf_row_max),
    .track_win         (track_win),
    .knot_y            (knot_y)
  );

  // Frame sequencing
  logic             water_start;
  logic             refill_start;
  logic             capture_start;
  logic             capture_marked;
  logic             image_start;
  logic             extract_start;
  logic             out_start;

  logic             sequencer_busy;
  logic             capture_busy;
  logic             first_beat;
  logic             accumulate_busy;
  logic             last_write;
  logic             extract_busy;
  logic             spline_busy;
  logic             out_busy;

  logic             solver_enable;
  logic             capture_enable;
  logic             accumulate_enable;
  logic [LANES-1:0] lane_enable;
  logic             extract_enable;
  logic             spline_enable;
  logic             corner_enable;
  logic             out_enable;

  frame_control #(
    .LANES (LANES)
  ) u_frame_control (
    .clk                   (clk),
    .rst                   (core_rst),
    .start_request         (start_request),
    .continuous            (continuous),
    .frame_start           (frame_start),
    .frame_done            (frame_done),
    .phase                 (phase),
    .firing                (firing),
    .pass                  (pass),
    .refract_mode          (refract_mode),
    .water_start           (water_start),
    .refill_start          (refill_start),
    .capture_start         (capture_start),
    .capture_marked        (capture_marked),
    .image_start           (image_start),
    .extract_start         (extract_start),
    .out_start             (out_start),
    .sequencer_busy        (sequencer_busy),
    .capture_busy          (capture_busy),
    .capture_first_beat    (first_beat),
    .capture_error         (stream_error),
    .accumulate_busy       (accumulate_busy),
    .accumulate_last_write (last_write),
    .lane_busy             ({LANES{accumulate_busy}}),
    .extract_busy          (extract_busy),
    .spline_busy           (spline_busy),
    .out_busy              (out_busy),
    .solver_enable         (solver_enable),
    .capture_enable        (capture_enable),
    .accumulate_enable     (accumulate_enable),
    .lane_enable           (lane_enable),
    .extract_enable        (extract_enable),
    .spline_enable         (spline_enable),
    .corner_enable         (corner_enable),
    .out_enable            (out_enable),
    .frame_cycles          (frame_cycles),
    .turnaround_cycles     (turnaround_cycles)
  );

  // Clock gates
  logic             solver_clk;
  logic             capture_clk;
  logic             accumulate_clk;
  logic [LANES-1:0] lane_clk;
  logic             extract_clk;
  logic             spline_clk;
  logic             corner_clk;
  logic             out_clk;

  clock_gate u_gate_solver (
    .clk         (clk),
    .enable      (solver_enable),
    .test_enable (scan_en),
    .gclk        (solver_clk)
  );

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  clock_gate u_gate_accumulate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gclk        (accumulate_clk)
  );

  clock_gate u_gate_extract (
    .clk         (clk),
    .enable      (extract_enable),
    .test_enable (scan_en),
    .gclk        (extract_clk)
  );

  clock_gate u_gate_spline (
    .clk         (clk),
    .enable      (spline_enable),
    .test_enable (scan_en),
    .gclk        (spline_clk)
  );

  clock_gate u_gate_corner (
    .clk         (clk),
    .enable      (corner_enable),
    .test_enable (scan_en),
    .gclk        (corner_clk)
  );

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane_gate
    clock_gate u_gate_lane (
      .clk         (clk),
      .enable      (lane_enable[lane_index]),
      .test_enable (scan_en),
      .gclk        (lane_clk[lane_index])
    );
  end

  // A-scan banks: capture writes, lanes read
  logic [3:0]    capture_abank_ce;
  logic [3:0]    capture_abank_we;
  logic [43:0]   capture_abank_addr;
  logic [155:0]  capture_abank_wdata;
  logic [3:0]    lane_abank_ce;
  logic [43:0]   lane_abank_addr;
  logic [155:0]  abank_rdata;

  capture #(
    .REVISION (REVISION)
  ) u_capture (
    .clk          (capture_clk),
    .rst          (core_rst),
    .start        (capture_start),
    .marked       (capture_marked),
    .busy         (capture_busy),
    .ascan_tdata  (ascan_tdata),
    .ascan_tvalid (ascan_tvalid),
    .ascan_tlast  (ascan_tlast),
    .ascan_tuser  (ascan_tuser),
    .ascan_tready (ascan_tready),
    .first_beat   (first_beat),
    .stream_error (stream_error),
    .stream_cause_set (stream_cause_set),
    .inject_arm   (inject_arm),
    .inject_bank  (inject_bank),
    .inject_bit_a (inject_bit_a),
    .inject_bit_b (inject_bit_b),
    .inject_two   (inject_two),
    .inject_done  (inject_done),
    .abank_ce     (capture_abank_ce),
    .abank_we     (capture_abank_we),
    .abank_addr   (capture_abank_addr),
    .abank_wdata  (capture_abank_wdata)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_abank
    sram_2048x39 u_abank (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (capture_abank_ce[bank] | lane_abank_ce[bank]),
      .we          (capture_abank_we[bank]),
      .addr        (capture_abank_addr[11*bank +: 11] | lane_abank_addr[11*bank +: 11]),
      .wdata       (capture_abank_wdata[39*bank +: 39]),
      .rdata       (abank_rdata[39*bank +: 39])
    );
  end

  // Delay banks: the sequencer writes, corner fetch reads
  logic [3:0]    sequencer_dbank_ce;
  logic [3:0]    sequencer_dbank_we;
  logic [23:0]   sequencer_dbank_addr;
  logic [1023:0] sequencer_dbank_wdata;
  logic [3:0]    corner_dbank_ce;
  logic [23:0]   corner_dbank_addr;
  logic [1023:0] dbank_rdata;

  refill_sequencer u_refill_sequencer (
    .clk          (solver_clk),
    .rst          (core_rst),
    .start        (water_start | refill_start),
    .refract_mode (refract_mode),
    .elem_x0      (elem_x0),
    .elem_pitch   (elem_pitch),
    .probe_z      (probe_z),
    .slow_water   (slow_water),
    .slow_part    (slow_part),
    .d_min        (d_min),
    .spline_coef  (spline_coef),
    .knot_y       (knot_y),
    .dbank_ce     (sequencer_dbank_ce),
    .dbank_we     (sequencer_dbank_we),
    .dbank_addr   (sequencer_dbank_addr),
    .dbank_wdata  (sequencer_dbank_wdata),
    .busy         (sequencer_busy)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_dbank
    sram_64x256 u_dbank (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (sequencer_dbank_ce[bank] | corner_dbank_ce[bank]),
      .we          (sequencer_dbank_we[bank]),
      .addr        (sequencer_dbank_addr[6*bank +: 6] | corner_dbank_addr[6*bank +: 6]),
      .wdata       (sequencer_dbank_wdata[256*bank +: 256]),
      .rdata       (dbank_rdata[256*bank +: 256])
    );
  end

  // Pixel order and corner words
  logic [LANES-1:0]              lane_valid;
  logic [LANES*CHANNEL_BITS-1:0] lane_channel;
  logic [1023:0]                 lane_corner;
  logic [LANES*8-1:0]            lane_weight;
  logic [LANES*16-1:0]           lane_tx;
  logic [LANES*9-1:0]            lane_gate_start;
  logic [LANES*9-1:0]            lane_gate_end;

  corner_fetch #(
    .LANES (LANES)
  ) u_corner_fetch (
    .clk             (corner_clk),
    .rst             (core_rst),
    .start           (image_start),
    .firing          (firing),
    .pass            (pass),
    .surf_gate_start (surf_gate_start),
    .surf_gate_end   (surf_gate_end),
    .flaw_gate_start (flaw_gate_start),
    .flaw_gate_end   (flaw_gate_end),
    .busy            (),
    .dbank_ce        (corner_dbank_ce),
    .dbank_addr      (corner_dbank_addr),
    .dbank_rdata     (dbank_rdata),
    .lane_valid      (lane_valid),
    .lane_channel    (lane_channel),
    .lane_corner     (lane_corner),
    .lane_weight     (lane_weight),
    .lane_tx         (lane_tx),
    .lane_gate_start (lane_gate_start),
    .lane_gate_end   (lane_gate_end)
  );

  // Receive lanes; lane l owns A-scan banks l * BANKS_PER_LANE and up
  logic [LANES*19-1:0] lane_sum;
  logic [LANES-1:0]    lane_sum_valid;

  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
    localparam int FIRST_BANK = lane_index * BANKS_PER_LANE;

    lane #(
      .LANES (LANES),
      .LANE  (lane_index)
    ) u_lane (
      .clk         (lane_clk[lane_index]),
      .rst         (core_rst),
      .valid       (lane_valid[lane_index]),
      .channel     (lane_channel[CHANNEL_BITS*lane_index +: CHANNEL_BITS]),
      .corner      (lane_corner[CORNER_SLICE*lane_index +: CORNER_SLICE]),
      .weight      (lane_weight[8*lane_index +: 8]),
      .tx          (lane_tx[16*lane_index +: 16]),
      .gate_start  (lane_gate_start[9*lane_index +: 9]),
      .gate_end    (lane_gate_end[9*lane_index +: 9]),
      .abank_ce    (lane_abank_ce[FIRST_BANK +: BANKS_PER_LANE]),
      .abank_addr  (lane_abank_addr[11*FIRST_BANK +: 11*BANKS_PER_LANE]),
      .abank_rdata (abank_rdata[39*FIRST_BANK +: 39*BANKS_PER_LANE]),
      .lane_sum    (lane_sum[19*lane_index +: 19]),
      .sum_valid   (lane_sum_valid[lane_index]),
      .sec_event   (sec_event[lane_index]),
      .ded_event   (ded_event[lane_index])
    );
  end

  // Image banks: accumulate, extract and image out take turns by phase
  logic [1:0]   accumulate_ibank_ce;
  logic [1:0]   accumulate_ibank_we;
  logic [15:0]  accumulate_ibank_addr;
  logic [511:0] accumulate_ibank_wdata;
  logic [1:0]   extract_ibank_ce;
  logic [15:0]  extract_ibank_addr;
  logic [1:0]   out_ibank_ce;
  logic [15:0]  out_ibank_addr;
  logic [511:0] ibank_rdata;
  logic         col_valid;
  logic [5:0]   col_index;
  logic [15:0]  col_depth;

  // The lanes run in step, so lane 0 speaks for all
  image_accumulate #(
    .LANES (LANES)
  ) u_image_accumulate (
    .clk         (accumulate_clk),
    .rst         (core_rst),
    .start       (image_start),
    .firing      (firing),
    .lane_sum    (lane_sum),
    .sum_valid   (lane_sum_valid[0]),
    .busy        (accumulate_busy),
    .last_write  (last_write),
    .ibank_ce    (accumulate_ibank_ce),
    .ibank_we    (accumulate_ibank_we),
    .ibank_addr  (accumulate_ibank_addr),
    .ibank_wdata (accumulate_ibank_wdata),
    .ibank_rdata (ibank_rdata)
  );

  surface_extract u_surface_extract (
    .clk          (extract_clk),
    .rst          (core_rst),
    .start        (extract_start),
    .surf_row_min (surf_row_min),
    .surf_row_max (surf_row_max),
    .track_win    (track_win),
    .ibank_ce     (extract_ibank_ce),
    .ibank_addr   (extract_ibank_addr),
    .ibank_rdata  (ibank_rdata),
    .col_valid    (col_valid),
    .col_index    (col_index),
    .col_depth    (col_depth),
    .busy         (extract_busy)
  );

  image_out u_image_out (
    .clk          (out_clk),
    .rst          (core_rst),
    .start        (out_start),
    .busy         (out_busy),
    .ibank_ce     (out_ibank_ce),
    .ibank_addr   (out_ibank_addr),
    .ibank_rdata  (ibank_rdata),
    .image_tdata  (image_tdata),
    .image_tvalid (image_tvalid),
    .image_tlast  (image_tlast),
    .image_tuser  (image_tuser),
    .image_tready (image_tready)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_ibank
    sram_256x256 u_ibank (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (accumulate_ibank_ce[bank] | extract_ibank_ce[bank] | out_ibank_ce[bank]),
      .we          (accumulate_ibank_we[bank]),
      .addr        (accumulate_ibank_addr[8*bank +: 8] | extract_ibank_addr[8*bank +: 8]
                    | out_ibank_addr[8*bank +: 8]),
      .wdata       (accumulate_ibank_wdata[256*bank +: 256]),
      .rdata       (ibank_rdata[256*bank +: 256])
    );
  end

  // Surface spline
  spline_fit u_spline_fit (
    .clk         (spline_clk),
    .rst         (core_rst),
    .start       (extract_start),
    .col_valid   (col_valid),
    .col_index   (col_index),
    .col_depth   (col_depth),
    .spline_coef (spline_coef),
    .knot_y      (knot_y),
    .busy        (spline_busy)
  );

endmodule
