# Floorplan and scan targets, held against the placed design and the flow settings.
# Run in the router on 3_place.odb of the results folder, or on the database that CHECK_DB names.
source flow/setup.tcl
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  read_db $::results/3_place.odb
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc check {condition text} {
  if {$condition} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}
proc um {value} { expr {double($value) / $::dbu} }

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Outline and utilization
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set aspect [expr {$core_height / $core_width}]
check [expr {abs($aspect - $::env(ASPECT_RATIO)) < 0.02}] [format "outline %.2f x %.2f um, height / width %.3f" $core_width $core_height $aspect]
set start ""
if {[file exists $::results/2_floorplan.log]} {
  set handle [open $::results/2_floorplan.log]
  regexp {outline: .* utilization ([0-9.]+)%} [read $handle] -> start
  close $handle
}
check [expr {$start ne "" && abs($start - 100 * $::env(CORE_UTILIZATION)) <= 1.5}] \
  "starting utilization '$start%' of synthesized cells and macros within 1.5 points of [expr {100 * $::env(CORE_UTILIZATION)}]%"
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set utilization_max $::env(PLACED_UTILIZATION_MAX)
check [expr {$utilization <= $utilization_max}] [format "placed utilization %.1f%% (cells, taps and macros) at most %.0f%%" \
  [expr {100 * $utilization}] [expr {100 * $utilization_max}]]

# Macros: orientation, columns and grid
proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc banks_of {master_name} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] ne $master_name} continue
    lappend found [list [lindex [regexp -all -inline {[0-9]+} [$inst getName]] end] $inst]
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}
set ascan [banks_of fakeram7_2048x39]
set delay [banks_of fakeram7_64x256]
set image [banks_of fakeram7_256x256]
check [expr {[llength $ascan] == 4 && [llength $delay] == 4 && [llength $image] == 2}] "ten SRAMs: 4 A-scan, 4 delay, 2 image"

for {set pair 0} {$pair < 2} {incr pair} {
  foreach group {ascan delay} {
    set west [lindex [set $group] [expr {2 * $pair}]]
    set east [lindex [set $group] [expr {2 * $pair + 1}]]
    check [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] "$group pair $pair faces its channel (MY, R0)"
    check [expr {[lindex [box_of $west] 2] < [lindex [box_of $east] 0]}] "$group pair $pair: pin edges apart"
  }
  foreach side {0 1} {
    set bank [expr {2 * $pair + $side}]
    lassign [box_of [lindex $ascan $bank]] ax0 ay0 ax1 ay1
    lassign [box_of [lindex $delay $bank]] dx0 dy0 dx1 dy1
    set stack [expr {($ay1 - $ay0) + ($dy1 - $dy0)}]
    check [expr {$dy0 >= $ay1 && $ay0 >= $core_y0 && $dy1 <= $core_y1 + 1e-3}] \
      [format "column %d: delay bank above A-scan bank, stack %.1f um in %.1f um" $bank $stack $core_height]
  }
}
lassign [box_of [lindex $image 0]] ix0 iy0 ix1 iy1
lassign [box_of [lindex $image 1]] jx0 jy0 jx1 jy1
check [expr {[[lindex $image 0] getOrient] eq "R0" && [[lindex $image 1] getOrient] eq "R0"}] "image banks face west (R0)"
check [expr {abs($ix0 - $jx0) < 1e-3 && $jy1 <= $iy0 && $iy1 <= $core_y1 && $ix1 <= $core_x1 + 1e-3 && $core_x1 - $ix1 < 1}] \
  [format "image banks stacked on the east edge, %.1f um of %.1f um" [expr {$iy1 - $jy0}] $core_height]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $macros {
  set box [$inst getBBox]
  set pin [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "addr_in\[0\]"} { set pin $iterm }
  }
  set pin_box [$pin getBBox]
  set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set track [expr {($pin_centre - round(0.012 * $dbu)) % round(0.048 * $dbu)}]
  check [expr {[$box xMin] % $site_width == 0 && $track == 0}] "[$inst getName] on the site grid, pins on M4 tracks"
}

