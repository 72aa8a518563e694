# STATIONS AND SLICES
# Each bank's S2 station and readout slice go to the street in front of that bank, and
# bank 0's S2 station to the mid street below it, so that only the hit lanes and the
# control run along the streets. The S1 stations go to the hub's east side: those of
# banks 1 to 3 side by side at its south end, level with the street, bank 0's at its
# north end beside the mid street. Above the street, their nets to the S2 stations
# crossed the banks, where the top has no horizontal layer. Bank 0's slice stays in
# the hub.
#
# The global placer diverges with placement regions (GPL-0304), and legalization with
# them ran for over ten minutes without an end. So each unit is moved here, after the
# first placement and in the same order, into its place, legalized and held there, and
# the timing-driven placement puts its logic and the rest around it. Moved alone after
# placement, the units left their logic behind and doubled the wire length. They are
# freed again for legalization, which moves their cells only locally.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set street_halo [expr {round(1.0 * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "zrop_bank"} {
    dict set banks [string index [$inst getName] end] [$inst getBBox]
  }
}
if {[dict size $banks] != 4} {
  error "[dict size $banks] banks placed, not four"
}
set south_row_top [[dict get $banks 1] yMax]

# Every hit lane to banks 2 and 3 enters the south street from the hub beside bank 1,
# where global routing overflowed with bank 1's units placed up to the door. Bank 1's
# units keep 15 um clear of it, and the S1 stations 10 um.
set street_door [expr {round(15.0 * $dbu)}]
set hub_door [expr {round(10.0 * $dbu)}]
set places {}
dict for {bank box} $banks {
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {$bank == 0} {
    dict set places street_bank$bank [list [list $x0 [expr {$south_row_top + $street_halo}] \
      $x1 [expr {[$box yMin] - $street_halo}]] [list "g_channel\[0\].u_s2/"]]
  } else {
    if {$bank == 1} {
      set x0 [expr {$x0 + $street_door}]
    }
    dict set places street_bank$bank [list [list $x0 $core_bottom $x1 [expr {[$box yMin] - $street_halo}]] \
      [list "g_channel\[$bank\].u_s2/" "g_channel\[$bank\].u_slice."]]
  }
}

set hub_east [expr {[[dict get $banks 1] xMin] - $hub_door}]
set s1_width [expr {round(25.0 * $dbu)}]
set street_top [expr {[[dict get $banks 1] yMin] - $street_halo}]
for {set bank 1} {$bank <= 3} {incr bank} {
  set x1 [expr {$hub_east - ($bank - 1) * $s1_width}]
  dict set places hub_s1_bank$bank [list [list [expr {$x1 - $s1_width}] $core_bottom $x1 $street_top] \
    [list "g_channel\[$bank\].u_s1/"]]
}
dict set places hub_s1_bank0 [list [list [expr {$hub_east - $s1_width}] [expr {$south_row_top - ($street_top - $core_bottom)}] \
  $hub_east $south_row_top] [list "g_channel\[0\].u_s1/"]]

set held {}

# Each unit's spread maps linearly onto its place, which keeps its order.
# Legalization spreads the cells a few um further, hence the wider margin across.
set margin_x [expr {round(5.0 * $dbu)}]
set margin_y [expr {round(1.0 * $dbu)}]
dict for {name entry} $places {
  lassign $entry box prefixes
  lassign $box x0 y0 x1 y1
  set count 0
  set area 0.0
  foreach prefix $prefixes {
    set members {}
    foreach inst [$block getInsts] {
      if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
        lappend members $inst
      }
    }
    if {![llength $members]} {
      error "no instance under $prefix for $name"
    }
    set low_x 1e12
    set low_y 1e12
    set high_x -1e12
    set high_y -1e12
    foreach inst $members {
      lassign [$inst getLocation] x y
      set low_x [expr {min($low_x, $x)}]
      set low_y [expr {min($low_y, $y)}]
      set high_x [expr {max($high_x, $x)}]
      set high_y [expr {max($high_y, $y)}]
    }
    set scale_x [expr {double($x1 - $x0 - 2 * $margin_x) / max($high_x - $low_x, 1)}]
    set scale_y [expr {double($y1 - $y0 - 2 * $margin_y) / max($high_y - $low_y, 1)}]
    foreach inst $members {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x0 + $margin_x + round(($x - $low_x) * $scale_x)}] \
        [expr {$y0 + $margin_y + round(($y - $low_y) * $scale_y)}]
      lappend held $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    incr count [llength $members]
  }
  set place_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  puts [format "PLACE %s: %d cells, %.1f um2 in %.1f um2 (%.2f %.2f %.2f %.2f um)" $name $count \
    $area $place_area {*}[lmap value $box {expr {double($value) / $dbu}}]]
}

# The held cells are legalized first, since the placer diverges on overlapping fixed
# cells (GPL-0305).
detailed_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
}
