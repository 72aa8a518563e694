source scripts/flat_session.tcl

# ARRIVALS
# Each listed pin gives the early and late arrival of its rising and falling clock, in ps. The
# arrivals are read only once a slack query has timed the design, since OpenSTA crashes on a
# pin's arrival before that.
worst_slack -max
set pins [open $::env(FLAT_PINS)]
set missing 0
while {[gets $pins name] >= 0} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "ARRIVAL missing $name"
    incr missing
    continue
  }
  set times {}
  foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
    lappend times [get_property $pin $property]
  }
  puts "ARRIVAL $name [join $times { }]"
}
close $pins
puts "ARRIVAL done $missing missing"
