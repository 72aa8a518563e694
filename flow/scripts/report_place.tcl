source flow/scripts/open.tcl
read_design $build/placed.odb
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set summary [open $build/reports/place_summary.rpt w]

# TIMING
puts $summary "timing: SS corner libraries, 5% OCV, SDC clock uncertainty"
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/place_timing.rpt

# WORST PATHS
# One line a path: slack, logic stages, start and end, for the RTL owners.
puts $summary "\nworst setup paths: slack ps, stages, start, end"
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set stages 0
  foreach point [[$path_end path] pins] {
    if {[$point is_driver] && ![$point is_top_level_port]} {
      incr stages
    }
  }
  puts $summary [format "%8.1f %3d  %s  ->  %s" [get_property $path_end slack] $stages \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# AREA AND CELLS
# Utilization counts standard cells and macros over the core, without taps, fill or decap.
set cell_area 0.0
set macro_area 0.0
set counts [dict create]
foreach key {macro physical cells flops buffers vt_L vt_R vt_SL} {
  dict set counts $key 0
}
set buffer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr counts macro
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  regexp {_([A-Z]+)$} $name -> vt
  dict incr counts vt_$vt
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
    set buffer_area [expr {$buffer_area + $area}]
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
  }
}
set core_area [expr {double([[$block getCoreArea] area]) / $dbu / $dbu}]
puts $summary [format "\ncore %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
set cells [dict get $counts cells]
puts $summary "cells $cells, flops [dict get $counts flops], macros [dict get $counts macro], taps [dict get $counts physical]"
foreach vt {L R SL} {
  set count [dict get $counts vt_$vt]
  puts $summary [format "  %-3s %6d  %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts $summary [format "buffers %d, %.1f%% of cell area" [dict get $counts buffers] [expr {100 * $buffer_area / $cell_area}]]
close $summary
report_cell_usage -verbose -file $build/reports/place_cells.rpt
