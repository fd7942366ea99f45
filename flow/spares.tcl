# Spare cells for metal-only changes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# Row segments free of macros and their halos
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky0 >= [$box yMax] || $ky1 <= [$box yMin]} continue
    set cut {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$kx0 > $x0} { lappend cut [list $x0 [expr {min($x1, $kx0)}]] }
      if {$kx1 < $x1} { lappend cut [list [expr {max($x0, $kx1)}] $x1] }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece x0 x1
    if {$x1 > $x0} {
      lappend segments [list $x0 $x1 [$box yMin] [$box yMax]]
    }
  }
}

# Free row area of a box and its centroid
proc free_area {x0 y0 x1 y1} {
  set area 0.0
  set x_sum 0.0
  set y_sum 0.0
  foreach segment $::segments {
    lassign $segment sx0 sx1 sy0 sy1
    set width [expr {min($x1, $sx1) - max($x0, $sx0)}]
    set height [expr {min($y1, $sy1) - max($y0, $sy0)}]
    if {$width <= 0 || $height <= 0} continue
    set piece [expr {double($width) * $height}]
    set area [expr {$area + $piece}]
    set x_sum [expr {$x_sum + $piece * (max($x0, $sx0) + $width / 2.0)}]
    set y_sum [expr {$y_sum + $piece * (max($y0, $sy0) + $height / 2.0)}]
  }
  if {$area == 0} {
    return {0 0 0}
  }
  list $area [expr {$x_sum / $area}] [expr {$y_sum / $area}]
}

# Grid
set spare_pitch 25.0
set columns [expr {max(1, round([$core dx] / ($spare_pitch * $dbu)))}]
set rows [expr {max(1, round([$core dy] / ($spare_pitch * $dbu)))}]
set square_width [expr {double([$core dx]) / $columns}]
set square_height [expr {double([$core dy]) / $rows}]
proc square_of {x y} {
  set column [expr {int(($x - [$::core xMin]) / $::square_width)}]
  set row [expr {int(($y - [$::core yMin]) / $::square_height)}]
  list [expr {min(max($column, 0), $::columns - 1)}] [expr {min(max($row, 0), $::rows - 1)}]
}

# Solver and lane registers by square, from the global placement
# Only registers keep their names through flat synthesis, so they stand for their unit's cells.
set registers [dict create]
set dense_registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set square [square_of $x $y]
  dict incr registers $square
  if {[regexp {^(u_refill_sequencer\.solver\.|g_lane\\?\[)} [$inst getName]]} {
    dict incr dense_registers $square
  }
}

# Cluster contents
# The kit has no mux, so the AO22 stands in for one, its select taken from one of the inverters.
set cluster_cells {
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R
  inv_0 INVx1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R
  inv_2 INVx4_ASAP7_75t_R
  buf_0 BUFx2_ASAP7_75t_R
  buf_1 BUFx4_ASAP7_75t_R
  mux_0 AO22x1_ASAP7_75t_R
}
set flop_cells {
  flop_0 DFFHQNx1_ASAP7_75t_R
  flop_1 DFFHQNx1_ASAP7_75t_R
}

