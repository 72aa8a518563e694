read_db $::env(DATABASE)
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}

# Wire resistance and capacitance are the platform's, as the flow estimates them.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)
