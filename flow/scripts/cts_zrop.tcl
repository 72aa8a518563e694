set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# PARTITION AND TOP SINKS
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {zrop_bank zrop_ingress}} {
    lappend partition_pins [get_pins [$inst getName]/clk_core]
  }
}
if {[llength $partition_pins] != 5} {
  error "[llength $partition_pins] partition clock pins, not five"
}
set flop_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  lappend flop_pins $pin
}

# PARTITION LATENCY
# A routed partition's view gives its tree as the clock pin's earliest and latest tree
# path. The latest stands for its flops, since the earliest is that of the SRAM clock
# pins, which lead the flops. A placed partition's view gives the delay
# of its unbuffered clock net instead, with the whole net's load on the pin, and the
# plan's latency stands in for it.
proc view_latency {partition} {
  set text [read [open build/$partition/${partition}_slow.lib]]
  set paths {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] \
      {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> path]} {
      error "the view of $partition gives no $side clock tree path"
    }
    lappend paths $path
  }
  regexp {pin\("clk_core"\) \{\s*direction : input;\s*clock : true;\s*capacitance : ([0-9.]+);} $text -> load
  puts [format "TRUNK %s view: clock tree path %.1f to %.1f ps, clock pin %.1f fF" $partition {*}$paths $load]
  if {$load > 20.0} {
    return $::env(FLOW_PARTITION_LATENCY)
  }
  return [lindex $paths 1]
}
set latencies {}
foreach pin $partition_pins {
  lappend latencies [view_latency [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]
}
set partition_latency [mean $latencies]

# TOP FLOPS
# The top's own flops are levelled by the partitions' balancing steps first, with the
# partition clock pins left out of the arrivals and no latency target, since the trunk
# step below sets the flops' offset from the pins.
rename clock_sink_arrivals clock_sink_arrivals_with_partitions
set partition_pin_names [lmap pin $partition_pins {get_full_name $pin}]
proc clock_sink_arrivals {side} {
  global partition_pin_names
  set arrivals {}
  dict for {pin arrival} [clock_sink_arrivals_with_partitions $side] {
    if {$pin ni $partition_pin_names} {
      dict set arrivals $pin $arrival
    }
  }
  return $arrivals
}
# The tree builder leaves buffers beside the clock pin partly outside the core, where
# the balancing steps cannot place a buffer in front of them, so the tree is legalized
# first.
detailed_placement
estimate_parasitics -placement
set ::env(FLOW_CLOCK_LATENCY) 0
source flow/scripts/clock_balance.tcl

proc report_trunk {label} {
  global partition_pins flop_pins partition_latency
  sta::worst_slack_cmd max
  set pin_arrivals [lmap pin $partition_pins {sta::time_sta_ui [clock_arrival $pin max]}]
  set flop_arrivals [lmap pin $flop_pins {sta::time_sta_ui [clock_arrival $pin max]}]
  set pins_mean [mean $pin_arrivals]
  set flops_mean [mean $flop_arrivals]
  puts [format "TRUNK %s: partition pins %s ps, spread %.1f ps" $label \
    [join [lmap value $pin_arrivals {format %.1f $value}] " "] \
    [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]]
  puts [format "TRUNK %s: %d top flops, mean %.1f ps, %.1f to %.1f ps, %.1f ps after the pins against %.1f" \
    $label [llength $flop_arrivals] $flops_mean [tcl::mathfunc::min {*}$flop_arrivals] \
    [tcl::mathfunc::max {*}$flop_arrivals] [expr {$flops_mean - $pins_mean}] $partition_latency]
  return [list $pin_arrivals [expr {$flops_mean - $pins_mean - $partition_latency}]]
}

# TRUNK
# The partition clock pins leave the tree builder's nets for a trunk of their own, a
# buffer at the clock pin beside the flops' root buffer, and a run of repeaters to each
# partition. The two sides then share only the clock port's net.
set port_net [[$block findBTerm clk_core] getNet]
set root_buffer ""
foreach iterm [$port_net getITerms] {
  set root_buffer [$iterm getInst]
}
set root_location [$root_buffer getLocation]
set trunk_net [odb::dbNet_create $block clknet_trunk]
$trunk_net setSigType CLOCK
set trunk_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [clock_cell BUFx16f]] clkbuf_trunk]
$trunk_buffer setLocation [lindex $root_location 0] [expr {[lindex $root_location 1] + round(1.08 * $dbu)}]
$trunk_buffer setPlacementStatus PLACED
[$trunk_buffer findITerm A] connect $port_net
[$trunk_buffer findITerm Y] connect $trunk_net
# Each run to a partition goes north first, then east or west, with a repeater every
# 45 um, so that the trunk is made of cells as the partitions' trees are and its delay
# scales with the corner as theirs does. A long bare wire hardly shrinks at the fast
# corner, while the flops' side does.
set repeater_pitch [expr {round(45.0 * $dbu)}]
set partition_boxes [lmap pin $partition_pins {[[sta::sta_to_db_pin $pin] getInst] getBBox}]
proc over_partition {x y} {
  global partition_boxes
  foreach box $partition_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
set start_x [lindex $root_location 0]
set start_y [expr {[lindex $root_location 1] + round(1.08 * $dbu)}]
set index 0
foreach pin $partition_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set end_x [$box xMin]
  set end_y [expr {[$box yMin] - round(2.0 * $dbu)}]
  set length [expr {abs($end_y - $start_y) + abs($end_x - $start_x)}]
  set count [expr {max(1, ($length + $repeater_pitch - 1) / $repeater_pitch)}]
  set driver_net $trunk_net
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / $count}]
    if {$along <= abs($end_y - $start_y)} {
      set x $start_x
      set y [expr {$start_y + ($end_y > $start_y ? $along : -$along)}]
    } else {
      set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($along - abs($end_y - $start_y))}]
      set y $end_y
    }
    # The top has no rows over a partition, so a repeater there would be legalized far
    # off its run.
    if {[over_partition $x $y]} {
      error [format "trunk repeater %d to %s falls over a partition at (%.2f, %.2f) um" $step \
        [get_full_name $pin] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set net [odb::dbNet_create $block clknet_trunk_${index}_$step]
    $net setSigType CLOCK
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster [clock_cell BUFx8]] clkbuf_trunk_${index}_$step]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $driver_net
    [$repeater findITerm Y] connect $net
    set driver_net $net
  }
  $iterm disconnect
  $iterm connect $driver_net
  incr index
}

