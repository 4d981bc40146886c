r04: first routed partition
===========================

Run r04 took ``road_match`` from placement through scan stitching, the clock tree,
global and detailed routing to GDS with the flow of 5a07920, and ran the whole
``signoff run`` on it. It gives the first figure for every check. The
partition does not route clean, so the run is a first pass and not a result.

Clock tree
----------

The stock tree put three ``clkbuf_16`` under each of the 513 slot gates, raised
utilisation from 58% to 74% and left 2.9 ns between the earliest and latest flop at
the slow corner. The flow now leaves gated flops on their own gate, clones the drain
gate by location, and lists only the root nets for the tree. Mean clock arrival of
each register group at ``ss_100C_1v60``, after the tree (``flow/common/cts.tcl``)::

    slot flops   3584   mean 2.456 ns   2.125 .. 2.598
    drain flops   127   mean 2.426 ns   2.209 .. 2.537
    lookup flops   76   mean 2.454 ns   2.055 .. 2.508
    other flops   292   mean 2.487 ns   2.436 .. 2.528

Global routing
--------------

With the adjustments suggested for sky130 tiles (0.6, 0.45, 0.2 and 0.15 on met1 to
met4) global routing overflowed on 12,773 edges and used 96% of the tracks. At 0.3 and
0.2 on met1 and met2, with routability-driven placement, 30 edges remained, and at
0.25 and 0.15 none. Repair after global routing then left 32 edges over in the
incremental route, so the flow routes afresh after repair. Setup at global route was
-0.018 ns, on the road state's clear, which repair had strung through six buffers to
the 512 slot gate enables. Trees by location for every net of more than 100 sinks
brought it to +0.064 ns.

Detailed routing
----------------

The detailed router did not converge: 52,430 violations after the first pass, then
45,041, 42,749, 23,842 and 16,634, each pass 10 to 16 minutes on 6 threads. Most are
met1 shorts and spacing (7,969 and 4,605 in the last pass), where the router's met1
wiring meets the cells' pin access. The iterations are capped at five so that the
run ends with a layout for sign-off.

The net lengths on the placed partition show where the tracks go. Of 846 mm of half
perimeter, 386 mm are on nets that repair buffered, 280 mm on logic nets and 144 mm on
the slot flops' outputs. The longest nets (500 to 880 um, fanout 5 to 76) are the
drain multiplexers, which gather 56 bits of each of 64 roads into two candidates, and
the ranking prefix. Global routing used 81% of the tracks with met1 at 0.5.

Sign-off figures
----------------

``signoff run signoff/road_match.toml`` at 5a07920 ended SIGNOFF FAIL. Lock, design, size, structure, placement, grid,
crossings, equiv, rtl, bench, coverage, mutants, gatesim, parasitics, corners, power,
ir, sdc, constrained and exceptions passed.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - routing, drc, lvs
     - 14,933 router markers, 251 shorts
     - detailed routing capped before it converged
   * - antenna
     - 80 nets, worst ratio 902
     - no antenna repair after detailed routing
   * - slack
     - setup -0.633 ns on 5 endpoints (ranking to ``cand_hits``), hold +0.051 ns
     - detours round the shorts
   * - clocks
     - clock-pin slew 454 ps at ``tt_025C_1v80`` (limit 150) on 2,869 of 4,079 pins;
       port skew 0.487 ns (limit 0.3) on 4 of 301 port registers
     - a slot gate drives seven flops that placement spreads over up to a few
       hundred microns
   * - electrical
     - slew 2.28 ns on antenna diodes, 300 fF on ``scan_in[7]``, 13 scan inputs
       without a port buffer
     - the RTL leaves the scan inputs unread, so the flow buffered no port, and the
       stitched nets run to the chains' far ends
   * - record
     - no row yet
     - the run was made without ``--record``

Other figures: utilisation 60.8%, wire 1,262 mm, power 8.9 mW in the workload, IR
drop 0.008% of the supply, mean clock latency 2.71 ns.

Next
----

A trial of two changes, run to the clock tree in a scratch folder from the same
placement inputs, drew each gate's flops together round their centre after global
placement: clock pins over 150 ps fell from 2,125 to 149 (worst 240 ps, estimated),
but placement slack fell from +1.67 to +0.25 ns, because the clear's buffers are
strung again once the gates move. Those changes are not in the flow yet. Routing
needs the larger fix: the drain and ranking wiring has to be cut or the partition
given more tracks, and that is the next work on this level.
