source flow/scripts/open.tcl
read_design $build/4_1_scan.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set density $::env(FLOW_PLACE_DENSITY)

# PINS
# The pins follow a first placement made without them, inside the regions that the
# level's pin script sets.
global_placement -skip_io -density $density
source flow/scripts/pins_$design.tcl
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

level_hook gpl

# PLACEMENT
global_placement -timing_driven -routability_driven -density $density
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/4_2_gpl.odb
