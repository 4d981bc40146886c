source flow/common/open.tcl
source flow/common/reports.tcl
source flow/common/fanout.tcl
set out [stage_dir place]

open_stage pdn
set_dont_use [get_lib_cells $dont_use_cells]

# ABC's buffers go, and repair_design buffers again from placed wires.
remove_buffers

# Global placement runs first without the free pins, which then go where their cells
# are. The ports' buffers and the scan enable tree are placed from that first pass,
# ahead of timing-driven placement, whose own repair would chain the enable's loads.
global_placement -skip_io -density $place_density
source flow/$level/pins.tcl
buffer_ports -buffer_cell $port_buffer_cell
pin_port_buffers
buffer_by_location [port_buffer_net $scan_enable_port] scan_enable_tree $scan_enable_tree
global_placement -timing_driven -density $place_density

# Cells that the floorplan fixed in place (capture flops under macro pins) stay put
# through global placement and are then legalised with the rest, since repair may
# resize them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# electrical repair, then setup repair on the legal placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $out/check_placement.rpt

write_db [stage_db place]
write_reports $out
