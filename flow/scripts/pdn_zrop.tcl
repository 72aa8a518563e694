source flow/scripts/open.tcl
read_db $build/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# The top's cells reach the mesh from their M5 straps. M7 carries signals only, and M8
# and M9 carry the mesh that feeds both levels, each rail's M9 straps every 22.5 um,
# half the 45 um bump pitch. There are no M6 straps at this level, because vias from M6
# up to M9 would cross the M8 straps of the other rail. The M8 straps are 0.8 um wide,
# so that both rails fit into the channel between the ingress and bank 0. Cuts from M5
# up are spread to the spacing that the kit's rule deck wants (V6 0.078, V8 0.114 um).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 0.8 -pitch 22.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 22.5 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
# A partition's supply pins are its horizontal M6 straps, which the M9 straps cross.
# The halo is narrower than the rows' 1 um, so that every row's rails end on full straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {zrop_bank zrop_ingress} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.114 0.114}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
