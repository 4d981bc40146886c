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
# met4 stays off the partitions, whose abstract has no met4 obstruction (views.tcl).
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set box [$inst getBBox]
  set region [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  set_global_routing_region_adjustment $region -layer met4 -adjustment 1.0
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
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_final.rpt
estimate_parasitics -global_routing
write_reports_routed $out global_route

# antennas
if {$antenna_repair_iterations > 0} {
  repair_antennas -iterations $antenna_repair_iterations -ratio_margin 30
}
check_antennas -report_file $out/antenna_global.rpt

write_db [stage_db grt]
