# SCAN ORDER BY CLOCK LEAF
# The chains were stitched along the core before the tree existed, so neighbouring
# stages often hang on different leaves, and each such link needs hold buffers for
# the skew and the OCV between the two leaves. Once the tree is built, each chain keeps
# its flops and its ports but visits them leaf by leaf: the leaves in the order of their
# flops' mean place on the stitched chain, and each leaf's flops in their stitched order.
# Reads the stitched chains from $build/scan_chains.tsv and writes the new order to
# $build/scan_chains_cts.tsv.

proc reorder_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net that reaches a scan_out port through the buffers before it, and the pin or
# port on that net that leads to the port.
proc chain_tail {block port} {
  set point [$block findBTerm $port]
  set net [$point getNet]
  while {[set driver [reorder_net_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list $net $point]
    }
    set point [$inst findITerm A]
    set net [$point getNet]
  }
  error "$port is driven by no cell"
}

proc reorder_scan_chains {} {
  global build
  set block [ord::get_db_block]
  set table [open $build/scan_chains.tsv]
  gets $table header
  if {[split $header \t] ne {chain clock scan_in scan_out position instance}} {
    error "$build/scan_chains.tsv: unparsed header"
  }
  set chains {}
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "$build/scan_chains.tsv: unparsed line: $line"
    }
    lassign $fields index clock port_in port_out position name
    dict set chains $index ports [list $clock $port_in $port_out]
    dict set chains $index flops $position $name
  }
  close $table

  set out [open $build/scan_chains_cts.tsv w]
  puts $out $header
  set links_before 0
  set links_after 0
  dict for {index chain} $chains {
    lassign [dict get $chain ports] clock port_in port_out
    set names {}
    set position 0
    foreach key [lsort -integer [dict keys [dict get $chain flops]]] {
      if {$key != $position} {
        error "chain $index has a gap at position $position"
      }
      lappend names [dict get $chain flops $key]
      incr position
    }
    set insts [lmap name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "chain $index: no instance $name"
      }
      set inst
    }]

    # Leaves, by the net on each flop's clock pin.
    set leaves {}
    set leaf_of {}
    foreach inst $insts position [lsort -integer [dict keys [dict get $chain flops]]] {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend leaves $leaf $inst
      dict lappend leaf_positions $leaf $position
      lappend leaf_of $leaf
    }
    foreach first [lrange $leaf_of 0 end-1] second [lrange $leaf_of 1 end] {
      incr links_before [expr {$first ne $second}]
    }
    set keyed {}
    dict for {leaf positions} $leaf_positions {
      lappend keyed [list [expr {[tcl::mathop::+ {*}$positions] / double([llength $positions])}] $leaf]
    }
    set ordered {}
    foreach item [lsort -real -index 0 $keyed] {
      lappend ordered {*}[dict get $leaves [lindex $item 1]]
    }
    unset leaf_positions
    incr links_after [expr {[dict size $leaves] - 1}]

    # The head net is the one on the first stitched flop's SI; the tail point moves to
    # the new last flop's output.
    set head [[[lindex $insts 0] findITerm SI] getNet]
    lassign [chain_tail $block $port_out] tail_net tail_point
    if {[$tail_net getName] ne [[[[lindex $insts end] findITerm QN] getNet] getName]} {
      error "chain $index does not end on the output of [[lindex $insts end] getName]"
    }
    set previous $head
    set position 0
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $out "$index\t$clock\t$port_in\t$port_out\t$position\t[$inst getName]"
      incr position
    }
    $tail_point disconnect
    $tail_point connect $previous
    puts "SCAN ORDER chain $index ($port_in): [llength $ordered] flops on [dict size $leaves] leaves"
  }
  close $out
  puts "SCAN ORDER links between two leaves: $links_before stitched, $links_after by leaf"
}
