# core clock
create_clock -name core_clk -period 12.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.36 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Scan shift is off in functional use, which also leaves every slot clock gate to its
# enable.
set_case_analysis 0 [get_ports scan_en]

# drive and load at the top's cells
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# lookup from the top
# Every lookup input is registered at this edge of the partition, so the partition
# needs little of the cycle. The top gets 6.0 ns for the capture register in the read
# gap, or the ingest in the centre column, to reach the pins across the side channel.
set lookup_inputs [get_ports {lookup_valid lookup_eoe lookup_flush lookup_layer[*] lookup_hit[*] lookup_mask[*]}]
set_input_delay {*}$core_arrival -max 6.0 $lookup_inputs
set_input_delay {*}$core_arrival -min 0.5 $lookup_inputs

# candidates to the top
# Every cand output comes straight from a register near the east edge, and the ghost
# filter's candidate registers in the centre column take the other 6.0 ns.
set cand_outputs [get_ports {cand_done cand_valid[*] cand_road[*] cand_mask[*] cand_hits[*]}]
set_output_delay {*}$core_arrival -max 6.0 $cand_outputs
set_output_delay {*}$core_arrival -min 0.0 $cand_outputs

# configuration and reset
# MATCH.MAJORITY7 changes only while the filter is disabled, but it is still timed as
# a register of the register file in the north of the centre column. Inside, it fans
# out to the 64 layer-count compares, so the partition keeps 8.0 ns.
set_input_delay {*}$core_arrival -max 4.0 [get_ports cfg_majority7]
set_input_delay {*}$core_arrival -min 0.5 [get_ports cfg_majority7]

# rst_n is released synchronously by the top's reset synchroniser, so its release is
# timed (recovery and removal) like data. Its tree inside reaches every flop with a
# reset.
set_input_delay {*}$core_arrival -max 5.0 [get_ports rst_n]
set_input_delay {*}$core_arrival -min 0.5 [get_ports rst_n]

# scan chains
# The chains keep their timing with scan_en low, since the flops' scan inputs are
# still checked. The first and last flop of each chain sit beside its pins, and the
# top's wiring from the south edge takes most of the cycle.
set_input_delay {*}$core_arrival -max 7.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0.5 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 7.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]
