# Scan shift mode of tfm_engine. Times in ps and loads in fF, as in the ASAP7 libraries.

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan held on
# scan_en selects every flop's scan input and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram7 views exist at the typical corner only, so their delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Design rules
set_max_fanout 24 [current_design]

# Port groups
set core_inputs [get_ports {ascan_tdata[*] ascan_tvalid ascan_tlast ascan_tuser image_tready rst_n scan_in[*]}]
set core_outputs [get_ports {ascan_tready image_tdata[*] image_tvalid image_tlast image_tuser scan_out[*]}]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] presetn scan_apb_in}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq scan_apb_out}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk pclk scan_en}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $core_inputs $apb_inputs]
set_load 4.0 [concat $core_outputs $apb_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Core ports and chains
set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# APB ports and chain
set_input_delay {*}$apb_edge -max 2000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 2000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Clock-domain crossings
# The tester drives clk and pclk from separate pins and no chain crosses between them. The functional
# crossings land on synchronizers or held data as in the functional mode, so each direction is
# bounded to 2 ns and has no hold relation.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
