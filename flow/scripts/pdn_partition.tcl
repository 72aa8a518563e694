source flow/scripts/open.tcl
read_db $build/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 OFFSET
# The SRAMs' supply bars are reached only from the M5 straps above them, and an SRAM is
# 8.36 um wide, so it gets one or two strap pairs depending on where the 5.4 um pitch
# falls. A bank 2.16 um narrower left its east column with one pair, and its drop rose
# from 0.81% to 1.08%. The offset is therefore chosen, on the M5 track grid, so that
# every SRAM gets as many whole pairs as the best offset allows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [[$block getCoreArea] xMin]
set strap_pitch 5.4
set strap_width 0.12
set strap_spacing 0.072
set strap_pair [expr {2 * $strap_width + $strap_spacing}]
set m5_offset 0.3
set sram_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_spans [list [expr {double([$box xMin] - $core_x) / $dbu}] [expr {double([$box xMax] - $core_x) / $dbu}]]
  }
}
if {[llength $sram_spans]} {
  set best -1
  for {set step 0} {0.3 + 0.048 * $step < 0.3 + $strap_pitch} {incr step} {
    set candidate [expr {0.3 + 0.048 * $step}]
    set least 1000
    foreach span $sram_spans {
      lassign $span left right
      set pairs 0
      for {set x [expr {$candidate + ceil(($left - $candidate) / $strap_pitch - 1e-9) * $strap_pitch}]} \
          {$x + $strap_pair <= $right + 1e-9} {set x [expr {$x + $strap_pitch}]} {
        incr pairs
      }
      set least [expr {min($least, $pairs)}]
    }
    if {$least > $best} {
      set best $least
      set m5_offset $candidate
    }
  }
  puts [format "PDN M5 straps at offset %.3f um, at least %d pairs over every SRAM" $m5_offset $best]
}

# CELL GRID
# The partition stops at M6, and its M6 straps are the pins that the top joins from above.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across each macro, reached by the M5 straps above.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
if {[llength $sram_masters]} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
