// Reset synchronizers of both domains, with each domain's reset state passed to the other
module reset_sync (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  output logic core_rst,
  output logic apb_rst,
  output logic core_in_reset_apb,
  output logic apb_in_reset_core
);

  logic core_run;
  logic apb_run;
  logic core_run_apb;
  logic apb_run_core;

  // Own domains
  sync_2ff u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_run)
  );

  sync_2ff u_apb_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_run)
  );

  assign core_rst = ~core_run;
  assign apb_rst = ~apb_run;

  // Across domains
  sync_2ff u_core_to_apb (
    .clk (pclk),
    .d   (core_run),
    .q   (core_run_apb)
  );

  sync_2ff u_apb_to_core (
    .clk (clk),
    .d   (apb_run),
    .q   (apb_run_core)
  );

  assign core_in_reset_apb = ~core_run_apb;
  assign apb_in_reset_core = ~apb_run_core;

endmodule
