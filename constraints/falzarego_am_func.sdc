# clocks
create_clock -name core_clk -period 12.0 [get_ports core_clk]
create_clock -name HCLK -period 20.0 [get_ports HCLK]
set_clock_uncertainty -setup 0.36 [get_clocks {core_clk HCLK}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk HCLK}]

# Scan and test mode are off in functional use: every clock gate follows its enable and
# every reset synchroniser follows its reset pin.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have only a typical view, so their delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set bus_arrival [at_mean_arrival HCLK]

# cluster input, west
set_input_delay {*}$core_arrival -max 5.4 [get_ports {cl_valid cl_data[*]}]
set_input_delay {*}$core_arrival -min 0.5 [get_ports {cl_valid cl_data[*]}]
set_output_delay {*}$core_arrival -max 5.4 [get_ports cl_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports cl_ready]

# road output, east
set_input_delay {*}$core_arrival -max 6.0 [get_ports road_ready]
set_input_delay {*}$core_arrival -min 0.5 [get_ports road_ready]
set_output_delay {*}$core_arrival -max 6.0 [get_ports {road_valid road_data[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {road_valid road_data[*]}]

# MBIST pins, south
set_input_delay {*}$core_arrival -max 6.0 [get_ports bist_start]
set_input_delay {*}$core_arrival -min 0.5 [get_ports bist_start]
set_output_delay {*}$core_arrival -max 6.0 [get_ports {bist_done bist_pass}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {bist_done bist_pass}]

# AHB-Lite slave, north
set ahb_inputs [get_ports {HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HBURST[*] HPROT[*] HWDATA[*] HREADY}]
set ahb_outputs [get_ports {HRDATA[*] HREADYOUT HRESP}]
set_input_delay {*}$bus_arrival -max 8.0 $ahb_inputs
set_input_delay {*}$bus_arrival -min 0.5 $ahb_inputs
set_output_delay {*}$bus_arrival -max 8.0 $ahb_outputs
set_output_delay {*}$bus_arrival -min 0.0 $ahb_outputs

# scan chains, south
# The chains keep their timing with scan_en low, since the flops' scan inputs are
# still checked. The tester's budget is the shift mode's, and this one leaves the top's
# wiring to the partitions most of the cycle.
# The last chain holds the AHB-Lite slave's flops and is timed on HCLK.
set bus_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $bus_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_arrival -max 4.0 [get_ports $core_scan_in]
set_input_delay {*}$core_arrival -min 0.5 [get_ports $core_scan_in]
set_output_delay {*}$core_arrival -max 4.0 [get_ports $core_scan_out]
set_output_delay {*}$core_arrival -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$bus_arrival -max 4.0 [get_ports "scan_in\[$bus_chain\]"]
set_input_delay {*}$bus_arrival -min 0.5 [get_ports "scan_in\[$bus_chain\]"]
set_output_delay {*}$bus_arrival -max 4.0 [get_ports "scan_out\[$bus_chain\]"]
set_output_delay {*}$bus_arrival -min 0.0 [get_ports "scan_out\[$bus_chain\]"]

# asynchronous resets
# Each reset is asserted asynchronously and released through a synchroniser in its own
# domain, so its pin has no clock. Its paths keep the crossing bound and no hold check.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {core_rst_n HRESETn}]
set_false_path -hold -from [get_ports {core_rst_n HRESETn}]

# clock domain crossings
# core_clk and HCLK are asynchronous. The bridge's request and acknowledge cross through
# two-flop synchronisers and its data is held stable while they do, so every path
# between the domains is bounded at one core period and has no hold check.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks HCLK] -to [get_clocks core_clk]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks HCLK]
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks HCLK]
