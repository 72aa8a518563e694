source flow/scripts/open.tcl
source flow/scripts/floorplan_common.tcl

read_verilog $build/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Partition origins sit on a grid of 0.432 um in x, where the sites and the M5 tracks of
# both levels meet, and of 0.048 um in y, which keeps the M4 tracks in step.
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# PARTITIONS
set banks {}
set ingress ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    zrop_bank { dict set banks [$inst getName] $inst }
    zrop_ingress { set ingress $inst }
  }
}
set bank_names [lsort -dictionary [dict keys $banks]]
if {[llength $bank_names] != 4 || $ingress eq ""} {
  error "the top holds banks {$bank_names} and ingress {$ingress}, not four banks and one ingress"
}
set bank_width [um [[[dict get $banks [lindex $bank_names 0]] getMaster] getWidth]]
set bank_height [um [[[dict get $banks [lindex $bank_names 0]] getMaster] getHeight]]
set ingress_width [um [[$ingress getMaster] getWidth]]
set ingress_height [um [[$ingress getMaster] getHeight]]
puts [format "PARTITIONS bank %.3f x %.3f um, ingress %.3f x %.3f um" \
  $bank_width $bank_height $ingress_width $ingress_height]

# STREETS AND CHANNELS
# Banks 0 and 1 stand on the mid street in the north row, bank 1 against the
# neighbour's quarter. The south row stands on the south street: the ingress at the
# west edge, behind the strip that holds the buffers of the hit pins, then the hub,
# then banks 2 and 3, bank 3 against the east edge. Channels between partitions carry
# only wires.
set south_street 20.0
set mid_street 12.0
set channel 0.864
set widest_channel 12.0
set edge_gap 2.16
set side_margin 0.432
set row_halo 1.0
set hit_rows 2.16
set hub_least 40.0
if {$ingress_height > $bank_height} {
  error [format "the ingress is %.2f um tall, over the bank's %.2f um" $ingress_height $bank_height]
}

# OUTLINE
# The neighbour takes the northeast quarter, so the north row sets the width at twice
# its own, and the south row sets the height at twice its own. Either is raised where
# the other row needs more: the south row with the hub of the plan, or the north row's
# height. Both are kept on a 0.864 um grid, so that the quarter's edges fall on the
# 0.432 um grid of the sites and M5 tracks.
proc on_half_grid {length} {
  return [expr {ceil($length / 0.864 - 1e-6) * 0.864}]
}
set ingress_x [snap_up [expr {$side_margin + $row_halo + $hit_rows}] 0.432]
set north_row [expr {$side_margin + 2 * $bank_width + $channel + $edge_gap}]
set south_row [expr {$ingress_x + $ingress_width + $hub_least + 2 * $bank_width + $channel + $edge_gap}]
set die_width [on_half_grid [expr {max(2 * $north_row, $south_row)}]]
set south_y [snap_up $south_street 0.048]
set south_row_top [expr {$south_y + $bank_height}]
# The mid street is a plain channel, whose width is a maximum, so it is rounded down.
set north_y [snap_down [expr {$south_row_top + $mid_street}] 0.048]
set north_row_top [expr {$north_y + $bank_height + $edge_gap}]
set die_height [on_half_grid [expr {max(2 * $south_row_top, $north_row_top)}]]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
make_outline $die_width $die_height $side_margin
puts [format "QUARTER x > %.3f, y > %.3f um" $notch_x $notch_y]

# PLACEMENT
set bank3_x [snap_down [expr {$die_width - $edge_gap - $bank_width}] 0.432]
set bank2_x [snap_down [expr {$bank3_x - $channel - $bank_width}] 0.432]
set bank0_x $side_margin
set bank1_x [snap_up [expr {$bank0_x + $bank_width + $channel}] 0.432]
lassign $bank_names bank0 bank1 bank2 bank3
set placements [list $bank0 $bank0_x $north_y $bank1 $bank1_x $north_y [$ingress getName] $ingress_x $south_y \
  $bank2 $bank2_x $south_y $bank3 $bank3_x $south_y]
set hub_width [expr {$bank2_x - $ingress_x - $ingress_width}]
set north_channel [expr {$bank1_x - $bank0_x - $bank_width}]
set south_channel [expr {$bank3_x - $bank2_x - $bank_width}]
set quarter_gap [expr {$notch_x - $bank1_x - $bank_width}]
set west_rows [expr {$ingress_x - $side_margin - $row_halo}]

if {$south_row_top > $notch_y} {
  error [format "the south row reaches y = %.2f, into the neighbour's quarter" $south_row_top]
}
if {$quarter_gap < 0} {
  error [format "bank 1 reaches %.2f um into the neighbour's quarter" [expr {-$quarter_gap}]]
}
if {$hub_width < $hub_least} {
  error [format "the hub is %.2f um wide, under %.2f" $hub_width $hub_least]
}
if {$west_rows < 1.0 || max($north_channel, $south_channel) > $widest_channel} {
  error [format "%.2f um of rows west of the ingress, channels of %.2f and %.2f um" \
    $west_rows $north_channel $south_channel]
}
puts [format "STREETS south %.2f um, mid %.2f um, hub %.2f um, west of the ingress %.2f um" \
  $south_y [expr {$north_y - $south_row_top}] $hub_width $west_rows]
puts [format "CHANNELS north row %.2f um, south row %.2f um, to the quarter %.2f um, north %.2f um" \
  $north_channel $south_channel $quarter_gap [expr {$die_height - $north_y - $bank_height}]]

foreach {name x y} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
}

# NEIGHBOUR'S QUARTER
# A hard placement blockage and an obstruction on every metal and cut layer.
set notch [list $notch_x $notch_y $die_width $die_height]
create_blockage -region $notch
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer \
      [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
      [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
  }
}

# ROWS AND TAPS
# Rows that reach above the quarter's south edge stop 2 um short of its west edge.
set row_end [expr {round(($notch_x - 2.0) * $dbu)}]
foreach row [$block getRows] {
  if {[um [[$row getBBox] yMax]] <= $notch_y || [um [[$row getBBox] xMax]] <= $notch_x - 2.0} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set pitch [$row getSpacing]
  set kept [list [$row getName] [$row getSite] $row_x $row_y [$row getOrient] [$row getDirection] \
    [expr {($row_end - $row_x) / $pitch}] $pitch]
  odb::dbRow_destroy $row
  if {[lindex $kept 6] > 0} {
    odb::dbRow_create $block {*}$kept
  }
}
finish_rows $row_halo

write_db $build/2_floorplan.odb
