# Waccamaw-TFM speed grade limits, from the specification: the function, modes, ports and
# budgets of the block (release 1.2) with the core clock at 1.25 GHz (800 ps) in the block's outline
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 2.0
max_fanout = 24

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "ascan_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "image_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 5.0
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram7_64x256 = 3.0

[[goal]]
figure = "bench_frame_cycles"
max = 1800000

[[goal]]
figure = "bench_turnaround_cycles"
max = 28000

# The block's outline, frozen at its RTL freeze: die 270.432 x 298.080 um
# (core 266.112 x 293.760 um), so the SoC floorplan takes the speed grade unchanged
[[goal]]
figure = "die_area_um2"
min = 80600
max = 80620

# Power on the sustained workload, with the macro powers above added: the block's
# 78 mW at 1.125 GHz held to the same energy per cycle (69.3 pJ) at 1.25 GHz
[[goal]]
figure = "power_mw"
max = 86.6

# Core clock tree: insertion delay (mean arrival at the registers) at most 350 ps and skew at
# most 80 ps, in every mode and corner
[[goal]]
figure = "clock_latency_ns"
max = 0.350

[[goal]]
figure = "clock_skew_ns"
max = 0.080
