# Port timing of the hand-off views: a timing model at a trial top of two instances, or the block flat
package require json

lassign [split $::env(PORT_TIMING) _] source corner
set top $::env(TOP)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
set stream_inputs {ascan_tdata[*] ascan_tvalid ascan_tlast ascan_tuser image_tready}
set stream_outputs {ascan_tready image_tdata[*] image_tvalid image_tlast image_tuser}

# Clock periods that the hand-off SDC of each mode must state, in ps. The check runs without the
# build's CLOCK_PERIOD_PS, so that an SDC which still reads it fails here.
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
  error "CLOCK_PERIOD_PS is set: the hand-off constraints must be read without it"
}
set periods [dict create func [dict create clk $::env(CORE_PERIOD_PS) pclk 5000] shift [dict create clk 10000 pclk 10000]]

proc check_periods {mode} {
  foreach {name expected} [dict get $::periods $mode] {
    set period [get_property [get_clocks $name] period]
    if {abs($period - $expected) > 0.001} {
      error "$mode constraints: clock $name has period $period ps, the configuration's is $expected ps"
    }
    puts "$mode constraints: clock $name period $period ps, as configured"
  }
}

# Edges at the pins, in ps
# The model and the flat block both see these edges in place of the SDC's driving cells, so that
# every figure counts from the clock edge at the block's own clock pin.
set clock_edge 30
set data_edge 15

# Kit
# The kit's SIMPLE libraries put timing groups on output pins, which the timer ignores with a
# warning a group (STA-1212), so those warnings are held back while the kit is read.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
unsuppress_message STA 1212

# Paths of a report, as dictionaries
proc json_paths {args} {
  # The report runs in a frame of its own, so its words are filled in here
  with_output_to_variable text [list report_checks {*}$args -format json]
  return [dict get [json::json2dict $text] checks]
}

proc arrival_at {points pin} {
  foreach point $points {
    if {[dict get $point pin] eq $pin} {
      return [dict get $point arrival]
    }
  }
  error "no point $pin on the path"
}

# Setup or hold at a port, in ps from the clock edge at the clock pin
# The capturing register's clock latency from the clock pin is kept for the latency figures.
proc input_figure {path port clock_pin side} {
  set data_path [dict get $path source_path]
  set clock_path [dict get $path target_clock_path]
  set data [expr {[dict get [lindex $data_path end] arrival] - [arrival_at $data_path $port]}]
  set tree [expr {[dict get [lindex $clock_path end] arrival] - [arrival_at $clock_path $clock_pin]}]
  dict set ::latencies [dict get [lindex $clock_path end] pin] [expr {$side eq "max" ? "early" : "late"}] $tree
  set margin [dict get $path margin]
  if {$side eq "max"} {
    return [expr {1e12 * ($data + $margin - $tree)}]
  }
  return [expr {1e12 * ($margin + $tree - $data)}]
}

# Clock to output, in ps from the clock edge at the clock pin
proc output_figure {path port clock_pin side} {
  set clock_path [dict get $path source_clock_path]
  set launch [arrival_at $clock_path $clock_pin]
  set tree [expr {[dict get [lindex $clock_path end] arrival] - $launch}]
  dict set ::latencies [dict get [lindex $clock_path end] pin] [expr {$side eq "max" ? "late" : "early"}] $tree
  return [expr {1e12 * ([arrival_at [dict get $path source_path] $port] - $launch)}]
}

proc latency_line {text label} {
  set section [lindex [regexp -inline {rise -> rise.*?skew} $text] 0]
  if {![regexp -line "^\\s*(\\S+)\\s+(\\S+) $label\$" $section -> early late]} {
    error "no line '$label' in the clock latency report"
  }
  return [list $early $late]
}

set figures {}
set latencies {}
proc figure {port name value} {
  lappend ::figures [format "%s\t%s\t%.2f" $port $name $value]
}

proc write_figures {file} {
  set channel [open $file w]
  puts $channel [join $::figures "\n"]
  close $channel
}

# Worst setup, hold and clock to output of every stream port, from paths that a search finds
proc port_figures {ports port_name clock_pin inputs_args outputs_args} {
  foreach port $ports {
    set name [get_full_name $port]
    set boundary [{*}$port_name $name]
    if {[get_property $port direction] eq "input"} {
      foreach side {max min} label {setup hold} {
        set values {}
        foreach path [json_paths {*}[{*}$inputs_args $name] -path_delay $side] {
          lappend values [input_figure $path $boundary $clock_pin $side]
        }
        if {![llength $values]} {
          error "no $label path from $name"
        }
        figure $boundary $label [tcl::mathfunc::max {*}$values]
      }
    } else {
      foreach side {max min} label {output_max output_min} {
        set values {}
        foreach path [json_paths {*}[{*}$outputs_args $name] -path_delay $side] {
          lappend values [output_figure $path $boundary $clock_pin $side]
        }
        if {![llength $values]} {
          error "no $label path to $name"
        }
        figure $boundary $label [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$values]
      }
    }
  }
}

