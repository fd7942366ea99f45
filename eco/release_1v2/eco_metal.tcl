# Metal-only change on release 1.1's final database: the patch's spares are connected and only
# the nets whose pins changed are routed again. No cell is added, moved or resized.
source flow/corners.tcl
read_backend_stage $::env(BASE_DB) 1
set stage_dir [file dirname $::env(ECO_DB)]
file mkdir $stage_dir
file delete $stage_dir/summary.txt
set block [ord::get_db_block]
source $::env(ECO_EDITS)

# Cells and fill as they stand, to prove afterwards that none changed
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set before [cell_places]

# Connections
# A spare and its tie net are dont_touch from placement on, so each used spare is released first.
global_route -start_incremental
set touched [dict create]
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}
proc eco_pin {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  return $iterm
}
proc eco_reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}
set used_spares [dict create]
foreach connection $eco_connections {
  lassign $connection inst_name pin_name net_name
  set iterm [eco_pin $inst_name $pin_name]
  [$iterm getInst] setDoNotTouch 0
  dict set used_spares $inst_name 1
  eco_reconnect $iterm [eco_net $net_name]
}
foreach move $eco_moves {
  lassign $move inst_name pin_name net_name old_name
  set iterm [eco_pin $inst_name $pin_name]
  if {[[$iterm getNet] getName] ne $old_name} {
    error "eco: $inst_name/$pin_name is on [[$iterm getNet] getName], not $old_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: $net_name, which should drive $inst_name/$pin_name, was not made"
  }
  eco_reconnect $iterm $net
}
puts "eco: [dict size $used_spares] spares connected, [llength $eco_moves] pins moved, [dict size $touched] nets touched"

# Every changed net is routed again from scratch
set rerouted {}
dict for {name _} $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend rerouted $name
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
set channel [open $stage_dir/drc.rpt]
set drc_text [read $channel]
close $channel
set router_violations [regexp -all -line {^\s*violation type} $drc_text]
if {$router_violations == 0 && [string trim $drc_text] ne ""} {
  error "eco: drc.rpt has text but no violation could be read from it"
}
global_connect
check_placement -verbose

# Base layers: every cell with its master, place and orientation, fill included
set after [cell_places]
set changed {}
foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
  if {![dict exists $before $name] || ![dict exists $after $name]
      || [dict get $before $name] ne [dict get $after $name]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  error "eco: [llength $changed] cells added, moved or changed, first [lindex $changed 0]"
}

set channel [open $stage_dir/summary.txt a]
puts $channel "eco_spares_used [dict size $used_spares]"
puts $channel "eco_pins_moved [llength $eco_moves]"
puts $channel "eco_nets_rerouted [llength $rerouted]"
puts $channel "antenna_violations $antenna_nets"
puts $channel "router_violations $router_violations"
close $channel
foreach chain $eco_scan_chains {
  lassign $chain key length
  puts "scan chain $key: $length flops"
}
set channel [open $stage_dir/rerouted_nets.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel
save_backend_stage $::env(ECO_DB)

# Timing of the new paths on extracted wires, for the record
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/eco.spef
}
slack_summary eco $stage_dir/summary.txt
set patch_pins {}
foreach name [dict keys $used_spares] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend patch_pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
}
set channel [open $stage_dir/new_paths.rpt w]
foreach {scene kind} {slow max fast min} {
  set paths [find_timing_paths -through $patch_pins -path_delay $kind -scenes $scene -group_path_count 1000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  foreach path $paths {
    set slack [expr {1e12 * [$path slack]}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $channel [format "%s %s: %d paths through the patch, worst slack %.1f ps" $scene $kind [llength $paths] $worst]
  set summary [open $stage_dir/summary.txt a]
  puts $summary [format "eco_new_paths_%s_%s_ps %.1f" $scene $kind $worst]
  close $summary
}
close $channel
report_checks -through $patch_pins -path_delay max -scenes slow -group_path_count 5 -digits 1 >> $stage_dir/new_paths.rpt
report_checks -through $patch_pins -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $stage_dir/new_paths.rpt
