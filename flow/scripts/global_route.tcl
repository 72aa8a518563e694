source flow/scripts/open.tcl
source flow/scripts/clock_arrivals.tcl
set ::clock_tree_built 1
read_design $build/5_cts.odb
set_wire_rc -clock -layer M5
bound_scan_inputs

# LAYERS
# Signals use M2 up to the level's top layer. The tree stays on M5 and above, as its
# estimate assumed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M5-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

level_hook grt

# ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Slew and capacitance first, then setup and hold at both corners on the routed
# estimate. Each round is legalized and its moved nets routed again.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_buffer_percent [env_list FLOW_HOLD_BUFFER_PERCENT 10]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $build/reports/grt_antennas.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_arrivals routed

write_db $build/6_grt.odb
