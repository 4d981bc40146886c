r08: partition with the drain by road groups and a placed road array
=====================================================================

Run r08 took ``road_match`` from synthesis to GDS with the flow of 3cd3a4e and ran the
whole ``signoff run`` on it. It answers run r06's routing miss at its cause.

Cause
-----

In r06 every slot's seven flops lay a median of 185 um apart. Flat synthesis had
mapped each drain bit as one AND-OR over all 64 roads and grouped the roads freely at
the first gate level. A trial that placed the slots in boxes before global placement,
on the flat netlist, showed the grouping::

    _15144_ (a222oi_1): hit[2] of roads 45, 61 and 5, layer 3
    hit flop nets       823,600 um HPWL on 3,072 nets (82,127 um in r06)

Roads 5, 45 and 61 lie in bands 37, 18 and 2 of that structure, so a placed array
cannot help while the first multiplexer level joins roads at random.

Fix
---

The drain's first level is a module of its own for each group of eight roads
(``road_match_group``), mapped by ABC on its own and flattened after mapping. The
second level ORs the eight group results. The function is unchanged, and the change
was reviewed before its RTL (D1 and D2 in the design review). Bench, equivalence,
mutants and coverage pass at both levels. Synthesis gave 13,172 cells and
146,577 um2 (r06: 14,715 and 154,309 um2), and the floorplan still starts at 54%.

The array script (``flow/road_match/array.tcl``) places each slot's flops and gate
before global placement, layers in columns from west to east and roads in bands in
the order of the mask pins. With those cells fixed, the placer's default bins of
3.2 x 6.4 um stalled at 12% overflow and diverged (GPL-0305), so the partition uses
bins of 6.4 x 12.7 um. Global route in trials and in the run (the first row is a
trial placement of the same flow with routability-driven placement, the third a trial
placement without it, and the second this run's own):

.. list-table::
   :header-rows: 1

   * - adjustments met1 to met4
     - overflow
     - setup at global route
   * - 0.25, 0.15, 0.1, 0.1 (r06)
     - none
     - +1.037 ns
   * - 0.45, 0.35, 0.15, 0.1 (kept)
     - none
     - +0.051 ns after the last repair
   * - 0.6, 0.45, 0.2, 0.15
     - GRT-0116, congestion
     - not reached

The fresh global route after repair left slews up to 3.3 ns (setup -1.212 ns), so a
last repair now runs on its wires and reroutes what it changed. The congestion map of
the kept route is ``road_match_congestion.png``.

Routing
-------

Global routing took 125 s. Detailed routing took 20 passes on 6 threads (4,758 s with
the antenna round)::

    pass        1       2       3      4      5      6      7    8    9   10 ... 20
    r06    49,454  42,796  40,798 23,602 15,650   (capped at five)
    r08    21,504  16,628  16,805  6,970  3,661  1,830  1,040  678  432  145 ...  1

The route's wire came to 0.94 m (r06: 1.26 m). After routing, 12 nets broke the
antenna rule, one round of repair added 19 diodes, and the changed nets were routed
again with none left.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - check
     - r06
     - r08
   * - routing
     - 14,928 markers
     - pass
   * - drc
     - 3,078 on m1.2 and more
     - pass
   * - lvs
     - 276 shorts
     - pass
   * - antenna
     - 79 nets
     - pass
   * - setup, hold
     - -0.687 ns on 8 endpoints, +0.054 ns
     - -0.767 ns on 3 endpoints (``u_select.group_sum_q`` to ``u_select.ahead``), +0.046 ns
   * - clock-pin slew at tt
     - 413 ps on 2,894 pins
     - 392 ps on the 126 drain registers
   * - port skew
     - 0.474 ns
     - 0.498 ns on 64 of 307 port registers
   * - electrical
     - 14 ports without a buffer
     - 90 slew and 12 capacitance misses at ss, 9 ``scan_out`` ports without a buffer
   * - power
     - 8.90 mW
     - 9.05 mW

The slot gates now drive their own flops over a few microns, and every slot register
is under 150 ps. The 126 drain registers sit near the drain trees across the
partition, and their gate's clones took groups of 16 along the wider side of their
spread, which ran about 200 um long. The clock-tree script now halves each group across
its longer side instead. On this placement, at global route, that took the worst of
these pins from 381 ps to 338 ps at tt (127 pins still over 150 ps), so the gate clones
alone do not close it. The slew and capacitance misses are
on nets that detailed routing lengthened, and no repair runs after it yet.

The project's scan check traced 10 chains of 407 to 408 flops (4,079 in all) through
the final netlist and shifted a pattern through each with no error (``make
build/scan/road_match/shift.log``).

Not done in this run: the project's other checks on this netlist, an ECO stage on the routed database, and buffers on the scan
outputs. The scan input buffers were first named ``scan_in[N]_buffer``, which the
parasitics of the sign-off run could not be matched to. They were renamed on the
routed database to the names that stitching now gives (``scan_in_N_buffer``), and
final, GDS and sign-off were run again from it. A ``make`` that rebuilt the route
stage after an edit to ``grt.tcl`` was stopped, so the route log holds only that
stopped run, and the counts above were read from the log while the first run went on.
