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

# OUTLINE
# The die is a 296 x 312 um rectangle. Its northeast quarter belongs to the
# neighbouring cache, so nothing of ours is placed or routed there. The width follows the
# first synthesis, which made the ingress 73 um wide at its utilization, so the north row
# needs 146 um beside the quarter.
set die_width 296.0
set die_height 312.0
set notch_x 148.0
set notch_y 156.0
set side_margin 0.432
make_outline $die_width $die_height $side_margin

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

# Banks 1 to 3 stand on the south street, bank 3 against the east edge and the hub to
# their west. Bank 0 stands on the mid street against the neighbour's quarter, and the
# ingress beside it, as far west as leaves a few rows at the west edge for the buffers
# of the hit pins. Channels between partitions are too narrow for rows and carry only
# wires. Every bank faces south in the same orientation.
set south_street 20.0
set mid_street 12.0
set channel 2.0
set widest_channel 12.0
set edge_gap 2.16
set row_halo 1.0
set hit_rows 2.16

set south_y [snap_up $south_street 0.048]
set x [expr {$die_width - $edge_gap - $bank_width}]
set placements {}
foreach name [lreverse [lrange $bank_names 1 end]] {
  set x [expr {floor($x / 0.432) * 0.432}]
  lappend placements $name $x $south_y
  set hub_width [expr {$x - $channel - $side_margin}]
  set x [expr {$x - $channel - $bank_width}]
}
set north_y [snap_up [expr {$south_y + $bank_height + $mid_street}] 0.048]
set bank0_x [expr {floor(($notch_x - $edge_gap - $bank_width) / 0.432) * 0.432}]
set ingress_x [expr {min([snap_up [expr {$side_margin + $row_halo + $hit_rows}] 0.432], \
  floor(($bank0_x - $channel - $ingress_width) / 0.432) * 0.432)}]
set north_channel [expr {$bank0_x - $ingress_x - $ingress_width}]
set west_rows [expr {$ingress_x - $side_margin - $row_halo}]
lappend placements [$ingress getName] $ingress_x $north_y [lindex $bank_names 0] $bank0_x $north_y

if {$south_y + $bank_height > $notch_y} {
  error [format "banks 1 to 3 reach y = %.2f, into the neighbour's quarter" [expr {$south_y + $bank_height}]]
}
if {$west_rows < 1.0 || $north_channel > $widest_channel} {
  error [format "the ingress (%.2f um) and bank 0 (%.2f um) leave %.2f um of rows west of the ingress and a %.2f um channel" \
    $ingress_width $bank_width $west_rows $north_channel]
}
if {$north_y + max($bank_height, $ingress_height) > $die_height - $edge_gap} {
  error [format "the north row reaches y = %.2f" [expr {$north_y + max($bank_height, $ingress_height)}]]
}
puts [format "STREETS south %.2f um, mid %.2f um, hub %.2f um, west of the ingress %.2f um, north channel %.2f um" \
  $south_y [expr {$north_y - $south_y - $bank_height}] $hub_width $west_rows $north_channel]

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
