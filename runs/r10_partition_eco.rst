r10: partition with the ECO stage, clock gate clones by span and scan-out buffers
=================================================================================

Run r10 took ``road_match`` from synthesis to GDS with the flow of 6394621 (the ECO
stage of 000c803) and ran the whole ``signoff run`` on it. It answers r08's timing,
clock and electrical misses.

Causes and fixes
----------------

Run r08's setup miss (-0.767 ns from ``u_select.group_sum_q`` to ``u_select.ahead``)
ran through an ``a211o_1`` driving 125 fF and a ``nand3_1`` with a 1.65 ns slew, on nets
that detailed routing had lengthened, and no repair ran after routing. The new ECO
stage extracts the routed wires with the PDK's rules at the slow and fast corners,
repairs slew, capacitance, setup and hold on them, and routes again only the nets
whose pins were added, moved, resized or swapped. Each extraction runs in a session of
its own, since the extractor rewrites wires that the detailed router then refuses
(DRT-1010). A trial on r08's routed database gave the flow's first figures equal to
sign-off's (-0.767 ns, 90 slew and 12 capacitance misses), and after one round
+0.264 ns. Global-route estimates for the repaired nets failed in a second round
(RSZ-0074, guides that no longer reach every pin), so repaired nets take placement
estimates until the next extraction.

r08's drain registers (``cand_*``) had 392 ps of clock slew at tt behind their gate's
clones, which took groups of 16 up to about 200 um long. A gate is now cloned until
each copy drives at most 8 flops within 80 um (width plus height). At placement the
worst of these pins went from 319 to 105 ps on the same estimate, and the partition
has 38 clones where it had 7. The scan outputs that the RTL tied get a port buffer
when the chains are stitched.

Figures
-------

Detailed routing took 20 passes on 6 threads (5,468 s with its antenna round)::

    pass      1       2       3      4      5      6      7    8    9   10 ... 20
    r10  21,818  17,223  16,266  6,505  3,583  2,180  1,184  751  471  354 ...  3

One antenna round put 19 diodes on 14 nets, and its reroute left 5 violations. The ECO
then ran two rounds (1,291 s)::

    eco round 1: setup -0.067 ns, hold 0.084 ns, 63 slew and 16 capacitance misses
    eco round 1: 0 cells added, 92 nets routed again
    eco round 2: setup 0.176 ns, hold 0.083 ns, 10 slew and 1 capacitance misses
    eco round 2: 0 cells added, 4 nets routed again

.. list-table::
   :header-rows: 1

   * - check
     - r08
     - r10
   * - setup, hold (worst over corners and modes)
     - -0.767 ns, +0.046 ns
     - +0.179 ns, +0.083 ns
   * - clock-pin slew at tt
     - 392 ps on 126 pins
     - 118 ps, none over 150 ps
   * - port skew at ss
     - 0.498 ns, 64 of 307 over
     - 0.191 ns, none over
   * - slew and capacitance at ss
     - 90 and 12 pins over
     - 8 pins at 1.501 ns against 1.5, one pin at 65.8 fF against 65.0
   * - port buffers
     - 9 ``scan_out`` ports without one
     - pass
   * - routing, LVS
     - pass, pass
     - one met1 short of net ``_06039_`` to the VDD rail at (251.52, 133.28)
   * - DRC, antenna
     - pass, pass
     - pass, pass
   * - wire, power, IR drop
     - 0.94 m, 9.05 mW, 0.010%
     - 0.95 m, 9.23 mW, 0.014%

The verdict was SIGNOFF FAIL. Slack and clocks failed only because their pending rows
no longer had a miss under them. The short appeared in the first ECO round's detailed
route, after 20 cells were resized. The router kept it through the last nine passes
of both rounds and when that net alone was routed again (the stage's last step). In a
trial on this run's database, shifting the nearby cells four sites moved it to two
nets at the same rail, 1 to 3 um away.

Run r13 repeated the ECO from this run's route with slew and capacitance repaired with
10% in hand and, where violations remained, every net with a pin within 10 um of a
marker routed again. The first round then left four shorts instead of one, all at the
same rail between x = 246 and 252 um (``_06039_``, ``_05793_``, ``net3891``), and the
second round still began with 10 slew and one capacitance miss, so the run was stopped
in its second round and the flow kept this run's ECO stage. Why the router crosses
that rail segment on met1 there was not known at the time: the rail is whole in the
database (VDD from x = 5.06 to 413.08 um at y = 133.04 to 133.52). Run r16 traced the
short to the route stage and changed the ECO stage to clear it.

The project's scan check traced 10 chains of 407 to 408 flops through the final
netlist and shifted a pattern through each with no error. Not done on this netlist:
the reset, flat timing and target checks, which need the top's final netlist.
