set build [file normalize build/eco]
set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
set layouts $::env(GDS_FILES)
foreach partition $::env(FLOW_PARTITIONS) {
  lappend lefs [file normalize build/$partition/$partition.lef]
  lappend layouts [file normalize build/$partition/final.gds]
}

# LAYOUT TECHNOLOGY
# The LEF paths in the .lyt count from the DEF's folder, so the ECO's DEF has its own.
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) \
  --output $build/klayout.lyt \
  --lef-files {*}$lefs \
  --reference-dir $build \
  --map-files {*}[glob -nocomplain $::env(PLATFORM_DIR)/*map]

# MERGE
exec klayout -zz \
  -rd design_name=$::env(DESIGN_NAME) \
  -rd in_def=$build/eco.def \
  -rd in_files=$layouts \
  -rd seal_file= \
  -rd out_file=$build/eco.gds \
  -rd tech_file=$build/klayout.lyt \
  -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
