# The top's second ECO stage, on the first one's database. It repairs slew with half
# as much margin again as the first stage and antennas in two rounds. In run r24 the
# second stage left 175 pins over the slew limit at a margin of 20%, and one antenna
# round left 19 nets.
#
# It can also route the slow wires of failing paths again in corridors on met2 and
# above (eco_corridor_wire_delay). In run r24 two nets from the road_ready input, sent
# round partition 1 on met1 and met2, took 0.82 and 0.58 ns of wire, and routed alone
# in such corridors 0.055 and 0.117 ns. On run r28's first-stage database the walk along
# the failing paths stopped OpenSTA (signal 11 in slow_wire_nets, after
# find_timing_paths), and the worst failing path there is logic inside the ghost filter,
# so the corridors are left out until that is understood.
set ::env(ECO_STAGE) eco2
set eco_stage_settings {
  eco_corridor_wire_delay 0
  eco_electrical_margin 30
  antenna_route_rounds 2
}
source flow/common/corridors.tcl
source flow/common/eco.tcl
