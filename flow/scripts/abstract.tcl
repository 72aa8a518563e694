source flow/scripts/open.tcl

# The constraints leave out the clock port's driver for timing views, because
# write_timing_model would add its delay to every arc. The derates are the top's to
# apply, so they are taken off here.
set ::timing_views 1
read_design $build/placed.odb
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corners -cell_name $design $build/${design}_$corners.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