if {$source eq "model"} {
  # Trial top
  # Two instances as the SoC places them, each with its west edge against its own capture block:
  # u_probe0 unturned, with its capture block to the west, and u_probe1 mirrored (MY), with its
  # capture block to the east and the display path between the two.
  read_lef $views_dir/$top.lef
  read_liberty $views_dir/${top}_$corner.lib

  set master [[ord::get_db] findMaster $top]
  set buses [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} [$mterm getName] -> base bit]} {
      set high [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
      dict set buses $base [list $direction $high]
    } else {
      dict set buses [$mterm getName] [list $direction -1]
    }
  }
  set declarations {}
  set connections {}
  foreach probe {0 1} {
    set pins {}
    dict for {name bus} $buses {
      lassign $bus direction high
      set range [expr {$high < 0 ? "" : "\[$high:0\] "}]
      lappend declarations "  $direction ${range}p${probe}_$name;"
      lappend pins ".$name\(p${probe}_$name\)"
    }
    lappend connections "  $top u_probe$probe ([join $pins {, }]);"
  }
  set netlist $check_dir/trial_top.v
  set channel [open $netlist w]
  puts $channel "module trial_top ([join [lmap line $declarations { lindex [string trimright $line ";"] end }] {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel [join $connections "\n"]
  puts $channel "endmodule"
  close $channel
  read_verilog $netlist
  link_design trial_top

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set block_width [expr {[$master getWidth] / double($dbu)}]
  set block_height [expr {[$master getHeight] / double($dbu)}]
  set capture_width 60.0
  set display_gap 40.0
  set margin 10.0
  set die_width [expr {2 * ($capture_width + $block_width) + $display_gap}]
  set die_height [expr {$block_height + 2 * $margin}]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site $::env(PLACE_SITE)
  place_inst -name u_probe0 -location [list $capture_width $margin] -orientation R0 -status FIRM
  place_inst -name u_probe1 -location [list [expr {$capture_width + $block_width + $display_gap}] $margin] \
    -orientation MY -status FIRM

  # Pin order at each capture block
  set order {}
  set channel [open flow/pins_west.txt]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne "" && [string index $line 0] ne "#"} {
      lappend order [string trim $line]
    }
  }
  close $channel
  set block [ord::get_db_block]
  foreach {name side} {u_probe0 west u_probe1 east} {
    set inst [$block findInst $name]
    set edge [expr {$side eq "west" ? [[$inst getBBox] xMin] : [[$inst getBBox] xMax]}]
    set south -1
    foreach pin $order {
      set box [[$inst findITerm $pin] getBBox]
      if {($side eq "west" && [$box xMin] != $edge) || ($side eq "east" && [$box xMax] != $edge)} {
        error "$name/$pin does not touch the $side edge of $name, which faces its capture block"
      }
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$centre <= $south} {
        error "$name/$pin is not north of the pin before it in flow/pins_west.txt"
      }
      set south $centre
    }
    set straps {}
    foreach supply {VDD VSS} {
      set left [[$inst getBBox] xMin]
      set positions {}
      foreach mpin [[$master findMTerm $supply] getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend positions [expr {[$inst getOrient] eq "MY" ? $left + [$master getWidth] - [$shape xMax] : $left + [$shape xMin]}]
        }
      }
      lappend straps [format "%s %.3f" $supply [expr {[lindex [lsort -integer $positions] 0] / double($dbu)}]]
    }
    puts "trial top: $name [$inst getOrient], [llength $order] pins in the committed order on its $side edge,\
      first M9 straps at x = [join $straps {, }] um"
  }

  # Constraints of the trial top
  # As in the block's own SDC, less its driving cells. The top's 5% OCV derate reaches the model's
  # delay arcs, which are nominal, but not its setup and hold constraints, which hold the block's
  # own derates already.
  create_clock -name clk -period $::env(CORE_PERIOD_PS) [get_ports {p0_clk p1_clk}]
  create_clock -name pclk -period 5000 [get_ports {p0_pclk p1_pclk}]
  set_clock_uncertainty -setup 25 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_case_analysis 0 [get_ports p*_scan_en]
  set_load 2.0 [get_ports p*_ascan_tready]
  set_load 10.0 [get_ports {p*_image_tdata[*] p*_image_tvalid p*_image_tlast p*_image_tuser}]
  set inputs [get_ports [lmap port $stream_inputs { string cat "p*_" $port }]]
  set outputs [get_ports [lmap port $stream_outputs { string cat "p*_" $port }]]
  set_input_delay 0 -clock clk $inputs
  set_output_delay 0 -clock clk $outputs
  set_input_transition $clock_edge [get_ports {p*_clk p*_pclk}]
  set_input_transition $data_edge $inputs

  # Figures of each instance
  proc instance_pin {probe name} {
    regsub {^p\d_} $name "u_probe$probe/" pin
    return $pin
  }
  proc to_instance_pin {probe name} {
    return [list -to [get_pins [instance_pin $probe $name]] -group_path_count 2 -endpoint_path_count 2]
  }
  proc to_port {name} {
    return [list -to [get_ports $name] -group_path_count 2 -endpoint_path_count 2]
  }
  foreach probe {0 1} {
    set ports [get_ports [lmap port [concat $stream_inputs $stream_outputs] { string cat "p${probe}_" $port }]]
    port_figures $ports [list instance_pin $probe] u_probe$probe/clk [list to_instance_pin $probe] to_port
  }
  with_output_to_variable text { report_clock_latency -clock clk -include_internal_latency -digits 4 }
  lassign [latency_line $text "internal clock latency"] early late
  figure clk latency_min $early
  figure clk latency_max $late

  # Both instances must read alike, so the first stands for both in the figures
  set first {}
  set mismatch {}
  foreach line $figures {
    lassign [split $line "\t"] port name value
    if {[regexp {^u_probe0/(.*)} $port -> pin]} {
      dict set first $pin,$name $value
    } elseif {[regexp {^u_probe1/(.*)} $port -> pin] && abs($value - [dict get $first $pin,$name]) > 0.01} {
      lappend mismatch "$pin $name"
    }
  }
  if {[llength $mismatch]} {
    error "the two instances read differently at [join $mismatch {, }]"
  }
  set figures [lmap line $figures {
    if {[string match u_probe1/* $line]} continue
    string map {u_probe0/ ""} $line
  }]
  write_figures $check_dir/$::env(PORT_TIMING).tsv
  exit
}

# Block flat: the hand-off netlist, SPEF and constraints of one mode
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $views_dir/$top.v
link_design $top
set spef $views_dir/${top}_$corner.spef
read_spef $spef
set ::clock_tree_built 1

# Scan shift mode, read as handed off
if {$source eq "shift"} {
  read_sdc $views_dir/${top}_shift.sdc
  check_periods shift
  read_spef $spef
  figure shift setup_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
  figure shift hold_slack [expr {1e12 * [sta::worst_slack_cmd min]}]
  write_figures $check_dir/$::env(PORT_TIMING).tsv
  exit
}

# Functional mode, without the driving cells, as the models were written
set channel [open $views_dir/${top}_func.sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}]
set sdc $check_dir/flat_$corner.sdc
set channel [open $sdc w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $sdc
check_periods func
set_input_transition $clock_edge [get_ports {clk pclk}]
set_input_transition $data_edge [get_ports $stream_inputs]
read_spef $spef

proc same_name {name} {
  return $name
}
proc from_port {name} {
  return [list -from [get_ports $name] -group_path_count 100000 -endpoint_path_count 2]
}
proc to_port {name} {
  return [list -to [get_ports $name] -group_path_count 2 -endpoint_path_count 2]
}
port_figures [get_ports [concat $stream_inputs $stream_outputs]] same_name clk from_port to_port

# Clock latency from the clock pin, over every sink and at the stream port registers
with_output_to_variable text { report_clock_latency -clock clk -digits 4 }
lassign [latency_line $text latency] early late
figure clk latency_min $early
figure clk latency_max $late
set means {}
dict for {pin times} $latencies {
  if {![dict exists $times early] || ![dict exists $times late]} {
    error "$pin has no early or no late latency on the stream paths"
  }
  lappend means [expr {1e12 * ([dict get $times early] + [dict get $times late]) / 2}]
}
figure clk latency_ports_mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
figure clk latency_ports_low [tcl::mathfunc::min {*}$means]
figure clk latency_ports_high [tcl::mathfunc::max {*}$means]
write_figures $check_dir/$::env(PORT_TIMING).tsv
