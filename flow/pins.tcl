# Pins by interface and edge

# Pins of another layout
# A later layout of a released outline must keep its pins exactly, so it takes each signal pin's
# layer, shape and place from that release's list instead of placing them anew.
if {[info exists ::env(PINS_REFERENCE)] && $::env(PINS_REFERENCE) ne ""} {
  set block [ord::get_db_block]
  set pin_file [open $::env(PINS_REFERENCE)]
  set pin_pattern {^(\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL \+ PORT \+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$}
  set placed 0
  foreach line [split [read $pin_file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [regexp {^(UNITS|DIEAREA) } $line]
        || [regexp {\+ USE (POWER|GROUND) } $line]} continue
    if {![regexp $pin_pattern $line -> name layer x1 y1 x2 y2 status x y]} {
      error "$::env(PINS_REFERENCE): unparsed pin: $line"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "$::env(PINS_REFERENCE): $name is not a port"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    # The database calls DEF's FIXED status FIRM
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    incr placed
  }
  close $pin_file
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] != 1} {
      error "port [$bterm getName] has [llength [$bterm getBPins]] pins after $::env(PINS_REFERENCE)"
    }
  }
  puts "pins: $placed pins placed from $::env(PINS_REFERENCE)"
  return
}

# A-scan stream, west edge
# The order is committed in pins_west.txt for the capture block, which abuts this edge.
# Pins start level with the A-scan write pins and stand 20 M4 tracks apart.
set west_pins {}
set pin_file [open flow/pins_west.txt]
foreach line [split [read $pin_file] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  lappend west_pins [string trim $line]
}
close $pin_file
set west_pitch 0.96
set west_start [expr {0.012 + 0.048 * round(($ascan_y + 70.0) / 0.048)}]
set index 0
foreach name $west_pins {
  place_pin -pin_name $name -layer M4 -location [list 0 [expr {$west_start + $index * $west_pitch}]] \
    -pin_size {0.24 0.024} -force_to_die_boundary
  incr index
}

# Image stream, east edge above the image banks, where the skid buffer is placed
set image_top [expr {$image_y + $image_height}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$image_top + 6}] [expr {$image_top + 46}]] \
  -pin_names {image_tdata[*] image_tvalid image_tlast image_tuser image_tready}

# APB, interrupt, APB reset and APB scan chain, north-west above the bridge
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$core_x0 + 2}] [expr {$core_x0 + $west_band + $pair_width / 2}]] \
  -pin_names {pclk presetn psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr irq scan_apb_in scan_apb_out}

# Core clock and reset, north edge over the first lane channel
set core_start [expr {$core_x0 + $west_band + $pair_width / 2 + 4}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $core_start [expr {$core_start + 16}]] \
  -pin_names {clk rst_n scan_en}

# Scan pins in pairs along the rest of the north edge, chain 0 at the west end
set scan_start [expr {$core_start + 20}]
set scan_step [expr {($core_x1 - 4 - $scan_start) / $::env(SCAN_CHAINS)}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set left [expr {$scan_start + $chain * $scan_step}]
  set_io_pin_constraint -region [format "top:%.2f-%.2f" $left [expr {$left + $scan_step - 1}]] \
    -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# North pins go on M7, which carries no supply strap, so that they clear the M5 grid.
place_pins -hor_layers M4 -ver_layers M7 -min_distance 0.384
