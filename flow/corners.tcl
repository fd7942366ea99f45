# Kit views at both corners, shared by the stages from the clock tree on
set platform_dir $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set top $::env(TOP)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# SS for setup and FF for hold
# The fakeram7 views exist at the typical corner only, so both corners read them.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

# Database, constraints and wire models of a stage
# Behind the tree the SDC is read with clock_tree_built set, so that the port budgets count from
# the mean clock arrival of the built tree.
proc read_backend_stage {odb tree_built} {
  read_db $odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc save_backend_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb
  write_def [file rootname $odb].def
}

# Setup at SS and hold at FF, in ps, printed and kept in the stage's summary file
proc slack_summary {stage file} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set lines [list \
    [format "%s setup_wns_ps %.1f" $stage [expr {1e12 * min(0, [sta::worst_slack_scene $slow max])}]] \
    [format "%s setup_tns_ps %.1f" $stage [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]] \
    [format "%s hold_wns_ps %.1f" $stage [expr {1e12 * min(0, [sta::worst_slack_scene $fast min])}]] \
    [format "%s hold_tns_ps %.1f" $stage [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min]}]] \
    [format "%s setup_worst_slack_ps %.1f" $stage [expr {1e12 * [sta::worst_slack_scene $slow max]}]] \
    [format "%s hold_worst_slack_ps %.1f" $stage [expr {1e12 * [sta::worst_slack_scene $fast min]}]]]
  set channel [open $file a]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
}

# Hold cells in the design, and those in front of an SRAM input
# A hold cell is one that hold repair added (named hold*) or a delay cell of the kit.
proc is_hold_cell {inst} {
  expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}

proc hold_cell_summary {stage file} {
  set block [ord::get_db_block]
  set total 0
  foreach inst [$block getInsts] {
    if {[is_hold_cell $inst]} {
      incr total
    }
  }
  set on_sram [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "clk"} continue
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other getIoType] eq "OUTPUT"} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![is_hold_cell $driver] || [dict exists $on_sram [$driver getName]]} break
        dict set on_sram [$driver getName] 1
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  set channel [open $file a]
  foreach line [list "$stage hold_cells $total" "$stage hold_cells_on_sram_inputs [dict size $on_sram]"] {
    puts $line
    puts $channel $line
  }
  close $channel
}
