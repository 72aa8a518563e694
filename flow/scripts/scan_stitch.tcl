source flow/scripts/open.tcl
read_design $build/4_2_gpl.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      error "clock of [[$iterm getInst] getName] passes [$inst getName], which is no buffer or clock gate"
    }
    set net [$input getNet]
  }
  error "clock of [[$iterm getInst] getName] reaches no port"
}

# The pin or port that ties a scan_out bit low, behind the buffers that synthesis puts
# on output ports. A bit that logic drives gives an empty result.
proc tie_point {bterm} {
  set point $bterm
  set net [$bterm getNet]
  while {[set driver [net_driver $net]] ne ""} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIELO* $master]} {
      return $point
    }
    if {![string match BUF* $master]} {
      break
    }
    set point [[$driver getInst] findITerm A]
    set net [$point getNet]
  }
  return ""
}

# FREE SCAN PORTS
# A level's own chains take the scan_in bits that drive nothing yet and the scan_out
# bits that the RTL ties low, in ascending order. Bits wired to a partition are not free.
set free_in {}
set free_out {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match {scan_in\[*} $name] && [llength [$net getITerms]] == 0} {
    lappend free_in $name
  }
  if {[string match {scan_out\[*} $name] && [tie_point $bterm] ne ""} {
    lappend free_out $name
  }
}
set free_in [lsort -dictionary $free_in]
set free_out [lsort -dictionary $free_out]

# FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_source [$inst findITerm CLK]] $inst
  }
}

# CHAIN ORDER
# Each clock's flops are ordered along a serpentine of vertical bands across the core,
# up one band and down the next, and cut into its chains of equal length. Bands come
# in an even number for each chain, so every chain starts and ends near the south edge,
# where the scan ports are.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set chains {}
foreach entry $::env(FLOW_SCAN_CHAINS) {
  lassign [split $entry :] clock count
  if {![dict exists $flops $clock]} {
    error "no scan flop is clocked by $clock"
  }
  set bands [expr {2 * $count * max(1, round($core_width / (20.0 * $count)))}]
  set band_width [expr {$core_width / $bands}]
  set keyed {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int(($x / double($dbu) - $core_left) / $band_width))}]
    set along [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $along $inst]
  }
  set ordered [lsort -index 1 -real $keyed]
  set ordered [lsort -index 0 -integer $ordered]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members {}
    foreach item [lrange $ordered $first $last] {
      lappend members [lindex $item 2]
    }
    lappend chains [list $clock $members]
  }
  dict unset flops $clock
}
if {[dict size $flops]} {
  error "scan flops on clocks that FLOW_SCAN_CHAINS does not name: [dict keys $flops]"
}
if {[llength $chains] != [llength $free_in] || [llength $chains] != [llength $free_out]} {
  error "[llength $chains] chains for the free scan ports {$free_in} and {$free_out}"
}

# STITCH
# SI takes the previous flop's QN, so every stage inverts the shifted data.
set table [open $build/scan_chains.tsv w]
puts $table "chain\tclock\tscan_in\tscan_out\tposition\tinstance"
set index 0
foreach chain $chains port_in $free_in port_out $free_out {
  lassign $chain clock members
  set previous [[$block findBTerm $port_in] getNet]
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $table "$index\t$clock\t$port_in\t$port_out\t$position\t[$inst getName]"
    incr position
  }

  # The port's buffer, or the port itself, leaves the tie cell, which goes once it
  # drives nothing else.
  set point [tie_point [$block findBTerm $port_out]]
  set tie_net [$point getNet]
  $point disconnect
  $point connect $previous
  if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "CHAIN $index $clock $port_in -> $port_out: [llength $members] flops"
  incr index
}
close $table

level_hook stitch

write_db $build/4_3_stitch.odb
