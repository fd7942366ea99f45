# Placed timing at the slow corner, design rules and congestion
source flow/setup.tcl
read_stage 3_place
set reports $::env(REPORT_DIR)

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/placed_timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_rules.rpt

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set summary [open $reports/placed_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [expr {min(0, $wns)}]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui $tns]]
puts $summary [format "worst_slack_ps %.1f" [sta::time_sta_ui $wns]]
puts $summary [format "hold_worst_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
report_tns
report_wns
report_design_area
if {[info exists ::env(ENDPOINT_SLACK)]} {
  source flow/endpoint_slack.tcl
  write_endpoint_slack $reports/endpoints_placed.tsv $::env(ENDPOINT_SLACK)
}

# Congestion from a global route of the placed cells
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $reports/congestion.rpt -verbose

# Tool-specific reports
foreach hook $::env(REPORT_HOOKS) {
  source $hook
}
