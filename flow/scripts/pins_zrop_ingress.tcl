# The hit ports face the top's hit pins on the west edge. Everything else, the bank
# channels first, leaves by the south edge toward the mid street and the hub.
set hit_ports {}
set other_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^hit_(valid|ready|data)} $name]} {
    lappend hit_ports $name
  } elseif {$name ni {VDD VSS}} {
    lappend other_ports $name
  }
}
set_io_pin_constraint -region left:* -pin_names $hit_ports
set_io_pin_constraint -region bottom:* -pin_names $other_ports
