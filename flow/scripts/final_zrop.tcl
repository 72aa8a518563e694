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

# One round: the edits in the body, legalization of the new and resized cells alone,
# and detailed routing of their nets.
proc eco_round {label body} {
  global build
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
  pin_access
  detailed_route -output_drc $build/reports/eco_${label}_drc.rpt -droute_end_iter 64 -verbose 0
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

eco_round clock {trim_clock}
eco_extract clock
eco_report clock
report_clock_trim clock

eco_round clock_again {trim_clock}
eco_extract clock_again
eco_report clock_again
report_clock_trim clock_again

# REPAIR
eco_round repair {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_buffer_percent 5
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
