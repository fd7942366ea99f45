# Scan chains stitched by location
# Core flops form SCAN_CHAINS chains in vertical strips of equal count, and each chain runs down the
# west half of its strip and back up the east half, so both ends lie near the north scan pins.
# APB flops form one chain. SDFH has only QN, so every chain inverts at each flop.

set block [ord::get_db_block]

proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# A synchronizer's first stage must not drive the scan output, so the last flop of a chain that is
# no such stage moves to the end.
proc keep_meta_off_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp {(^|[./])meta} [[lindex $chain $index] getName]]} {
      return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
  }
  error "chain of synchronizer first stages only"
}

proc stitch {chain in_port out_port} {
  set previous [port_net $in_port]
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [net_of_output $flop]
  }

  # The output port leaves its tie cell for the last flop
  set bterm [[ord::get_db_block] findBTerm $out_port]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set readers 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} { incr readers }
    }
    if {$readers == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
}

# Flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  switch -- $source {
    clk { lappend core_flops [concat [location $inst] [list $inst]] }
    pclk { lappend apb_flops [concat [location $inst] [list $inst]] }
    default { error "[$inst getName] is clocked from '$source', not from clk or pclk" }
  }
}

# Core chains
proc ports_by_x {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend found [list [$box xMin] [$bterm getName]]
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

set chain_count $::env(SCAN_CHAINS)
set in_ports [ports_by_x {scan_in\[*}]
set out_ports [ports_by_x {scan_out\[*}]
if {[llength $in_ports] != $chain_count || [llength $out_ports] != $chain_count} {
  error "expected $chain_count scan_in and scan_out ports"
}

set by_x [lsort -integer -index 0 $core_flops]
set strip_size [expr {int(ceil(double([llength $by_x]) / $chain_count))}]
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set members [lrange $by_x [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]
  set half [expr {[llength $members] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 1 [lrange $members $half end]]
  set chain [keep_meta_off_end [lmap entry [concat $down $up] { lindex $entry 2 }]]
  stitch $chain [lindex $in_ports $strip] [lindex $out_ports $strip]
  puts "scan chain $strip: [llength $chain] flops, [lindex $in_ports $strip] to [lindex $out_ports $strip]"
}

# APB chain, in rows from north to south
set rows [lsort -integer -decreasing -index 1 $apb_flops]
set chain [keep_meta_off_end [lmap entry $rows { lindex $entry 2 }]]
stitch $chain scan_apb_in scan_apb_out
puts "scan chain apb: [llength $chain] flops"

# scan_en buffer tree
# Loads are cut across their wider spread into as few groups as the fan-out allows, and each group
# gets a buffer at its centre. The buffers then form the loads of the next level up. A group of
# flops and clock gates wider than SCAN_ENABLE_SPAN is cut again, because a lone clock gate beside
# a macro or a unit's edge would otherwise join loads 100 um away on one BUFx4 (343 ps at SS).
proc split_groups {items limit span} {
  set count [llength $items]
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $limit && ($count == 1 || max($x_spread, $y_spread) <= $span)} {
    return [list $items]
  }
  set axis [expr {$x_spread >= $y_spread ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
  set first [expr {$count * ($groups / 2) / $groups}]
  concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
    [split_groups [lrange $sorted $first end] $limit $span]
}

set scan_enable [port_net scan_en]
# Buffers above the first level drive other buffers spread over up to 100 um. With 20 of them
# on a net, as BUFx4 and later as BUFx12f, the inputs of the level below reached 322 to 330 ps
# after extraction, over the 320 ps limit, so those levels are BUFx12f with fewer loads each.
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  lappend loads [list $x $y $iterm]
}
set level 0
set buffers 0
set fanout $::env(SCAN_ENABLE_FANOUT)
set span [expr {round($::env(SCAN_ENABLE_SPAN) * $dbu)}]
while {[llength $loads] > $fanout} {
  set next {}
  set index 0
  foreach group [split_groups $loads $fanout $span] {
    set buffer_master [expr {$level >= 1 ? $trunk_master : $leaf_master}]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_${index}"]
    set net [odb::dbNet_create $block "scan_en_net_${level}_${index}"]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    set x_sum 0
    set y_sum 0
    foreach item $group {
      lassign $item x y iterm
      $iterm disconnect
      $iterm connect $net
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr {$x_sum / [llength $group]}]
    set y [expr {$y_sum / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
    incr buffers
  }
  set loads $next
  incr level
  set fanout $::env(SCAN_ENABLE_TRUNK_FANOUT)
  set span [expr {1 << 30}]
}
puts "scan_en tree: $buffers buffers in $level levels"
global_connect
