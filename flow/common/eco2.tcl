# The top's second ECO stage, on the first one's database. It also routes again, in
# corridors on met2 and above, the slow wires of failing paths (more than 0.15 ns of
# wire), repairs slew with half as much margin again as the first stage, and repairs
# antennas in two rounds. In run r24 two nets from the road_ready input, sent round
# partition 1 on met1 and met2, took 0.82 and 0.58 ns of wire, and routed alone in such
# corridors they took 0.055 and 0.117 ns. The second stage of r24 left 175 pins over the
# slew limit at a margin of 20%, and one antenna round left 19 nets.
# Nets over the slew limit whose routed wire runs more than three times their span are
# routed again in corridors too: on run r29's final database the worst ran 5 to 9 times
# their span round the partitions, with up to 22 antenna diodes each.
# Clock nets of 300 um and more whose routed wire runs more than twice their span are
# routed again in corridors as well, so that the trees come back to the balance that
# the tree stage gave them on straight wires (corridors.tcl, detoured_clock_nets).
set ::env(ECO_STAGE) eco2
set eco_stage_settings {
  eco_corridor_wire_delay 0.15
  eco_corridor_slew_ratio 3.0
  eco_corridor_clock_ratio 2.0
  eco_electrical_margin 30
  antenna_route_rounds 2
}
source flow/common/corridors.tcl
source flow/common/eco.tcl
