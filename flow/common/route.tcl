source flow/common/open.tcl
source flow/common/reports.tcl
set out [stage_dir route]

set ::clock_tree_built 1
open_stage grt
set_placement_padding -masters $tie_cell -left 1 -right 1

# detailed route
detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $out/check_placement.rpt

write_db [stage_db route]