# Nearest point on a free row segment, as a legal row and a centred origin
proc nearest_row_point {x y width} {
  set best ""
  foreach segment $::segments {
    lassign $segment sx0 sx1 sy0 sy1
    if {$sx1 - $sx0 < $width} continue
    set px [expr {min(max($x - $width / 2, $sx0), $sx1 - $width)}]
    set distance [expr {abs($px + $width / 2 - $x) + abs(($sy0 + $sy1) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $px $sy0]
      set best_distance $distance
    }
  }
  return $best
}

# One cluster at one point, for detailed placement to spread
# The flops' D is tied low like every other input, but their CLK is on clk, because check_setup
# reports a flop whose clock is tied or gated off as unclocked and the stage gate stops on that.
set spare_names {}
set spare_flops {}
set tie_nets {}
set kind_count [dict create]
proc place_cluster {name x y with_flops} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${name}_tie]
  set low [odb::dbNet_create $block spare_${name}_low]
  [$tie findITerm L] connect $low
  lappend ::tie_nets [$low getName]
  lappend ::spare_names [$tie getName]
  dict incr ::kind_count TIELOx1_ASAP7_75t_R
  set members [list $tie]
  set specs $::cluster_cells
  if {$with_flops} {
    set specs [concat $specs $::flop_cells]
  }
  foreach {kind master_name} $specs {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${name}_$kind]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect [$block findNet clk]
      } else {
        $iterm connect $low
      }
    }
    if {[[$inst getMaster] isSequential]} {
      lappend ::spare_flops [$inst getName]
    } else {
      lappend ::spare_names [$inst getName]
    }
    dict incr ::kind_count $master_name
    lappend members $inst
  }
  set widest [tcl::mathfunc::max {*}[lmap inst $members { [$inst getMaster] getWidth }]]
  set point [nearest_row_point $x $y $widest]
  if {$point eq ""} {
    error "spares: no row near [expr {$x / $::dbu}] [expr {$y / $::dbu}] um for cluster $name"
  }
  lassign $point origin_x origin_y
  set centre [expr {$origin_x + $widest / 2}]
  foreach inst $members {
    set x [expr {round($centre - [[$inst getMaster] getWidth] / 2)}]
    $inst setLocation $x [expr {round($origin_y)}]
    $inst setPlacementStatus PLACED
  }
}

# Clusters by square
# Flops go to every other cluster in a checkerboard, and a square with two clusters gets one pair.
set room [expr {0.1 * $square_width * $square_height}]
set clusters 0
set dense_clusters 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x0 [expr {[$core xMin] + $column * $square_width}]
    set y0 [expr {[$core yMin] + $row * $square_height}]
    set x1 [expr {$x0 + $square_width}]
    set y1 [expr {$y0 + $square_height}]
    lassign [free_area $x0 $y0 $x1 $y1] area x y
    if {$area < $room} continue
    set square [list $column $row]
    set total 0
    set dense 0
    if {[dict exists $registers $square]} {
      set total [dict get $registers $square]
    }
    if {[dict exists $dense_registers $square]} {
      set dense [dict get $dense_registers $square]
    }
    set name [format "x%02dy%02d" $column $row]
    set checker [expr {($column + $row) % 2 == 0}]
    if {$total > 0 && 2 * $dense > $total} {
      set middle [expr {($x0 + $x1) / 2}]
      lassign [free_area $x0 $y0 $middle $y1] west_area west_x west_y
      lassign [free_area $middle $y0 $x1 $y1] east_area east_x east_y
      if {$west_area == 0 || $east_area == 0} {
        set west_x [expr {$x - $square_width / 4}]
        set west_y $y
        set east_x [expr {$x + $square_width / 4}]
        set east_y $y
      }
      place_cluster ${name}a $west_x $west_y $checker
      place_cluster ${name}b $east_x $east_y [expr {!$checker}]
      incr clusters 2
      incr dense_clusters
    } else {
      place_cluster ${name}a $x $y $checker
      incr clusters
    }
  }
}
if {$clusters == 0} {
  error "spares: no square of the grid has room for cells"
}

# Kept through every repair
# The flops stay free, because the clock tree builder will not reconnect the clock pin of a
# dont_touch cell.
set_dont_touch [get_cells $spare_names]
set_dont_touch [get_nets $tie_nets]
global_connect

set spare_area 0.0
dict for {master_name count} $kind_count {
  set master [[ord::get_db] findMaster $master_name]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set spare_area [expr {$spare_area + $count * $cell_area}]
  puts "spares: $count $master_name"
}
set spare_cells [expr {[llength $spare_names] + [llength $spare_flops]}]
puts [format "spares: %d clusters on a %d x %d grid of %.1f x %.1f um, %d squares with two, %d cells, %d flops, %.1f um2" \
  $clusters $columns $rows [expr {$square_width / $dbu}] [expr {$square_height / $dbu}] $dense_clusters \
  $spare_cells [llength $spare_flops] $spare_area]