# Pin edges face channels of cells
set channel_min 4.0
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  if {[$inst getOrient] eq "R0"} {
    set strip [list [expr {$x0 - $channel_min}] $y0 $x0 $y1]
  } else {
    set strip [list $x1 $y0 [expr {$x1 + $channel_min}] $y1]
  }
  lassign $strip sx0 sy0 sx1 sy1
  set clear [expr {$sx0 >= $core_x0 && $sx1 <= $core_x1}]
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {$ox0 < $sx1 && $ox1 > $sx0 && $oy0 < $sy1 && $oy1 > $sy0} { set clear 0 }
  }
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[um [$row_box xMin]] < $sx1 && [um [$row_box xMax]] > $sx0 && [um [$row_box yMin]] < $sy1 && [um [$row_box yMax]] > $sy0} {
      incr rows
    }
  }
  check [expr {$clear && $rows > 0}] "[$inst getName] pin edge faces a channel of cells ($rows rows)"
}

# Row ends beside macros within reach of an M5 via stack
# A core strap inside a macro's halo reaches no rail, so the rows' ends must lie close to the
# next strap out. The image banks keep the core's east edge, which the outline fixes.
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5"} {
      lappend straps [expr {([um [$shape xMin]] + [um [$shape xMax]]) / 2}]
    }
  }
}
set straps [lsort -real -unique $straps]
set row_end_reach 0.0
set row_ends 0
foreach inst [concat $ascan $delay] {
  lassign [box_of $inst] x0 y0 x1 y1
  foreach side {west east} {
    set row_end [expr {$side eq "west" ? $x0 - $::env(MACRO_HALO) : $x1 + $::env(MACRO_HALO)}]
    set has_rows 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set row_y [um [$row_box yMin]]
      if {$row_y < $y0 || $row_y >= $y1} continue
      if {($side eq "west" && abs([um [$row_box xMax]] - $row_end) < 0.06 && [um [$row_box xMax]] - [um [$row_box xMin]] > 2)
          || ($side eq "east" && abs([um [$row_box xMin]] - $row_end) < 0.06 && [um [$row_box xMax]] - [um [$row_box xMin]] > 2)} {
        set has_rows 1
        break
      }
    }
    if {!$has_rows} continue
    set reach 1e9
    foreach strap $straps {
      if {$side eq "west" && $strap < $row_end - 0.1} { set reach [expr {min($reach, $row_end - $strap)}] }
      if {$side eq "east" && $strap > $row_end + 0.1} { set reach [expr {min($reach, $strap - $row_end)}] }
    }
    set row_end_reach [expr {max($row_end_reach, $reach)}]
    incr row_ends
  }
}
check [expr {$row_ends > 0 && $row_end_reach <= 1.5}] \
  [format "rows beside macros end at most 1.5 um from an M5 VDD strap (%d row ends, worst %.2f um)" $row_ends $row_end_reach]

# Keep-outs around the macros
set halo $::env(MACRO_HALO)
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [box_of $inst] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_of $macro] mx0 my0 mx1 my1
    if {$x0 < $mx1 + $halo - 1e-3 && $x1 > $mx0 - $halo + 1e-3 && $y0 < $my1 + $halo - 1e-3 && $y1 > $my0 - $halo + 1e-3} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "no cell within the $halo um halo of a macro ($intruders found)"

# Pin sides and the committed west order
set west_order {}
set pin_file [open flow/pins_west.txt]
foreach line [split [read $pin_file] "\n"] {
  if {[string trim $line] ne "" && [string index $line 0] ne "#"} { lappend west_order [string trim $line] }
}
close $pin_file
set wrong_side {}
set high_pins {}
set west_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[string match ascan_* $name]} {
    incr west_count
    set on_side [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match image_* $name]} {
    set on_side [expr {[$box xMax] == [$die xMax]}]
  } else {
    set on_side [expr {[$box yMax] == [$die yMax]}]
  }
  if {!$on_side} { lappend wrong_side $name }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} { lappend high_pins $name }
    }
  }
}
check [expr {[llength $wrong_side] == 0}] "ascan_* west, image_* east, all others north ([lrange $wrong_side 0 4])"
set heights [lmap name $west_order { [[$block findBTerm $name] getBBox] yMin }]
check [expr {[llength $west_order] == $west_count && $heights eq [lsort -integer -increasing $heights]}] "all $west_count west pins in the committed order, south to north"

