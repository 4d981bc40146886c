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
# the blocks as global routing sees them (routing.tcl)
source flow/common/routing.tcl
use_routing_copies
global_route -congestion_iterations $global_route_iterations -congestion_report_file $out/congestion.rpt {*}$congestion_args

# Repair on global-route parasitics, which routes the nets that it changes again, then
# a fresh global route. The incremental one left 32 edges over capacity in the
# partition, where the full one had none. At the top, a fresh route after repair took
# setup from -0.134 to -2.523 ns (trial p3 of run r14), so there only the nets that
# legalisation moves are routed again.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
if {$global_route_after_repair eq "incremental"} {
  global_route -start_incremental {*}$congestion_args
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt \
    {*}$congestion_args
} else {
  detailed_placement
  global_route -congestion_iterations $global_route_iterations \
    -congestion_report_file $out/congestion_repair.rpt {*}$congestion_args
}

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
  repair_antennas -iterations $antenna_repair_iterations -ratio_margin 30 {*}$congestion_args
}
check_antennas -report_file $out/antenna_global.rpt

use_full_abstracts

write_db [stage_db grt]
