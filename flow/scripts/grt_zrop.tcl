# LONG WIRES
# Hub logic drives the banks' pins across the south street, up to 140 um, and on such
# wires the routed slew came out well over the estimate and the limit. Wires over 80 um
# get repeaters before global routing.
estimate_parasitics -placement
repair_design -max_wire_length 80 -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose
