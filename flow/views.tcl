# Hand-off views of the final block, one per session: the LEF abstract or one corner's timing model
# With several corners loaded, every timing model would get the slow clock-to-output, so each
# corner is written alone.
set view $::env(VIEW)
set top $::env(TOP)
set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

if {$view eq "abstract"} {
  read_db $::env(FINAL_DB)
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
} else {
  switch -- $view {
    slow { set libs [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] }
    fast { set libs [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] }
    default { error "no view $view" }
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $::env(FINAL_DB)

  # Constraints without the port drivers
  # A driving cell on the clock port would be counted into every arc of the model, which makes the
  # top level read the block's hold too well.
  set channel [open $::env(SDC_FILE)]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set kept {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      lappend kept $line
    }
  }
  set channel [open $views_dir/views_$view.sdc w]
  puts $channel [join $kept "\n"]
  close $channel

  set ::clock_tree_built 1
  read_sdc $views_dir/views_$view.sdc
  read_spef $final_dir/${top}_$view.spef
  write_timing_model -library_name ${top}_$view $views_dir/${top}_$view.lib
}
