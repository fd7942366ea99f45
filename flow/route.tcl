# Routing stage: global route, repair on its wires, antennas, detailed route and fill
source flow/corners.tcl
source scripts/clock_report.tcl
read_backend_stage $::env(CTS_DB) 1
set stage_dir $results/route
file mkdir $stage_dir
file delete $stage_dir/summary.txt

# Global route
# The stage stops here when the route overflows, before hours go into detailed routing.
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
slack_summary global_route $stage_dir/summary.txt

# Repair on global routes
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
estimate_parasitics -global_routing
slack_summary global_repair $stage_dir/summary.txt

# Antennas
# The kit's LEF has no antenna rules, so the check is expected to find nothing. It still runs, and
# any finding is repaired before detailed routing.
set antenna_nets [check_antennas -report_file $stage_dir/antenna_global.rpt]
puts "route: $antenna_nets antenna violations on global routes"
if {$antenna_nets > 0} {
  repair_antennas -ratio_margin 10
  check_placement
}

# Detailed route
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
set channel [open $stage_dir/drc.rpt]
set drc_text [read $channel]
close $channel
set router_violations [regexp -all -line {^\s*violation type} $drc_text]
if {$router_violations == 0 && [string trim $drc_text] ne ""} {
  error "route: drc.rpt has text but no violation could be read from it"
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

hold_cell_summary route $stage_dir/summary.txt
set channel [open $stage_dir/summary.txt a]
puts $channel "antenna_violations $antenna_nets"
puts $channel "router_violations $router_violations"
close $channel
save_backend_stage $stage_dir/5_route.odb

# Timing on the routed wires, for the record only
estimate_parasitics -global_routing
clock_report clk slow $stage_dir/clock_tree.txt
slack_summary route $stage_dir/summary.txt
