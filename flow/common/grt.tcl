source flow/common/open.tcl
source flow/common/reports.tcl
set out [stage_dir grt]

set ::clock_tree_built 1
open_stage cts
set_dont_use [get_lib_cells $dont_use_cells]
set_placement_padding -masters $tie_cell -left 1 -right 1

# global route
# Where the settings allow it, the route goes on with edges over capacity, which are
# then left to the detailed router and counted in the congestion reports.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The global router takes met5 away above a block's met4 obstruction (met5 resources
# fell from 102,353 to 53,513 with the partitions' met4 obstruction, the same layout
# otherwise), which left no way across the partitions. For this stage only, the
# partitions take a copy of their abstract without the met4 obstruction, with their
# timing views under the copy's name, and a region adjustment keeps met4 off them.
# They take the whole abstract back before the database is written, so that detailed
# routing and everything after it read the whole abstract.
proc routing_copy_of_view {corner} {
  global partition_master out
  set file [open [lindex [macro_libs $corner] end]]
  set text [read $file]
  close $file
  regsub "cell \\(\"$partition_master\"\\)" $text "cell (\"${partition_master}_global_route\")" text
  regsub "library \\($partition_master" $text "library (${partition_master}_global_route" text
  set path $out/${partition_master}_global_route_$corner.lib
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  return $path
}

set partitions {}
if {$partition_master ne ""} {
  read_lef $partition_global_route_lef
  foreach corner [list $slow_corner $fast_corner] {
    read_liberty -corner $corner [routing_copy_of_view $corner]
  }
  set routing_master [[ord::get_db] findMaster ${partition_master}_global_route]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    lappend partitions $inst
    $inst swapMaster $routing_master
    set box [$inst getBBox]
    set region [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    set_global_routing_region_adjustment $region -layer met4 -adjustment 1.0
  }
}
set congestion_args {}
if {$global_route_overflow} {
  set congestion_args -allow_congestion
}
global_route -congestion_iterations $global_route_iterations -congestion_report_file $out/congestion.rpt {*}$congestion_args

# Repair on global-route parasitics, then a fresh global route. The incremental one
# left 32 edges over capacity in the partition, where the full one had none.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -congestion_iterations $global_route_iterations \
  -congestion_report_file $out/congestion_repair.rpt {*}$congestion_args

# The fresh route takes other detours, which left slews of up to 3.3 ns in the
# partition, so a last repair runs on its wires and reroutes only what it changed.
estimate_parasitics -global_routing
if {$final_route_repair} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_final.rpt
  estimate_parasitics -global_routing
}
write_reports_routed $out global_route

# antennas
if {$antenna_repair_iterations > 0} {
  repair_antennas -iterations $antenna_repair_iterations -ratio_margin 30
}
check_antennas -report_file $out/antenna_global.rpt

foreach inst $partitions {
  $inst swapMaster [[ord::get_db] findMaster $partition_master]
}

write_db [stage_db grt]
