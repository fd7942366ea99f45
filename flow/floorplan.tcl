# Floorplan stage: outline, macros, pins, taps, power grid and scan flops
source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The core holds the synthesized cells and the macros at 53% and is 1.1 times as tall as wide.
# Width snaps to 0.432 um (sites and M5 tracks), height to 2.16 um (rows and M4 tracks).
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
  set core_width [expr {0.432 * round(sqrt($core_area / $::env(ASPECT_RATIO)) / 0.432)}]
  set core_height [expr {2.16 * round($core_width * $::env(ASPECT_RATIO) / 2.16)}]
}
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# A margin of 2.16 um keeps the supply straps off the die edge, where they would become pins
# on every layer. It is a whole number of rows, sites and M4 tracks.
set margin 2.16
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $::env(PLACE_SITE)
source $platform_dir/openRoad/make_tracks.tcl

source flow/macros.tcl
source flow/taps.tcl
source flow/pdn.tcl
source flow/pins.tcl
source flow/scan_swap.tcl

check_supplies
report_design_area
save_stage 2_floorplan
