kind = "block"
kit = "sky130hd"
cells = 30000

[timing]
max_delay_ns = 12.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"

[[goal]]
figure = "die_area_um2"
max = 345500
