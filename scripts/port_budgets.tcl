source scripts/flat_session.tcl

# Arrivals are read only once a slack query has timed the design, since OpenSTA crashes on a
# pin's arrival before that.
worst_slack -max
worst_slack -min

# MEAN CLOCK ARRIVAL
# The partitions' SDCs count their port delays from the mean arrival at their own registers, so
# each instance is measured against its own mean. The SRAM clock pins are left out, as sign-off
# leaves out macros.
set latencies [::clock_arrival::latencies {fakeregfile_128x64}]
if {![dict exists $latencies clk_core]} {
  puts "BUDGET no clock clk_core reaches a register"
  exit 1
}
foreach instance $::env(BUDGET_INSTANCES) {
  set times {}
  dict for {pin corners} [dict get $latencies clk_core] {
    if {[string match "$instance/*" [get_full_name $pin]]} {
      lappend times {*}[dict values $corners]
    }
  }
  if {![llength $times]} {
    puts "BUDGET mean $instance 0 -"
    continue
  }
  set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  puts "BUDGET mean $instance [llength $times] [format %.2f $mean]"
}

# BOUNDARY PINS
# The net that crosses the edge counts to the top. An input is read at its loads inside the
# instance, an output at its driver inside the instance. The pins on the far side of the net
# are counted, so that a port the top leaves unloaded is seen as such.
set properties {arrival_max_rise arrival_max_fall slack_max_rise slack_max_fall
  arrival_min_rise arrival_min_fall slack_min_rise slack_min_fall}
set pins [open $::env(BUDGET_PINS)]
while {[gets $pins line] >= 0} {
  lassign $line name direction
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "BUDGET missing $name"
    continue
  }
  set instance [lindex [split $name /] 0]
  set near [expr {$direction eq "input" ? "input" : "output"}]
  set far [expr {$direction eq "input" ? "output" : "input"}]
  set found 0
  set outside 0
  set connected [[get_nets -of_objects $pin] connected_pin_iterator]
  while {[$connected has_next]} {
    set leaf [$connected next]
    if {[get_property $leaf is_hierarchical]} {
      continue
    }
    if {![string match "$instance/*" [get_full_name $leaf]]} {
      if {[get_property $leaf direction] eq $far} {
        incr outside
      }
      continue
    }
    if {[get_property $leaf direction] ne $near} {
      continue
    }
    set figures {}
    foreach property $properties {
      lappend figures [get_property $leaf $property]
    }
    puts "BUDGET pin $name [get_full_name $leaf] $figures"
    incr found
  }
  $connected finish
  puts "BUDGET far $name $outside"
  if {!$found} {
    puts "BUDGET unconnected $name"
  }
}
close $pins
puts "BUDGET done"
