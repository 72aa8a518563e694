# LIBRARIES
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}

# NETLISTS
# The partitions are linked from their own netlists, never from their abstracts.
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# PARASITICS
# Each partition instance reads its level's parasitics under its own path.
foreach {instance spef} $::env(FLAT_PARASITICS) {
  if {$instance eq "."} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# CONSTRAINTS
# The top's SDC is read as sign-off reads it. The specification's OCV and uncertainty are then
# set again, so that the figures below do not rest on the SDC alone. A derate on one cell, such
# as the SRAM's, is more specific and stays.
set clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc $::env(FLAT_SDC)
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# BAD CASE
if {$::env(FLAT_CASE) ne ""} {
  source $::env(FLAT_CASE)
}
