# The top's fourth ECO stage, on the third one's database. It takes out the
# buffers that repair put on the clock paths of port registers clocked more than 0.3 ns
# after the mean of the port registers at the slow corner, and routes the clock nets
# that then reach those registers in corridors on met2 and above. In run r24 the road
# output registers in the east outer strip were clocked up to 0.92 ns after the mean,
# against sign-off's 0.5 ns. The rest is as in the third stage, without the corridors
# for slow leaf clock nets, which did not lower clock-pin slew in run r25 (289 ps
# against 277 ps).
set ::env(ECO_STAGE) eco4
set ::env(ECO_FROM) eco3
set eco_stage_settings {
  eco_budgets_after_extraction 1
  eco_port_clock_offset 0.3
  eco_corridor_wire_delay 0.15
  eco_electrical_margin 40
  antenna_route_rounds 2
}
source flow/common/corridors.tcl
source flow/common/eco.tcl
