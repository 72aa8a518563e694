set design $::env(DESIGN_NAME)
set build build/$design

proc env_list {name {default {}}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# LAYOUT VIEWS
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_list ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach partition [env_list FLOW_PARTITIONS] {
  read_lef build/$partition/$partition.lef
}

# TIMING VIEWS
source $::env(PLATFORM_TCL)

# The SRAM has a typical view only, so every corner reads that one, and the
# constraints derate it.
set corners [env_list FLOW_CORNERS slow]
set corner_libs [dict create \
  slow $::env(WC_NLDM_LIB_FILES) \
  typ $::env(TC_NLDM_LIB_FILES) \
  fast $::env(BC_NLDM_LIB_FILES)]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [dict get $corner_libs $corner] [env_list ADDITIONAL_LIBS]] {
    read_liberty -corner $corner $lib
  }
  foreach partition [env_list FLOW_PARTITIONS] {
    read_liberty -corner $corner build/$partition/${partition}_$corner.lib
  }
}

# A placed stage reads the constraints that synthesis used, which carry the derates.
proc read_design {database} {
  global build
  read_db $database
  set_dont_use $::env(DONT_USE_CELLS)
  read_sdc $build/1_synth.sdc
  source $::env(SET_RC_TCL)

  # The platform gives M8 and M9 no resistance, which stops the power grid analysis.
  # The values are those of the kit's extraction rules.
  set_layer_rc -layer M8 -resistance 8.4E-03
  set_layer_rc -layer M9 -resistance 8.9E-03
}

# A level can add its own steps to a generic stage in flow/scripts/STAGE_LEVEL.tcl.
proc level_hook {stage} {
  set hook flow/scripts/${stage}_$::env(DESIGN_NAME).tcl
  if {[file exists $hook]} {
    puts "HOOK $hook"
    uplevel #0 [list source $hook]
  }
}
