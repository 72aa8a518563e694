source flow/scripts/open.tcl
source flow/scripts/floorplan_common.tcl

read_verilog $build/1_synth.v
link_design $design

# OUTLINE
# The top's north row, beside bank 0, sets the height, and the area sets the width.
set core_height [expr {floor($::env(FLOW_HEIGHT) / [row_height]) * [row_height] - 2 * [row_height]}]
set height [expr {$core_height + 2 * [row_height]}]
set side_margin 0.432
set width [on_grid [expr {[target_core_area] / $core_height + 2 * $side_margin}]]
make_outline $width $height $side_margin

# ROWS AND TAPS
finish_rows 2.0

write_db $build/2_floorplan.odb
