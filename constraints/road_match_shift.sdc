# core clock at the tester's shift rate
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.36 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Scan shift holds every slot clock gate open and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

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

# scan chains
# The top's scan pins have 10.0 ns outside the block, and the top's wiring from the
# south edge to this partition takes up to 2.0 ns more.
set_input_delay {*}$core_arrival -max 12.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0.5 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 12.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]

# functional ports, with their functional budgets
set lookup_inputs [get_ports {lookup_valid lookup_eoe lookup_flush lookup_layer[*] lookup_hit[*] lookup_mask[*]}]
set_input_delay {*}$core_arrival -max 6.0 $lookup_inputs
set_input_delay {*}$core_arrival -min 0.5 $lookup_inputs

set cand_outputs [get_ports {cand_done cand_valid[*] cand_road[*] cand_mask[*] cand_hits[*]}]
set_output_delay {*}$core_arrival -max 6.0 $cand_outputs
set_output_delay {*}$core_arrival -min 0.0 $cand_outputs

set_input_delay {*}$core_arrival -max 4.0 [get_ports cfg_majority7]
set_input_delay {*}$core_arrival -min 0.5 [get_ports cfg_majority7]

set_input_delay {*}$core_arrival -max 5.0 [get_ports rst_n]
set_input_delay {*}$core_arrival -min 0.5 [get_ports rst_n]
