kind = "block"
kit = "sky130hd"
cells = 34000

[timing]
max_delay_ns = 12.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "HCLK"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

[[timing.port]]
name = "cl_*"
modes = ["func", "bist"]
input_ns = [0.5, 5.4]
output_ns = [0.0, 5.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "road_*"
modes = ["func", "bist"]
input_ns = [0.5, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["HSEL", "HADDR*", "HTRANS*", "HWRITE", "HSIZE*", "HBURST*", "HPROT*", "HWDATA*", "HREADY", "HRDATA*", "HREADYOUT", "HRESP"]
modes = ["func", "bist"]
input_ns = [0.5, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
input_ns = [0.5, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.5, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[[goal]]
figure = "bench_stall_cycles"
max = 0

[[goal]]
figure = "bench_event_gap_cycles"
max = 6

[[goal]]
figure = "bench_eoe_to_road_cycles"
max = 14

[[goal]]
figure = "bench_bist_cycles"
max = 12000

[[goal]]
figure = "die_area_um2"
max = 5212000
