# Repair and detailed placement
estimate_parasitics -placement
repair_design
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
