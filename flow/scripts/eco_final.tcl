source flow/scripts/open.tcl
source flow/scripts/clock_arrivals.tcl
set ::clock_tree_built 1
set build build/eco
read_design $build/eco_3_repaired.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $build/fill.tcl

# FILL
# Every filler and decap cell of the release that no new cell covers comes back under its
# own name and in its own place. The gaps left beside the new cells take new fill.
set rows [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED" && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
set dropped 0
foreach entry $eco_fill {
  lassign $entry name master location orient
  set db_master [[ord::get_db] findMaster $master]
  lassign $location x y
  set x_high [expr {$x + [$db_master getWidth]}]
  set covered 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $x_high && [lindex $span 1] > $x} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $db_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
set added [llength [lmap inst [$block getInsts] {expr {[string match ECO_FILLER_* [$inst getName]] ? 1 : [continue]}}]]
puts "ECO FILL: $restored fill cells of the release put back, $dropped under new cells, $added new"
global_connect
check_placement -verbose

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
write_db $build/eco.odb
write_def $build/eco.def
write_verilog -remove_cells [list {*}$::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $build/eco.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}

# REPORTS
set summary [open $build/reports/eco_summary.rpt w]
foreach corner $corners {
  puts $summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
}
set totals [dict create cells 0 cell_area 0.0 hold 0 hold_area 0.0 slvt 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr totals cells
  dict set totals cell_area [expr {[dict get $totals cell_area] + $area}]
  if {[string match *_SL [$master getName]]} {
    dict incr totals slvt
  }
  if {[string match hold* [$inst getName]]} {
    dict incr totals hold
    dict set totals hold_area [expr {[dict get $totals hold_area] + $area}]
  }
}
dict with totals {
  puts $summary [format "cells %d, %.1f um2; hold buffers %d, %.1f%% of cell area; SLVT %.1f%% of cells" \
    $cells $cell_area $hold [expr {100 * $hold_area / $cell_area}] [expr {100.0 * $slvt / $cells}]]
}
report_clock_arrivals eco $summary
close $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.rpt
