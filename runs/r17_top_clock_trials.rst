r17: top clock tree trials
==========================

Run r17 is a set of trials of the top's clock tree stage on run r15's stitched
database, with four threads, judged at the slow corner on placement parasitics and
at global route. The stage of trial t3 is in the flow from 5b79359, and the tidied
stage of e5d347a gives identical reports on run r18's stitched database.
The trials themselves stop at global route. Run r18 took the stage into detailed
routing, and run r19 through sign-off.

Cause of the spread
-------------------

All 2,224 ungated registers hang on one tree, which spans x = 520 to 2,675 um and
y = 34 to 1,892 um because about 250 of them lie in the gaps between the stacks and in
the east stack. The column holds 89% of them in 15% of that width. A column register
sits behind a 0.97 ns delay buffer (slow because the port net has 0.25 pF and a
1.87 ns slew), the root, a ``clkbuf_16``, five tree levels and a leaf buffer, 4.7 ns
after the port. Each level takes 0.33 to 0.57 ns at the slow corner, and the small
differences of wire and load add up:

.. list-table::
   :header-rows: 1

   * - level
     - load
     - delay (ns)
     - spread so far (ns)
   * - 1 to 4 (``clkbuf_8``)
     - 2 loads, 140 to 560 um
     - 0.37 to 0.56
     - 0.25
   * - 5 (``clkbuf_16``)
     - 4 to 15 leaf buffers, 136 to 1,535 um
     - 0.33 to 0.56
     - 0.42
   * - leaf (``clkbuf_8``)
     - 3 to 20 flops
     - 0.29 to 0.50
     - 0.59

Another 23 registers (13 in the column) form clusters of one and hang on level 5
with no leaf buffer, 0.3 to 0.5 ns early. The tree builder takes the 128 clock gates
for macros and grouped them by four over up to 1,652 um, with level-2 nets 1.5 to
2.2 mm long and 1.9 ns of slew, so the gated flops arrive between 5.3 and 7.0 ns.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - column spread (ns)
     - all registers (ns)
     - setup before and after the stage's repair (ns)
     - pins over 150 ps at tt
   * - r15's stage
     - 0.83
     - 1.69
     - -0.485, +0.036
     - 14
   * - gates clustered by 20 within 60 um
     - 0.83
     - 1.09
     - -0.485, +0.036
     - 14
   * - ``-clustering_exponent 2``
     - 0.86
     - 1.68
     - -0.166, +0.050
     - 14
   * - ``clkbuf_16`` added to the buffer list
     - 0.74
     - 1.22
     - -0.336, +0.025
     - 19
   * - column and sides on roots of their own, not balanced
     - 0.14
     - 3.03
     - -0.419, +0.018
     - 746
   * - the same behind a port buffer, with gates clustered, ``clkbuf_16`` leaves,
       clock nets repaired to 600 um right after the tree, and the roots balanced by
       ``clkbuf_2`` steps
     - 0.11
     - 1.33
     - -0.115, +0.071
     - 3

The options ``-sink_clustering_levels 2`` and ``-branching_point_buffers_distance 200``
changed nothing, ``-balance_levels`` is obsolete in this release, and
``-distance_between_buffers 100`` made the tree 3 ns deeper. With the last trial,
``candidate_valid[0]_reg`` and ``storage[866]_reg`` are clocked at 3.78 and 3.81 ns,
hold repair added 19 buffers against 139, and the stage's slew and load report was
clean.

Global-route check
------------------

Through the global-route stage (trial c1) the last trial gave setup -0.453 ns (TNS
-18.67 ns) and hold -0.015 ns, against r15's -0.662 ns (TNS -4.61 ns) and +0.027 ns.
Two faults keep it out of the flow:

* The partitions are clocked at 2.26 ns plus their own 2.28 ns against the top's mean
  of 3.73 ns, 0.81 ns late, since the top's tree is now 1.8 ns shallower and the
  earliest tap lies below the sides' root.
* The gated flops now come 0.5 to 0.9 ns after the ungated ones, and the port budgets,
  which stand against the mean of all registers, moved with them. The worst path runs
  from ``road_ready`` (input delay 6.00 ns after a mean of 4.35 ns) to
  ``road_data[59]_reg``, clocked at 3.33 ns.

Partition branch and gate root
------------------------------

The port buffer's own net reaches the die's middle at 0.86 ns, where the earliest net
of the tree was at 1.66 ns. Each partition pin now takes its ``clkbuf_16`` tap from
that net, beside the nearest root or moved toward the pin until it is within 700 um.
The clock gates get a root of their own beside the column's and the sides'. Every
head (the three roots and the partition taps) that is more than 0.08 ns ahead of the
latest gets another ``clkbuf_2``, round after round, where each register counts under
the root that it is traced to through the tree's buffers, the long-wire repair's
buffers and the gates, and a partition counts its pin latency plus its own 2.28 ns.
The means are taken midway between early and late, as the port budgets take them.

.. list-table::
   :header-rows: 1

   * - trial
     - column (ns)
     - all registers (ns)
     - gated less ungated mean (ns)
     - partitions against the mean, ss (ns)
     - setup WNS, TNS at global route (ns)
     - hold (ns)
   * - c1
     - 3.72 to 3.83
     - 3.39 to 4.72
     - +0.61
     - +0.70
     - -0.453, -18.67
     - -0.015
   * - t1: partition branch
     - 4.54 to 4.66
     - 3.81 to 5.08
     - +0.19
     - +0.03 to +0.09
     - -0.655, -5.73
     - +0.008
   * - t2: t1 and a root for the gates
     - 4.75 to 4.86
     - 4.37 to 5.87
     - +0.26
     - +0.02 to +0.05
     - -0.491, -3.15
     - +0.007
   * - t3: t2 with registers traced to their root
     - 4.76 to 4.87
     - 4.31 to 5.66
     - +0.04
     - +0.05 to +0.08
     - -0.163, -1.51
     - +0.031
   * - t4: each gate on a leaf buffer's net
     - 4.59 to 4.70
     - 3.44 to 5.63
     - +0.41
     - +0.02 to +0.08
     - -0.560, -3.66
     - -0.042

The flow takes t3, with the tap moved toward the pin where no root lies within reach
(not needed on this floorplan; tried at the tree stage with the reach cut to 400 um).
Against r15's tree, global route gives -0.163 ns (TNS -1.51 ns) and +0.031 ns where
r15 had -0.662 ns (TNS -4.61 ns) and +0.027 ns. The five worst paths now run inside
the column, such as ``u_ghost_filter.dropped_by_pair[8]_reg`` to
``u_survivor_queue.storage[734]_reg``. Three registers in the east stack gaps keep a
clock slew of 155 to 210 ps at tt, and no clock net is among the 15 slew and load
lines at global route. The top's mean moves 0.87 ns later (3.73 to 4.60 ns), since the
column and sides roots wait for the gated flops, which lie one gate deeper. The
all-register spread of 1.35 ns comes from the long-wire repair on the sides' tree,
where only a limit of 600 um was tried. In t2 and t3 the repair at global route
reached 0.000 ns and the reroute after it gave the figures above, so part of the
difference between trials is the route's own variation. Not run: detailed routing,
the ECO, the shift mode, and the partition level (its clock tree stage gave reports
identical to run r10's with the new script). The placement keeps a few survivor queue
registers outside the column (``storage[449]_reg`` at x = 1,954 um), where they join
the sides' tree.
