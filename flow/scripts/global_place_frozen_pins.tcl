source flow/scripts/open.tcl
read_design $build/4_1_scan.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set density $::env(FLOW_PLACE_DENSITY)

# PINS
# Every pin takes its layer, place and size from the released top, so that the chip
# sees the same block.
set released_db [odb::dbDatabase_create]
odb::read_db $released_db $::env(FLOW_FROZEN_PINS)
set released [[$released_db getChip] getBlock]
set micron [$released getDbUnitsPerMicron]
set block [ord::get_db_block]
set placed 0
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
foreach bterm [$released getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$block findBTerm [$bterm getName]] eq "NULL"} {
    error "port [$bterm getName] of the released top is missing"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set width [expr {double([$box xMax] - [$box xMin]) / $micron}]
      set height [expr {double([$box yMax] - [$box yMin]) / $micron}]
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $micron}]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / $micron}]
      place_pin -pin_name [$bterm getName] -layer [[$box getTechLayer] getName] -location [list $x $y] \
        -pin_size [list $width $height]
      incr placed
    }
  }
}
if {$placed != $signals} {
  error "$placed pins placed from the released top for $signals signal ports"
}
puts "PINS $placed pins placed as in $::env(FLOW_FROZEN_PINS)"

# PLACEMENT
global_placement -timing_driven -routability_driven -density $density
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/4_2_gpl.odb
