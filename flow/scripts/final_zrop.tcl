# ECO ON THE ROUTED TOP
# The top's repairs ran on placement and global-route estimates. On the routed and
# extracted top, sign-off found a few pins over the slew limit in long nets of the hub,
# and a scan input whose hold was a few ps short in shift mode. This round repairs both
# on the extracted parasitics, places only the new and resized cells, and routes again
# only the nets whose pins changed or moved.
set block [ord::get_db_block]

# Extraction drops the router's patches from the database it runs on, so it runs in a
# session of its own on a copy, and this session reads its SPEF.
proc eco_extract {label} {
  global build corners
  write_db $build/eco_$label.odb
  set script [open $build/eco_extract.tcl w]
  puts $script "read_db $build/eco_$label.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $build/eco_$label.spef"
  close $script
  exec $::env(OPENROAD_EXE) -no_splash -exit $build/eco_extract.tcl >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $build/eco_$label.spef
  }
}

proc eco_report {label} {
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

remove_fillers
bound_scan_inputs
eco_extract before
eco_report before

# Cells as they stand, to find the new, resized and moved ones after the round.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_buffer_percent 5

# Only new and resized cells move in legalization.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend changed $inst
  }
}

# The nets of every new, resized or moved cell are routed again.
set nets {}
foreach inst [lsort -unique $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [llength [lsort -unique $changed]] cells new, resized or moved; [llength $nets] nets routed again"
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M5-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 0
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
