rtl/tfm_pkg.sv
rtl/apb_bridge.sv
rtl/capture.sv
rtl/clock_gate.sv
rtl/corner_fetch.sv
rtl/divider.sv
rtl/frame_control.sv
rtl/image_accumulate.sv
rtl/image_out.sv
rtl/lane.sv
rtl/product_sum.sv
rtl/reciprocal.sv
rtl/refill_sequencer.sv
rtl/refraction_solver.sv
rtl/reset_sync.sv
rtl/secded_decode.sv
rtl/secded_encode.sv
rtl/spline_fit.sv
rtl/spline_mac.sv
rtl/square_root.sv
rtl/sram_2048x39.sv
rtl/sram_256x256.sv
rtl/sram_64x256.sv
rtl/surface_extract.sv
rtl/surface_refine.sv
rtl/sync_2ff.sv
rtl/tfm_engine.sv
rtl/tfm_regs.sv
rtl/models/fakeram7_2048x39.sv
rtl/models/fakeram7_256x256.sv
rtl/models/fakeram7_64x256.sv
tb/models/ICGx1_ASAP7_75t_R.sv
model/arith_model_pkg.sv
model/secded_model_pkg.sv
model/imaging_model_pkg.sv
model/surface_model_pkg.sv
model/solver_model_pkg.sv
model/tfm_model_pkg.sv
tb/tfm_scene_pkg.sv
tests/reset/core_reset_tb.sv
