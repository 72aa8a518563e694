source flow/scripts/open.tcl
source flow/scripts/clock_arrivals.tcl
source flow/scripts/eco.tcl
source flow/scripts/eco_procs.tcl
set ::clock_tree_built 1
set build build/eco
read_design $build/eco_2_routed.odb
foreach corner $corners {
  read_spef -corner $corner $build/eco_routed.spef
}
set block [ord::get_db_block]

# REPAIR
# Slew, setup and hold are repaired over the whole top with new cells alone. Released
# cells are marked do-not-touch for the slew and setup repairs, which could resize them.
# Hold repair only inserts buffers, and a do-not-touch load takes none, so the mark is
# lifted for it, and every released cell's size is compared afterwards.
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setDoNotTouch 1
    dict set masters $inst [[$inst getMaster] getName]
  }
}
set places [dict create]
foreach inst [new_insts] {
  dict set places $inst [$inst getLocation]
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN) -skip_gate_cloning -skip_pin_swap
dict for {inst master} $masters {
  $inst setDoNotTouch 0
}

# The event register reads readout_ready, which also starts the top's worst setup path.
# Left free, hold repair put its buffer on the port's own net, ahead of the input buffer,
# and cost that path 23 ps in a trial. The port's nets are therefore kept from buffering,
# so that the event's hold buffers go behind its gate.
set ready_net [[$block findBTerm readout_ready] getNet]
set ready_nets [list $ready_net]
foreach iterm [$ready_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ready_nets [[[$iterm getInst] findITerm Y] getNet]
  }
}
foreach net $ready_nets {
  $net setDoNotTouch 1
}
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_buffer_percent 5
dict for {inst master} $masters {
  if {[[$inst getMaster] getName] ne $master} {
    error "repair resized the released cell [$inst getName] from $master to [[$inst getMaster] getName]"
  }
}
foreach net $ready_nets {
  $net setDoNotTouch 0
}
detailed_placement
set changed {}
foreach inst [new_insts] {
  if {![dict exists $places $inst] || [dict get $places $inst] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
puts "ECO REPAIR: [llength $changed] cells added or moved by repair"
if {[llength $changed]} {
  route_new repair $changed
  eco_extract repaired
}
report_timing_summary repaired
report_branch repaired
write_db $build/eco_3_repaired.odb
