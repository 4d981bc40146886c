r21: the top's ECO routed with the blocks' routing copies
========================================================

Run r21 takes r19's global route of ``falzarego_am`` (flow of 2003439 up to there) on
through detailed routing and the ECO with the flow of 3da0a2f and then d047b36, on 12
threads. It tests one finding from r19's final database. The ECO's incremental global
route and its antenna repair had run without the copies of the partitions' and
banks' abstracts that the global-route stage uses, and without its layer
adjustments, so the global router lost met5 over the blocks there. After r19's ECO,
132 nets ran over 2.5 times the span of their pins and over 500 um (199 mm of wire in
all), against 100 (114 mm) after the route stage. The worst path of r19 ends through
``net8951``, 5,806 um of wire for a span of 933 um, which the ECO had made.

Route stage
-----------

3da0a2f moved the copies into ``routing.tcl`` and gave them to the route stage's
antenna repair and to the ECO. The route stage's first detailed route repeated r19's
(14 violations at pass 17, 5 after its 41 passes). The antenna check found 318 nets,
the repair on the copies added 1,910 diodes, as in r19, and the detailed route after
it fell from 40,161 violations to 85 in 13 passes and then stopped with signal 11 as
the next began (the log's 13th guide-tile iteration), 59 minutes into the stage.
The first detailed route of the same session had run its guide-tile passes without
fault, so the swap of the masters after a detailed route is the likely cause. No
database was written.

d047b36 returned the route stage to r19's script, so its result is r19's route
database, which was kept and not made again. The ECO swaps the masters only before the
first detailed route of its session, for its first round's global route, and its
antenna repair routes with the whole abstracts as in r19. The top runs one round.

ECO
---

The round read r19's figures (setup -1.327 ns, 2,071 slew and 107 capacitance
misses), made the same repair (320 cells resized, 70 buffers in 343 nets, 7 hold
buffers) and routed the same 3,279 nets again. The antenna check after the round's
detailed route found 180 nets, and the repair added 1,088 diodes. The stage took 36
minutes.

.. list-table::
   :header-rows: 1

   * - figure, on the ECO's own extraction
     - r19
     - r21
   * - setup WNS, TNS at ss
     - -4.292 ns, -37.7 ns
     - -16.827 ns, -221.1 ns
   * - hold at ff
     - +0.041 ns
     - +0.028 ns
   * - worst slew
     - 10.6 ns
     - 18.9 ns (``place6622/A``)
   * - nets over 2.5 times their span and 500 um
     - 132, 199 mm
     - 126, 184 mm
   * - antenna nets after the stage
     - 62
     - 55
   * - router markers after the stage
     - 2
     - 12

The worst slew is on ``_10188_``, 5,059 um of wire for a span of 121 um, which was
218 um after the route stage. Against the route stage, 30 nets came out longer and
detoured, eight of them new nets behind the ECO's buffers. The copies in the round's
global route did not remove the detours, and its layer adjustments (0.3, 0.2, 0.1 and
0.1 on met1 to met4, half of met5 over the blocks) left it less room than r19's
round. The layout after the ECO is in ``falzarego_am_route_r21.png``. Sign-off was
started on the final database and stopped, since the ECO's
figures were already worse than r19's, so no sign-off figure is kept.

Two trials of the ECO then ran from r19's route database on 12 threads, each with a
scratch copy of the flow of d047b36:

.. list-table::
   :header-rows: 1

   * - trial
     - round's global route
     - setup WNS, TNS
     - router markers left
     - other
   * - e2
     - copies, half of met5 free over the blocks, the router's own layer adjustments
     - -16.827 ns, -221.1 ns
     - 12
     - the same figures as r21, so the layer adjustments changed nothing
   * - e1
     - copies, all of met5 over the blocks given to the router, the router's own
       layer adjustments
     - -1.163 ns, -43.8 ns
     - 20 (15 shorts, 5 spacings)
     - worst slew 6.93 ns, 50 antenna nets, 122 detoured nets (154 mm)

