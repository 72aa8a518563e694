# The hit ports face the top's hit pins on the west edge. The lanes of the banks in the
# top's north row (FLOW_NORTH_BANKS) leave by the north edge across the mid street, and
# the rest by the east edge into the hub. The clock pin stands
# on the south edge at the east corner, so that the top's trunk reaches it along the
# south street.
set north_banks $::env(FLOW_NORTH_BANKS)
set lane_buses {bank_valid bank_ready bank_drain bank_index bank_key}
set bus_width {}
foreach port [get_ports *] {
  if {[regexp {^(\w+)\[(\d+)\]$} [get_full_name $port] -> bus bit] && $bus in $lane_buses} {
    dict incr bus_width $bus
  }
}

set hit_ports {}
set north_ports {}
set east_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^hit_(valid|ready|data)} $name]} {
    lappend hit_ports $name
  } elseif {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && $bus in $lane_buses
      && $bit * 4 / [dict get $bus_width $bus] in $north_banks} {
    lappend north_ports $name
  } elseif {$name ni {VDD VSS clk_core}} {
    lappend east_ports $name
  }
}
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
set_io_pin_constraint -region left:* -pin_names $hit_ports
set_io_pin_constraint -region top:* -pin_names $north_ports
set_io_pin_constraint -region right:* -pin_names $east_ports
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$width - 6.0}] [expr {$width - 2.0}]] \
  -pin_names clk_core
puts "PINS ingress: [llength $hit_ports] west, [llength $north_ports] north, [llength $east_ports] east"
