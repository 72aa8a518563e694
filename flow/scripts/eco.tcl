# ECO ROUNDS ON A ROUTED DATABASE
# Shared by the top's final stage and the partitions' repair on extracted parasitics.
# Each round places only its new and resized cells and routes again only the nets whose
# pins changed or moved.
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
  exec $::env(OPENROAD_EXE) -no_splash -threads [env_list NUM_CORES 1] -exit $build/eco_extract.tcl >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $build/eco_$label.spef
  }
}

proc eco_report {label} {
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# PIN ACCESS
# Connected pins of standard cells that pin_access left without a preferred access point.
# Partition pins never carry one, so they are left out.
proc pins_without_access {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getITermCount] + [$net getBTermCount] < 2} {
        continue
      }
      if {[llength [$iterm getPrefAccessPoints]] < [llength [[$iterm getMTerm] getMPins]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# The nearest free position in the cell's own row, on the row's site grid and in the
# same orientation, within a reach of sites. The cell moves away from its nearer
# neighbour first. Returns "" where the row has no room.
proc free_site_beside {inst reach} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set row ""
  foreach candidate [$block getRows] {
    set row_box [$candidate getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq ""} {
    return ""
  }
  set row_low [[$row getBBox] xMin]
  set row_high [[$row getBBox] xMax]
  set step [$row getSpacing]
  set width [expr {[$box xMax] - [$box xMin]}]
  set low [expr {[$box xMin] - $reach * $step}]
  set high [expr {[$box xMax] + $reach * $step}]

  set taken {}
  set left_edge $row_low
  set right_edge $row_high
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]
        || [$other_box xMax] <= $low || [$other_box xMin] >= $high} {
      continue
    }
    lappend taken [list [$other_box xMin] [$other_box xMax]]
    if {[$other_box xMax] <= [$box xMin]} {
      set left_edge [expr {max($left_edge, [$other_box xMax])}]
    } elseif {[$other_box xMin] >= [$box xMax]} {
      set right_edge [expr {min($right_edge, [$other_box xMin])}]
    }
  }
  set directions [expr {[$box xMin] - $left_edge >= $right_edge - [$box xMax] ? {-1 1} : {1 -1}}]

  lassign [$inst getLocation] x y
  for {set count 1} {$count <= $reach} {incr count} {
    foreach direction $directions {
      set shift [expr {$direction * $count * $step}]
      set new_low [expr {[$box xMin] + $shift}]
      set new_high [expr {$new_low + $width}]
      if {$new_low < $row_low || $new_high > $row_high} {
        continue
      }
      set free 1
      foreach span $taken {
        if {[lindex $span 0] < $new_high && [lindex $span 1] > $new_low} {
          set free 0
          break
        }
      }
      if {$free} {
        return [list [expr {$x + $shift}] $y]
      }
    }
  }
  return ""
}

# Detailed routing of a round. A pin without an access point, found before routing or
# after the router stopped on one (DRT-1231), has its cell moved to a free site beside
# it and the cell's nets routed again. In trials such a pin was on an untouched cell,
# so the round's own padding and access update could not prevent it.
#
# The router can also stop on a pin that the database gives a preferred access point,
# because a routing window holds part of the pin but none of its access points. Every
# signal net is then routed again, once, before the round gives up. Access computed
# again with 6 points a pin never cleared such a stop in the release 1.1 run or its
# replays, and cost a detailed route of about 7 minutes, so that step is not taken.
set access_tries 5
set access_reach 10
proc eco_detailed_route {label} {
  global build access_tries access_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rerouted 0
  for {set try 1} {1} {incr try} {
    pin_access
    set pins [pins_without_access]
    puts "ECO $label: [llength $pins] pins without an access point before routing, try $try"
    if {![llength $pins]} {
      if {![catch {
        detailed_route -output_drc $build/reports/eco_${label}_drc.rpt -droute_end_iter 64 -verbose 0
      } message result]} {
        return
      }
      if {![string match *DRT-1231* $message]} {
        return -options $result $message
      }
      set pins [pins_without_access]
      puts "ECO $label: detailed_route stopped ($message), [llength $pins] pins without an access point after it"
      if {![llength $pins]} {
        if {$rerouted || $try > $access_tries} {
          error "ECO $label: detailed_route stopped on a pin without an access point, and the database shows none"
        }
        # The router's own access search can fail where the database shows every pin with
        # access. Every signal wire then goes and the whole top is routed again on its
        # guides, which gives every pin its access afresh.
        set destroyed 0
        foreach net [$block getNets] {
          if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
          }
        }
        set rerouted 1
        puts "ECO RETRY: $label, pin not in the database, the wires of all $destroyed signal nets routed again"
        continue
      }
    }
    if {$try > $access_tries} {
      error "ECO $label: [llength $pins] pins still without an access point after $access_tries tries"
    }

    global_route -start_incremental
    set moved {}
    foreach iterm $pins {
      set inst [$iterm getInst]
      if {[lsearch -exact $moved $inst] >= 0} {
        continue
      }
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      set site [free_site_beside $inst $access_reach]
      if {$site eq ""} {
        error "ECO $label: no free site within $access_reach sites beside $pin"
      }
      lassign [$inst getLocation] x y
      $inst setLocation {*}$site
      lappend moved $inst
      puts [format "ECO RETRY: %s, %s, (%.3f %.3f) to (%.3f %.3f)" $label $pin \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {double([lindex $site 0]) / $dbu}] [expr {double([lindex $site 1]) / $dbu}]]
      foreach cell_iterm [$inst getITerms] {
        set net [$cell_iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
  }
}

# One round: the edits in the body, legalization of the new and resized cells alone,
# and detailed routing of their nets.
proc eco_round {label body} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  if {[catch {uplevel #0 $body} message options]} {
    puts $::errorInfo
    return -options $options $message
  }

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
  # New cells keep a site clear on either side. Beside an old flop, a new hold buffer left
  # its SI pin without an access point (DRT-1231), which recomputing access did not mend.
  set padded [lmap inst $changed {$inst getName}]
  if {[llength $padded]} {
    set_placement_padding -instances [get_cells $padded] -left 1 -right 1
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

  set changed [lsort -unique $changed]
  set nets {}
  foreach inst $changed {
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
  puts "ECO $label: [llength $changed] cells new, resized or moved; [llength $nets] nets routed again"
  global_route -end_incremental
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M5-$::env(MAX_ROUTING_LAYER)

  # A cell that abuts a new or moved one keeps access points that no longer hold: in
  # trials an untouched flop's pin then had none (DRT-1231), in the clock round and in
  # the repair round, also with its neighbours' nets routed again. Every instance's
  # access points are computed again first.
  eco_detailed_route $label
  if {![design_is_routed]} {
    error "unrouted nets remain after the ECO's $label round"
  }
}
