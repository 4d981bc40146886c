r19: top with its edge ports spread and met5 kept free over the blocks
=====================================================================

Run r19 takes ``falzarego_am`` towards GDS with the RTL of 185bd5d, on the views that
run r16 wrote from its signed-off partition. Its stages up to global route used the
flow of 2003439, and detailed routing, the ECO and sign-off that of 6e136cd. It differs
from r18 in two settings: the cluster and road ports lie in a band of 600 um about the
middle of the west and east edges (``edge_pin_band``, r18: the 60 um of the stack
gap), and global routing keeps half of met5 free over the partitions and banks
(``block_met5_adjustment``). The stages from placement to global route ran as trials
p2 (placement, stitching and clock tree, on 6 threads) and p2m (global route, on 4
threads) with flow copies equal to 2003439 but for their thread counts, and their
databases were taken as the run's. Detailed routing and the stages after it ran under
``make`` on 12 threads.

Where r18 stopped
-----------------

r18's detailed routing (12 threads) reached 154 violations at pass 17, 210 at pass
18, and was stopped by the end of its session. Its global route explains the stall:

- The first global route left 34 edges over capacity, all in and beside the east
  stack gap. 30 of them were vertical edges of no capacity over banks 3 and 6, within
  four gcells (28 um) of the edges that face the gap: the gap's mouth was over by one
  track in four places, and the router stepped onto met5 over the banks, where met2
  and met4 are obstructed. A route of r15's global route to pass 10 shows what
  detailed routing makes of such a step: a 3.8 um met2 jog with via stacks to met5,
  23 um inside the bank, shorted to the bank's inner met2 to met4 (147 of its 406
  markers).
- In r18's final guides, 16 nets have a guide on a vertical layer inside a block.
- The same route of r15 had 160 markers on met5, 97 over the partitions and 38 over
  the banks. Most are one net jogging the wrong way across four or five met5 tracks
  at one x, outside its guide row: over a block met5 is the only layer, and a gcell
  row holds two met5 tracks, one of them often beside a strap. Over partitions 0 and 1,
  21 and 17 gcell rows carried two met5 guides in r18.
- The road ports sat in the 60 um of the east gap, so the 66 road nets ran its whole
  length. Of the 147 nets that crossed the gap's mouth (x = 1,976 um) in r18's guides,
  76 ran on met1, 58 on met3 and 13 on met5.

Trials at global route
----------------------

Every trial starts from r18's clock tree database unless named otherwise.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - first global route
   * - g0
     - 50 congestion iterations (20)
     - 22 edges over capacity, 19 of no capacity over banks
   * - g3
     - met5 closed over a 27.6 um band at each bank's north and south edge
     - 62 vertical edges of no capacity over the banks
   * - g2
     - as g3, and half of met5 kept over the partitions
     - 66 vertical edges of no capacity over the banks
   * - g6
     - banks read their whole abstract (met5 lost over them)
     - total overflow 1,340, across banks 3, 6 and 7
   * - g7
     - as g6, and half of met5 kept over the partitions
     - total overflow 1,935
   * - p1
     - from placement: ports in a 400 um band
     - 5 edges over capacity by one; setup -0.788 ns after repair
   * - p2
     - from placement: ports in a 600 um band
     - 2 edges over capacity by one; setup -0.334 ns after repair
   * - p1m
     - p1's clock tree, half of met5 kept over the blocks
     - 2 vertical edges of no capacity at bank 6's south edge
   * - p2m
     - p2's clock tree, half of met5 kept over the blocks
     - 3 edges over capacity by one, none over a block

Closing met5 near the bank edges (g2, g3) or over the whole banks (g6, g7) made the
overflow worse: the east side needs met5 over the banks, and only its horizontal
entry from the side channel and the outer strip can be realised. A region adjustment
cannot give a gap more capacity than the layer adjustment leaves, since region
adjustments compound with it, so no trial lowered the gap's adjustment. p2m's final
guides hold no guide on a vertical layer inside a block, and no gcell row over a
block carries more than one met5 guide (partitions 0 to 3: 55, 49, 25 and 32 rows
with one). Over banks 3 and 6, 11 and 5 rows carry one.

