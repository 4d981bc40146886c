r19: top with its edge ports spread and met5 kept free over the blocks
=====================================================================

Run r19 takes ``falzarego_am`` towards GDS with the RTL of 185bd5d and the flow of
2003439, on the views that run r16 wrote from its signed-off partition. It differs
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
stopped before the ECO was made to pass the top's allowance for congestion on:

- The incremental global route after repair, which did not allow congestion, spent
  over 20 minutes in its maze router and was stopped (fixed in 284a8d1).
- With that fixed, the round's detailed route converged to 2 violations, and the
  antenna repair after it added 1,010 diodes; the detailed route that followed
  stopped with DRT-0352 (input route guides are congested), since the repair had not
  allowed congestion either (fixed in 6e136cd).

A round takes about 45 minutes at the top, most of it the whole die's detailed
routing after antenna repair, so the top now runs one round.
