# DELAY BUFFERS
# The tree builder balances the clock gates' branches against the free flops with
# chains of delay buffers at the roots, and coarsely: they left 63 ps of skew and put
# every free flop behind the slowest gate. They are taken out, and the tree is
# balanced below by measured arrivals.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr removed
}
puts "CLOCK removed $removed delay buffers"
estimate_parasitics -placement

# ROOT
# One strong buffer at the clock pin drives the tree's roots, and the clock gates that
# move up below. The port itself then drives a single short net.
set port_term [$block findBTerm $clock_port]
set port_box [lindex [[lindex [$port_term getBPins] 0] getBoxes] 0]
set root_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
set root_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
insert_buffer -net [[$port_term getNet] getName] -buffer_cell [clock_cell BUFx16f] \
  -location [list $root_x [expr {$root_y + 2.0}]] -buffer_name clkbuf_root -net_name clknet_root
set root_buffer [[lindex [[$port_term getNet] getITerms] 0] getInst]

# BRANCHES
proc sinks_below {inst} {
  set sinks {}
  set output [[$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "GCLK"}]] getNet]
  if {$output eq "NULL"} {
    return {}
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_clock_cell $load]} {
      lappend sinks {*}[sinks_below $load]
    } else {
      lappend sinks [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

proc children {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_cell [$iterm getInst]]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

proc latest_below {cell arrivals} {
  set times {}
  foreach sink [sinks_below $cell] {
    if {[dict exists $arrivals $sink]} {
      lappend times [dict get $arrivals $sink]
    }
  }
  return [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]
}

# A BUFx4 in front of one tree buffer adds about 22 ps at the slow corner (SLVT).
set step_buffer [clock_cell BUFx4]
set step 22.0
set late_target [expr {1.05 * $::env(FLOW_CLOCK_LATENCY)}]
set port_net [[$block findBTerm $clock_port] getNet]

# CLOCK GATES NEARER THE ROOT
# The tree builder hangs the clock gates on leaves of their own tree, so a gate with
# a deep tree below it (the conflict queue's 600 flops) arrives far later than the
# target. The latest gate, or SRAM clock buffer, moves up one level at a time. A move
# that does not make its own sinks earlier, or makes any sink later than before, is
# taken back, and that gate stays.
proc movable {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_sram* [$inst getName]]}]
}

set gates [lmap inst [$block getInsts] {expr {[movable $inst] ? $inst : [continue]}}]
set settled {}
set arrivals [clock_sink_arrivals max]
for {set move 1} {$move <= 60} {incr move} {
  set worst ""
  set worst_time 0.0
  foreach gate $gates {
    if {[lsearch -exact $settled $gate] >= 0} {
      continue
    }
    set latest [latest_below $gate $arrivals]
    if {$latest ne "" && $latest > $worst_time} {
      set worst $gate
      set worst_time $latest
    }
  }
  if {$worst eq "" || $worst_time < $late_target + $step / 2} {
    break
  }
  set clock [clock_input $worst]
  set net [$clock getNet]
  set driver [net_driver $net]
  set parent [expr {$driver eq "NULL" ? "NULL" : [[clock_input [$driver getInst]] getNet]}]
  if {$parent eq "NULL" || [net_driver $parent] eq "NULL"} {
    lappend settled $worst
    continue
  }
  set overall [tcl::mathfunc::max {*}[dict values $arrivals]]
  $clock disconnect
  $clock connect $parent
  estimate_parasitics -placement
  set trial [clock_sink_arrivals max]
  set now [latest_below $worst $trial]
  if {$now > $worst_time - 5.0 || [tcl::mathfunc::max {*}[dict values $trial]] > $overall + 1.0} {
    $clock disconnect
    $clock connect $net
    estimate_parasitics -placement
    lappend settled $worst
  } else {
    set arrivals $trial
    puts [format "CLOCK %s up one level: %.1f to %.1f ps" [$worst getName] $worst_time $now]
  }
}

# A tree buffer left without loads goes.
remove_unloaded_clock_buffers
estimate_parasitics -placement
report_clock_arrivals lifted

# BALANCE
# Every branch whose sinks all arrive at least three quarters of a step before the
# latest sink at the slow corner gets a buffer in front of it, from the root down.
# SRAM clock pins aim 5 ps ahead of the flops.
set sram_lead 5.0
set target ""
for {set pass 1} {$pass <= 12} {incr pass} {
  set arrivals [clock_sink_arrivals max]
  set wanted {}
  dict for {pin arrival} $arrivals {
    dict set wanted $pin [expr {[is_macro_pin $pin] ? $arrival + $sram_lead : $arrival}]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $wanted]]
  }

  # Each branch, top down, is either delayed as a whole or opened to its children.
  set inserted 0
  set open [list $port_net]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    foreach cell [children $net] {
      set latest [latest_below $cell $wanted]
      if {$latest eq ""} {
        continue
      }
      if {$target - $latest < 0.75 * $step} {
        lappend open [[$cell findITerm [expr {[$cell findITerm Y] ne "NULL" ? "Y" : "GCLK"}]] getNet]
        continue
      }
      lassign [$cell getLocation] x y
      insert_buffer -net [$net getName] -load_pins [get_pins [$cell getName]/[[[clock_input $cell] getMTerm] getName]] \
        -buffer_cell $step_buffer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_balance -net_name clknet_balance
      incr inserted
    }
  }
  puts [format "CLOCK balance pass %d: target %.1f ps, %d buffers" $pass $target $inserted]
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}

# ROOT PADDING
# A tree that is shorter than the level's latency gets buffers at the clock pin, ahead
# of the root buffer, until the flops' mean at the slow corner is within half a step
# of the latency with the late derate.
set root_input [get_pins [$root_buffer getName]/A]
for {set pad 1} {$pad <= 8} {incr pad} {
  set flops {}
  dict for {pin arrival} [clock_sink_arrivals max] {
    if {![is_macro_pin $pin]} {
      lappend flops $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  if {$late_target - $mean < $step / 2} {
    break
  }
  insert_buffer -net [get_full_name [get_nets -of_objects $root_input]] -load_pins [list $root_input] \
    -buffer_cell $step_buffer -location [list $root_x [expr {$root_y + 1.0}]] \
    -buffer_name clkbuf_pad -net_name clknet_pad
  estimate_parasitics -placement
  puts [format "CLOCK root pad %d: flops' mean was %.1f ps" $pad $mean]
}
report_clock_arrivals balanced
