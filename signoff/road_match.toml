include = "signoff/road_match.limits.toml"
design = "designs/road_match.json"
patience = 2

[files]
synth = "build/road_match/synth/netlist.v"
odb = "build/road_match/final/final.odb"
gds = "build/road_match/final/final.gds"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow stitches the chains by location after placement, and the RTL ties the scan outputs low"

[[mode]]
name = "func"
sdc = ["constraints/road_match_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/road_match_shift.sdc"]

# port budgets of the partition, from the block's floorplan and pipeline
[[timing.port]]
name = "lookup_*"
input_ns = [0.5, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "cand_*"
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "cfg_majority7"
input_ns = [0.5, 4.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.5, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.5, 7.0]
output_ns = [0.0, 7.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.5, 12.0]
output_ns = [0.0, 12.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
