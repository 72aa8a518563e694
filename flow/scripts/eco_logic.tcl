source flow/scripts/open.tcl
source flow/scripts/clock_arrivals.tcl
set ::clock_tree_built 1
read_design $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco build/eco

source $eco/cones.tcl
source $eco/access_state.tcl

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in release 1.1's top"
  }
  return $inst
}

# Instances whose names, without the escapes of the database, match a pattern.
proc insts_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map [list \\ ""] [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc one_inst {pattern} {
  set found [insts_matching $pattern]
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc driven_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin drives no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# RELEASED CELLS
# Every cell of release 1.1 stays where it is, with its size. Fill, filler and decap
# cells alike, is taken out for the new cells and put back after them.
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]]
  } elseif {![$master isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
remove_fillers
set released [llength [$block getInsts]]

# NEW CELLS
# Registers keep the names of the copy's synthesis, and its flops become their scan twins
# as in the release. Gates are renamed from the synthesis's numbers.
set new_cells [dict create]
foreach cell $eco_cells {
  lassign $cell name master kind
  if {$kind eq "register" && [string match DFFHQN* $master]} {
    set master [string map {DFFHQN SDFH} $master]
  }
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    error "no master $master for $name"
  }
  set inst_name [expr {$kind eq "register" ? $name : "eco_[string trim $name _]"}]
  dict set new_cells $name [odb::dbInst_create $block $db_master $inst_name]
}

set net_count 0
proc new_net {} {
  global net_count
  set net [odb::dbNet_create [ord::get_db_block] eco_net_$net_count]
  incr net_count
  return $net
}

dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [new_net]
    }
  }
}

# REFERENCE COUNTER
# The new counter copies an existing one: its clock gate, its flops' scan enable and its
# place. Counter 12's gate is the reference, found by its function's name in the release.
set reference_gate [find_inst {u_regs.g_counter\[12\].u_gate.u_icg}]
set scan_enable_net [[$reference_gate findITerm SE] getNet]
set reference_place [centre $reference_gate]

# SOURCES
# readout_ready is taken behind its input buffer, where the release's logic reads it.
proc port_net {port} {
  global scan_enable_net
  if {$port eq "scan_en"} {
    return $scan_enable_net
  }
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "port $port does not drive one input buffer"
  }
  return [driven_net [[lindex $loads 0] getInst] Y]
}

set clock_pins {}
foreach source $eco_sources {
  lassign $source name pin from
  set iterm [[dict get $new_cells $name] findITerm $pin]
  switch [lindex $from 0] {
    new {
      set driver [dict get $new_cells [lindex $from 1]]
      if {[string match ICG* [[$driver getMaster] getName]] || $from eq "port clk_core"} {
        lappend clock_pins [list $iterm $driver]
        continue
      }
      $iterm connect [driven_net $driver [lindex $from 2]]
    }
    released {
      $iterm connect [driven_net [find_inst [lindex $from 1]] [lindex $from 2]]
    }
    port {
      if {[lindex $from 1] eq "clk_core"} {
        lappend clock_pins [list $iterm ""]
        continue
      }
      $iterm connect [port_net [lindex $from 1]]
    }
  }
}

set counter_flops {}
set event_flop ""
set new_gate ""
dict for {name inst} $new_cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    [$inst findITerm SE] connect $scan_enable_net
    if {[string match *g_counter* $name]} {
      lappend counter_flops $inst
    } else {
      set event_flop $inst
    }
  } elseif {[string match ICG* $master]} {
    set new_gate $inst
  }
}
if {[llength $counter_flops] != 32 || $event_flop eq "" || $new_gate eq ""} {
  error "the cones give [llength $counter_flops] counter flops, event flop '$event_flop' and gate '$new_gate'"
}

# READ PATCH
# The crossing's response words take the new count at 0x1E, and the new ID. In the state
# that loads them, the release's read mux gives zero data and the error flag at 0x1E, so
# each data bit ORs in the count there and the error flag is masked. The ID changes from
# 0x5A520001 to 0x5A520002 in its two low bits. The flops are found by their names, the
# loading state by its function (scripts/eco_access_state.py), and the count by the
# copy's register names.
set patch_count 0
proc patch_cell {master inputs} {
  global patch_count
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster ${master}_ASAP7_75t_L] eco_read_$patch_count]
  incr patch_count
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [new_net]
  [$inst findITerm Y] connect $net
  return $net
}

