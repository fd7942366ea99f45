rtl/tfm_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/apb_bridge.sv
rtl/tfm_regs.sv
tests/unit/control_tb.sv
