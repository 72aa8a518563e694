source flow/scripts/open.tcl
read_db $build/6_grt.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc box_of {name} {
  return [[[ord::get_db_block] findInst $name] getBBox]
}

# CUTS
# Each cut is a vertical line across a street. A net counts once on each horizontal
# layer whose global-route guide crosses the line, against the tracks that the street
# offers on that layer after the router's 25% adjustment.
set south_top [[box_of u_bank1] yMin]
set mid_bottom [[box_of u_bank1] yMax]
set mid_top [[box_of u_bank0] yMin]
set cuts [list \
  "south street, hub to bank 1" [[box_of u_bank1] xMin] 0 $south_top \
  "south street, bank 1 to bank 2" [[box_of u_bank2] xMin] 0 $south_top \
  "south street, bank 2 to bank 3" [[box_of u_bank3] xMin] 0 $south_top \
  "mid street, ingress to bank 0" [[box_of u_bank0] xMin] $mid_bottom $mid_top]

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
  set line [format "%-32s" $label]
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
