// APB slave in the pclk domain. Each access is handed to tfm_regs in the clk domain by a
// four-phase request and acknowledge, with address and write data held while the request is high
// and read data held by the core while the acknowledge is high. While the core is seen in reset,
// an access ends at once with PSLVERR and read data 0, whatever the acknowledge shows.
module apb_bridge (
  input  logic        pclk,
  input  logic        rst,
  input  logic        core_in_reset,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,

  input  logic        irq_level,
  output logic        irq
);

  logic ack_sync;
  logic irq_sync;
  logic access;

  sync_2ff u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff u_irq_sync (
    .clk (pclk),
    .d   (irq_level),
    .q   (irq_sync)
  );

  // Access phase not yet answered
  assign access = psel & penable & ~pready;

  // Handshake and response
  always_ff @(posedge pclk) begin
    if (rst) begin
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end
    else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      if (core_in_reset) begin
        req <= 1'b0;
        if (access) begin
          pready <= 1'b1;
          pslverr <= 1'b1;
          prdata <= '0;
        end
      end
      else if (req) begin
        if (ack_sync) begin
          req <= 1'b0;
          pready <= 1'b1;
          prdata <= ack_rdata;
        end
      end
      else if (access && !ack_sync) begin
        req <= 1'b1;
      end
    end
  end

  // Request payload, held while req is high
  always_ff @(posedge pclk) begin
    if (access && !req && !ack_sync && !core_in_reset) begin
      req_write <= pwrite;
      req_addr <= {paddr[11:2], 2'b00};
      req_wdata <= pwdata;
    end
  end

  // Interrupt, 0 during the APB reset
  always_ff @(posedge pclk) begin
    if (rst) begin
      irq <= 1'b0;
    end
    else begin
      irq <= irq_sync;
    end
  end

endmodule
