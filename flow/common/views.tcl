source flow/common/open.tcl
set out $::env(VIEW_DIR)
file mkdir $out

# The abstract needs no timing. Each Liberty view is written in a session with its one
# corner, since with several loaded every view gets the slow clock-to-output.
if {![info exists ::env(VIEW_CORNER)]} {
  read_db $::env(VIEW_DB)
  write_abstract_lef -bloat_occupied_layers $out/$level.lef

  # A copy under another name, without the met4 obstruction, for the top's global
  # routing only (grt.tcl).
  set file [open $out/$level.lef]
  set text [read $file]
  close $file
  if {![regsub {\n *LAYER met4 ;\n *RECT [^;]*;(\n *LAYER|\n *END\nEND )} $text {\1} text]} {
    utl::error FLW 4 "no met4 obstruction in the abstract"
  }
  regsub -all "(MACRO|END|FOREIGN) $level\\M" $text "\\1 ${level}_global_route" text
  set file [open $out/${level}_global_route.lef w]
  puts -nonewline $file $text
  close $file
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
