model/surface_model_pkg.sv
rtl/models/fakeram7_256x256.sv
rtl/clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/sram_256x256.sv
rtl/surface_refine.sv
rtl/surface_extract.sv
rtl/spline_mac.sv
rtl/spline_fit.sv
tests/unit/surface_tb.sv
