# Timing-driven global placement
# scan_en is left alone here and gets its own tree by location once the chains are stitched.
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
estimate_parasitics -placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
unset_dont_touch [get_nets -of_objects [get_ports scan_en]]

# SRAM clock gates beside their macros
# Each gate drives one macro clock pin, so it goes right outside the halo level with that pin, on
# the pin's side. Detailed placement makes the spot legal, and the gate is then held there.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set sram_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_net [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]/clk is not driven by a clock gate"
  }
  set box [$inst getBBox]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set width [[$gate getMaster] getWidth]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - $halo - $width}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
  lappend sram_gates $gate
}
puts "place: [llength $sram_gates] SRAM clock gates put beside their macros"
