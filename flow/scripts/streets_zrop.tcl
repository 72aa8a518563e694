source flow/scripts/open.tcl
read_db $build/6_grt.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# ROWS
# The partitions are sorted into the south row (the ingress's) and the north row by
# their places, west to east.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "zrop_ingress"} {
    set ingress_box [$inst getBBox]
  }
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set south_row {}
set north_row {}
foreach item [lsort -integer -index 0 $partitions] {
  set inst [lindex $item 1]
  if {[[$inst getBBox] yMin] < [$ingress_box yMax]} {
    lappend south_row $inst
  } else {
    lappend north_row $inst
  }
}
set south_top [$ingress_box yMin]
set mid_bottom [$ingress_box yMax]
set mid_top [[[lindex $north_row 0] getBBox] yMin]

# CUTS
# Each cut is a vertical line across a street at a partition's west edge. A net counts
# once on each horizontal layer whose global-route guide crosses the line, against the
# tracks that the street offers on that layer after the router's 25% adjustment.
set cuts {}
foreach west [lrange $south_row 0 end-1] east [lrange $south_row 1 end] {
  lappend cuts "south street, [$west getName] to [$east getName]" [[$east getBBox] xMin] 0 $south_top
}
lappend cuts "mid street, ingress to hub" [$ingress_box xMax] $mid_bottom $mid_top
foreach west [lrange $north_row 0 end-1] east [lrange $north_row 1 end] {
  lappend cuts "mid street, [$west getName] to [$east getName]" [[$east getBBox] xMin] $mid_bottom $mid_top
}

set report [open $build/reports/streets.rpt w]
puts $report "street cut: nets crossing / usable tracks on M2, M4, M6"
foreach {label x low high} $cuts {
  set nets {}
  foreach layer {M2 M4 M6} {
    dict set nets $layer {}
  }
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      if {![dict exists $nets $layer] || [$box xMin] >= $x || [$box xMax] <= $x
          || [$box yMax] <= $low || [$box yMin] >= $high} {
        continue
      }
      dict lappend nets $layer [$net getName]
    }
  }
  set line [format "%-36s" $label]
  foreach layer {M2 M4 M6} {
    set used [llength [lsort -unique [dict get $nets $layer]]]
    set tracks [expr {int(0.75 * ($high - $low) / [[$tech findLayer $layer] getPitch])}]
    append line [format "  %s %4d / %4d" $layer $used $tracks]
  }
  puts $report $line
  puts "STREET $line"
}
close $report

# GUIDES FOR THE PICTURE
# The die, the neighbour's quarter and the partitions as boxes, then the guides on M4
# and M6, in um.
set guides [open $build/reports/guides_horizontal.txt w]
set die [$block getDieArea]
puts $guides [format "die 0 0 %.3f %.3f" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
puts $guides [format "quarter %.3f %.3f %.3f %.3f" [expr {double([$die xMax]) / $dbu / 2}] \
  [expr {double([$die yMax]) / $dbu / 2}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $guides [format "partition %.3f %.3f %.3f %.3f %s" [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
      [$inst getName]]
  }
}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer in {M4 M6}} {
      set box [$guide getBox]
      puts $guides [format "%s %.3f %.3f %.3f %.3f" $layer [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
close $guides
