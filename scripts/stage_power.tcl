# Power of a stage's layout at TT on a workload's activity, with placement parasitics
# The activity file is a sign-off power run's, made on this same netlist, so every pin name
# matches. Each instance's power goes to a table of the sign-off's form for the breakdown script.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(STAGE_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

namespace eval ::so {}
source $::env(ACTIVITY)

# Every instance's power, and the pins that the workload left unannotated
set pins 0
set unannotated 0
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unannotated
    }
  }
}
close $table
report_power -digits 4
puts [format "stage power: %d of %d pins without the workload's activity (%.2f%%)" $unannotated $pins \
  [expr {100.0 * $unannotated / max($pins, 1)}]]