set access [driven_net [one_inst "^[string map {[ {\[} ] {\]} . {\.} $ {\$}} $eco_access_state]\$"] QN]
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address [driven_net [one_inst "^u_cdc\\.access_address\\\[$bit\\\]\\$"] QN]
}
lassign $address a0 a1 a2 a3 a4 a5 a6 a7

# Flop outputs are inverted: 0x1E reads a7 to a0 as 1110 0001, the ID's address as 1111 1111.
set high [patch_cell AND4x1 [list A $a7 B $a6 C $a5 D $a0]]
set middle [patch_cell NOR3x1 [list A $a4 B $a3 C $a2]]
set low [patch_cell NOR2x1 [list A $a1 B $access]]
set stalls_n [patch_cell NAND3x1 [list A $high B $middle C $low]]
set id_high [patch_cell AND4x1 [list A $a7 B $a6 C $a5 D $a4]]
set id_low [patch_cell AND4x1 [list A $a3 B $a2 C $a1 D $a0]]
set loading [patch_cell INVx1 [list A $access]]
set id [patch_cell AND3x1 [list A $id_high B $id_low C $loading]]
set id_n [patch_cell NAND3x1 [list A $id_high B $id_low C $loading]]

proc count_net {bit} {
  global new_cells
  dict for {name inst} $new_cells {
    if {[regexp "^u_regs\\.g_counter\\\[13\\\]\\.value\\\[$bit\\\]\\$" [string map [list \\ ""] $name]]} {
      return [driven_net $inst QN]
    }
  }
  error "no flop of the new count holds bit $bit"
}

set patched {}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [one_inst "^u_cdc\\.response_data\\\[$bit\\\]\\$"]
  set data_pin [$flop findITerm D]
  set old [$data_pin getNet]
  $data_pin disconnect
  set count [patch_cell NOR2x1 [list A $stalls_n B [count_net $bit]]]
  switch $bit {
    0 {
      set kept [patch_cell AND2x2 [list A $old B $id_n]]
      set new [patch_cell OR2x2 [list A $kept B $count]]
    }
    1 {
      set new [patch_cell OR3x1 [list A $old B $id C $count]]
    }
    default {
      set new [patch_cell OR2x2 [list A $old B $count]]
    }
  }
  $data_pin connect $new
  lappend patched $flop
}
set flop [one_inst {^u_cdc\.response_error\$}]
set data_pin [$flop findITerm D]
set old [$data_pin getNet]
$data_pin disconnect
$data_pin connect [patch_cell AND2x2 [list A $old B $stalls_n]]
lappend patched $flop
puts "ECO READ: [llength $patched] response flops patched with $patch_count cells, loading state $eco_access_state"

# CLOCK
# The new gate hangs on the tree net that drives the reference gate, and drives two leaf
# buffers of the tree's cell, 16 flops each, as the existing counters' branches do. The
# event flop takes the nearest leaf net of the core clock with room for one more flop.
set leaf_cell [clock_cell BUFx12]
set gate_net [[$reference_gate findITerm CLK] getNet]
[$new_gate findITerm CLK] connect $gate_net
set gated [driven_net $new_gate GCLK]
set leaves {}
for {set index 0} {$index < 2} {incr index} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_cell] clkbuf_eco_$index]
  [$buffer findITerm A] connect $gated
  set net [odb::dbNet_create $block clknet_eco_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  lappend leaves $buffer
}
$gated setSigType CLOCK
dict set new_cells clkbuf_eco_0 [lindex $leaves 0]
dict set new_cells clkbuf_eco_1 [lindex $leaves 1]

