# Hits enter on the west edge beside the ingress. The readout leaves on the south edge,
# each 64-bit slice of a south-row bank below that bank, and the slices of the north-row
# banks below the hub. The ring, clocks, resets, scan and the readout handshake are on
# the south edge below the hub. The rows and the hub are found from the partitions'
# places, since banks change rows between arrangements.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc span {inst axis} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [format "%.3f-%.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
  return [format "%.3f-%.3f" [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    zrop_bank { dict set banks [$inst getName] $inst }
    zrop_ingress { set ingress $inst }
  }
}
set banks [lmap name [lsort -dictionary [dict keys $banks]] {dict get $banks $name}]

# HUB
# The hub spans the south row from the ingress's east edge to the nearest bank east of it.
set ingress_box [$ingress getBBox]
set hub_west [$ingress_box xMax]
set hub_east [[$block getDieArea] xMax]
foreach bank $banks {
  set box [$bank getBBox]
  if {[$box yMin] < [$ingress_box yMax] && [$box yMax] > [$ingress_box yMin] && [$box xMin] >= $hub_west} {
    set hub_east [expr {min($hub_east, [$box xMin])}]
  }
}
set hub [format "%.3f-%.3f" [expr {double($hub_west) / $dbu}] [expr {double($hub_east) / $dbu}]]

set hit_ports {}
set hub_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^hit[0-3]_} $name]} {
    lappend hit_ports $name
  } elseif {![string match {readout_data\[*} $name] && $name ni {VDD VSS clk_core}} {
    lappend hub_ports $name
  }
}
set_io_pin_constraint -region left:[span $ingress y] -pin_names $hit_ports
set_io_pin_constraint -region bottom:$hub -pin_names $hub_ports

foreach bank $banks slice {0 1 2 3} {
  set names {}
  for {set bit [expr {64 * $slice}]} {$bit < 64 * $slice + 64} {incr bit} {
    lappend names "readout_data\[$bit\]"
  }
  set in_south_row [expr {[[$bank getBBox] yMin] < [$ingress_box yMax]}]
  set region [expr {$in_south_row ? [span $bank x] : $hub}]
  set_io_pin_constraint -region bottom:$region -pin_names $names
}

# CLOCK PIN
# The core clock pin stands where the longest trunk run, north and then along a street
# to a partition clock pin, is shortest, kept inside the hub's span so that the trunk
# runs north through the hub and no repeater falls over a partition.
set reach_east 0.0
set reach_west -1e9
foreach inst [concat $banks [list $ingress]] {
  set box [[$inst findITerm clk_core] getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  set reach_east [expr {max($reach_east, $y + $x)}]
  set reach_west [expr {max($reach_west, $y - $x)}]
}
# The pin sits on an M5 track: one off the tracks left the router no path from it (DRT-0255).
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$tracks getGridPatternX 0] track_origin track_count track_step
set clock_x [expr {($reach_east - $reach_west) / 2}]
set clock_x [expr {min(max($clock_x, double($hub_west) / $dbu + 2.0), double($hub_east) / $dbu - 2.0)}]
set clock_x [expr {(round(($clock_x * $dbu - $track_origin) / $track_step) * $track_step + $track_origin) / double($dbu)}]
place_pin -pin_name clk_core -layer M5 -location [list $clock_x 0.042] -pin_size {0.024 0.084}
puts [format "CLOCK PIN clk_core at x = %.3f um, %.1f um from the farthest partition clock pin" \
  $clock_x [expr {max($reach_east - $clock_x, $reach_west + $clock_x)}]]
