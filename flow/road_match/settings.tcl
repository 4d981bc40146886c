# synthesis
set synth_kept_modules {road_match_group}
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
# The outline was fitted to the synthesised area with scan flops at 54% and 2:1 (height
# to width), and is fixed since RTL freeze at 361cb98. The drain by road groups came
# later and took 5% off the synthesised area.
set die_size {418.09 826.185}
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
set structure_scripts {flow/road_match/array.tcl}
# With the road array fixed, bins of the default 3.2 x 6.4 um resolve the gaps between
# slot cells one by one, and the placer stalled at 12% overflow and diverged. Bins of
# 6.4 x 12.7 um take a whole road band each.
set place_bin_args {-bin_grid_count 64}
set place_density 0.62
set scan_enable_tree {{40 sky130_fd_sc_hd__buf_4} {160 sky130_fd_sc_hd__buf_8}}

# scan chains: {clock chains first_port}, each chain walked in rows of scan_row_um
set scan_chains {{core_clk 10 0}}
set scan_row_um 20.0
set scan_by_side 0

# clock tree and repair
set clock_cluster_size 20
# A clock gate drives at most 8 flops within 80 um (width plus height), through clones
# where it has more, which keeps the gate's slew at tt near that of a road slot's gate.
set clock_gate_sinks 8
set clock_gate_span 80.0
set clock_cluster_diameter 60
set hold_margin 0.05

# routing
# With the road array placed by groups, global routing fits at 0.45 and 0.35 on met1 and
# met2 (at 0.6 and 0.45 it overflowed), which leaves the detailed router the room that
# 0.25 and 0.15 did not.
set routing_adjustments {met1 0.45 met2 0.35 met3 0.15 met4 0.1}
set detail_route_iterations 20
set partition_master {}
set partition_clock_pin {}
set global_route_overflow 0
set global_route_iterations 50
set global_route_after_repair full
set final_route_repair 1
set antenna_repair_iterations 5
# ECO after detailed routing: repair on extracted wires and routing of what changed,
# round after round until nothing misses. The margins cover the detours of the nets
# that are routed again (the first round on run r08's route left -0.076 ns).
set eco_setup_margin 0.1
set eco_electrical_margin 20
set eco_rounds 3
set antenna_route_rounds 3
