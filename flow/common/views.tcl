source flow/common/open.tcl
set out $::env(VIEW_DIR)
file mkdir $out

# The abstract needs no timing. Each Liberty view is written in a session with its one
# corner, since with several loaded every view gets the slow clock-to-output.
if {![info exists ::env(VIEW_CORNER)]} {
  read_db $::env(VIEW_DB)
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  exit
}
set corner $::env(VIEW_CORNER)
read_libraries [list $corner]
read_db $::env(VIEW_DB)

# write_timing_model folds a port's driving cell into every arc, so the views are
# written with the ports undriven.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $flow_sdc
source $platform_dir/setRC.tcl

# The views for the top are extracted from the routed partition. The early views, from
# its placement, estimate the wires.
if {$::env(VIEW_PARASITICS) eq "extracted"} {
  extract_spef $corner $out/${level}_$corner.spef
  read_spef $out/${level}_$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
