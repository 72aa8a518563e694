source flow/scripts/open.tcl
source flow/scripts/clock_arrivals.tcl

# The constraints leave out the clock port's driver for timing views, because
# write_timing_model would add its delay to every arc. The derates are the top's to
# apply, so they are taken off here.
set ::timing_views 1
set ::clock_tree_built 1
read_design $build/final.odb
read_spef $build/final.spef
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# With no driver, the clock reaches the root buffer over the port's short wire alone.
sta::worst_slack_cmd max
set port_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
foreach pin [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
  set arrival [sta::time_sta_ui [clock_arrival $pin max]]
  puts [format "VIEW clock at %s %.2f ps" [get_full_name $pin] $arrival]
  if {$arrival > 2.0} {
    error "the clock port still has a driver in the timing-view constraints"
  }
}

# The routed tree's arrivals at the slow corner, without derates, for the top: its flops
# aim at the partitions' mean latency as built, not at the plan's figure.
if {$corners eq "slow"} {
  set channel [open $build/${design}_latency.rpt w]
  puts $channel "# Clock arrivals at the sinks of the routed $design, slow corner, extracted, no derates (abstract.tcl)"
  report_clock_arrivals view $channel
  close $channel
}

write_timing_model -library_name ${design}_$corners -cell_name $design $build/${design}_$corners.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
