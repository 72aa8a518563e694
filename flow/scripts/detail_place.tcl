source flow/scripts/open.tcl
read_design $build/4_3_stitch.odb

# REPAIR
# Ports get their own buffers, so the drive and load that a port sees do not depend on
# the logic behind it. The clock ports are left to the tree. The test ports are held
# constant in this mode, and the resizer would leave their nets alone, but they switch
# in shift mode: the case analysis is dropped for the repair.
unset_case_analysis [get_ports -quiet {scan_en scan_mode scan_in[*]}]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 1 [get_lib_pins -quiet */TIELOx1*/L]
repair_tie_fanout -separation 1 [get_lib_pins -quiet */TIEHIx1*/H]

level_hook place

global_connect

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $build/placed.odb
