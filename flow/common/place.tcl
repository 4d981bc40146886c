source flow/common/open.tcl
source flow/common/reports.tcl
source flow/common/fanout.tcl
set out [stage_dir place]

open_stage pdn
set_dont_use [get_lib_cells $dont_use_cells]

# ABC's buffers go, and repair_design buffers again from placed wires.
remove_buffers

# cells that the level places by structure
foreach script $structure_scripts {
  source $script
}

# Global placement runs first without the free pins, which then go where their cells
# are. The ports' buffers and the scan enable tree are placed from that first pass,
# ahead of timing-driven placement, whose own repair would chain the enable's loads.
# That placement is also routability-driven, because the drain multiplexers gather
# every road's hits into one region that global routing overflowed.
global_placement -skip_io -density $place_density {*}$place_bin_args
source flow/$level/pins.tcl
buffer_ports -buffer_cell $port_buffer_cell
pin_port_buffers
buffer_by_location [port_buffer_net $scan_enable_port] scan_enable_tree $scan_enable_tree

# Other nets with hundreds of sinks, such as the road state's clear and the broadcast
# hit index, get trees by location too. Repair had strung the clear's 512 clock gate
# enables on a chain of six buffers, 0.02 ns short at global route.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set sinks 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
    if {[$iterm isClocked]} {
      set clock 1
    }
  }
  if {!$clock && $sinks > $signal_tree_fanout} {
    buffer_by_location [$net getName] fanout_tree $signal_tree
  }
}
global_placement -timing_driven -routability_driven -density $place_density {*}$place_bin_args

# Cells that the floorplan fixed in place (capture flops under macro pins) stay put
# through global placement and are then legalised with the rest, since repair may
# resize them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# A synchroniser's first stage must drive its second stage alone, with no buffer on
# the net that settles.
foreach cell [get_cells -quiet *first_stage_reg] {
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name $cell]/Q]]
}

# electrical repair, then setup repair on the legal placement
estimate_parasitics -placement
repair_design {*}$repair_design_args
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $out/check_placement.rpt

write_db [stage_db place]
write_reports $out
