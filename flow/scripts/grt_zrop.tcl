# LONG WIRES
# Hub logic drives the banks' pins across the south street, up to 140 um, and on such
# wires the routed slew came out well over the estimate and the limit. Wires over 80 um
# get repeaters before global routing.
estimate_parasitics -placement
repair_design -max_wire_length 80 -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose

# STREETS
# The south street carries every hit lane from the hub to banks 1 to 3 beside the
# stations and slices in front of the banks. With a quarter of the tracks held back,
# global routing ended with 1,289 overflows there after 50 rounds; with 15%, 111 after
# 15 rounds of a trial.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
