# Hand-off views of the final block, one kind of view a session
set view $::env(VIEW)
set top $::env(TOP)
set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set log_dir $views_dir/logs
file mkdir $views_dir $log_dir

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# LEF abstract and the west-edge pin order
if {$view eq "abstract"} {
  read_db $::env(FINAL_DB)
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set west [[$block getDieArea] xMin]
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] != $west} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set width [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
        lappend pins [list $centre [$bterm getName] [[$box getTechLayer] getName] $width]
      }
    }
  }
  set channel [open $views_dir/${top}_west_pins.txt w]
  puts $channel "# West-edge pins of $top in the final layout, south to north, written by flow/views.tcl"
  puts $channel "# pin layer y_um width_um (every pin starts at x = 0)"
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin centre name layer width
    puts $channel [format "%s %s %.3f %.3f" $name $layer $centre $width]
  }
  close $channel
  exit
}

# Constraints of one mode, or the functional ones for a timing model
switch -- $view {
  slow - fast - func { set sdc_file $::env(SDC_FILE) }
  shift { set sdc_file $::env(SHIFT_SDC_FILE) }
  default { error "no view $view" }
}
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel

# Timing model of one corner
# With several corners loaded, every model would get the slow clock-to-output, so each corner is
# written in a session of its own.
if {$view in {slow fast}} {
  set libs [expr {$view eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
  foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(FINAL_DB)
  set spef $final_dir/${top}_$view.spef
  read_spef $spef

  # A driving cell on the clock port would be counted into every arc of the model, which makes the
  # top level read the block's hold too well, so the model's constraints have none.
  set kept {}
  foreach line [split [string map [list "\\\n" " "] $sdc_text] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      lappend kept $line
    }
  }
  set model_sdc $log_dir/model_$view.sdc
  set channel [open $model_sdc w]
  puts $channel [join $kept "\n"]
  close $channel

  # The SDC asks for clock arrivals, after which a load it sets is timed only once the SPEF is read again
  set ::clock_tree_built 1
  read_sdc $model_sdc
  read_spef $spef
  write_timing_model -library_name ${top}_$view $views_dir/${top}_$view.lib
  exit
}

# Constraints of one mode for the hand-off
# The committed SDC takes its port budgets from the mean clock arrival of the layout, which a
# helper of the sign-off machine finds, and the helper propagates the clocks. The hand-off copy
# propagates them itself and names the register that the helper chose, with both corners loaded
# so that one register suits both.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(FINAL_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/${top}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file

set text $sdc_text
foreach clock [lsort -unique [regexp -all -inline {\[at_mean_arrival \w+\]} $sdc_text]] {
  regexp {\[at_mean_arrival (\w+)\]} $clock -> name
  set reference [get_full_name [lindex [at_mean_arrival $name] end]]
  set text [string map [list $clock "\[list -clock $name -reference_pin \[get_pins {$reference}\]\]"] $text]
}
regsub -all -line {^\s*source\s+\S*/sdc\.tcl\s*$} $text "set_propagated_clock \[all_clocks\]" text
if {[regexp {at_mean_arrival|sdc\.tcl} $text]} {
  error "$sdc_file: a call of the sign-off helper is left in the hand-off constraints"
}
set channel [open $views_dir/${top}_$view.sdc w]
puts $channel "# Written by flow/views.tcl from $sdc_file for the final layout"
puts -nonewline $channel $text
close $channel
