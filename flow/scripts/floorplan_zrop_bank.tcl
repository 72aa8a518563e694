source flow/scripts/open.tcl
source flow/scripts/floorplan_common.tcl

read_verilog $build/1_synth.v
link_design $design
set block [ord::get_db_block]

# SRAMS
set sram_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_names [$inst getName]
  }
}
set srams [lmap name [lsort -dictionary $sram_names] {$block findInst $name}]
if {[llength $srams] != 8} {
  error "zrop_bank holds [llength $srams] macros, not eight SRAMs"
}
set sram_master [[lindex $srams 0] getMaster]
set dbu [$block getDbUnitsPerMicron]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# OUTLINE
# Two columns of four SRAMs set the height, and the area sets the width. The columns
# start on the first multiple of the M4 pitch (0.048 um) inside the core, which keeps
# every SRAM pin on an M4 track.
set sram_bottom [expr {ceil([row_height] / 0.048 - 1e-6) * 0.048}]
set core_height [expr {ceil(($sram_bottom - [row_height] + 4 * $sram_height) / [row_height] - 1e-6) * [row_height]}]
set height [expr {$core_height + 2 * [row_height]}]
set width [on_grid [expr {[target_core_area] / $core_height}]]
make_outline $width $height

# SRAM COLUMNS
# Both columns are flush with the bank's west and east edges. The west one is
# mirrored, so that every SRAM's pins face the logic spine between them.
foreach inst $srams index {0 1 2 3 4 5 6 7} {
  set row [expr {$index % 4}]
  if {$index < 4} {
    set x 0
    set orientation MY
  } else {
    set x [expr {$width - $sram_width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x [expr {$sram_bottom + $row * $sram_height}]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
finish_rows 2.0

write_db $build/2_floorplan.odb
