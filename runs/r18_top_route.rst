r18: top with the split clock tree, on r16's partition views
============================================================

Run r18 takes ``falzarego_am`` towards GDS with the RTL of 185bd5d and the flow of
8d99a83 on 12 threads, on the views that run r16 wrote from its signed-off partition.
It differs from r15 in the clock tree (run r17's column, gate and side trees behind a
port buffer, with the partition taps on the port buffer's net) and in the partition
views. It was in detailed routing when this record was written. The clock tree stage
was tidied after the run started (ae04c8f, e5d347a), and on r18's stitched database
the tidied stage gives reports identical to r18's.

The tree stage balanced its heads with 5 ``clkbuf_2`` ahead of the column and side
roots and 2 ahead of the partition taps::

    clock arrivals: gates 4.58 ns, 0 delay buffers; column 4.59 ns, 5 delay buffers; sides 4.65 ns, 5 delay buffers; partitions 4.65 ns, 2 delay buffers
    u_road_match_0 clocked at 2.36 ns + inside 2.28 ns against the top's mean 4.61 ns

.. list-table:: Global route
   :header-rows: 1

   * - figure
     - r15
     - r18
   * - setup WNS, TNS (ss)
     - -0.662 ns, -4.61 ns
     - -0.237 ns, -1.96 ns
   * - hold (ff)
     - +0.027 ns
     - -0.017 ns, one endpoint
   * - slew and load lines
     - 44
     - 27
   * - antenna nets after repair
     - 63 (9,942 diodes, 1,458 jumpers)
     - 70 (10,635 diodes, 1,409 jumpers)
   * - congested entries after repair
     - 7
     - 7

The worst setup path runs from ``survivor_words[216]_reg`` to the ghost filter's
``dropped_by_pair[11]_reg``, inside the column. The hold miss is at the AHB-Lite
slave's acknowledge synchroniser, from its reset synchroniser's second stage, and is
left to the ECO. Detailed routing, on 12 threads::

    pass       1       2       3      4      5    6    7    8    9   10   11   12   13   14   15
    r15   35,312  18,412  17,221  5,690  2,598 1,361 998  744  658  586  406  364  350  330  319
    r18   33,230  17,085  15,684  4,344  1,579  819  600  469  425  392  270  237  177  163  162

Detailed routing went on to 156 violations at pass 16, 154 at pass 17 and 210 at
pass 18, with passes of 7 to 9 minutes, and was stopped by the end of its session.
Run r19 traces the stall to the global route and records the fix. r18 reached no
ECO, GDS, sign-off or project check on the top.
