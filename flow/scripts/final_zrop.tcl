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

source flow/scripts/eco.tcl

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

# The arrivals of the top flops below a clock cell.
proc top_flops_below {inst arrivals} {
  set times {}
  set net [clock_output $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
      lappend times {*}[top_flops_below $load $arrivals]
    } else {
      set pin [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]
      if {[dict exists $arrivals $pin]} {
        lappend times [dict get $arrivals $pin]
      }
    }
  }
  return $times
}

# Their mean, or "" where there are none.
proc mean_top_flop {inst arrivals} {
  set times [top_flops_below $inst $arrivals]
  return [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : ""}]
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
# pin plus the partitions' internal latency as routed, with the constraints' late
# derate. From the root down, each top branch whose flops arrive on average more than
# three quarters of a stage ahead of that target gets stages in front of it, and its
# branches below are levelled on what it got. The branch's mean is aimed at, as the
# partitions' constraints count port delays from their flops' mean: in release 1.1 the
# trim aimed each branch's latest flop, which left the top's flops a mean of 13 to 19 ps
# ahead of the partitions' port registers, and a top slice flop as the early end of the
# flat skew. The counts come from the extracted arrivals at the slow corner. A stage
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
    set mean [mean_top_flop $cell $arrivals]
    if {$mean eq ""} {
      continue
    }
    set count [expr {max(0, int(($target - $mean - $credit) / $trim_stage + 0.25))}]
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

# The partitions' latency as routed: the mean of their flops' arrivals at the slow
# corner without derates, from each partition's abstract stage, over the instances.
# A routed tree lands a few ps off the plan's 200 ps (the bank of a trial of this flow
# at 199.2 ps), and the top's flops follow the trees as built.
proc partition_latency_built {} {
  set means {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || [string match fakeregfile* $master]} {
      continue
    }
    set report build/$master/${master}_latency.rpt
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp {CLOCK view max: \d+ flops, mean ([0-9.]+) ps} $text -> mean]} {
      error "$report gives no mean latency"
    }
    lappend means $mean
  }
  if {![llength $means]} {
    error "no partition latency was read"
  }
  set latency [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
  puts [format "TRIM partition latency as routed: %s ps, mean %.1f ps (plan %.1f ps)" \
    [join [lmap value $means {format %.1f $value}] " "] $latency $::env(FLOW_PARTITION_LATENCY)]
  return $latency
}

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

  set target [expr {$latest_pin + $late_derate * [partition_latency_built]}]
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
