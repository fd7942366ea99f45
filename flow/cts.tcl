# Clock tree stage: tree, SRAM clock taps, setup and hold repair
source flow/corners.tcl
source scripts/clock_report.tcl
read_backend_stage $::env(PLACED_DB) 0
set stage_dir $results/cts
file mkdir $stage_dir
file delete $stage_dir/summary.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
slack_summary placed $stage_dir/summary.txt

# SRAM clock gates off the tree
# The tree builder would put the ten SRAMs and their gates on a tree of their own, clocked well
# before the registers, so each SRAM's clock gate is taken off here and hung on the register tree
# afterwards. The gate stands beside its macro and drives the macro's clock pin alone.
set sram_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]/clk is not driven by a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  set net [$gate_clock getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    error "[$gate getName]/CLK is not on the core clock"
  }
  lappend sram_clocks $pin
  dict set sram_gates [$inst getName] $gate
  $gate_clock disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock gates taken off the tree"

# Tree
# The clock gates may be resized while the tree is built. Left at x1, the solver's gate alone,
# with 15,000 registers behind it, set the insertion delay above 350 ps.
set_cts_config -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
unset_dont_use $::env(CTS_GATE_CELLS)
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
set_dont_use $::env(CTS_GATE_CELLS)

# SRAM clock taps
# Each SRAM clock gate gets a buffer of its own, fed from a nearby net of the ungated register tree
# whose arrival puts the SRAM pin SRAM_CLOCK_ADVANCE ahead of the registers' mean. The early clock
# adds hold margin on the SRAM inputs, which the typical-only views ask 50 ps of at every corner,
# and gives the read paths time. The buffer stands at the tap and keeps the gate's load off the
# tree. The gate is sized up first, so that the macro pin's edge stays sharp.
proc ungated_tree_nets {root} {
  set found [list $root]
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend next $out
          lappend found $out
        }
      }
    }
    set nets $next
  }
  return $found
}

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set target [expr {[register_mean_latency clk slow] - $::env(SRAM_CLOCK_ADVANCE)}]
set tap_pins {}
foreach net [ungated_tree_nets [$block findNet clk]] {
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend tap_pins [list $net $iterm $x $y]
  }
}
puts [format "cts: SRAM clock target %.1f ps, %d pins on the ungated tree" $target [llength $tap_pins]]

dict for {inst_name gate} $sram_gates {
  replace_cell [get_cells [$gate getName]] $::env(SRAM_GATE_CELL)
}

set reach [expr {$::env(SRAM_TAP_REACH) * $dbu}]
set candidates [dict create]
foreach pin $sram_clocks {
  set inst [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y

  # Nearest pin of each net within reach
  set nearest [dict create]
  foreach entry $tap_pins {
    lassign $entry net iterm x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $reach} continue
    if {![dict exists $nearest $net] || $distance < [lindex [dict get $nearest $net] 1]} {
      dict set nearest $net [list $iterm $distance $x $y]
    }
  }
  if {[dict size $nearest] == 0} {
    error "no net of the ungated tree lies within $::env(SRAM_TAP_REACH) um of [$inst getName]/clk"
  }

  # Arrival at the SRAM through each, from the tap's own arrival and the wire to the pin
  set options {}
  dict for {net entry} $nearest {
    lassign $entry iterm distance x y
    set latency [sink_latency clk slow [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {$latency eq ""} continue
    set length [expr {double($distance) / $dbu}]
    set estimate [expr {[lindex $latency 0] + $::env(SRAM_BUFFER_DELAY) + $::env(SRAM_GATE_DELAY) \
      + $::env(SRAM_WIRE_DELAY) * $length + $::env(SRAM_WIRE_RC) * $length * $length}]
    lappend options [list $net $estimate $length [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  dict set candidates [$inst getName] $options
}

proc best_tap {options bias target} {
  set best ""
  foreach option $options {
    set miss [expr {abs([lindex $option 1] + $bias - $target)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $option
      set best_miss $miss
    }
  }
  return $best
}

# First choice by the estimates
set buffers [dict create]
set chosen [dict create]
foreach pin $sram_clocks {
  set inst_name [[$pin getInst] getName]
  lassign [best_tap [dict get $candidates $inst_name] 0 $target] net estimate length x y
  set gate [dict get $sram_gates $inst_name]
  set gate_clock [$gate findITerm CLK]
  $gate_clock connect $net
  regsub -all {[^A-Za-z0-9]+} $inst_name _ name
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins [$gate getName]/CLK] \
    -location [list $x $y] -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  foreach iterm [[$gate_clock getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      dict set buffers $inst_name [$iterm getInst]
    }
  }
  dict set chosen $inst_name [list $net $estimate $x $y]
}
proc move_tap {buffer net x y} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
}

# Each round measures every SRAM clock, keeps the best tap seen so far and moves the ones outside
# the tolerance, with the estimates shifted by what the last measurement showed.
set best_seen [dict create]
for {set round 0} {$round <= $::env(SRAM_TAP_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {inst_name choice} $chosen {
    lassign $choice net estimate x y
    set latency [lindex [sink_latency clk slow [get_pins $inst_name/clk]] 0]
    if {![dict exists $best_seen $inst_name]
        || abs($latency - $target) < abs([lindex [dict get $best_seen $inst_name] 0] - $target)} {
      dict set best_seen $inst_name [list $latency $net $estimate $x $y]
    }
    if {$round == $::env(SRAM_TAP_ROUNDS) || abs($latency - $target) <= $::env(SRAM_TAP_TOLERANCE)} continue
    set bias [expr {$latency - $estimate}]
    lassign [best_tap [dict get $candidates $inst_name] $bias $target] new_net new_estimate length x y
    if {$new_net eq $net} continue
    move_tap [dict get $buffers $inst_name] $new_net $x $y
    dict set chosen $inst_name [list $new_net $new_estimate $x $y]
    puts [format "cts: %s/clk at %.1f ps, moved to %s" $inst_name $latency [$new_net getName]]
    incr moved
  }
  if {$moved == 0} break
}

# Back to the best tap measured
dict for {inst_name seen} $best_seen {
  lassign $seen latency net estimate x y
  if {$net ne [lindex [dict get $chosen $inst_name] 0]} {
    move_tap [dict get $buffers $inst_name] $net $x $y
  }
  puts [format "cts: %s/clk fed from %s, measured %.1f ps" $inst_name [$net getName] $latency]
}
detailed_placement

# Timing behind the tree
estimate_parasitics -placement
clock_report clk slow $stage_dir/clock_tree.txt
slack_summary tree $stage_dir/summary.txt

# Setup repair at SS
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
detailed_placement
estimate_parasitics -placement
slack_summary setup_repair $stage_dir/summary.txt

# Hold repair at FF
# The kit's delay cells are freed for hold repair alone, here and in the later stages, so that
# one or two of them serve each SRAM input instead of a string of small buffers.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
optimize_mirroring
check_placement -verbose

hold_cell_summary cts $stage_dir/summary.txt

estimate_parasitics -placement
clock_report clk slow $stage_dir/clock_tree.txt
slack_summary cts $stage_dir/summary.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/rules.rpt
save_backend_stage $stage_dir/4_cts.odb
