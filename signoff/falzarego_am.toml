include = "signoff/falzarego_am.limits.toml"
design = "designs/falzarego_am.json"
patience = 4

[files]
synth = "build/falzarego_am/synth/netlist.v"
odb = "build/falzarego_am/final/final.odb"
gds = "build/falzarego_am/final/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_fault.sv", "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "road_match"
lef = "build/road_match/views/road_match.lef"
gds = "build/road_match/final/final.gds"
lib = { slow = "build/road_match/views/road_match_ss_100C_1v60.lib", typical = "build/road_match/views/road_match_tt_025C_1v80.lib", fast = "build/road_match/views/road_match_ff_n40C_1v95.lib" }

[[mode]]
name = "func"
sdc = ["constraints/falzarego_am_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/falzarego_am_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/falzarego_am_bist.sdc"]

# budgets where the locked limits name no mode: functional ports in shift mode keep
# their functional budgets, and scan ports in the functional modes are timed from the
# south edge like any pin
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.5, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "cl_*"
modes = ["shift"]
input_ns = [0.5, 5.4]
output_ns = [0.0, 5.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["road_*", "bist_*"]
modes = ["shift"]
input_ns = [0.5, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["HSEL", "HADDR*", "HTRANS*", "HWRITE", "HSIZE*", "HBURST*", "HPROT*", "HWDATA*", "HREADY", "HRDATA*", "HREADYOUT", "HRESP"]
modes = ["shift"]
input_ns = [0.5, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# the macro's Liberty limits its inputs to 0.04 ns of transition, which no cell of the
# kit drives; the SDC's limit holds there instead
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/din0*", "*u_macro/wmask0*", "*u_macro/csb0", "*u_macro/csb1", "*u_macro/web0", "*u_macro/clk0", "*u_macro/clk1"]
reason = "the kit's SRAM view sets a 0.04 ns input transition limit that no standard cell meets"
