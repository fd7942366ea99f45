# Port buffers
# Every switching port gets its own buffer, the scan ports too, so this waits for the chains.
# scan_en stays under case analysis and keeps the tree that the stitcher built.
buffer_ports

# Repair and detailed placement
estimate_parasitics -placement
repair_design
detailed_placement

# Legalizing stretches some repaired nets past the slew limit again, so they get a second pass.
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair on placement parasitics
# The solver outgrows the east column, and the placer moves whole pipelines of it into the west
# band and the channels, where their inputs and outputs cross the die.
report_wns
report_tns
report_checks -path_delay max -group_path_count 12 -format end
if {[info exists ::env(ENDPOINT_SLACK)]} {
  source flow/endpoint_slack.tcl
  file mkdir $::env(REPORT_DIR)
  write_endpoint_slack $::env(REPORT_DIR)/endpoints_before_repair.tsv $::env(ENDPOINT_SLACK)
}
repair_timing -setup -setup_margin 0 -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# Stage gate: every endpoint constrained, both supplies whole
with_output_to_variable unchecked {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $unchecked] ne ""} {
  puts $unchecked
  error "timing setup is incomplete"
}
check_supplies
