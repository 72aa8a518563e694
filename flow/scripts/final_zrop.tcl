# ECO ON THE ROUTED TOP
# The top's clock tree and repairs ran on placement and global-route estimates. Routed
# and extracted, the partition clock pins stood 23 ps apart (11 ps estimated), because
# the long trunk runs to the north row came out faster than estimated, and the top's
# gated slice branches arrived up to 44 ps before its latest flops. Sign-off also found
# a few pins over the slew limit in long nets of the hub, and a scan input whose hold
# was a few ps short in shift mode. Two rounds follow on the extracted parasitics: the
# clock is trimmed first, then slew and hold are repaired. Each round places only its
# new and resized cells and routes again only the nets whose pins changed or moved.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
# because a routing window holds part of the pin but none of its access points. Access
# is then computed again with more points a pin, and if the router stops again, every
# signal net is routed again, once, before the round gives up.
set access_tries 5
set access_reach 10
set access_points_more 6
proc eco_detailed_route {label} {
  global build access_tries access_reach access_points_more
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set options {}
  set rerouted 0
  for {set try 1} {1} {incr try} {
    pin_access {*}$options
    set pins [pins_without_access]
    puts "ECO $label: [llength $pins] pins without an access point before routing, try $try"
    if {![llength $pins]} {
      if {![catch {
        detailed_route -output_drc $build/reports/eco_${label}_drc.rpt -droute_end_iter 64 -verbose 0 {*}$options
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
        if {![llength $options]} {
          set options [list -min_access_points $access_points_more]
          puts "ECO RETRY: $label, pin not in the database, access computed again with $access_points_more points a pin"
          continue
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

# CLOCK NETWORK
proc clock_loads {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

proc clock_output {inst} {
  return [[$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "GCLK"}]] getNet]
}

proc clock_input_pin {inst} {
  set name [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
  return [get_pins [$inst getName]/$name]
}

# The latest arrival of the top flops below a clock cell, or "" where there are none.
proc latest_top_flop {inst arrivals} {
  set latest ""
  set net [clock_output $inst]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
      set time [latest_top_flop $load $arrivals]
    } else {
      set pin [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]
      set time [expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : ""}]
    }
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return $latest
}

proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk_core]
    }
  }
  return $pins
}

proc top_flop_arrivals {} {
  set core_pins {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    dict set core_pins [get_full_name $pin] 1
  }
  set arrivals [dict create]
  dict for {pin arrival} [clock_sink_arrivals max] {
    if {[dict exists $core_pins $pin] && ![is_macro_pin $pin]} {
      dict set arrivals $pin $arrival
    }
  }
  return $arrivals
}

proc report_clock_trim {label} {
  set pin_arrivals [lmap pin [partition_clock_pins] {sta::time_sta_ui [clock_arrival $pin max]}]
  set flops [dict values [top_flop_arrivals]]
  set pins_low [tcl::mathfunc::min {*}$pin_arrivals]
  set pins_high [tcl::mathfunc::max {*}$pin_arrivals]
  puts [format "TRIM %s: partition pins %s ps, spread %.1f ps" $label \
    [join [lmap value $pin_arrivals {format %.1f $value}] " "] [expr {$pins_high - $pins_low}]]
  puts [format "TRIM %s: %d top flops %.1f to %.1f ps, mean %.1f ps" $label [llength $flops] \
    [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] \
    [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]]
}

# CLOCK TRIM
# Stages of the trees' Vt go in front of each partition clock pin that is more than half
# a stage ahead of the latest pin. Every top flop then aims at one latency: the latest
# pin plus the partitions' internal latency, with the constraints' late derate. From the
# root down, each top branch whose flops all arrive more than three quarters of a stage
# ahead of that target gets stages in front of it, and its branches below are levelled
# on what it got. The counts come from the extracted arrivals at the slow corner. A stage
# takes a branch's load off its parent net, which makes the branches left there earlier
# (a trial left the slices' early leaves 45 ps ahead), so a second round levels again
# on parasitics extracted after the first. Levelling again in the same session, on
# estimated parasitics for the new nets, overshot: a trial spread the top's flops over
# 70 ps.
set trim_buffer [clock_cell BUFx2]
set trim_stage 16.0
set trim_count 0
set late_derate 1.05
proc trim_stages {load_pin count} {
  global trim_buffer trim_count
  set iterm [sta::sta_to_db_pin $load_pin]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set y [expr {[$box yMin] - round(2.0 * $dbu)}]
  }
  for {set stage 0} {$stage < $count} {incr stage} {
    insert_buffer -net [get_full_name [get_nets -of_objects $load_pin]] -load_pins [list $load_pin] \
      -buffer_cell $trim_buffer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clktrim_$trim_count -net_name clknet_trim_$trim_count
    incr trim_count
  }
}

proc trim_branches {net credit arrivals target} {
  global trim_stage
  set delayed 0
  foreach cell [clock_loads $net] {
    set latest [latest_top_flop $cell $arrivals]
    if {$latest eq ""} {
      continue
    }
    set count [expr {max(0, int(($target - $latest - $credit) / $trim_stage + 0.25))}]
    if {$count > 0} {
      trim_stages [clock_input_pin $cell] $count
      incr delayed
    }
    set output [clock_output $cell]
    if {$output ne "NULL"} {
      incr delayed [trim_branches $output [expr {$credit + $count * $trim_stage}] $arrivals $target]
    }
  }
  return $delayed
}