The pins moved: ``cl_*`` lie at y = 1,246.8 to 1,263.8 um on the west edge, beside
bank 1, and ``road_*`` at y = 664.7 to 1,237.3 um on the east edge.

.. list-table:: Global route
   :header-rows: 1

   * - figure
     - r18
     - r19 (p2m)
   * - setup WNS, TNS (ss)
     - -0.237 ns, -1.96 ns
     - -0.466 ns, -1.80 ns
   * - hold (ff)
     - -0.017 ns, one endpoint
     - +0.019 ns
   * - antenna nets after repair
     - 70 (10,635 diodes, 1,409 jumpers)
     - 66 (10,216 diodes, 1,472 jumpers)
   * - first global route: edges over capacity, of which over a block
     - 34, 30
     - 3, 0

Detailed routing, on 12 threads
-------------------------------

::

    pass       1       2       3      4      5     6    7    8    9   10   11   12   13   14   15   16   17
    r18   33,230  17,085  15,684  4,344  1,579   819  600  469  425  392  270  237  177  163  162  156  154
    r19   33,742  16,621  15,376  4,452  2,043 1,146  754  478  373  287  133   52   27   17   17   14   14

r19 reached 3 violations at pass 23 and ended its 41 passes at 5, 31 minutes after
the stage began, with 2.80 m of wire: two met5 shorts between signal nets over partitions 1 and 3, and one net at a
port-0 pin on bank 1's south edge (two met4 shorts with the bank and a met5 spacing
to a VDD strap). The antenna check then found 318 nets, the repair added 1,910
diodes, and the round's detailed route began again from 29,565 violations.

The antenna round's detailed route converged again, to 8 violations after its 41
passes: four met5 shorts between signal nets over partitions 0, 1 (two) and 3, and
net6818 at a port-0 pin on bank 1's south edge, with two met4 shorts to the bank and
a met5 short and a met5 spacing to the VDD strap beside the bank's edge. The
stage ended with 112 nets over the antenna rule, and took 56 minutes.

ECO
---

The ECO's first round read setup -1.327 ns (against -0.466 ns at global route) and
hold +0.033 ns on the route stage's extracted wires, with 2,071 slew and 107
capacitance misses, and routed 3,279 nets again after 82 cells were added. Two tries
stopped before the ECO passed the top's congestion allowance to its incremental
global route and its antenna repair:

- The incremental global route after repair, which did not allow congestion, spent
  over 20 minutes in its maze router and was stopped (fixed in 284a8d1).
- With that fixed, the round's detailed route converged to 2 violations, and the
  antenna repair after it added 1,010 diodes (the same stages as the third try up to
  there, so the same count), and the detailed route that followed
  stopped with DRT-0352 (input route guides are congested), since the repair had not
  allowed congestion either (fixed in 6e136cd).

A round takes about 45 minutes at the top, most of it the whole die's detailed
routing after antenna repair, so the third try ran one round (6e136cd). Its detailed
route reached 1 to 2 violations; the antenna check then found 173 nets, the repair
added 1,010 diodes, and the whole die's detailed route converged again to 2, both
met4 shorts of net6501 with bank 6's abstract 0.6 um outside the bank's north edge.
They were routed again once and remained. The stage took 38 minutes and ended with
62 nets over the antenna rule and, on its own extraction, setup -4.292 ns and hold
+0.041 ns.

Sign-off
--------

