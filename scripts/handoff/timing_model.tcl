source flow/common/open.tcl
set_thread_count 2
set corner $::env(HANDOFF_CORNER)

read_libraries [list $corner]
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The SDC is read after the parasitics, so that its port delays count from the mean
# clock arrival on the extracted wires.
# write_timing_model folds a port's driving cell into every arc, so the model is
# written with the ports undriven, as the partition's views are.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $flow_sdc

write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_LIB)
