model/arith_model_pkg.sv
model/solver_model_pkg.sv
rtl/square_root.sv
rtl/reciprocal.sv
rtl/divider.sv
rtl/product_sum.sv
rtl/refraction_solver.sv
rtl/refill_sequencer.sv
tests/unit/solver_scene_pkg.sv
tests/unit/solver_tb.sv
