source flow/common/open.tcl
set_thread_count 2

# The port delays are taken from the clock tree's mean arrival, which is measured at
# every corner at once, each with its extracted wires.
read_libraries $corners
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/${level}_$corner.spef
}

set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)
