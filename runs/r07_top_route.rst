r07: top global and detailed routing
====================================

Run r07 took the top from synthesis to GDS with the flow of 59d2901 and later, against
the partition's views from run r06's global-routed database, and ran the whole
``signoff run`` on it.

Global routing across the partitions
------------------------------------

The top's first full global route (run r05) ran for 83 minutes without finishing. Its
log showed the cause of the time: each time the router dropped the clock tree's
non-default rule from a net, it started its iterations again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_core_clk_regs
    [INFO GRT-0102] Start extra iteration 1/5

The tree is now built without a non-default rule. A trial of five iterations then
overflowed on 13,023 edges and used 8.7% of met5. The overflow lay inside the
partitions' outlines, in gcells with no horizontal capacity left, on nets that cross a
partition on met1 or met3. 172 nets cross the west partition column and 206 the east
one, against about 80 tracks in the 22.46 um channel between the partitions, so most
of them must cross on met5, as the floorplan intends.

Three causes were found, each by a trial on the same placement:

.. list-table::
   :header-rows: 1

   * - trial (five iterations)
     - met5 capacity
     - overflow
   * - adjustment 0.1 on met5
     - 31,696
     - 11,920
   * - adjustment 0 on met5
     - 53,445
     - 11,482
   * - abstract without its power pins
     - 53,445
     - 11,502
   * - abstract without its met4 obstruction
     - 102,285
     - 1,008
   * - as above, met4 held off the partitions by region adjustment
     - 102,285
     - 1,422

A gcell holds two met5 tracks, so an adjustment of 0.1 rounded it down to one. The
main cause is that global routing takes met5 away above a block's met4 obstruction:
without that obstruction the router counted 102,285 met5 resources instead of 53,445,
and no wire of the trial crossed a partition on met1 to met4. The SRAMs' met4
obstructions are many small pieces, and the router used met5 over them throughout.
The partition's abstract now has no met4 obstruction,
and the top keeps met4 off the partitions itself, by a region adjustment of 1.0 in
global routing and by obstructions in detailed routing. The met5 straps also went from
a pitch of 27.2 um to 54.4 um, which leaves about six of every eight met5 tracks free.

The run
-------

With these changes global routing took 490 s and left 2,026 edges over capacity, in
the east side channel beside banks 3 and 6 and in the channels between the partitions.
Setup at global route was -1.741 ns, on the register file's read path to
``bridge_rdata``, through nets that the fresh route after repair sent round the full
channels (232 slew violations). A third round of repair on those wires, routed
incrementally, had not finished its first pass of ``repair_design`` after 10 minutes
and was dropped, as was a first round of antenna repair that had placed 5,646 diodes
and not ended 20 minutes later. Detailed routing ran its eight passes in 58 minutes on
6 threads::

    pass       1        2        3       4       5       6       7       8
           38,917   22,400   20,676   9,933   6,928   5,768   5,265   4,742

The picture of this run's route, which showed the met5 crossings over the
partitions, was kept as ``falzarego_am_route.png`` until run r19's route replaced it.

Sign-off figures
----------------

``signoff run signoff/falzarego_am.toml --record`` ended SIGNOFF FAIL, with the
partition's layout from run r06. Lock, size, design, crossings, parasitics, equiv,
corners, grid, placement, constrained, exceptions, sdc, bench, coverage, macros,
gatesim, power, rtl, ir and mutants passed.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - routing, drc
     - 4,716 router markers; 3,391 on m1.2, 2,179 on m4.2
     - detailed routing capped at eight passes, over 2,026 edges of global overflow
   * - lvs
     - 44 shorts; 892 touches of the SRAMs' inner met2 and 1,784 of the partitions'
       inner met4 at their edges
     - wires at the blocks' edges; not yet traced
   * - antenna
     - 1,247 nets
     - no antenna repair at the top in this pass
   * - slack
     - setup -3.324 ns on 121 endpoints (register file to ``bridge_rdata``), hold
       -0.185 ns on 18 (``cand_mask`` to ``survivor_words``)
     - detours round the full channels; partitions 2 and 3 tapped 0.94 ns late
   * - clocks
     - clock-pin slew 605 ps at tt on 545 pins; port skew 1.327 ns
     - long clock wires to the partition taps and detours
   * - electrical
     - slew up to 5.83 ns on 478 pins, up to 1,051 fF on 82
     - detours after the last repair
   * - structure
     - 10 unread AHB-Lite inputs not listed under ``[[allow]]``
     - configuration
   * - levels
     - open
     - the partition's own run is OPEN

Power was 150.3 mW with the eight macros at 6 mW in BIST, and the static IR drop
0.084% at the top and 0.008% in the partition (``ir_share``: 0.092% a rail against
3%).

The project's own checks on the final netlists of r06 and r07 passed, except flat
timing: scan trace and shift through 10 and 47 chains (4,079 and 19,077 flops), the
four-state reset simulation, the floorplan targets (60.8% in the partition, channels
of 22.46 um), the IR shares and the MBIST result (8 of 8 banks, 10,257 cycles). Flat
timing over both levels with extracted parasitics::

    mode   corner         setup_ns  setup_tns   hold_ns  cross_setup  cross_hold
    func   ss_100C_1v60     -3.326   -168.776    -0.040       -0.388      -0.040
    func   ff_n40C_1v95      2.904      0.000     0.012        5.661       0.012
    shift  ss_100C_1v60      8.566      0.000    -0.040       24.447      -0.040
    shift  ff_n40C_1v95     11.001      0.000     0.012       27.661       0.012
    bist   ss_100C_1v60     -3.326   -168.776    -0.040       -0.388      -0.040
    bist   ff_n40C_1v95      2.904      0.000     0.012        5.661       0.012

Not done: antenna repair, an ECO on the routed database, and tracing the LVS edge
faults.