``make signoff-falzarego_am`` on the final database (GDS with every LEF cell's
layout) gave SIGNOFF FAIL with 22 checks passed. For the first time at the top,
routing (0 violations, 0 shorts, 0 opens of 18,762 nets, 2.83 m of wire), DRC (0
markers from 236 rules; density not checked) and LVS (201,393 instances, 19,199 nets
and 294 ports compared; 0 faults at the banks' and partitions' edges) pass. The
router's two markers at net6501 are not among sign-off's findings. In this sign-off
the routing, DRC, LVS and levels checks were marked failed only because their pending
rows named misses that no longer occur, and those rows have since been removed. The
22 passed checks are the others. IR drop, power (153.9 mW in MBIST), the bench,
mutants, coverage, gate-level simulation, equivalence, crossings and the grid pass.

.. list-table:: Open checks
   :header-rows: 1

   * - check
     - r19
   * - slack
     - setup -4.292 ns at ss in func and bist on 63 of 6,571 endpoints (TNS -34.9 ns),
       worst from ``bist_expected[0]_reg`` to ``u_collar_6.port1_fail_reg`` through
       ``wire8951``, a ``buf_16`` net of 15 sinks and 1,130 fF with antenna diode
       clusters (8.7 ns of slew at its far end); output setup -0.592 ns at
       ``scan_out[19]``; hold -0.039 ns at ss from ``scan_in[41]``
   * - electrical
     - slew over the limit on 942 pins at ss (worst 10.6 ns at
       ``survivor_words[84]_reg/D`` and its 11 diodes), capacitance on 24 (worst
       639 fF)
   * - antenna
     - 62 nets (worst ratio 17,050 against 7,851, on met4 at bank 7's ``din0[30]``)
   * - clocks
     - clock-pin slew 559 ps at tt on 111 of 2,833 pins (worst at
       ``u_collar_0.port0_pending_reg``); port skew 0.917 ns at ss on 30 of 131 port
       registers (worst ``road_data[41]_reg``, 5.641 ns against a mean of 4.724 ns)

The project's own checks on r19's final netlists (``make -k check-scan check-reset
check-targets``): the 10 partition chains and the top's 47 chains (40 through the
partitions, 6 of 456 flops and one of 97 on ``HCLK``) trace and shift with 0 errors;
the four-state reset simulation passes and fails as expected without reset; the
floorplan targets pass (channels 22.46 um, centre column 320.12 um, 64 capture flops
in each read gap); the IR shares are 0.015% and 0.379% on VDD (0.394% in all) and
0.007% and 0.378% on VSS; the MBIST run takes 10,257 cycles and all 8 banks pass. Flat
timing fails in func and bist at ss: setup -4.292 ns (TNS -36.0 ns), -1.006 ns on paths
that cross a partition's edge, with hold +0.063 ns; shift at ss and every mode at ff
pass (hold +0.041 ns at ff).

The port skew has a visible cause in r19's final database: 29 of the 64
``road_data`` registers lie in the read gap of the south-east stack and the outer
strip beside it (y = 495 to 655 um, x = 2,375 to 2,679 um), away from their ports
(y = 664.7 to 1,237.3 um), and their clock leaves the side tree's leaf buffer
``clkbuf_4_8`` through ``wire8689`` and ``wire8691``, two buffers that the clock
net repair after the tree (at most 600 um of wire) added behind the balanced
heads. Nothing was changed for it in this run.

The ECO made the miss worse than the route stage left it. Its round started from
-1.327 ns with 2,071 slew misses on the route stage's extraction and repaired them,
but its incremental global route sent many of the nets that it changed round the
blocks (``net8951``, on the worst path, took 5.8 mm of wire for 0.93 mm), and its
antenna round added diodes to them with no repair after it. Run r21 traces the
detours further: most are made by the first global route, which resolves the
congestion of the centre column and the side channels by sending nets round it.

The flow was set to run two ECO rounds at the top (0db3c50). A run of it (r20) was
stopped 30 minutes into its ECO, when a second ``make`` that needed the ECO's output
started the same stage in the same folder, and no figure of it is kept. The top runs
one round again from d047b36.

The pin lists were written again from r19's final files and r16's partition
(``scripts/handoff/pin_lists.py``, whose MBIST table named one fail flag a collar and
now names the two port flags that the RTL has had since 185bd5d).
