source flow/scripts/open.tcl
source flow/scripts/clock_arrivals.tcl
set ::clock_tree_built 1
read_design $build/7_route.odb

# SLEW ON THE ROUTED PARTITION
# A partition's repairs ran on global-route estimates, which can be far from the routed
# wire: in the release 1.1 run, one of the bank's placement buffer trees (a BUFx10 with
# 99 loads in a 10 x 11 um patch of the valid array) read 177 ps of slew at global route
# and 362 ps extracted, against 320 ps allowed. The routed partition is therefore
# extracted, and while slew or capacitance misses remain, repair_design works on the
# extracted parasitics, its new and resized cells are legalized and their nets routed
# again, three rounds at most. The top repairs in its own final stage.
set extract_rounds 3
if {![llength [env_list FLOW_PARTITIONS]]} {
  source flow/scripts/eco.tcl
  eco_extract routed
  eco_report routed
  for {set round 1} {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {incr round} {
    if {$round > $extract_rounds} {
      error "slew or capacitance misses remain after $extract_rounds rounds of repair on extracted parasitics"
    }
    report_check_types -max_slew -max_capacitance -violators
    eco_round electrical_$round {
      repair_design -slew_margin 10 -cap_margin 10
    }
    eco_extract electrical_$round
    eco_report electrical_$round
  }
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

level_hook final

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list {*}$::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $build/final.v

# PARASITICS
# The kit has one set of extraction rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

# REPORTS
set summary [open $build/reports/final_summary.rpt w]
foreach corner $corners {
  puts $summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
}

# AREA
# Utilization counts standard cells and macros over the core, without taps and fill.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set totals [dict create cells 0 cell_area 0.0 macro_area 0.0 hold 0 hold_area 0.0 slvt 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set totals macro_area [expr {[dict get $totals macro_area] + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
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
set core_area [expr {double([[$block getCoreArea] area]) / $dbu / $dbu}]
dict with totals {
  puts $summary [format "cells %d, %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $summary [format "hold buffers %d, %.1f%% of cell area; SLVT %.1f%% of cells" \
    $hold [expr {100 * $hold_area / $cell_area}] [expr {100.0 * $slvt / $cells}]]
}
report_clock_arrivals final $summary
close $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
report_design_area
