model/arith_model_pkg.sv
model/solver_model_pkg.sv
tests/unit/solver_scene_pkg.sv
tests/unit/solver_model_tb.sv
