# Release 1.1's cells are those that the logic step locked.
proc new_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED" && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc touched_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# ROUTING OF NEW CELLS
# Global routing is told of every net that a new cell touches by reconnecting its pins,
# and those nets lose their old wires. A pin without an access point moves its cell to a
# free site beside it when the cell is new. On a released cell, its nets lose their wires
# and are routed again, once. Nothing else is routed again and no released cell moves,
# so a stop that this cannot clear ends the stage.
proc route_new {label insts} {
  global build
  set block [ord::get_db_block]
  global_route -start_incremental
  set nets {}
  foreach net [touched_nets $insts] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend nets $net
      continue
    }
    # A net that was never routed is made again inside the incremental window, since
    # global routing takes up only the nets it saw created there.
    set name [$net getName]
    set type [$net getSigType]
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach iterm $iterms {
      $iterm connect $net
    }
    lappend nets $net
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  puts "ECO ROUTE $label: [llength $insts] new cells, [llength $nets] nets routed again"
  global_route -end_incremental
  set unguided [lmap net $nets {expr {[llength [$net getGuides]] ? [continue] : [$net getName]}}]
  if {[llength $unguided]} {
    error "ECO ROUTE $label: global routing left [llength $unguided] nets without guides: [lrange $unguided 0 9]"
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M5-$::env(MAX_ROUTING_LAYER)

  set rerouted {}
  for {set try 1} {$try <= 5} {incr try} {
    pin_access
    set pins [pins_without_access]
    puts "ECO ROUTE $label: [llength $pins] pins without an access point, try $try"
    if {![llength $pins]} {
      if {![catch {
        detailed_route -output_drc $build/reports/eco_${label}_drc.rpt -droute_end_iter 64 -verbose 0
      } message result]} {
        if {![design_is_routed]} {
          write_db $build/eco_${label}_unrouted.odb
          error "unrouted nets remain after the ECO's $label routing"
        }
        return [llength $nets]
      }
      if {![string match *DRT-1231* $message]} {
        return -options $result $message
      }
      set pins [pins_without_access]
      if {![llength $pins]} {
        error "ECO ROUTE $label: detailed_route stopped on a pin that the database gives an access point"
      }
    }
    global_route -start_incremental
    foreach iterm $pins {
      set inst [$iterm getInst]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        if {[lsearch -exact $rerouted $iterm] >= 0} {
          error "ECO ROUTE $label: released pin $pin still has no access point"
        }
        lappend rerouted $iterm
        puts "ECO RETRY: $label, released pin $pin, its nets routed again"
      } else {
        set site [free_site_beside $inst 10]
        if {$site eq ""} {
          error "ECO ROUTE $label: no free site beside $pin"
        }
        $inst setLocation {*}$site
        puts "ECO RETRY: $label, new cell [$inst getName] moved for $pin"
      }
      foreach net [touched_nets [list $inst]] {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend nets $net
      }
    }
    global_route -end_incremental
  }
  error "ECO ROUTE $label: pins still without an access point after 5 tries"
}

# TIMING
proc report_timing_summary {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "ECO TIMING %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts [format "ECO TIMING %s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The branch's latency against the trim's aim: the latest partition clock pin plus the
# partitions' routed latency with the late derate.
proc report_branch {label} {
  set block [ord::get_db_block]
  set pins {}
  set means {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeregfile* [$master getName]]} {
      continue
    }
    lappend pins [sta::time_sta_ui [clock_arrival [get_pins [$inst getName]/clk_core] max]]
    set channel [open build/[$master getName]/[$master getName]_latency.rpt]
    regexp {CLOCK view max: \d+ flops, mean ([0-9.]+) ps} [read $channel] -> mean
    close $channel
    lappend means $mean
  }
  set aim [expr {[tcl::mathfunc::max {*}$pins] + 1.05 * [tcl::mathop::+ {*}$means] / [llength $means]}]
  set times {}
  foreach inst [new_insts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match *g_counter* [$inst getName]]} {
      lappend times [sta::time_sta_ui [clock_arrival [get_pins [$inst getName]/CLK] max]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "ECO CLOCK %s: new counter's flops %.1f to %.1f ps, mean %.1f ps, against the trim's aim of %.1f ps (%+.1f ps)" \
    $label [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $aim [expr {$mean - $aim}]]
}
