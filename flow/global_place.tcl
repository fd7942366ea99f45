# Timing-driven global placement
# scan_en is left alone here and gets its own tree by location once the chains are stitched.
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
estimate_parasitics -placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
unset_dont_touch [get_nets -of_objects [get_ports scan_en]]
