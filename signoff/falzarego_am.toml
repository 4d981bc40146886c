include = "signoff/falzarego_am.limits.toml"
design = "designs/falzarego_am.json"
patience = 4

# the partition's views: from its final layout, or from its placement for the early checks
[vars]
views = "views"

[files]
synth = "build/falzarego_am/synth/netlist.v"
odb = "build/falzarego_am/final/final.odb"
gds = "build/falzarego_am/final/final.gds"

# The run-time copy of the LEF gives each input pin an antenna gate area.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_fault.sv", "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "road_match"
lef = "build/road_match/$views/road_match.lef"
gds = "build/road_match/final/final.gds"
lib = { slow = "build/road_match/$views/road_match_ss_100C_1v60.lib", typical = "build/road_match/$views/road_match_tt_025C_1v80.lib", fast = "build/road_match/$views/road_match_ff_n40C_1v95.lib" }

# inputs that the block takes but does not use
[[allow]]
what = "unread_input"
names = ["HBURST", "HPROT", "HTRANS[0]"]
reason = "the slave answers single transfers and treats SEQ as NONSEQ, so the burst type, the protection attributes and the low bit of HTRANS never change a response"

[[allow]]
what = "unread_input"
names = ["cl_data[21]", "cl_data[22]"]
reason = "bits 22:21 of a cluster word are reserved and ignored"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow stitches the top's chains by location after placement, and the RTL ties their scan outputs low"

# clock-domain crossings: the request/acknowledge bridge between HCLK and core_clk,
# and the two asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_pattern_store.bridge_request_reg", "u_pattern_store.bridge_acknowledge_reg"]
reason = "the bridge's request (HCLK to core_clk) and acknowledge (core_clk to HCLK), each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_pattern_store.bridge_write_reg", "u_pattern_store.bridge_address[*]_reg", "u_pattern_store.bridge_wdata[*]_reg"]
reason = "the AHB side holds the command from before the request rises until the acknowledge returns, and the core takes it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_pattern_store.bridge_rdata[*]_reg", "u_pattern_store.bridge_error_reg"]
reason = "the core holds the response from before the acknowledge rises until the next request, and the AHB side takes it on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "HRESETn"]
reason = "each reset is asserted asynchronously and released through a two-flop synchroniser in every domain that it clears"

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

# IR drop is judged with all eight macros in MBIST at once
[power]
mode = "bist"
workload = "+test=bist"
