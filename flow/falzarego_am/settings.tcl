# The top's detailed routing took about 4.5 minutes a pass on 6 threads (run r11), so
# its stages run on 12.
set flow_threads 12

# synthesis
set synth_kept_modules {side_read}
set synth_blackboxes {road_match}
set abc_delay_ps 10000

# views and constraints
# The partition's views come from its final layout, or from another folder named in
# PARTITION_VIEWS (its placement's views, for a trial before it is routed).
set partition_views build/road_match/views
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
set macro_lefs [list $sram_lef $partition_views/road_match.lef]
proc macro_libs {corner} {
  return [list $::sram_lib $::partition_views/road_match_$corner.lib]
}
set flow_sdc constraints/falzarego_am_func.sdc
set test_ports {scan_en test_mode}
set scan_enable_port scan_en

# floorplan
# Widths across the die from the west edge: outer strip, bank stack, side channel,
# partition, centre column, and the same mirrored on the east side.
set core_margin 10.0
set outer_strip 40.0
set side_channel 50.0
set centre_column 320.0
set read_gap 60.0
set stack_gap 60.0
set partition_channel 25.0
set macro_edge_pitch 6.9
set macro_edge_offset 0.8
set macro_halo 2.0
set mouth_depth 30.0
set min_tap_row 14.0
set top_routing_layer met5
set pin_layer met3
set vertical_pin_layer met2
set pin_depth 0.8
set pin_width 0.3
# The cluster and road ports lay in the stack gaps, so the 66 road nets ran the whole
# length of the east gap beside the banks' port-0 pins, and global routing overflowed
# there and crossed into banks 3 and 6 through vertical edges of no capacity, which
# detailed routing cannot realise (run r18, 30 such edges). Spread over 600 um of the
# edge, the ports are reached on met5 over the banks from the side channel and the
# outer strip, and no net crosses a bank's edge (trial p2 of run r19).
set edge_pin_band 600.0

# power
set core_strap_width 1.6
set core_strap_pitch 27.14
# Nets that cross a partition or a bank have only met5. At 54.4 um a pair of straps
# leaves about six of every eight met5 tracks free, against two of four at 27.2 um.
set top_strap_width 2.0
set top_strap_pitch 54.4

# placement
set structure_scripts {}
# Unpadded at 0.7, the centre column's logic was packed into its middle half and global
# routing detoured round it (run r12), so each cell is padded by four sites a side,
# which spreads the logic over the column's length. A density of 0.5 without padding
# spread it as well, with setup 0.12 ns worse at global route (run r14).
set place_bin_args {-pad_left 4 -pad_right 4}
set place_density 0.7
set scan_enable_tree {{60 sky130_fd_sc_hd__buf_4} {240 sky130_fd_sc_hd__buf_8}}

# scan chains: {clock chains first_port}, each chain walked in rows of scan_row_um
# The partitions' chains take scan ports 0 to 39.
set scan_chains {{core_clk 6 40} {HCLK 1 46}}
set scan_row_um 20.0
set scan_by_side 1
# Each chain enters at an ungated flop (stitch stage).
set scan_enter_ungated 1

