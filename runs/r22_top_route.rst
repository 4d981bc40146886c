r22: the top's global route with half the layer adjustments
===========================================================

Run r21 found that most of the top's detours are made by the first global route
(288 nets over three times their span), which resolves the congestion of the centre
column and the side channels by sending nets round it. The layer adjustments that
hold back capacity from it at the top (0.3, 0.2, 0.1 and 0.1 on met1 to met4) date
from the first flow and were never measured. Trials of the global-route stage from
r19's clock tree database (scratch flow copies with a count of detoured guides after
each step, 5 threads) compared them.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - detoured nets after the first route, after antenna repair
     - edges over capacity
     - setup, hold at global route
   * - r19
     - none
     - 288 (392 mm), 331 (433 mm)
     - 3
     - -0.466 ns (TNS -1.80 ns), +0.019 ns
   * - ta
     - adjustments halved (0.15, 0.1, 0.05 and 0.05 on met1 to met4)
     - 169 (183 mm), 198 (229 mm)
     - none
     - -0.122 ns (TNS -0.12 ns), +0.035 ns
   * - tb
     - a quarter of met5 kept free over the blocks (a half in r19)
     - 313 (436 mm), 268 (356 mm)
     - 1
     - -0.213 ns (TNS -1.09 ns), -0.001 ns
   * - tc
     - ta and tb together
     - 164 (179 mm), 194 (235 mm)
     - none
     - -0.094 ns (TNS -0.09 ns), +0.043 ns

Halving the adjustments cut the detours by 40% and left no edge over capacity. Giving
the router more of met5 over the blocks did not help by itself. Since a full met5 over
the blocks left shorts there in the ECO's trial e1 (run r21), r22 keeps half of it
free, and takes ta's database as its global route. Its congestion picture is
``falzarego_am_congestion_r22.png``, in which the middle of the centre column is
still the fullest region.

r22 routes ta's database with a scratch copy of the flow of c5f8e4f whose only change
is the halved adjustments, which only the global-route stage and the congestion
picture read, on 12 threads. Its detailed route started from more violations than
r19's and converged to r19's level:

::

    pass       1       2       3      4      5      6      8     10    12   14   16   18   20   22   24
    r19   33,742  16,621  15,376  4,452  2,043  1,146    478    287    52   17   14   21   13   10    3
    r22   35,491  23,290  22,293  6,915  2,976  1,633    899    513   171   57   57   30   16   15    3

r22's first detailed route reached no violation at pass 28, where r19 ended its 41
passes at 5. The antenna check then found 316 nets and the repair added 1,745
diodes (r19: 318 and 1,910). The detailed route after it also ended clean, and 108
nets were left over the antenna rule. The stage took 94 minutes. Its database is the
flow's route from here on: the committed flow, with the halved adjustments, gives a
global-route database identical to ta's (the same checksum, ``make grt-falzarego_am``
at 12 threads), and the route stage reads nothing else that changed.

ECO
---

On the route stage's extracted wires the ECO round read setup -0.852 ns (r19:
-1.327 ns), hold -0.018 ns, and 1,508 slew and 96 capacitance misses. Its repair
resized 356 cells and added 80 (69 slew buffers, 4 for setup and 7 for hold), and
3,163 nets were routed again. The round's detailed routes ended clean, and its antenna
round found 171 nets and added 1,041 diodes. It then measured:

::

    setup ss_100C_1v60 wns -5.698 tns -406.573
    hold ff_n40C_1v95 wns 0.055 tns 0.000

The worst path runs from ``u_survivor_queue.lane_base[3]_reg`` to
``storage[879]_reg`` through the new slew buffer ``load_slew8841``, whose output
net8841 came out at 7,089 um for a span of 774 um (1.34 pF, 8.16 ns at the next
buffer). Nets over 2.5 times their span and 500 um rose from 73 (65 mm) after the
route stage to 105 (177 mm), and the worst ten of them are the ECO's new nets. The
round's incremental global route sees met5 over the blocks as full, since the route
stage's guides already use it, and so sends a new net that must cross a bank or a
partition round the stack. The ECO took 42 minutes. Its database was not taken
further, and run r23 routes the ECO's changes inside the route stage's guides
instead.
