# PARTITIONS
# The reader gives each instance of a black-boxed partition the partition's generate
# variables as parameters, and the netlist reader of the later stages rejects them.
# Partitions take no parameters, so every one is dropped.
foreach module $::env(SYNTH_BLACKBOXES) {
  set cells $::env(DESIGN_NAME)/t:$module
  set listing [tee -q -s result.string dump $cells]
  foreach {match name} [regexp -all -inline {parameter (\\\S+)} $listing] {
    setparam -unset $name $cells
  }
}

# STATIONS
# The stations of the four bank channels carry the same clear, read and reset bits.
# Flat synthesis would merge them into one set of flops that drives all four banks from
# wherever it lands, so each station is kept as a module of its own.
setattr -mod -set keep_hierarchy 1 zrop_station*
