# Hits enter on the west edge beside the ingress. The readout leaves on the south edge,
# each 64-bit slice below the part of the readout buffer that serves it: bank 0's in the
# hub, the other three in front of their banks. The ring, clocks, resets, scan and the
# readout handshake are on the south edge below the hub.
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
set hub [format "0-%.3f" [expr {double([[[lindex $banks 1] getBBox] xMin]) / $dbu}]]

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

for {set slice 0} {$slice < 4} {incr slice} {
  set names {}
  for {set bit [expr {64 * $slice}]} {$bit < 64 * $slice + 64} {incr bit} {
    lappend names "readout_data\[$bit\]"
  }
  set region [expr {$slice == 0 ? $hub : [span [lindex $banks $slice] x]}]
  set_io_pin_constraint -region bottom:$region -pin_names $names
}

# CLOCK PIN
# The core clock pin stands where the longest trunk run, along the south edge and up to
# a partition clock pin, is shortest.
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
set clock_x [expr {(round(($clock_x * $dbu - $track_origin) / $track_step) * $track_step + $track_origin) / double($dbu)}]
place_pin -pin_name clk_core -layer M5 -location [list $clock_x 0.042] -pin_size {0.024 0.084}
puts [format "CLOCK PIN clk_core at x = %.3f um, %.1f um from the farthest partition clock pin" \
  $clock_x [expr {$reach_east - $clock_x}]]
