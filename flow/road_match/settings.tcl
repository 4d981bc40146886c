# synthesis
set synth_blackboxes {}
set abc_delay_ps 10000

# views and constraints
set macro_lefs {}
proc macro_libs {corner} {
  return {}
}
set flow_sdc constraints/road_match_func.sdc
set test_ports {scan_en}
set scan_enable_port scan_en

# floorplan
# The outline follows the synthesised area with scan flops, at 54% and 2:1 (height to
# width), until it is fixed at RTL freeze.
set core_utilisation 54
set core_aspect_ratio 2.0
set core_margin 5.0
set top_routing_layer met4
set pin_layer met3
set pin_depth 0.8
set pin_width 0.3
set mask_pin_span 0.75

# power
set strap_width 1.6
set strap_pitch 27.14

# placement
set place_density 0.62
set scan_enable_tree {{40 sky130_fd_sc_hd__buf_4} {160 sky130_fd_sc_hd__buf_8}}

# scan chains: {clock chains first_port}, each chain walked in rows of scan_row_um
set scan_chains {{core_clk 10 0}}
set scan_row_um 20.0

# clock tree and repair
set clock_cluster_size 20
set clock_gate_sinks 16
set clock_cluster_diameter 60
set hold_margin 0.05

# routing
# At 0.6 and 0.45 on met1 and met2 global routing overflowed on 12,773 edges, and at 0.3
# and 0.2 still on 30, since the hit broadcast and the drain multiplexers need most of
# the tracks.
set routing_adjustments {met1 0.25 met2 0.15 met3 0.1 met4 0.1}
set detail_route_iterations 4
set partition_master {}
set partition_clock_pin {}
set global_route_overflow 0
set global_route_iterations 50
set antenna_repair_iterations 5
