r14: top placement and global-route trials
==========================================

Run r14 is a set of trials on ``falzarego_am`` from its power grid to global route,
with the RTL of 185bd5d, run r10's partition views and four threads each. They looked
for the cause of run r12's setup miss at global route (-2.664 ns) and judged each
change there.

Cause
-----

In r12 the centre column's logic sat in its middle half (about y = 490 to 1,480 um),
packed to the target density of 0.7 while the column's north and south ends stayed
empty, and the congestion map was darkest there. The worst paths ran from
``survivor_words`` in the south of that block to the ghost filter's pair compares in
its north, through a ``buf_4`` whose net had 0.59 pF. That net's route guides were
about 3,900 um long for a span of 736 um.

A second cause lay in the stage itself. After repair on the first global route's
parasitics, the stage routed everything again from scratch. On trial p3, repair
brought setup to -0.134 ns and the fresh route then gave -2.523 ns, so the nets that
repair had sized for were routed elsewhere.

Trials
------

Cells were padded by some sites a side in global placement (``-pad_left`` and
``-pad_right``), at the same density, which spreads the logic over the column's
length. The last trial kept p3's placement and, after repair, routed again only the
nets that legalisation moved.

.. list-table::
   :header-rows: 1

   * - trial
     - padding (sites a side)
     - route after repair
     - setup WNS, TNS (ns)
     - slew and load lines
     - global route (s)
   * - r12
     - 0
     - fresh
     - -2.664, -44.1
     - 221
     - 843 (12 threads)
   * - p2
     - 2
     - fresh
     - -4.369, -59.1
     - not read
     - 1,071
   * - p3
     - 3
     - fresh
     - -2.523, -215.8
     - 182
     - 394
   * - p4
     - 4
     - fresh
     - -0.938, -20.5
     - 166
     - 395
   * - p3j
     - 3
     - incremental
     - -0.466, -8.3
     - 63
     - 326

With placement parasitics, p3's global-route database had +0.20 ns of setup slack, so
the misses at global route come from the routed wires. With four sites of padding the
column's logic runs from about y = 280 to 1,900 um. The flow now pads the top's cells by
four sites and routes only the changed nets again after repair (the partition keeps its
fresh route, which r10 ran with). Run r15 starts from these settings.

What is left
------------

On p4 the worst path launched at 6.38 ns and was captured at 5.06 ns at the slow
corner. The top's clock tree spreads the column's registers over about 1 ns (4.9 to
6.0 ns on p3's tree, with the bank collars' ``host_words`` at 6.9 ns), and that spread, not the
wire, is the larger part of the remaining setup miss. The tree was not changed in
these trials.

Trial p5 placed the same netlist at a density of 0.5 without padding, with the flow of
685e79d (incremental route after repair). Global placement converged, so the
divergence below 0.7 that the settings had recorded did not recur, and the column's
logic spread much as with padding. Global route gave -0.785 ns (TNS -6.11 ns), hold
+0.002 ns and 89 slew and load lines, against run r15's -0.662 ns (TNS -4.61 ns),
+0.027 ns and 44 with padding, so the padding was kept.
