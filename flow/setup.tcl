# Kit views and wire models shared by every stage
set platform_dir $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set top $::env(TOP)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Standard cells first, so that ps and fF stay the session's units
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

proc read_stage {name} {
  read_db $::results/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# Every supply pin on its net, and each supply net in one piece
proc check_supplies {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
      }
    }
  }
  if {$loose > 0} {
    error "$loose supply pins are unconnected"
  }
  foreach supply {VDD VSS} {
    check_power_grid -net $supply
  }
}