# clock tree and repair
set clock_cluster_size 20
set clock_cluster_diameter 60
# A leaf buffer drives its 20 flops over up to 150 um in the centre column, which gave
# 150 to 190 ps of clock slew at tt from a clkbuf_8.
set clock_leaf_cell sky130_fd_sc_hd__clkbuf_16
# The tree builder's inner levels take clkbuf_8 and clkbuf_16, not the kit's clkbuf_4
# and clkbuf_8. With the kit's, the column's inner clkbuf_8 drove about 190 fF with
# 0.5 ns of slew at ss, and its registers' arrivals spread over 0.52 ns at global
# route; a setup miss of r29e (-0.042 ns) had its capture clocked 0.56 ns before its
# launch. With these (a trial of the tree and global-route stages on r29's placement),
# the column's registers lay within 0.21 ns and setup after the global-route stage's
# repair was -0.288 ns against -0.884 ns.
set clock_buffer_cells {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# The tree builder takes the clock gates for macros, and by itself grouped them by four
# over up to 1,652 um, with 1.9 ns of slew at the slow corner on the nets above them.
set clock_gate_cluster_size 20
set clock_gate_cluster_diameter 60
set clock_max_wire_length 600
# The column's registers, the clock gates and the rest hang on roots of their own, and
# the partitions' pins on a branch of their own, all balanced by clkbuf_2 steps of about
# 0.16 ns at the slow corner. Under the sides root the gated flops were clocked 0.5 to
# 0.9 ns after the others (run r17).
set column_clock core_clk
set clock_delay_cell sky130_fd_sc_hd__clkbuf_2
set clock_balance_tolerance 0.08
set clock_balance_steps 12
# A clock gate drives at most 8 flops within 80 um (width plus height), through clones
# where it has more, which keeps the gate's slew at tt near that of a road slot's gate.
set clock_gate_sinks 8
set clock_gate_span 80.0
# The side tree is built by hand (cts stage): its registers in groups of at most 8
# within 80 um, each behind a clkbuf_8, the groups in regions of at most 8 within
# 400 um, each behind a clkbuf_16, and each region behind a hop in the side channel and
# a branch 10 um inside the centre column's edge, and the branches on a spine of three
# levels of clkbuf_16 in the column's middle. A partition's clock pin more than
# 150 um from its tap gets a buffer beside it.
set clock_side_group_sinks 8
set clock_side_group_span 80.0
set clock_side_group_cell sky130_fd_sc_hd__clkbuf_8
set clock_side_region_sinks 8
set clock_side_region_span 400.0
set clock_side_region_cell sky130_fd_sc_hd__clkbuf_16
set clock_side_branch_cell sky130_fd_sc_hd__clkbuf_16
set clock_side_branch_inset 10.0
set clock_side_spine_levels 3
# A side region clocked more than 0.15 ns before the side registers' mean at the tree
# stage is delayed by clkbuf_2 steps.
set clock_side_trim 0.15
set partition_pin_buffer_distance 150.0
set partition_pin_buffer_cell sky130_fd_sc_hd__clkbuf_8
# A macro's clock pin more than 300 um from its net's driver gets a clkbuf_16 beside the
# driver.
set macro_clock_buffer_distance 300.0
set macro_clock_buffer_cell sky130_fd_sc_hd__clkbuf_16
set hold_margin 0.05
# Repairs before detailed routing keep half the slew and load limits in hand, and
# buffer every wire longer than 600 um. Their buffering follows straight trees, and
# r28's routed nets ran 1.5 to 4 times their span round the blocks: after its first ECO
# stage 331 pins missed the slew limit at the slow corner, most of them on such nets
# from placement's buffers (net7713, 1,562 um of wire for 901 um of span from a buf_4),
# and 204 of the pins on antenna diodes along them. 600 um is the clock nets' own
# limit at the tree stage. On r28's
# placement (scratch trials, global-route parasitics at ss) the margin alone took the
# slew misses from 562 to 197, and with the wire length to 5, with 4,749 antenna diodes
# after global route instead of 8,555 and setup at -0.30 ns instead of -0.16 ns.
set repair_design_margin 50
set repair_design_max_wire_length 600

# routing
# At 0.3, 0.2, 0.1 and 0.1 on met1 to met4 the first global route sent 288 nets round
# the congested centre column and side channels at over three times their span. Half
# of that sent 169 and left no edge over capacity, and detailed routing still
# converged (run r22).
set routing_adjustments {met1 0.15 met2 0.1 met3 0.05 met4 0.05 met5 0}
# Over a partition or a bank met5 is the only layer, so detailed routing cannot leave a
# net's met5 row there and jogged the wrong way across other nets and the straps (a
# route of run r15's global route to pass 10: 97 met5 markers over the partitions and
# 38 over the banks). Global routing leaves half of met5 free over them.
set block_met5_adjustment 0.5
set detail_route_iterations 40
set partition_master road_match
set partition_clock_pin core_clk
# The partition pins sit at the middle of their east edges, 450 to 600 um from the
# nearest clock root (run r18). Each tap buffer stands beside that root, or is moved
# toward its pin until it lies within this reach. The stage prints each partition's
# clock arrival.
set partition_tap_reach 700.0
# The route goes on with any edge over capacity, which the congestion report counts.
# The channels between the partitions overflowed until run r22's adjustments, which
# left none.
set global_route_overflow 1
set global_route_iterations 20
set global_route_after_repair incremental
# The last repair on the final global route did not end at the top: its repair_design
# ran 25 minutes without a line of progress (run r09), as in r07.
set final_route_repair 0
# Antenna repair after global routing had not ended 20 minutes into its first round
# (run r07), because each reroute of the diodes' nets met the route's own overflow and
# started again. Allowed to leave the route congested, as the route itself is, three
# rounds left 63 of 1,203 nets in violation with 9,942 diodes and 1,458 jumpers (run
# r15). One more round after detailed routing takes the rest.
set antenna_repair_iterations 3
# ECO after detailed routing: repair on extracted wires and routing of what changed,
# round after round until nothing misses. The margins cover the detours of the nets
# that are routed again (the first round on run r08's route left -0.076 ns).
set eco_setup_margin 0.1
set eco_electrical_margin 20
# A round at the top routes the changed nets and then, after antenna repair, the whole
# die's detailed routing again (about 64 minutes in run r23). The top runs one round a
# stage and repeats it as a second stage (eco2), so that each database is kept.
set eco_rounds 1
set antenna_route_rounds 1
# The ECO routes the nets that it changes in the route stage's guides rather than by
# an incremental global route (run r23), and a net that still ends in violation gets
# a guide over its pins' box widened by this margin (um).
set eco_keep_guides 1
set open_guide_margin 20.0
# The port budgets name their reference register when the SDC is read. Read before the
# routed parasitics, they named one clocked 0.42 ns after sign-off's, and the ECO read
# -1.047 ns of setup where sign-off read -0.626 ns (run r24), so every ECO stage reads
# them again once the parasitics are in. Slew is repaired again after hold repair.
set eco_budgets_after_extraction 1
set eco_repair_after_hold 1
# After repair, the driver of each net still over the slew or load limit takes the
# strongest cell of its kind, up to three times. On r28's first ECO stage, with
# sign-off's parasitics at ss, this took the 331 slew misses to 116 and the 3 load
# misses to none before legalising and routing; the rest lie on 9 nets of 1,600 to
# 3,500 um, 3 of them driven by partitions.
set eco_upsize_drivers 1
# A gate or register still over the limit at the strongest of its kind gets a buf_16
# beside it that takes its loads (r29e left a nor4_4 at 68.3 fF against 65.0 fF).
set eco_split_buffer_cell sky130_fd_sc_hd__buf_16