remove_fillers
bound_scan_inputs

# The stages bound every scan input against the core clock, which left the ring chain's
# input untimed for hold, since its first flop is on the ring clock. Sign-off read 0.5 ps
# there. It is bounded here as the shift constraints bound it.
set_input_delay -min 0 -add_delay {*}[at_mean_arrival clk_ring] [get_ports {scan_in[15]}]
eco_extract before
eco_report before
report_clock_trim before

proc trim_clock {} {
  global trim_stage late_derate trim_count trim_buffer
  set block [ord::get_db_block]
  set pins [partition_clock_pins]
  set pin_arrivals [lmap pin $pins {sta::time_sta_ui [clock_arrival $pin max]}]
  set latest_pin [tcl::mathfunc::max {*}$pin_arrivals]
  foreach pin $pins arrival $pin_arrivals {
    set count [expr {int(($latest_pin - $arrival) / $trim_stage + 0.25)}]
    if {$count > 0} {
      puts [format "TRIM %s: %.1f ps ahead, %d stages" [get_full_name $pin] [expr {$latest_pin - $arrival}] $count]
      trim_stages $pin $count
    }
  }

  set target [expr {$latest_pin + $late_derate * $::env(FLOW_PARTITION_LATENCY)}]
  set port_net [[$block findBTerm clk_core] getNet]
  set origin_times [lmap pin [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
    sta::time_sta_ui [clock_arrival $pin max]
  }]
  set origin [expr {[tcl::mathop::+ {*}$origin_times] / [llength $origin_times]}]
  set branches [trim_branches $port_net 0.0 [top_flop_arrivals] [expr {$target - $origin}]]
  puts [format "TRIM top flops aim at %.1f ps; %d stages of %s so far, %d top branches delayed now" \
    $target $trim_count $trim_buffer $branches]
}

# FINE TRIM
# A stage is too coarse for the partition pins. The buffer that drives each pin's net, and
# the buffer in front of it, are resized among the trees' buffers, and every size is timed
# on the parasitics extracted after the last round. Each buffer keeps the size that gives
# the smallest spread of the pins, and on a tie the smallest lead on the latest pin. The
# passes repeat while a size changes, three at most, because a buffer's input load moves
# the other pins below its parent.
set fine_sizes [lmap size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12} {clock_cell $size}]
set fine_levels 2
proc partition_pin_cost {pins} {
  sta::worst_slack_cmd max
  set arrivals [lmap pin $pins {sta::time_sta_ui [clock_arrival $pin max]}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set lead 0.0
  foreach arrival $arrivals {
    set lead [expr {$lead + $latest - $arrival}]
  }
  return [list [expr {round(10 * ($latest - [tcl::mathfunc::min {*}$arrivals]))}] $lead]
}

proc cheaper {cost best} {
  return [expr {[lindex $cost 0] < [lindex $best 0]
    || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1] - 0.05)}]
}

proc trim_clock_fine {} {
  global fine_sizes
  set pins [partition_clock_pins]
  set drivers {}
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set level 0} {$level < $::fine_levels && $net ne "NULL"} {incr level} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] getName] ni $fine_sizes} {
        break
      }
      if {[lsearch -exact $drivers $driver] < 0} {
        lappend drivers $driver
      }
      set net [[$driver findITerm A] getNet]
    }
  }

  set start [partition_pin_cost $pins]
  set best $start
  set original [lmap inst $drivers {[$inst getMaster] getName}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    foreach inst $drivers {
      set name [$inst getName]
      set kept [[$inst getMaster] getName]
      foreach size $fine_sizes {
        if {$size eq [[$inst getMaster] getName]} {
          continue
        }
        replace_cell [get_cells $name] $size
        set cost [partition_pin_cost $pins]
        if {[cheaper $cost $best]} {
          set kept $size
          set best $cost
          set changed 1
        }
      }
      replace_cell [get_cells $name] $kept
    }
    if {!$changed} {
      break
    }
  }
  foreach inst $drivers master $original {
    if {[[$inst getMaster] getName] ne $master} {
      puts "TRIM [get_full_name [get_cells [$inst getName]]]: $master to [[$inst getMaster] getName]"
    }
  }
  puts [format "TRIM %d partition pin drivers sized, spread %.1f ps estimated, %.1f ps before" \
    [llength $drivers] [expr {[lindex $best 0] / 10.0}] [expr {[lindex $start 0] / 10.0}]]
}

eco_round clock {trim_clock}
eco_extract clock
eco_report clock
report_clock_trim clock

eco_round clock_again {trim_clock}
eco_extract clock_again
eco_report clock_again
report_clock_trim clock_again

eco_round clock_fine {trim_clock_fine}
eco_extract clock_fine
eco_report clock_fine
report_clock_trim clock_fine

# REPAIR
eco_round repair {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_buffer_percent 5
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
