model/secded_model_pkg.sv
rtl/models/fakeram7_2048x39.sv
rtl/clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/sram_2048x39.sv
rtl/secded_encode.sv
rtl/secded_decode.sv
rtl/capture.sv
rtl/image_out.sv
tests/unit/stream_tb.sv
