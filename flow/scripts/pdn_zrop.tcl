source flow/scripts/open.tcl
read_db $build/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# The top's cells reach the mesh from their M5 straps. M7 carries signals only, and M8
# and M9 carry the mesh that feeds both levels, in groups every 22.5 um, half the 45 um
# bump pitch. The kit allows M8 and M9 no wider than 2 um and wants 1 um between long
# straps, so a group holds three straps a rail on M8 and four on M9. With one strap a
# rail on each, the banks' 64 mW each dropped 8.5% from the bumps. There are no M6
# straps at this level, because vias from M6 up to M9 would cross the M8 straps of the
# other rail. Cuts from M5 up are spread to the spacing that the deck wants (V6 0.078,
# V8 0.114 um). The via stacks from M5 and M6 up take at most four rows and columns of
# cuts, because their landing shapes on M6 and M7 may be no wider than 0.64 um across
# the layer's direction (M6.W.2, M7.W.2), which full arrays broke.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.6 -pitch 22.5 -offset 5.0 \
  -nets {VSS VDD VSS VDD VSS VDD}
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 22.5 -offset 5.0 \
  -nets {VSS VDD VSS VDD VSS VDD VSS VDD}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
# A partition's supply pins are its horizontal M6 straps, which the M9 straps cross.
# The halo is narrower than the rows' 1 um, so that every row's rails end on full straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {zrop_bank zrop_ingress} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.114 0.114} -max_rows 4 -max_columns 4

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