# Tree buffers that drove only partition pins go.
remove_unloaded_clock_buffers [list clkbuf_trunk* [$root_buffer getName]]
global_connect
estimate_parasitics -placement

# Stages of delay go in front of one pin, or in front of a whole side at the clock
# port's net. They are of the trees' Vt, and each adds about 16 ps at the slow corner.
set delay_buffer [clock_cell BUFx2]
set stage_delay 16.0
set delay_count 0
proc delay_stage {load_pin x y} {
  global delay_buffer delay_count
  insert_buffer -net [get_full_name [get_nets -of_objects $load_pin]] -load_pins [list $load_pin] \
    -buffer_cell $delay_buffer -location [list $x $y] \
    -buffer_name clkdelay_$delay_count -net_name clknet_delay_$delay_count
  incr delay_count
}
set port_x [expr {double([lindex $root_location 0]) / $dbu}]
set port_y [expr {double([lindex $root_location 1]) / $dbu}]

# PARTITION PINS
# A pin more than three quarters of a stage ahead of the latest gets a stage beside it,
# which leaves the pins within 12 ps of each other. With half a stage, a pin just over
# the line came out later than the rest, and the others followed it up.
for {set round 0} {$round < 12} {incr round} {
  lassign [report_trunk "pins $round"] pin_arrivals
  set latest [tcl::mathfunc::max {*}$pin_arrivals]
  set inserted 0
  foreach pin $partition_pins arrival $pin_arrivals {
    if {$latest - $arrival > 0.75 * $stage_delay} {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      delay_stage $pin [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - 2.0}]
      incr inserted
    }
  }
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}

# TOP FLOPS AFTER THE PINS
# The later side gets stages at the clock port's net until the flops' offset from the
# pins is within half a stage of the partition latency.
for {set round 0} {$round < 20} {incr round} {
  set error_ps [lindex [report_trunk "offset $round"] 1]
  if {abs($error_ps) <= $stage_delay / 2} {
    break
  }
  set head [get_pins [expr {$error_ps < 0 ? [$root_buffer getName] : "clkbuf_trunk"}]/A]
  delay_stage $head $port_x [expr {$port_y + 2.16}]
  estimate_parasitics -placement
}
lassign [report_trunk final] pin_arrivals
set spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
if {$spread > 15.0} {
  puts [format "TRUNK WARNING: partition pins %.1f ps apart, over the plan's 15 ps" $spread]
}
puts "TRUNK $delay_count delay stages of $delay_buffer"

# Hold before repair, for the record of the trunk.
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -digits 1 > $build/reports/cts_trunk_hold.rpt