# PLACEMENT
# The counter starts at the reference gate, the event flop and its gates beside
# readout_ready's input buffer, so that only the registered event travels. Each gate
# then starts at the mean of what it connects, and the legalizer takes every new cell
# to the nearest free sites, with every released cell locked.
set ready_buffer [[lindex [lmap iterm [[[$block findBTerm readout_ready] getNet] getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
set placed [dict create]
foreach inst [concat $counter_flops [list $new_gate] $leaves] {
  $inst setLocation {*}$reference_place
  dict set placed $inst 1
}
$event_flop setLocation {*}[centre $ready_buffer]
dict set placed $event_flop 1

set new_insts [lsort -unique [concat [dict values $new_cells] \
  [lmap inst [$block getInsts] {expr {[string match eco_read_* [$inst getName]] ? $inst : [continue]}}]]]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $placed $inst]} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && ([$other_inst getPlacementStatus] eq "LOCKED" || [dict exists $placed $other_inst])} {
          lappend points [centre $other_inst]
        }
      }
    }
    if {[llength $points]} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      $inst setLocation $x $y
      if {$pass == 3 || [llength $points] > 1} {
        dict set placed $inst 1
      }
    }
  }
}
# The event's gates stay at the event flop, whatever else they read.
foreach iterm [$event_flop getITerms] {
  if {[[$iterm getMTerm] getName] ne "D"} {
    continue
  }
  set driver [lindex [lmap other [[$iterm getNet] getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
  [$driver getInst] setLocation {*}[centre $ready_buffer]
}
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement

# Each leaf buffer drives the 16 flops on its side of the counter, from their middle.
set sorted [lsort -command {apply {{first second} {
  expr {[lindex [centre $first] 1] - [lindex [centre $second] 1]}
}}} $counter_flops]
foreach buffer $leaves half [list [lrange $sorted 0 15] [lrange $sorted 16 31]] {
  set net [driven_net $buffer Y]
  set points {}
  foreach flop $half {
    [$flop findITerm CLK] connect $net
    lappend points [centre $flop]
  }
  $buffer setLocation [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / 16}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / 16}]
}
# The event register is a port register of readout_ready, and sign-off holds each port
# register's clock within 5% of the period of the port registers' mean. In a trial the
# nearest leaf, close to the clock root, was 83 ps early. So the leaf is chosen by its
# arrival on the release's parasitics: of the leaves within 60 um with room for a flop, the
# one nearest the mean arrival of all leaves, weighted by their flops.
foreach corner $corners {
  read_spef -corner $corner build/zrop/final.spef
}
sta::worst_slack_cmd max
set leaf_nets {}
set weighted 0.0
set flops 0
foreach net [$block getNets] {
  if {![string match clknet_leaf* [$net getName]]} {
    continue
  }
  set sinks [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {$driver eq "" || [$driver findITerm Y] eq "NULL"} {
    continue
  }
  if {[catch {sta::time_sta_ui [clock_arrival [get_pins [$driver getName]/Y] max]} arrival]} {
    puts "ECO CLOCK: leaf [$net getName] left out, $arrival"
    continue
  }
  set weighted [expr {$weighted + $sinks * $arrival}]
  incr flops $sinks
  lappend leaf_nets [list $net $driver $sinks $arrival]
}
set leaf_mean [expr {$weighted / $flops}]
set event_leaf ""
set best ""
foreach entry $leaf_nets {
  lassign $entry net driver sinks arrival
  set reach [distance [centre $driver] [centre $event_flop]]
  if {$sinks >= 30 || $reach > 60 * $dbu} {
    continue
  }
  if {$best eq "" || abs($arrival - $leaf_mean) < $best} {
    set best [expr {abs($arrival - $leaf_mean)}]
    set event_leaf $net
    set event_reach $reach
    set event_arrival $arrival
  }
}
if {$event_leaf eq ""} {
  error "no clock leaf with room for the event flop within 60 um"
}
[$event_flop findITerm CLK] connect $event_leaf
detailed_placement
foreach inst $new_insts {
  if {[lindex [$inst getLocation] 0] < 0} {
    error "[$inst getName] was not placed"
  }
}

puts [format "ECO CLOCK: gate on %s, leaves %s, event flop on %s (%.1f um from its driver, %.1f ps against the leaves' mean of %.1f ps)" \
  [$gate_net getName] $leaf_cell [$event_leaf getName] [expr {double($event_reach) / $dbu}] $event_arrival $leaf_mean]
foreach buffer $leaves {
  set far 0
  foreach iterm [[driven_net $buffer Y] getITerms] {
    if {[$iterm isInputSignal]} {
      set far [expr {max($far, [distance [centre $buffer] [centre [$iterm getInst]]])}]
    }
  }
  puts [format "ECO CLOCK: %s drives its flops within %.1f um" [$buffer getName] [expr {double($far) / $dbu}]]
}

# SCAN
# The 33 new flops join the four core chains of the top, 8 or 9 a chain, each group
# after the chain's flop nearest to it. The first new flop takes the SI net of the flop
# that followed, and that flop takes the last new flop's QN.
set chains [dict create]
set table [open build/zrop/scan_chains_cts.tsv]
gets $table header
while {[gets $table line] >= 0} {
  lassign [split $line \t] chain clock scan_in scan_out position name
  dict lappend chains $chain [list $clock $scan_in $scan_out $name]
}
close $table
set core_chains [lmap chain [dict keys $chains] {
  expr {[lindex [dict get $chains $chain] 0 0] eq "clk_core" ? $chain : [continue]}
}]
if {[llength $core_chains] != 4} {
  error "[llength $core_chains] core chains in release 1.1, not 4"
}

set by_x [lsort -command {apply {{first second} {
  expr {[lindex [centre $first] 0] - [lindex [centre $second] 0]}
}}} $counter_flops]
set groups [list [lrange $by_x 0 7] [lrange $by_x 8 15] [lrange $by_x 16 23] [lrange $by_x 24 31]]

proc nearest_position {members point} {
  set best ""
  set found 0
  for {set position 0} {$position < [llength $members] - 1} {incr position} {
    set inst [find_inst [lindex $members $position 3]]
    set reach [distance [centre $inst] $point]
    if {$best eq "" || $reach < $best} {
      set best $reach
      set found $position
    }
  }
  return $found
}

proc group_centre {group} {
  set x [expr {[tcl::mathop::+ {*}[lmap inst $group {lindex [centre $inst] 0}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap inst $group {lindex [centre $inst] 1}]] / [llength $group]}]
  return [list $x $y]
}

proc insert_group {chain_var position group} {
  upvar $chain_var members
  set next [find_inst [lindex $members [expr {$position + 1}] 3]]
  set next_si [$next findITerm SI]
  set previous [$next_si getNet]
  foreach inst $group {
    [$inst findITerm SI] connect $previous
    set previous [driven_net $inst QN]
  }
  $next_si disconnect
  $next_si connect $previous
  lassign [lindex $members 0] clock scan_in scan_out
  set rows [lmap inst $group {list $clock $scan_in $scan_out [$inst getName]}]
  set members [linsert $members [expr {$position + 1}] {*}$rows]
}

# The event flop joins the chain nearest to it, and the counter's groups the others in
# order of distance, one group a chain.
set event_chain ""
set best ""
foreach chain $core_chains {
  set members [dict get $chains $chain]
  set position [nearest_position $members [centre $event_flop]]
  set reach [distance [centre [find_inst [lindex $members $position 3]]] [centre $event_flop]]
  if {$best eq "" || $reach < $best} {
    set best $reach
    set event_chain $chain
  }
}
set free $core_chains
foreach group $groups {
  set point [group_centre $group]
  set best ""
  foreach chain $free {
    set members [dict get $chains $chain]
    set reach [distance [centre [find_inst [lindex $members [nearest_position $members $point] 3]]] $point]
    if {$best eq "" || $reach < $best} {
      set best $reach
      set chosen $chain
    }
  }
  set free [lsearch -all -inline -not -exact $free $chosen]
  set members [dict get $chains $chosen]
  set ordered [lsort -command [list apply {{point first second} {
    expr {[distance [centre $first] $point] - [distance [centre $second] $point]}
  }} $point] $group]
  insert_group members [nearest_position $members $point] $ordered
  dict set chains $chosen $members
}
set members [dict get $chains $event_chain]
insert_group members [nearest_position $members [centre $event_flop]] [list $event_flop]
dict set chains $event_chain $members

set table [open $eco/scan_chains.tsv w]
puts $table "chain\tclock\tscan_in\tscan_out\tposition\tinstance"
dict for {chain members} $chains {
  set position 0
  foreach row $members {
    lassign $row clock scan_in scan_out name
    puts $table "$chain\t$clock\t$scan_in\t$scan_out\t$position\t$name"
    incr position
  }
  puts "ECO SCAN: chain $chain holds $position flops"
}
close $table

# RELEASED CELLS KEPT
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    continue
  }
  if {[lsearch -exact $new_insts $inst] < 0 && ![[$inst getMaster] isBlock]} {
    incr moved
  }
}
puts "ECO LOGIC: [llength $new_insts] new cells ($patch_count in the read patch), $released released cells locked"
if {$moved} {
  error "$moved released cells are not locked"
}

# The fill list goes with the database, so that the final step puts back every filler that
# no new cell covers, under its own name.
set saved [open $eco/fill.tcl w]
puts $saved "set eco_fill {"
foreach entry $fill {
  puts $saved "  [list $entry]"
}
puts $saved "}"
close $saved
write_db $eco/eco_1_logic.odb
