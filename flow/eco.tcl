# ECO stage on the routed database: the last setup, hold and slew repairs, rerouted in place
source flow/corners.tcl
read_backend_stage $::env(ROUTE_DB) 1
set stage_dir $results/eco
file mkdir $stage_dir
file delete $stage_dir/summary.txt
set block [ord::get_db_block]

# Extracted timing of the routed design
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/routed.spef
}
slack_summary routed $stage_dir/summary.txt

# Cells as they stand, with their places and nets
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
  }
  return $states
}
remove_fillers
set before [cell_states]

# Repairs
# The margins are sign-off's own here, since the wires are final. The earlier stages kept some
# slack in hand for the wires to come.
global_route -start_incremental
# A slew margin, where one is set, covers the sign-off's own extraction, which can read a long net
# a picosecond slower than this one.
set design_margins {}
if {$::env(ECO_SLEW_MARGIN) > 0} {
  set design_margins [list -slew_margin $::env(ECO_SLEW_MARGIN)]
}
repair_design {*}$design_margins
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# A hold cell can be left driving a long wire that the smallest one is too weak for (an HB1 on
# 17.5 fF of a scan input gave 405 ps against the 320 ps limit). The delay cells stay usable here, so the fix can size them up, and hold is then
# repaired again for what the larger cells gave back.
repair_design {*}$design_margins
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)

# Legalizing
# Cells that the repairs left alone are locked, so that only new and resized cells move.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose cells changed, moved, came or went are taken out and routed again
set touched [dict create]
set after [cell_states]
set changed_cells 0
foreach states [list $after $before] other [list $before $after] side {new old} {
  dict for {name state} $states {
    if {[dict exists $other $name] && [dict get $other $name] eq $state} continue
    if {$side eq "new" || ![dict exists $after $name]} {
      incr changed_cells
    }
    foreach net_name [lindex $state 3] {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set touched $net_name $net
      }
    }
  }
}
puts "eco: [dict size $touched] nets touched by changes to $changed_cells cells"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# Route and fill
if {[dict size $touched] > 0} {
  detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]

hold_cell_summary eco $stage_dir/summary.txt
set channel [open $stage_dir/summary.txt a]
puts $channel "eco_nets_touched [dict size $touched]"
puts $channel "eco_cells_changed $changed_cells"
puts $channel "antenna_violations $antenna_nets"
close $channel
save_backend_stage $stage_dir/6_eco.odb

# Extracted timing after the ECO, for the record
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/eco.spef
}
slack_summary eco $stage_dir/summary.txt
