source flow/common/open.tcl
source flow/common/reports.tcl
set out [stage_dir route]

set ::clock_tree_built 1
open_stage grt
set_placement_padding -masters $tie_cell -left 1 -right 1

# detailed route
# The partition's routing does not converge yet, so its iterations are capped to give
# a first layout for sign-off.
detailed_route -output_drc $out/drc.rpt -droute_end_iter $detail_route_iterations -verbose 1

# Antennas left by detailed routing get diodes, and the changed nets are routed again,
# for at most antenna_route_rounds rounds.
set round 0
while {[check_antennas] && $round < $antenna_route_rounds} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $out/drc_antenna_$round.rpt -droute_end_iter $detail_route_iterations -verbose 1
  incr round
}
check_antennas -report_file $out/antenna.rpt

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $out/check_placement.rpt

write_db [stage_db route]
