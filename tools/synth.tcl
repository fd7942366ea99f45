# Synthesis of the block with gatesyn at the slow corner
set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# Standard cells come first because the first library sets the time unit, so the macros go last.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Registers as written
# Registers keep their names and polarity, so the equivalence check and the scan swap find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_slang -top $top -G LANES=$::env(LANES) -G REVISION=$::env(REVISION) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The stages guide the equivalence checker and leave the netlist as it is.
synthesize -effort medium -stages $out_dir/stages

# Results
report_results
report_cell_usage
write_netlist $out_dir/$top.v
write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/cell_counts.txt
