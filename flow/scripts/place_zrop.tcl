# STATIONS AND SLICES
# The stations and slices that global placement held in their places are freed for
# legalization.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "PLACE $freed cells of the stations and slices freed"
