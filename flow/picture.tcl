# Picture of a layout: the placed design by default, or PICTURE_DEF into PICTURE_PNG
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set def $::env(RESULTS_DIR)/3_place.def
set png $::env(RESULTS_DIR)/placed.png
set resolution 0.2
if {[info exists ::env(PICTURE_DEF)]} {
  set def $::env(PICTURE_DEF)
  set png $::env(PICTURE_PNG)
  set resolution $::env(PICTURE_RESOLUTION)
}
read_def $def

# Cells, macros and pins, without the supply grid
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $png
