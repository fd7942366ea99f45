# Functional mode of tfm_engine. Times in ps and loads in fF, as in the ASAP7 libraries.

# Clocks
# The core clock is 889 ps in the block and the compact derivative; the speed grade sets
# CLOCK_PERIOD_PS to 800 (make CONFIG=fast, and its sign-off configuration's modes).
set clk_period [expr {[info exists ::env(CLOCK_PERIOD_PS)] ? $::env(CLOCK_PERIOD_PS) : 889}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan held off
# Every clock gate and scan flop sees scan_en, so shift paths are timed in the shift mode alone.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram7 views exist at the typical corner only, so their delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Design rules
set_max_fanout 24 [current_design]

# Port groups
set ascan_inputs [get_ports {ascan_tdata[*] ascan_tvalid ascan_tlast ascan_tuser}]
set ascan_outputs [get_ports ascan_tready]
set image_inputs [get_ports image_tready]
set image_outputs [get_ports {image_tdata[*] image_tvalid image_tlast image_tuser}]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_apb_in}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq scan_apb_out}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ascan_inputs
set_load 2.0 $ascan_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $image_inputs
set_load 10.0 $image_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
  [get_ports {clk pclk rst_n presetn scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $apb_inputs
set_load 4.0 [get_ports scan_out[*]]
set_load 4.0 $apb_outputs

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# A-scan stream, west edge
set_input_delay {*}$core_edge -max 320 $ascan_inputs
set_input_delay {*}$core_edge -min 0 $ascan_inputs
set_output_delay {*}$core_edge -max 320 $ascan_outputs
set_output_delay {*}$core_edge -min 0 $ascan_outputs

# Image stream, east edge
set_input_delay {*}$core_edge -max 445 $image_inputs
set_input_delay {*}$core_edge -min 0 $image_inputs
set_output_delay {*}$core_edge -max 445 $image_outputs
set_output_delay {*}$core_edge -min 0 $image_outputs

# APB, interrupt and APB scan chain, north edge
set_input_delay {*}$apb_edge -max 2000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 2000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Resets
# The SoC asserts both resets asynchronously and each reaches only its own synchronizer, so the
# pins are timed from the clock edge and bounded to 2 ns instead of taking a share of the cycle.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$apb_edge 0 [get_ports presetn]
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# Core scan chains
# scan_in and scan_out carry shift data only, which the shift mode times at 10 ns. Here they are
# bounded to 2 ns so that the first and last flop of each chain stay near their pins.
set_input_delay {*}$core_edge 0 [get_ports scan_in[*]]
set_output_delay {*}$core_edge 0 [get_ports scan_out[*]]
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in[*]]
set_max_delay 2000 -ignore_clock_latency -to [get_ports scan_out[*]]

# Clock-domain crossings
# clk and pclk are asynchronous. Every crossing lands on a two-flop synchronizer or on data that is
# held stable while its synchronized qualifier is asserted, so each direction is bounded to 2 ns of
# wire and logic and has no hold relation.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# APB request payload
# The bridge loads the payload on the pclk edge that raises req, and the register file samples it
# on the clk edge two periods after the first one that can take req (1,600 ps at 800 ps). Bounded
# to 1,000 ps, the payload has settled by then even where req arrives at once, which leaves 600 ps
# for the capture's setup and the clock arrivals of the synchronizer and the payload registers.
set_max_delay 1000 -ignore_clock_latency -to [get_clocks clk] \
  -from [get_cells {u_apb_bridge.req_write* u_apb_bridge.req_addr* u_apb_bridge.req_wdata*}]
