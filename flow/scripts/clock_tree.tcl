source flow/scripts/open.tcl
source flow/scripts/clock_arrivals.tcl
read_design $build/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The tree is routed on M5 and M6, so its wires are estimated with M5's resistance
# (19 ohm/um) and not the platform's 51.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAM clock pins on a macro tree of their own, clocked
# well ahead of the flops. They leave the clock net here and join the register tree
# once it is built. Partition clock pins at the top stay with the tree builder.
set sram_clock_pins {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_128x64"] -filter is_clock] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend sram_clock_pins [list $iterm $pin]
  $iterm disconnect
}

# TREE
# Leaves of up to 30 flops within 50 um, of buffers of the trees' one Vt (FLOW_CLOCK_VT).
clock_tree_synthesis \
  -buf_list [lmap size {4 8 12} {clock_cell BUFx$size}] \
  -root_buf [clock_cell BUFx12] \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 \
  -apply_ndr none \
  -repair_clock_nets

# The driver of a net, as an instance terminal, or NULL for a port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock input"
}

proc is_clock_cell {inst} {
  return [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
}

# SRAMS ON THE REGISTER TREE
# Each SRAM's two clock pins get a buffer of their own beside the macro, driven from
# the nearest branch net of the free-running register tree, so that the SRAM is clocked
# from the same tree as its flops. Their 50 fF of pin load would slow a shared leaf.
proc on_free_tree {net} {
  while {[set driver [net_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[clock_input $inst] getNet]
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

set branches {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set drives_buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set drives_buffers 1
    }
  }
  if {$drives_buffers && [on_free_tree $net]} {
    lappend branches $net
  }
}
if {[llength $sram_clock_pins] && ![llength $branches]} {
  error "the register tree has no branch net for the SRAM clock pins"
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sram_pins_by_inst {}
foreach entry $sram_clock_pins {
  lassign $entry iterm pin
  dict lappend sram_pins_by_inst [[$iterm getInst] getName] $iterm $pin
}
set sram_clock_buffer [clock_cell BUFx8]
dict for {name pins} $sram_pins_by_inst {
  lassign [iterm_center [lindex $pins 0]] x y
  set nearest ""
  set best 1e30
  foreach net $branches {
    lassign [[[net_driver $net] getInst] getLocation] branch_x branch_y
    set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  set loads {}
  foreach {iterm pin} $pins {
    $iterm connect $nearest
    lappend loads $pin
  }
  insert_buffer -net [$nearest getName] -load_pins $loads -buffer_cell $sram_clock_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_sram -net_name clknet_sram
  puts [format "CLOCK %s hangs on %s, %.1f um away" $name [$nearest getName] [expr {double($best) / $dbu}]]
}

# TIMING WITH THE TREE
# The constraints are read again with the tree built, which propagates the clocks and
# ties the port delays to the mean clock arrival.
set ::clock_tree_built 1
read_sdc $build/1_synth.sdc
estimate_parasitics -placement
report_clock_arrivals built

# A level that sets its own latency balances the tree to it.
if {[info exists ::env(FLOW_CLOCK_LATENCY)]} {
  source flow/scripts/clock_balance.tcl
}

level_hook cts

# SCAN ORDER
# With the tree built, each chain visits its flops leaf by leaf (flow/scripts/scan_reorder.tcl),
# so that a chain link seldom crosses from one leaf to another and needs no hold buffer.
source flow/scripts/scan_reorder.tcl
reorder_scan_chains
estimate_parasitics -placement

# REPAIR
# Setup, then hold at both corners with a margin, on the tree as placed.
bound_scan_inputs
report_worst_slack -max
report_worst_slack -min
report_tns -min
repair_timing -setup -setup_margin [env_list FLOW_SETUP_MARGIN 0] -repair_tns 100
repair_timing -hold -hold_margin [env_list FLOW_HOLD_MARGIN 0] -max_buffer_percent [env_list FLOW_HOLD_BUFFER_PERCENT 20]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_arrivals repaired

write_db $build/5_cts.odb
