set design $::env(DESIGN_NAME)
set build [file normalize build/$design]
set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  lappend lefs {*}$::env(ADDITIONAL_LEFS)
}
set layouts $::env(GDS_FILES)
if {[info exists ::env(FLOW_PARTITIONS)]} {
  foreach partition $::env(FLOW_PARTITIONS) {
    lappend lefs [file normalize build/$partition/$partition.lef]
    lappend layouts [file normalize build/$partition/final.gds]
  }
}

# LAYOUT TECHNOLOGY
# The LEF paths in the .lyt count from the DEF's folder. From anywhere else the
# stream loses its vias, with warnings only.
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) \
  --output $build/klayout.lyt \
  --lef-files {*}$lefs \
  --reference-dir $build \
  --map-files {*}[glob -nocomplain $::env(PLATFORM_DIR)/*map]

# MERGE
# The SRAM ships no layout, and GDS_ALLOW_EMPTY lets its cell stay empty.
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=$build/final.def \
  -rd in_files=$layouts \
  -rd seal_file= \
  -rd out_file=$build/final.gds \
  -rd tech_file=$build/klayout.lyt \
  -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
