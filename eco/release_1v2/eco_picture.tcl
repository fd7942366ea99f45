# Picture of a metal-only change: the nets that it routed again, highlighted in magenta over the layout with
# the other nets hidden. The selection needs the viewer's window, so this runs with -gui on an
# offscreen display.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set channel [open $::env(PICTURE_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
foreach name $names {
  select -type Net -name $name -highlight 3
}

save_image -area $::env(PICTURE_AREA) -resolution 0.12 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(PICTURE_PNG)
exit
