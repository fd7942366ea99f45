// Register offsets and frame phase codes
package tfm_pkg;

  // Register byte offsets
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] REG_ELEM_X0      = 12'h014;
  localparam logic [11:0] REG_ELEM_PITCH   = 12'h018;
  localparam logic [11:0] REG_PROBE_Z      = 12'h01C;
  localparam logic [11:0] REG_SLOW_WATER   = 12'h020;
  localparam logic [11:0] REG_SLOW_PART    = 12'h024;
  localparam logic [11:0] REG_SURF_GATE    = 12'h028;
  localparam logic [11:0] REG_FLAW_GATE    = 12'h02C;
  localparam logic [11:0] REG_SURF_WINDOW  = 12'h030;
  localparam logic [11:0] REG_D_MIN        = 12'h034;
  localparam logic [11:0] REG_ECC_INJECT   = 12'h038;
  localparam logic [11:0] REG_ECC_SINGLE   = 12'h03C;
  localparam logic [11:0] REG_ECC_DOUBLE   = 12'h040;
  localparam logic [11:0] REG_FRAME_COUNT  = 12'h044;
  localparam logic [11:0] REG_FRAME_CYCLES = 12'h048;
  localparam logic [11:0] REG_TURNAROUND   = 12'h04C;
  localparam logic [11:0] REG_STREAM_ERRS = 12'h050;
  localparam logic [11:0] REG_STREAM_CAUSE = 12'h054;
  localparam logic [11:0] REG_KNOT_0       = 12'h080;

  localparam logic [23:0] ID_BLOCK = 24'h54464D;

  // Reset values
  localparam logic [15:0] RESET_ELEM_X0     = 16'h0180;
  localparam logic [15:0] RESET_ELEM_PITCH  = 16'h0400;
  localparam logic [15:0] RESET_PROBE_Z     = 16'hF600;
  localparam logic [15:0] RESET_SLOW_WATER  = 16'h2000;
  localparam logic [15:0] RESET_SLOW_PART   = 16'h0800;
  localparam logic [15:0] RESET_D_MIN       = 16'h0200;
  localparam logic [8:0]  RESET_GATE_START  = 9'd0;
  localparam logic [8:0]  RESET_GATE_END    = 9'd511;
  localparam logic [5:0]  RESET_ROW_MIN     = 6'd0;
  localparam logic [5:0]  RESET_ROW_MAX     = 6'd63;
  localparam logic [2:0]  RESET_TRACK_WIN   = 3'd3;

  // Frame phases
  localparam logic [2:0] PHASE_IDLE    = 3'd0;
  localparam logic [2:0] PHASE_WATER   = 3'd1;
  localparam logic [2:0] PHASE_SURFACE = 3'd2;
  localparam logic [2:0] PHASE_EXTRACT = 3'd3;
  localparam logic [2:0] PHASE_REFILL  = 3'd4;
  localparam logic [2:0] PHASE_FLAW    = 3'd5;
  localparam logic [2:0] PHASE_OUT     = 3'd6;

endpackage
