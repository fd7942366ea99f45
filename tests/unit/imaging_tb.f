model/secded_model_pkg.sv
model/imaging_model_pkg.sv
rtl/models/fakeram7_64x256.sv
rtl/models/fakeram7_2048x39.sv
rtl/models/fakeram7_256x256.sv
rtl/clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/sram_64x256.sv
rtl/sram_2048x39.sv
rtl/sram_256x256.sv
rtl/secded_decode.sv
rtl/corner_fetch.sv
rtl/lane.sv
rtl/image_accumulate.sv
tests/unit/imaging_harness.sv
tests/unit/imaging_tb.sv
