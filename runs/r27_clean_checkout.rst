r27: make signoff from a clean checkout
=======================================

r27 is ``make -k signoff`` in a fresh clone of the repository with an empty
``build/`` folder, started at commit 670b6eb. The clone was brought to dd47a86 while
the partition was being routed, before its ECO stage began. The files that the
partition's earlier stages read are the same at both commits, and its ECO and later
stages ran with the flow of dd47a86, so the partition was built as that commit builds
it. The partition's stages ran on 6 threads and the top's on 12, as the flow pins
them, beside other runs on the same machine.

The partition's synthesis, floorplan, clock tree, global route and detailed route
gave the same databases, byte for byte, as those of run r16. Its ECO differs from
r16's from the first round on. Of the three nets that the route stage left in
violation, ``g_road[41].g_slot[4].u_slot.flag`` is a bus bit's net, which r16's ECO
missed by its name's escapes and left routed, and which the ECO now routes again
(8f689b9). The partition's sign-off ends
SIGNOFF PASS with 27 checks passed (``road_match_route_r27.png``):

.. list-table::
   :header-rows: 1

   * - check
     - r16
     - r27
   * - setup at ss
     - +0.197 ns
     - +0.178 ns
   * - hold at ff
     - +0.085 ns
     - +0.087 ns
   * - clock-pin slew at tt
     - 118 ps
     - 117 ps
   * - port skew at ss
     - 0.187 ns
     - 0.184 ns
   * - static IR drop (VDD)
     - 0.015%
     - 0.015%
   * - power, wire
     - 9.2 mW, 0.951 m
     - 9.2 mW, 0.950 m
   * - routing, DRC, LVS, antennas, electrical
     - pass
     - pass

Stage times on the partition: route 4,800 s and ECO 3,100 s. The top's synthesis
gave r19's netlist again. Its placement differs from r19's, since it reads r27's
partition views. Its detailed routing (started at 09:55, paused for about 1 h 40 min
to give run r26 the cores) was ended by the end of the working session before it
finished, so the top's part of the run and the project's own checks that read both
levels were not done. It was not resumed: the top's clock tree stage and ECO stages
changed after it (run r28), so a release run has to start again from a clean clone of
the flow that r28 signs off.
