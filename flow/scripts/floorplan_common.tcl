proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core area at which the level meets its utilization target on the routed database.
# Utilization counts standard cells and macros. The cells are taken as synthesized,
# plus the scan swap, which is exact, plus FLOW_GROWTH for the clock tree and repair.
proc target_core_area {} {
  set cell_area 0.0
  set macro_area 0.0
  set scan_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
      continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match DFFHQN* [$master getName]]} {
      set scan_master [[ord::get_db] findMaster [string map {DFFHQN SDFH} [$master getName]]]
      set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
    }
  }
  set grown [expr {($cell_area + $scan_area) * (1.0 + $::env(FLOW_GROWTH))}]
  set core_area [expr {($grown + $macro_area) / $::env(FLOW_UTILIZATION)}]
  puts [format "AREA cells %.1f um2, scan swap %.1f, grown %.1f, macros %.1f, core %.1f at %.0f%%" \
    $cell_area $scan_area $grown $macro_area $core_area [expr {100 * $::env(FLOW_UTILIZATION)}]]
  return $core_area
}

proc row_height {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      return [expr {double([$site getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    }
  }
  error "no site $::env(PLACE_SITE)"
}

# Die sizes are kept on a 0.432 um grid, on which both the 0.054 um sites and the
# 0.048 um M5 tracks fall.
proc on_grid {length} {
  return [expr {ceil($length / 0.432 - 1e-6) * 0.432}]
}

# The core keeps one row clear at the south and north edges, so that the outer supply
# rails and their vias stay inside the die. A level whose rows would reach the west and
# east edges keeps a side margin too, because pdngen makes a rail that touches the die
# edge a supply pin on M1 and M2.
proc make_outline {width height {side_margin 0.0}} {
  set margin [row_height]
  initialize_floorplan \
    -die_area [list 0 0 $width $height] \
    -core_area [list $side_margin $margin [expr {$width - $side_margin}] [expr {$height - $margin}]] \
    -site $::env(PLACE_SITE)
  source $::env(MAKE_TRACKS)
  puts [format "OUTLINE %s %.3f x %.3f um" $::env(DESIGN_NAME) $width $height]
}

# Rows stop a halo short of every macro, and pieces under 1 um are dropped. Taps follow
# the kit's 25 um rule.
proc finish_rows {halo} {
  tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo \
    -halo_width_y $halo \
    -row_min_width 1.0
}
