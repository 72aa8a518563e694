set clock_port clk_core

# A clock-tree cell of the trees' one Vt: L (LVT) unless FLOW_CLOCK_VT names another.
proc clock_cell {name} {
  return ${name}_ASAP7_75t_[env_list FLOW_CLOCK_VT L]
}

# The latest (max) or earliest (min) rising clock arrival at a pin over all corners,
# in seconds. Data arrivals at the same pin are skipped.
proc clock_arrival {pin side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop)*" [$path tag]]} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "no clock reaches [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Clock arrival at every register and macro clock pin of the core clock, less the
# arrival at the loads of the clock port, in ps, so that the driver that the
# constraints put on the port does not count. The side is max (the slowest corner,
# late) or min (the fastest corner, early). Clock gates are left out, since they are
# no sinks.
proc clock_sink_arrivals {side} {
  sta::worst_slack_cmd max
  set origin 0.0
  set loads 0
  set port_net [[[ord::get_db_block] findBTerm $::clock_port] getNet]
  foreach pin [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
    set origin [expr {$origin + [clock_arrival $pin $side]}]
    incr loads
  }
  set origin [expr {$origin / $loads}]
  set arrivals [dict create]
  set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_128x64"] -filter is_clock]
  foreach pin [concat [all_registers -clock_pins] $macro_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    dict set arrivals [get_full_name $pin] [sta::time_sta_ui [expr {[clock_arrival $pin $side] - $origin}]]
  }
  return $arrivals
}

proc is_macro_pin {name} {
  set cell [get_cells -of_objects [get_pins $name]]
  return [[sta::sta_to_db_inst $cell] isBlock]
}

# One line a side: the flops' mean, spread and extremes, and each macro clock
# pin's lead on the flops' mean.
proc report_clock_arrivals {label {channel stdout}} {
  set summary {}
  foreach side {max min} {
    set flops {}
    set macros {}
    dict for {pin arrival} [clock_sink_arrivals $side] {
      if {[is_macro_pin $pin]} {
        lappend macros $pin $arrival
      } else {
        lappend flops $arrival
      }
    }
    if {![llength $flops]} {
      error "no register is clocked through $::clock_port"
    }
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set low [tcl::mathfunc::min {*}$flops]
    set high [tcl::mathfunc::max {*}$flops]
    puts $channel [format "CLOCK %s %s: %d flops, mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
      $label $side [llength $flops] $mean $low $high [expr {$high - $low}]]
    set leads {}
    foreach {pin arrival} $macros {
      lappend leads [expr {$mean - $arrival}]
    }
    if {[llength $leads]} {
      puts $channel [format "CLOCK %s %s: %d macro clock pins, lead on the flops' mean %.1f to %.1f ps" \
        $label $side [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
    dict set summary $side [list $mean $low $high $leads]
  }
  return $summary
}

# The function constraints hold scan_in constant, but in shift mode each bit is timed
# from the mean clock arrival with no minimum delay, and its first flop needs the hold
# cells that the shift constraints would ask for. The flow reads the function
# constraints only, so scan_in gets that bound here.
proc bound_scan_inputs {} {
  set ports [get_ports -quiet {scan_in[*]}]
  if {![llength $ports]} {
    return
  }
  unset_case_analysis $ports
  set_input_delay -min 0 {*}[at_mean_arrival $::clock_port] $ports
}

# Tree buffers left without loads go, but for those whose names match a keep pattern.
proc remove_unloaded_clock_buffers {{keep {}}} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match clkbuf* $name]} {
        continue
      }
      set kept 0
      foreach pattern $keep {
        if {[string match $pattern $name]} {
          set kept 1
        }
      }
      if {$kept} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
      }
    }
  }
}
