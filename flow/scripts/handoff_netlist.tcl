set design $::env(DESIGN_NAME)
read_db [expr {[info exists ::env(HANDOFF_SOURCE)] ? $::env(HANDOFF_SOURCE) : "build/$design/final"}].odb
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/$design.lvs.v
