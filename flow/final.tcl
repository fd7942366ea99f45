# Final stage: hand-off database, DEF, netlist, constraints and parasitics of each corner
source flow/corners.tcl
source scripts/clock_report.tcl
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# Scan shift mode, timed in a session of its own on the final database
if {[info exists ::env(FINAL_MODE)] && $::env(FINAL_MODE) eq "shift"} {
  read_db $final_dir/$top.odb
  set ::clock_tree_built 1
  read_sdc $::env(SHIFT_SDC_FILE)
  source $platform_dir/setRC.tcl
  foreach corner {slow fast} {
    read_spef -corner $corner $final_dir/${top}_$corner.spef
  }
  slack_summary shift $final_dir/summary.txt
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $final_dir/shift_hold.rpt
  report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $final_dir/shift_setup.rpt
  exit
}

read_backend_stage $::env(ECO_DB) 1
file delete $final_dir/summary.txt

# The DEF is written ahead of extraction, which drops the router's patches from the database
write_def $final_dir/$top.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final_dir/$top.v
write_sdc -no_timestamp $final_dir/$top.sdc

# Parasitics
# The kit has one set of extraction rules, so both corners' files hold the same extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $final_dir/${top}_$corner.spef
  read_spef -corner $corner $final_dir/${top}_$corner.spef
}

# Sign-off style reports
slack_summary final $final_dir/summary.txt
hold_cell_summary final $final_dir/summary.txt
clock_report clk slow $final_dir/clock_tree.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $final_dir/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $final_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final_dir/rules.rpt
report_design_area

write_db $final_dir/$top.odb
