source flow/scripts/open.tcl
source flow/scripts/clock_arrivals.tcl

# The same constraints and derates as the partitions' abstracts: no driver on the
# clock ports, and no derates, which are for the level above to apply.
set ::timing_views 1
set ::clock_tree_built 1
set source [env_list HANDOFF_SOURCE $build/final]
read_design $source.odb
read_spef $source.spef
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# CLOCK PORTS
sta::worst_slack_cmd max
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set port_net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    foreach pin [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
      set arrival [sta::time_sta_ui [clock_arrival $pin max]]
      puts [format "VIEW clock at %s %.2f ps" [get_full_name $pin] $arrival]
      if {$arrival > 2.0} {
        error "the clock port [get_full_name $port] still has a driver in the timing-view constraints"
      }
    }
  }
}

# VIEWS
set handoff $::env(HANDOFF_DIR)
write_timing_model -library_name ${design}_$corners -cell_name $design $handoff/${design}_$corners.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
}
