source flow/scripts/open.tcl

# One mode a session, because the constraints refuse to replace an input delay that
# counts from a register's clock pin. With the tree built the clocks are propagated,
# and the port delays take the register nearest the mean arrival at every corner.
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
set source [env_list HANDOFF_SOURCE $build/final]
read_db $source.odb
foreach corner $corners {
  read_spef -corner $corner $source.spef
}
read_sdc constraints/$design.$mode.sdc
write_sdc $::env(HANDOFF_DIR)/$design.$mode.sdc
