# The top's third ECO stage, on the second one's database (runs r25 and r26). It repairs
# slew with twice the margin of the first stage. Run r25's third stage also routed the
# leaf clock nets with a clock pin slower than 0.2 ns at the slow corner in corridors,
# which did not lower clock-pin slew (289 ps against 277 ps), and the clock tree stage
# now groups the side tree's registers instead (eco_corridor_clock_slew is left at 0).
# At a margin of 40% r25 left 54 pins over the slew limit, against 175 in run r24, but
# its repair resized 662 cells and routed 4,586 nets again.
set ::env(ECO_STAGE) eco3
set ::env(ECO_FROM) eco2
set eco_stage_settings {
  eco_corridor_wire_delay 0.15
  eco_electrical_margin 40
  antenna_route_rounds 2
}
source flow/common/corridors.tcl
source flow/common/eco.tcl
