model/arith_model_pkg.sv
rtl/divider.sv
rtl/reciprocal.sv
rtl/square_root.sv
tests/unit/arith_tb.sv
