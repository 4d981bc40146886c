# The top's third ECO stage, on the second one's database (runs r25 and r26). It reads
# the port budgets again once the routed parasitics are in, routes again in corridors
# on met2 and above the slow wires of failing paths and the leaf clock nets with a
# clock pin slower than 0.2 ns at the slow corner (about 150 ps at tt), repairs slew
# with twice the margin of the earlier stages, and repairs antennas in two rounds. In
# run r24 the second stage left 175 pins over the slew limit at the 20% margin, and
# one antenna round left 19 nets.
set ::env(ECO_STAGE) eco3
set ::env(ECO_FROM) eco2
set eco_stage_settings {
  eco_budgets_after_extraction 1
  eco_corridor_wire_delay 0.15
  eco_corridor_clock_slew 0.2
  eco_electrical_margin 40
  antenna_route_rounds 2
}
source flow/common/corridors.tcl
source flow/common/eco.tcl
