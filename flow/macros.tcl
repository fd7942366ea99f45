# Macro placement
# A-scan banks stand upright in two facing pairs around a lane channel, with the delay banks as two
# facing pairs above them and the image banks stacked in the east column, pins facing west.
# Every fakeram7 pin lies on the west edge of the master, so R0 faces west and MY faces east.

proc banks_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set digits [regexp -all -inline {[0-9]+} [$inst getName]]
    lappend found [list [lindex $digits end] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc snap {value grid} {
  expr {$grid * floor($value / $grid + 1e-6)}
}

# Macro edges on the power grid
# Rows stop at the halo, and a core strap that falls inside the halo reaches no rail, so a row's end
# can sit a whole strap pitch of 18 nm rail away from its via stack. The A-scan and delay banks are
# therefore moved to the nearest position at which the rows on both their sides end equally far
# short of an M5 strap: 0.3 um for the delay banks and 1.3 um for the A-scan banks. The image banks
# keep the core's east edge. The M5 VDD straps of the power grid stand at 0.432 um from the core's
# west edge (offset 0.3 um on the M5 track) and every 5.4 um.
set strap_pitch 5.4
set strap_phase [expr {$core_x0 + 0.432}]
proc align {x width {direction nearest}} {
  set halo $::env(MACRO_HALO)
  set spare [expr {($::strap_pitch - fmod($width + 2 * $halo, $::strap_pitch)) / 2}]
  set base [expr {$::strap_phase + $halo + $spare}]
  set steps [expr {($x - $base) / $::strap_pitch}]
  switch $direction {
    nearest { set steps [expr {round($steps)}] }
    down { set steps [expr {floor($steps + 1e-6)}] }
    up { set steps [expr {ceil($steps - 1e-6)}] }
  }
  expr {0.054 * round(($base + $::strap_pitch * $steps) / 0.054)}
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set ascan_banks [banks_of fakeram7_2048x39]
set delay_banks [banks_of fakeram7_64x256]
set image_banks [banks_of fakeram7_256x256]
if {[llength $ascan_banks] != 4 || [llength $delay_banks] != 4 || [llength $image_banks] != 2} {
  error "expected 4 A-scan, 4 delay and 2 image banks"
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size [lindex $ascan_banks 0]] ascan_width ascan_height
lassign [master_size [lindex $delay_banks 0]] delay_width delay_height
lassign [master_size [lindex $image_banks 0]] image_width image_height

# Channels and bands, in um
set west_band $::env(WEST_BAND)
set ascan_channel $::env(ASCAN_CHANNEL)
set delay_channel $::env(DELAY_CHANNEL)
set pair_gap $::env(PAIR_GAP)
set corner_band $::env(CORNER_BAND)
set image_gap $::env(IMAGE_GAP)

set pair_width [expr {max(2 * $delay_width + $delay_channel, 2 * $ascan_width + $ascan_channel)}]
set east_logic [expr {$core_width - $image_width - $west_band - 2 * $pair_width - $pair_gap}]

# Packed rows
# The compact outline has no room for two columns of the delay pairs' width beside the image
# column. Each row is then packed from the west edge on its own pitch: the delay row runs over the
# image column, which ends below it, and the narrower A-scan row leaves the east column wider.
set packed_rows [expr {[info exists ::env(MACRO_ROWS)] && $::env(MACRO_ROWS) eq "packed"}]
if {$packed_rows} {
  set delay_pitch [expr {2 * $delay_width + $delay_channel + $pair_gap}]
  set delay_start [expr {$core_x0 + $::env(MACRO_HALO) + $delay_width + $delay_channel / 2}]
  set ascan_pitch [expr {2 * $ascan_width + $ascan_channel + $pair_gap}]
  set ascan_start [expr {$core_x0 + $west_band + $ascan_width + $ascan_channel / 2}]
  set east_logic [expr {$core_width - $image_width - $west_band - 2 * $ascan_pitch + $pair_gap}]
}
if {$east_logic < 20} {
  error "east logic column of [format %.1f $east_logic] um is too narrow for the accumulator"
}

# Columns from the north edge down: delay pair, corner registers, A-scan pair, south band
set delay_y [snap [expr {$core_y1 - $delay_height}] 2.16]
set ascan_y [snap [expr {$delay_y - $corner_band - $ascan_height}] 2.16]
if {$ascan_y - $core_y0 < 30} {
  error "south band of [format %.1f [expr {$ascan_y - $core_y0}]] um is too low for the lane sum tree"
}

for {set pair 0} {$pair < 2} {incr pair} {
  set axis [expr {$core_x0 + $west_band + $pair_width / 2 + $pair * ($pair_width + $pair_gap)}]
  if {$packed_rows} {
    set axis [expr {$ascan_start + $pair * $ascan_pitch}]
  }
  set west_ascan [lindex $ascan_banks [expr {2 * $pair}]]
  set east_ascan [lindex $ascan_banks [expr {2 * $pair + 1}]]
  set west_x [align [expr {$axis - $ascan_channel / 2 - $ascan_width}] $ascan_width down]
  put_macro $west_ascan $west_x $ascan_y MY
  put_macro $east_ascan [align [expr {$west_x + $ascan_width + $ascan_channel}] $ascan_width up] $ascan_y R0
  set west_delay [lindex $delay_banks [expr {2 * $pair}]]
  set east_delay [lindex $delay_banks [expr {2 * $pair + 1}]]
  if {$packed_rows} {
    set axis [expr {$delay_start + $pair * $delay_pitch}]
  }
  set west_x [align [expr {$axis - $delay_channel / 2 - $delay_width}] $delay_width]
  put_macro $west_delay $west_x $delay_y MY
  put_macro $east_delay [align [expr {$west_x + $delay_width + $delay_channel}] $delay_width up] $delay_y R0
}

# Image banks, bank 1 (rows 32 to 63) at the south edge and bank 0 above it
set image_x [snap [expr {$core_x1 - $image_width}] 0.054]
set image_y [expr {2.16 * ceil(($core_y0 + $image_height + $image_gap) / 2.16)}]
if {$image_y + $image_height > $core_y1 - 50} {
  error "image column leaves no room for the skid buffer and the solver above it"
}
put_macro [lindex $image_banks 1] $image_x $core_y0 R0
put_macro [lindex $image_banks 0] $image_x $image_y R0

foreach inst [concat $ascan_banks $delay_banks $image_banks] {
  set box [$inst getBBox]
  puts [format "macro %-36s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Every macro inside the core, on the site grid and clear of the others
set core [$block getCoreArea]
set placed [concat $ascan_banks $delay_banks $image_banks]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % [[[lindex [$block getRows] 0] getSite] getWidth] != 0} {
    error "[$inst getName] is off the site grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}
