# Endpoint slack list: every setup endpoint within SLACK_LIST_MAX ps of failing, with its
# startpoint, as a table for scripts/slack_classes.py, which sorts it into the plan's classes
proc write_endpoint_slack {path {slack_max 100} args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max -sort_by_slack {*}$args]
  set table [open $path w]
  puts $table "slack_ps\tstartpoint\tendpoint"
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts $table [format "%.1f\t%s\t%s" [sta::time_sta_ui [$end slack]] $start $finish]
  }
  close $table
  puts "endpoint slack: [llength $ends] endpoints within $slack_max ps written to $path"
}
