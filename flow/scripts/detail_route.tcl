source flow/scripts/open.tcl
set ::clock_tree_built 1
read_design $build/6_grt.odb

level_hook route

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M5-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -output_maze $build/reports/route_maze.log \
  -droute_end_iter 64 \
  -verbose 1

# The kit has no antenna rules, so the check is kept only to show that.
check_antennas -report_file $build/reports/route_antennas.rpt

if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area

write_db $build/7_route.odb