e1's markers are met4 shorts with banks 0 and 6 at their edges and met5 shorts
between signal nets and with the ``VDD`` and ``VSS`` straps over the partitions,
where met5 is the only layer (the cause for which the global-route stage keeps half
of met5 free there). Sign-off would fail routing, DRC and LVS on them, which pass in
r19, so neither trial was taken. The ECO's script is r19's again (8ec8fd2), with
its incremental routes on the whole abstracts, and the build holds r19's layout.
The copies went back into ``grt.tcl``, the only stage that still reads them, and
``routing.tcl`` was removed.

Where the detours start
-----------------------

The global-route stage was run again from r19's clock tree database with a count of
detoured guides after each step (a scratch copy of ``grt.tcl``; nets whose guides
above li1 add up to over three times the span of their pins and over 600 um). Its
result equals r19's (setup -0.466 ns, TNS -1.80 ns).

.. list-table::
   :header-rows: 1

   * - after
     - detoured nets
     - their guides
   * - the first global route
     - 288
     - 392 mm
   * - repair and the incremental route
     - 281
     - 347 mm
   * - antenna repair
     - 331
     - 433 mm

The detours are made by the first global route, which resolves the top's congestion
by sending nets round it. The incremental routes of the later stages add to them. A
second run of the stage with ``-critical_nets_percentage 10`` on its first global
route gave the same counts and slack, so giving the critical nets first choice did
not move the detours off them. The congestion picture of r19
(``falzarego_am_congestion.png``) shows the middle of the centre column and the side
channels beside the partitions as the fullest regions.

Clock trials
------------

Beside these runs, trials from r19's databases (scratch flow copies, 3 threads) looked
at the two clock misses. Port skew is read on the tree stage's placement estimates
(registers on port paths of ``core_clk`` against their mean at ss, 119 registers
found) and clock slew on global-route parasitics (clock pins over 250 ps at ss,
against 123 in r19, worst 974 ps).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - port registers, earliest to latest
     - clock pins over 250 ps, worst
     - setup at global route
   * - r19
     - none
     - 4.320 to 5.141 ns (mean 4.654)
     - 123, 974 ps
     - -0.466 ns, TNS -1.8 ns
   * - k1
     - road output registers fixed beside their pins before placement
     - 4.733 to 5.284 ns
     - not routed
     - not routed
   * - k3
     - k1, and each leaf clock net over 200 um split into groups with a buffer each
     - 4.579 to 5.104 ns
     - not read
     - -2.305 ns, TNS -36.7 ns
   * - k4
     - leaf nets split at 200 um
     - 4.574 to 5.468 ns
     - 12, 519 ps
     - -0.977 ns, TNS -11.2 ns
   * - k6
     - leaf nets split at 300 um
     - 4.597 to 5.439 ns
     - 18, 910 ps
     - -0.544 ns, TNS -15.6 ns
   * - k8
     - k6, and each macro clock pin on the net of its own port's capture flops
     - 4.597 to 5.439 ns
     - 10, 501 ps
     - -0.781 ns, TNS -25.8 ns

Fixing the road output registers at their pins kept them near the port registers'
mean, but their hold multiplexers stayed in the read gap, and the outer strip beside
the pins was so full that a 140 um net took 0.52 pF (k3). Splitting the long leaf
nets takes their wire onto the clock layers and cuts the slow pins seven to twelve times,
but adds a buffer's delay to some leaves and not to others. At 200 um this split the
centre column's leaves too and put 1 ns of skew on its paths (k4), and at 300 um the
input ports' paths to the road output registers set the worst slack (k6, k8). The
other trials, with a root of its own for the port registers (spread over 1.08 ns) and
a split at 100 um (445 buffers), were stopped at the tree stage. None was taken into
the flow.

What is left
------------

The top's setup, slew and antenna misses rest on these detours, which neither the
ECO's routing nor its repair removes. They have to be reduced where they start, in
the centre column and the side channels, by the floorplan and the crossing plan, or
by giving the first global route more of the capacity there (run r22). The
clock slew is traced to long leaf clock nets, which the global router routes as
signals on met1 and met2 (Falzarego-AM specification, Clocks and resets), and is not fixed.
