# Placement stage: global placement, scan chains, repair and detailed placement
source flow/setup.tcl
read_stage 2_floorplan

source flow/global_place.tcl
source flow/scan_stitch.tcl
source flow/spares.tcl
source flow/detail_place.tcl

save_stage 3_place
