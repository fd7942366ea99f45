// Scan shift through every chain of the stitched netlist
`timescale 1ps/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int SHIFT_PS = 10_000;
  localparam int MARGIN = 64;

  function automatic int longest();
    int length;
    length = APB_LENGTH;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > length) begin
        length = CHAIN_LENGTH[chain];
      end
    end
    return length;
  endfunction

  localparam int SHIFTS = longest() + MARGIN;

  // Shift clocks
  // Both domains shift at 100 MHz on the same edges, as in the shift mode constraints.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    forever begin
      #(SHIFT_PS / 2);
      clk = 1'b1;
      pclk = 1'b1;
      #(SHIFT_PS / 2);
      clk = 1'b0;
      pclk = 1'b0;
    end
  end

  logic [15:0] scan_in = '0;
  logic        scan_apb_in = 1'b0;
  logic [15:0] scan_out;
  logic        scan_apb_out;

  logic        ascan_tready;
  logic [31:0] image_tdata;
  logic        image_tvalid;
  logic        image_tlast;
  logic        image_tuser;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  tfm_engine dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (1'b1),
    .presetn      (1'b1),
    .ascan_tdata  (64'd0),
    .ascan_tvalid (1'b0),
    .ascan_tlast  (1'b0),
    .ascan_tuser  (1'b0),
    .ascan_tready (ascan_tready),
    .image_tdata  (image_tdata),
    .image_tvalid (image_tvalid),
    .image_tlast  (image_tlast),
    .image_tuser  (image_tuser),
    .image_tready (1'b1),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .paddr        (12'd0),
    .pwdata       (32'd0),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_apb_in  (scan_apb_in),
    .scan_apb_out (scan_apb_out)
  );

  // Patterns
  // Bit k of a pattern enters before rising edge k, so after edge m a chain of length L shows
  // bit m - L + 1 at its output, inverted once for each flop and inverter on the way.
  bit pattern [CHAINS + 1][SHIFTS + 1];
  int mismatches [CHAINS + 1];
  int seed = 1;

  function automatic string chain_name(int chain);
    return chain < CHAINS ? $sformatf("scan_out[%0d]", chain) : "scan_apb_out";
  endfunction

  task automatic compare(int chain, int edge_count, logic seen);
    int length;
    logic expected;
    length = chain < CHAINS ? CHAIN_LENGTH[chain] : APB_LENGTH;
    if (edge_count < length) begin
      return;
    end
    expected = pattern[chain][edge_count - length + 1] ^ (chain < CHAINS ? CHAIN_INVERTS[chain] : APB_INVERTS);
    if (seen !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 3) begin
        $display("%s after edge %0d: %b, expected %b (bit %0d of %0d flops)", chain_name(chain), edge_count,
                 seen, expected, edge_count - length + 1, length);
      end
    end
  endtask

  initial begin
    int failed;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain <= CHAINS; chain++) begin
      for (int bit_index = 0; bit_index <= SHIFTS; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1);
      end
    end
    $display("shifting %0d bits, chains of %0d to %0d flops, apb chain %0d", SHIFTS,
             CHAIN_LENGTH.min()[0], CHAIN_LENGTH.max()[0], APB_LENGTH);

    // Shift and compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][1];
    end
    scan_apb_in = pattern[CHAINS][1];
    for (int edge_count = 1; edge_count <= SHIFTS; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        compare(chain, edge_count, scan_out[chain]);
      end
      compare(CHAINS, edge_count, scan_apb_out);
      if (edge_count < SHIFTS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern[chain][edge_count + 1];
        end
        scan_apb_in = pattern[CHAINS][edge_count + 1];
      end
    end

    failed = 0;
    for (int chain = 0; chain <= CHAINS; chain++) begin
      if (mismatches[chain] > 0) begin
        failed++;
        $display("%s: %0d mismatches", chain_name(chain), mismatches[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains shifted %0d bits", CHAINS + 1, SHIFTS);
    end
    else begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS + 1);
    end
    $finish;
  end

endmodule
