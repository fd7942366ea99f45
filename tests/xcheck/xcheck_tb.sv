// Four-state power-up of the top: no output or unit control may be unknown once reset has acted
`timescale 1ps/1ps

module xcheck_tb #(
  parameter int LANES = 4,
  parameter int REVISION = 2
);

  localparam int RESET_PCLK_CYCLES = 10;
  localparam int IDLE_CYCLES = 400;
  localparam int WATCHDOG_PS = 20_000_000;

  // Clocks and resets
  // pclk starts 1.3 ns late, so that the two clocks do not begin on a common edge.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    forever begin
      #444 clk = 1'b1;
      #445 clk = 1'b0;
    end
  end

  initial begin
    #1300;
    forever begin
      #2500 pclk = 1'b1;
      #2500 pclk = 1'b0;
    end
  end

  // Idle stimulus
  // With +x_data the data inputs are unknown while their qualifiers are low.
  bit          x_data;
  logic [63:0] ascan_tdata;
  logic        ascan_tvalid = 1'b0;
  logic        ascan_tlast;
  logic        ascan_tuser;
  logic        image_tready = 1'b1;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic        scan_apb_in = 1'b0;

  logic        ascan_tready;
  logic [31:0] image_tdata;
  logic        image_tvalid;
  logic        image_tlast;
  logic        image_tuser;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic [15:0] scan_out;
  logic        scan_apb_out;

  initial begin
    x_data = $test$plusargs("x_data");
    ascan_tdata = x_data ? 'x : '0;
    ascan_tlast = x_data ? 1'bx : 1'b0;
    ascan_tuser = x_data ? 1'bx : 1'b0;
    pwrite = x_data ? 1'bx : 1'b0;
    paddr = x_data ? 'x : '0;
    pwdata = x_data ? 'x : '0;
  end

  tfm_engine #(
    .LANES    (LANES),
    .REVISION (REVISION)
  ) dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .ascan_tdata  (ascan_tdata),
    .ascan_tvalid (ascan_tvalid),
    .ascan_tlast  (ascan_tlast),
    .ascan_tuser  (ascan_tuser),
    .ascan_tready (ascan_tready),
    .image_tdata  (image_tdata),
    .image_tvalid (image_tvalid),
    .image_tlast  (image_tlast),
    .image_tuser  (image_tuser),
    .image_tready (image_tready),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_apb_in  (scan_apb_in),
    .scan_apb_out (scan_apb_out)
  );

  // Output ports
  int errors;
  bit checking;

  task automatic check_ports(string where);
    string unknown;
    unknown = "";
    if ($isunknown(ascan_tready)) unknown = {unknown, " ascan_tready"};
    if ($isunknown(image_tdata)) unknown = {unknown, " image_tdata"};
    if ($isunknown(image_tvalid)) unknown = {unknown, " image_tvalid"};
    if ($isunknown(image_tlast)) unknown = {unknown, " image_tlast"};
    if ($isunknown(image_tuser)) unknown = {unknown, " image_tuser"};
    if ($isunknown(prdata)) unknown = {unknown, " prdata"};
    if ($isunknown(pready)) unknown = {unknown, " pready"};
    if ($isunknown(pslverr)) unknown = {unknown, " pslverr"};
    if ($isunknown(irq)) unknown = {unknown, " irq"};
    if ($isunknown(scan_out)) unknown = {unknown, " scan_out"};
    if ($isunknown(scan_apb_out)) unknown = {unknown, " scan_apb_out"};
    if (unknown != "") begin
      errors++;
      if (errors <= 10) begin
        $display("%0t ps %s: unknown at ports:%s", $time, where, unknown);
      end
    end
  endtask

  // Unit controls
  // These are read inside the top: starts, busy flags, clock gate enables and SRAM strobes.
  logic [3:0] abank_ce;
  logic [3:0] abank_we;
  logic [3:0] dbank_ce;
  logic [3:0] dbank_we;
  logic [1:0] ibank_ce;
  logic [1:0] ibank_we;

  for (genvar bank = 0; bank < 4; bank++) begin : g_four_banks
    assign abank_ce[bank] = dut.g_abank[bank].u_abank.ce;
    assign abank_we[bank] = dut.g_abank[bank].u_abank.we;
    assign dbank_ce[bank] = dut.g_dbank[bank].u_dbank.ce;
    assign dbank_we[bank] = dut.g_dbank[bank].u_dbank.we;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_two_banks
    assign ibank_ce[bank] = dut.g_ibank[bank].u_ibank.ce;
    assign ibank_we[bank] = dut.g_ibank[bank].u_ibank.we;
  end

  task automatic check_controls(string where);
    string unknown;
    unknown = "";
    if ($isunknown(dut.core_rst)) unknown = {unknown, " core_rst"};
    if ($isunknown(dut.apb_rst)) unknown = {unknown, " apb_rst"};
    if ($isunknown(dut.water_start)) unknown = {unknown, " water_start"};
    if ($isunknown(dut.refill_start)) unknown = {unknown, " refill_start"};
    if ($isunknown(dut.capture_start)) unknown = {unknown, " capture_start"};
    if ($isunknown(dut.image_start)) unknown = {unknown, " image_start"};
    if ($isunknown(dut.extract_start)) unknown = {unknown, " extract_start"};
    if ($isunknown(dut.out_start)) unknown = {unknown, " out_start"};
    if ($isunknown(dut.sequencer_busy)) unknown = {unknown, " sequencer_busy"};
    if ($isunknown(dut.capture_busy)) unknown = {unknown, " capture_busy"};
    if ($isunknown(dut.accumulate_busy)) unknown = {unknown, " accumulate_busy"};
    if ($isunknown(dut.extract_busy)) unknown = {unknown, " extract_busy"};
    if ($isunknown(dut.spline_busy)) unknown = {unknown, " spline_busy"};
    if ($isunknown(dut.out_busy)) unknown = {unknown, " out_busy"};
    if ($isunknown(dut.solver_enable)) unknown = {unknown, " solver_enable"};
    if ($isunknown(dut.capture_enable)) unknown = {unknown, " capture_enable"};
    if ($isunknown(dut.accumulate_enable)) unknown = {unknown, " accumulate_enable"};
    if ($isunknown(dut.lane_enable)) unknown = {unknown, " lane_enable"};
    if ($isunknown(dut.extract_enable)) unknown = {unknown, " extract_enable"};
    if ($isunknown(dut.spline_enable)) unknown = {unknown, " spline_enable"};
    if ($isunknown(dut.frame_start)) unknown = {unknown, " frame_start"};
    if ($isunknown(dut.phase)) unknown = {unknown, " phase"};
    if ($isunknown(dut.firing)) unknown = {unknown, " firing"};
    if ($isunknown(dut.req)) unknown = {unknown, " req"};
    if ($isunknown(dut.ack)) unknown = {unknown, " ack"};
    for (int bank = 0; bank < 4; bank++) begin
      if ($isunknown({abank_ce[bank], abank_we[bank]})) unknown = {unknown, $sformatf(" abank%0d ce/we", bank)};
      if ($isunknown({dbank_ce[bank], dbank_we[bank]})) unknown = {unknown, $sformatf(" dbank%0d ce/we", bank)};
    end
    for (int bank = 0; bank < 2; bank++) begin
      if ($isunknown({ibank_ce[bank], ibank_we[bank]})) unknown = {unknown, $sformatf(" ibank%0d ce/we", bank)};
    end
    if (unknown != "") begin
      errors++;
      if (errors <= 10) begin
        $display("%0t ps %s: unknown unit controls:%s", $time, where, unknown);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_ports("clk");
      check_controls("clk");
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      check_ports("pclk");
    end
  end

  // APB read of one register, checked for unknowns in every cycle of the access
  task automatic apb_read(input logic [11:0] address);
    int cycles;
    @(posedge pclk);
    psel <= 1'b1;
    pwrite <= 1'b0;
    paddr <= address;
    @(posedge pclk);
    penable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (pready !== 1'b1 && cycles < 64);
    if (pready !== 1'b1) begin
      errors++;
      $display("%0t ps read 0x%03h: no pready after %0d cycles (pready %b)", $time, address, cycles, pready);
    end
    else if ($isunknown({prdata, pslverr})) begin
      errors++;
      $display("%0t ps read 0x%03h: prdata %h pslverr %b", $time, address, prdata, pslverr);
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= x_data ? 1'bx : 1'b0;
    paddr <= x_data ? 'x : '0;
  endtask

  // Power-up, reset and idle
  logic [11:0] addresses[$];

  initial begin
    for (int offset = 'h000; offset <= 'h054; offset += 4) begin
      addresses.push_back(offset);
    end
    for (int offset = 'h080; offset <= 'h0C0; offset += 4) begin
      addresses.push_back(offset);
    end
    addresses.push_back('h0C4);
    addresses.push_back('hFFC);

    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    $display("%0t ps: resets released, %s idle data", $time, x_data ? "unknown" : "zero");

    repeat (IDLE_CYCLES) @(posedge clk);

    foreach (addresses[index]) begin
      apb_read(addresses[index]);
    end
    repeat (8) @(posedge pclk);

    if (errors == 0) begin
      $display("XCHECK PASS: LANES %0d, %0d registers read, %0d idle cycles", LANES, addresses.size(), IDLE_CYCLES);
    end
    else begin
      $error("XCHECK FAIL: %0d checks saw unknown values", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_PS);
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
