source flow/scripts/open.tcl
source flow/scripts/clock_arrivals.tcl
source flow/scripts/eco.tcl
source flow/scripts/eco_procs.tcl
set ::clock_tree_built 1
set build build/eco
read_design $build/eco_1_logic.odb
set block [ord::get_db_block]

# FIRST ROUTE
route_new logic [new_insts]
eco_extract routed
report_timing_summary routed
report_branch routed
write_db $build/eco_2_routed.odb
