# Insertion delay and skew of a clock at one corner, over every sink
# Sinks are the rising-edge register clock pins and the SRAM clock pins. A sink's latency is the
# midpoint of its early and late arrival, so the derates widen neither figure.

proc clock_sink_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set pins [get_full_name $pin] [list $pin 0]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins -quiet "[$inst getName]/clk"]
    if {[llength $pin] == 1} {
      dict set pins [get_full_name $pin] [list $pin 1]
    }
  }
  return $pins
}

proc sink_latency {clock scene pin} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  list [expr {($early + $late) / 2.0}] $early $late
}

# Mean latency of the register clock pins alone
proc register_mean_latency {clock scene} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set found [sink_latency $clock $scene $pin]
    if {$found eq ""} continue
    set sum [expr {$sum + [lindex $found 0]}]
    incr count
  }
  expr {$sum / $count}
}

proc clock_report {clock scene file} {
  set latencies {}
  set register_latencies {}
  set sram_lines {}
  set missing {}
  dict for {name entry} [clock_sink_pins $clock] {
    lassign $entry pin is_sram
    set found [sink_latency $clock $scene $pin]
    if {$found eq ""} {
      lappend missing $name
      continue
    }
    lappend latencies [list [lindex $found 0] $name]
    if {!$is_sram} {
      lappend register_latencies [list [lindex $found 0] $name]
    }
    if {$is_sram} {
      lappend sram_lines [format "  %-40s %7.1f ps" $name [lindex $found 0]]
    }
  }
  if {[llength $missing] > 0} {
    error "clock report: [llength $missing] sinks of $clock have no arrival, first [lindex $missing 0]"
  }
  set sorted [lsort -real -index 0 $latencies]
  set registers [lsort -real -index 0 $register_latencies]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set sum 0.0
  foreach entry $sorted {
    set sum [expr {$sum + [lindex $entry 0]}]
  }

  set channel [open $file w]
  foreach channel_out [list stdout $channel] {
    puts $channel_out "clock $clock at $scene: [llength $sorted] sinks"
    puts $channel_out [format "insertion_ps %.1f" $latest]
    puts $channel_out [format "skew_ps %.1f" [expr {$latest - $earliest}]]
    puts $channel_out [format "mean_ps %.1f" [expr {$sum / [llength $sorted]}]]
    puts $channel_out [format "earliest %7.1f ps %s" $earliest $earliest_pin]
    puts $channel_out [format "latest   %7.1f ps %s" $latest $latest_pin]
    puts $channel_out [format "registers %.1f to %.1f ps" [lindex $registers 0 0] [lindex $registers end 0]]
    puts $channel_out "SRAM clock pins:"
    puts $channel_out [join [lsort $sram_lines] "\n"]
  }
  close $channel
}
