source flow/common/open.tcl
source flow/common/reports.tcl
set out [stage_dir route]

set ::clock_tree_built 1
open_stage grt
# A tie cell abutting some cells breaks the kit's npc.2 rule, so it keeps a site
# free on each side whenever the rows are legalised.
set_placement_padding -masters $tie_cell -left 1 -right 1

# detailed route, to at most detail_route_iterations passes. The top's first route
# ended clean after 15 passes in run r24's chain. The partition's ended clean, and its
# reroute after antenna repair stopped at the cap with 5 violations, which its ECO
# routed again (run r16).
detailed_route -output_drc $out/drc.rpt -droute_end_iter $detail_route_iterations -verbose 1

# Antennas left by detailed routing get diodes, and the changed nets are routed again,
# for at most antenna_route_rounds rounds. Unlike the global-route stages and the ECO,
# this repair is not given congestion_args; it has ended in every run of both levels.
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