# Routing layers
check [expr {[llength $high_pins] == 0}] "signal pins on M7 or below ([lrange $high_pins 0 4])"
set max_signal ""
foreach script [glob flow/*.tcl] {
  set handle [open $script]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {set_routing_layers.*-signal\s+M\d+-M(\d+)} $line -> top_layer]} { lappend max_signal $top_layer }
  }
  close $handle
}
check [expr {[llength $max_signal] > 0 && [tcl::mathfunc::max {*}$max_signal] <= 7}] "flow routes signals on M7 at most (M[join $max_signal ,M])"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { lappend layers [[$wire getTechLayer] getName] }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] { lappend pin_layers [[$shape getTechLayer] getName] }
    }
  }
  check [expr {"M8" in $layers && "M9" in $layers && [lsort -unique $pin_layers] eq "M9"}] "$net_name straps on M8 and M9, pins on M9 only"
}

# Scan chains
proc follow {net} {
  # Loads behind buffers and inverters, as {iterm} and {bterm} lists
  set loads {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      } else {
        lappend loads $iterm
      }
    }
  }
  list $loads $ports
}

# A spare flop stays off the chains until a change connects its output.
set scan_flops {}
set plain_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} { dict set scan_flops [$inst getName] 0 }
  if {[regexp {^DFF|^SDFL} $master_name]} {
    if {[string match spare_* [$inst getName]] && [[$inst findITerm QN] getNet] eq "NULL"} {
      incr spare_flops
    } else {
      lappend plain_flops [$inst getName]
    }
  }
}
check [expr {[llength $plain_flops] == 0}] \
  "every register is a scan flop ([llength $plain_flops] plain, $spare_flops unused spares aside)"

set chain_ports {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
lappend chain_ports {scan_apb_in scan_apb_out}
set chained 0
foreach ports $chain_ports {
  lassign $ports in_port out_port
  set net [[$block findBTerm $in_port] getNet]
  set length 0
  set last ""
  set ending ""
  set broken ""
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    lassign [follow $net] loads outs
    set next [lmap iterm $loads { if {[[$iterm getMTerm] getName] eq "SI"} { set iterm } else { continue } }]
    if {[llength $outs]} { set ending [lindex $outs 0] }
    if {[llength $next] != 1} {
      if {[llength $next] > 1} { set broken "fans out to [llength $next] scan inputs" }
      break
    }
    set flop [[lindex $next 0] getInst]
    if {[dict get $scan_flops [$flop getName]]} { set broken "[$flop getName] twice"; break }
    dict set scan_flops [$flop getName] 1
    incr length
    set last [$flop getName]
    set net [[$flop findITerm QN] getNet]
  }
  incr chained $length
  if {[regexp {(^|[./])meta} $last]} {
    set broken "last flop $last is a synchronizer's first stage"
  }
  check [expr {$broken eq "" && $ending eq $out_port && $length > 0}] \
    "chain $in_port to $out_port: $length flops, ends at '$ending' $broken"
}
check [expr {$chained == [dict size $scan_flops]}] "every scan flop on one chain ($chained of [dict size $scan_flops])"

# scan_en reaches every scan enable through a tree within the fan-out limit
lassign [follow [[$block findBTerm scan_en] getNet]] loads outs
set enables [llength [lmap iterm $loads { if {[[$iterm getMTerm] getName] eq "SE"} { set iterm } else { continue } }]]
set gates [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] ICG*]]
check [expr {$enables == [dict size $scan_flops] + $gates}] "scan_en reaches $enables scan enables of [expr {[dict size $scan_flops] + $gates}]"
# Clock nets wait for the tree, so only data nets count here
set widest 0
set widest_net ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set inputs [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { [$iterm getMTerm] getName } else { continue } }]
  if {"CLK" in $inputs} continue
  if {[llength $inputs] > $widest} {
    set widest [llength $inputs]
    set widest_net [$net getName]
  }
}
check [expr {$widest <= 24}] "largest data fan-out $widest ($widest_net) at most 24"

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures failed"
exit [expr {$failures ? 1 : 0}]
