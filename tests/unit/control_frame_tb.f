rtl/tfm_pkg.sv
rtl/frame_control.sv
tests/unit/control_frame_tb.sv
