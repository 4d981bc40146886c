r15: top with padded placement and antenna repair at global route
==================================================================

Run r15 takes ``falzarego_am`` towards GDS with the RTL of 185bd5d and the flow of
685e79d on 12 threads, on the views that run r10 wrote from its final partition
database. It was stopped in its 22nd pass of detailed routing, so the top had no
sign-off run with this RTL until run r19.

Placement and global route
--------------------------

Each cell is padded by four sites a side in global placement, and after repair on the
first global route only the nets that legalisation moved are routed again (run r14
traced r12's setup miss to the packed column and to the stage's second full route).
Three rounds of antenna repair then ran with congestion allowed.

.. list-table::
   :header-rows: 1

   * - global route
     - r12
     - r15
   * - setup WNS, TNS (ss)
     - -2.664 ns, -44.06 ns
     - -0.662 ns, -4.61 ns
   * - hold (ff)
     - -0.022 ns
     - +0.027 ns
   * - slew and load lines in the report
     - 221
     - 44
   * - congested entries after repair
     - 7
     - 7
   * - antenna nets after the stage
     - 1,243 (no repair)
     - 63, with 9,942 diodes and 1,458 jumpers
   * - stage time
     - 843 s
     - 402 s

This run's congestion map, kept as ``falzarego_am_congestion.png`` until run r19's
replaced it, still showed the centre column as the densest part of the die, now over
most of its length.

Detailed routing
----------------

::

    pass       1       2       3      4      5      6    7    8    9   10   11   12   13   14   15   16   17   18   19   20   21
    r11   32,314  16,709  15,383  5,523  2,750  1,708 1,357 1,037 841  706  341  233  147  115   94   71   71  134  120  117  113
    r15   35,312  18,412  17,221  5,690  2,598  1,361   998  744 658  586  406  364  350  330  319  296  284  522  458  450  390
    min       2.8     3.2     3.2    4.5    2.9    2.0   2.6  1.7 2.8  5.4  4.8  6.7  8.3 11.4 28.6 18.6 27.1  2.3 10.6  7.6 10.3
    d0    30,909  14,309  13,534  4,303  2,092  1,178   812  546 458  416  294  251  233  230  229
    min       2.7     3.0     2.7    4.0    2.2    1.7   1.5  0.9 2.0  3.9  3.9  6.2  8.1 17.0 16.4

The 21st pass ended at 360 violations after 27.7 minutes.

Up to the tenth pass r15 kept pace with r11. From the eleventh its count fell by only
3 to 10% a pass while each pass took longer, up to 29 minutes with about two of the
12 threads busy, so a few tiles hold the remaining violations. The router writes its
markers only at the end, so where they lie is not known. r11, which kept pace, had no
antenna repair before detailed routing. Trial d0 routed r15's global route without
the antenna repair (same database up to that step, 10 threads). It stayed ahead of
r15 (229 against 319 at the 15th pass) but slowed in the same way from the 12th pass,
so the diodes are not the main reason why the last violations hold out.

Where they lie was read from a second route of r15's global route, stopped after its
10th pass (586 violations, as in r15) to write its marker report. Of its 406 markers:

* About 200 lie over banks 3 and 6 of the east stack, on met2 to met4, nearly all
  shorts between a signal and the macro itself, in two bands 23 um inside the banks'
  facing edges (y = 1,015 to 1,018 um in bank 3, 906 to 910 um in bank 6). The one
  net traced, ``net7860``, is port-0 write data to ``din0[29]`` of both banks. The west stack, not mirrored, has almost none.
* 99 lie on met5 over the partition columns, between signals that cross there.
* 69 lie on met1 in the centre column.

Several long nets carry 30 or more diodes in one cluster from the antenna repair at
global route (``net8093``, ``net6889``, ``net7002``), beside the pins where the
markers gather. Splitting such nets with buffers is the other way to meet the rule, and
was not tried.

Clock tree
----------

With placement parasitics at the slow corner the column's registers are clocked
between 5.3 and 6.1 ns, and the gated ones, the bank collars' among them, between
5.3 and 7.0 ns. On trial p4 the
worst path at global route lost 1.3 ns to that spread. The partitions are clocked at
3.52 ns at their pins, plus their own 2.29 ns, against the top's mean of 5.55 ns
(0.26 ns late, as in r12). Run r17 traces the spread to its cause.

Not done at the time of this record: the end of detailed routing, the antenna round,
the ECO, GDS, sign-off and the project's checks on the top.
