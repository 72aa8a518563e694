# Every port is on the south edge, below the logic spine between the SRAM columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set spine_left 0.0
set spine_right $width
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  if {$left + $right < $width} {
    set spine_left [expr {max($spine_left, $right)}]
  } else {
    set spine_right [expr {min($spine_right, $left)}]
  }
}
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$spine_left + 2.0}] [expr {$spine_right - 2.0}]] \
  -pin_names [get_ports *]
