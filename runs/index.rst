Runs
====

Each row is one run of the flow. Setup is at ``ss_100C_1v60`` and hold at the corner
named in each cell, with 5% derates and the specification's uncertainty, ideal clocks and
placement parasitics until the clock tree is built. Cells are those of the synthesised
netlist; placed instances exclude taps. Figures on macro paths rest on the SRAM's
typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - synthesised cells
     - placed instances
     - die (um)
   * - r01
     - before 16ac4f7
     - ``road_match``
     - placement
     - +2.479
     - 0
     - +0.192
     - not routed
     - not run
     - 31,056
     - 31,750
     - 476.6 x 943.1
   * - r01
     - before 16ac4f7
     - ``falzarego_am``
     - placement
     - -0.079
     - -0.079
     - +0.170
     - not routed
     - not run
     - 33,321
     - 35,823
     - 2,819.3 x 1,933.9
   * - r02
     - 16ac4f7
     - ``road_match``
     - placement
     - +1.636
     - 0
     - +0.185
     - not routed
     - not run
     - 14,715
     - 14,890
     - 418.1 x 826.2
   * - r02
     - 16ac4f7
     - ``falzarego_am``
     - placement
     - -0.016
     - -0.016
     - +0.144
     - not routed
     - not run
     - 14,868
     - 16,284
     - 2,702.5 x 1,928.5
   * - r03
     - 84808c8
     - ``road_match``
     - placement
     - +1.549
     - 0
     - +0.184
     - not routed
     - not run
     - 14,715
     - 14,894
     - 418.1 x 826.2
   * - r03
     - 84808c8
     - ``falzarego_am``
     - placement
     - +0.086
     - 0
     - +0.143
     - not routed
     - not run
     - 14,628
     - 16,175
     - 2,702.5 x 1,928.5
   * - r04
     - 5a07920
     - ``road_match``
     - detailed route, capped at five passes; ``signoff run``
     - -0.633
     - -1.236
     - +0.051
     - 0 at global route
     - 14,933
     - 14,715
     - 16,167
     - 418.1 x 826.2
   * - r05
     - 4e1e337
     - ``falzarego_am``
     - clock tree
     - -0.066
     - -0.077
     - +0.052
     - global route not finished
     - not run
     - 14,890
     - 17,331
     - 2,702.5 x 1,928.5
   * - r06
     - 59d2901
     - ``road_match``
     - detailed route, capped at five passes; ``signoff run``
     - -0.687
     - -2.034
     - +0.054
     - 0 at global route
     - 14,928
     - 14,715
     - 16,148
     - 418.1 x 826.2
   * - r07
     - 77c6319
     - ``falzarego_am``
     - detailed route, capped at eight passes; ``signoff run``
     - -3.324
     - -141.1
     - -0.185
     - 2,026 edges at global route
     - 4,716
     - 14,878
     - 17,666
     - 2,702.5 x 1,928.5
   * - r08
     - 3cd3a4e
     - ``road_match``
     - detailed route to convergence, antenna round; ``signoff run``
     - -0.767
     - -1.26
     - +0.046
     - none at global route
     - 0
     - 13,172
     - 14,324
     - 418.1 x 826.2
   * - r09
     - e58d20a
     - ``falzarego_am``
     - detailed route stopped after eight passes (1,808 violations); figures at global route
     - -0.680
     - -7.52
     - -0.088
     - 941 congested entries
     - not routed
     - 14,878
     - 36,009 cells at global route
     - 2,702.5 x 1,928.5
   * - r10
     - 000c803 (stages before the ECO as at 6394621)
     - ``road_match``
     - sign-off (SIGNOFF FAIL on one met1 short; slack and clocks pass)
     - +0.179
     - 0
     - +0.083
     - none
     - 1
     - 13,172
     - 14,403
     - 418.1 x 826.2
   * - r11
     - 185bd5d, global route of e1819f3, on r08's partition views
     - ``falzarego_am``
     - stopped in the antenna round after 40 router passes (21 violations); figures at global route
     - -1.980
     - -35.38
     - 0.000
     - 4 congested entries
     - 21
     - 14,870
     - 35,702 cells at global route
     - 2,702.5 x 1,928.5
   * - r12
     - 140a24b, on r10's partition views
     - ``falzarego_am``
     - ended with the session in detailed routing; figures at global route
     - -2.664
     - -44.06
     - -0.022
     - 7 congested entries
     - 194 at pass 14
     - 14,870
     - 35,706 cells at global route
     - 2,702.5 x 1,928.5
   * - r13
     - 140a24b, ECO from r10's route
     - ``road_match``
     - ECO stopped in its second round (four shorts at one rail after the first)
     - +0.165
     - 0
     - +0.086
     - none
     - 4
     - 13,172
     - not written
     - 418.1 x 826.2
   * - r14
     - 185bd5d RTL, trials p2, p3, p4, p3j and p5 on r10's partition views
     - ``falzarego_am``
     - global route; the best trial (p3j) shown
     - -0.466
     - -8.32
     - -0.025
     - not read
     - not routed
     - 14,870
     - 36,364 cells at global route
     - 2,702.5 x 1,928.5
   * - r15
     - 685e79d, on r10's partition views
     - ``falzarego_am``
     - stopped in the 22nd pass of detailed routing; figures at global route
     - -0.662
     - -4.61
     - +0.027
     - 7 congested entries
     - 360 at pass 21
     - 14,870
     - 36,163 cells at global route
     - 2,702.5 x 1,928.5
   * - r16
     - 685e79d, ECO from r10's route
     - ``road_match``
     - SIGNOFF PASS
     - +0.197
     - 0
     - +0.085
     - none
     - 0
     - 13,172
     - 42,495 cells
     - 418.1 x 826.2
   * - r17
     - clock tree trials on r15's stitched database; global route of the one taken (t3)
     - ``falzarego_am``
     - global route
     - -0.163
     - -1.51
     - +0.031
     - not read
     - not routed
     - 14,870
     - not read
     - 2,702.5 x 1,928.5
   * - r18
     - 8d99a83, on r16's partition views
     - ``falzarego_am``
     - detailed routing, stopped at the end of its session; figures at global route
     - -0.237
     - -1.96
     - -0.017
     - 7 congested entries
     - 154 at pass 17, 210 at pass 18
     - 14,870
     - 35,723 cells at global route
     - 2,702.5 x 1,928.5
   * - r19
     - 6e136cd, on r16's partition views
     - ``falzarego_am``
     - sign-off (SIGNOFF FAIL: routing, DRC and LVS clean; slack, electrical, antenna and clocks open)
     - -4.292
     - -34.9
     - -0.039 (ss, input port); +0.041 at ff
     - 3 edges over capacity by one, none over a block
     - 2 (sign-off's DRC: 0)
     - 14,858
     - 201,393 instances in LVS
     - 2,702.5 x 1,928.5
   * - r20
     - 0db3c50, on r16's partition views
     - ``falzarego_am``
     - ECO of two rounds from r19's route, stopped 30 minutes in (see r19's record)
     - not kept
     - not kept
     - not kept
     - as r19
     - not kept
     - 14,858
     - not kept
     - 2,702.5 x 1,928.5
   * - r21
     - 3da0a2f and d047b36, on r16's partition views
     - ``falzarego_am``
     - route stage stopped by signal 11; ECO from r19's route (ECO extraction)
     - -16.827
     - -221.1
     - +0.028
     - as r19
     - 12 after the ECO's last detailed route
     - 14,858
     - not kept
     - 2,702.5 x 1,928.5
   * - r22
     - c5f8e4f with the layer adjustments halved, on r16's partition views
     - ``falzarego_am``
     - route and ECO (ECO extraction); global route -0.122 ns (TNS -0.12 ns), route -0.852 ns
     - -5.698
     - -406.6
     - +0.055
     - none
     - 0 after the ECO's last detailed route
     - 14,858
     - not kept
     - 2,702.5 x 1,928.5
   * - r23
     - a21d250 (ECO in the route stage's guides), on r22's route and r16's partition views
     - ``falzarego_am``
     - SIGNOFF OPEN (26 checks passed; slack, electrical, antenna and clocks open)
     - -0.639
     - -13.02
     - -0.009 at ss (``scan_in[41]``)
     - none
     - 0
     - 14,858
     - not kept
     - 2,702.5 x 1,928.5
   * - r24
     - 2c885c5 (second ECO stage), on r23's ECO and r16's partition views
     - ``falzarego_am``
     - SIGNOFF OPEN (26 checks passed; slack, electrical, antenna and clocks open)
     - -0.626
     - -1.09
     - -0.058 at ss (``scan_in[41]``)
     - none
     - 0
     - 14,858
     - not kept
     - 2,702.5 x 1,928.5
   * - r25
     - dd47a86 (third ECO stage), on r24's second ECO stage and r16's partition views
     - ``falzarego_am``
     - SIGNOFF FAIL (routing, DRC and LVS: shorts over bank 2; slack, electrical, antenna and clocks open)
     - -0.020
     - -0.04
     - +0.055 at ff
     - none
     - 48 (sign-off's routing check)
     - 14,858
     - not kept
     - 2,702.5 x 1,928.5
   * - r26
     - 34993bb (third ECO stage, corridor rule), on r24's second ECO stage
     - ``falzarego_am``
     - ended in the ECO's first detailed route (211 markers at pass 28) by the end of the working session; no database
     - -0.087 (ECO's estimate before repair)
     - n/a
     - -0.040 at ff (ECO's estimate before repair)
     - none
     - 211 at pass 28
     - 14,858
     - not kept
     - 2,702.5 x 1,928.5
   * - r27
     - 670b6eb, then dd47a86 from the partition's ECO on; a clean clone, ``make -k signoff``
     - ``road_match``
     - SIGNOFF PASS (27 checks passed); the top's part ended in detailed routing by the end of the working session, and was not resumed
     - +0.178
     - 0
     - +0.087 at ff
     - none
     - 0
     - 13,172
     - 42,494 cells
     - 418.1 x 826.2
   * - r28
     - b286419 to 4fbbe53 (side tree grouped, partition pins buffered, budgets after extraction in every ECO stage), on r16's partition views
     - ``falzarego_am``
     - first ECO stage, sign-off's layout checks alone (no sign-off): setup -0.266 ns (TNS -2.74 ns), 331 slew pins, 41 antenna nets; then the second ECO stage (0316f42), SIGNOFF OPEN (26 checks passed): setup, port skew on one register, slew on 178 pins and 5 antenna nets open; routing, DRC, LVS, clock-pin slew and hold pass
     - -0.059
     - -0.099
     - +0.034 at tt
     - none
     - 0
     - 14,858
     - not kept
     - 2,702.5 x 1,928.5
   * - r29
     - 74d4d2b, then c9edbc5 before the stages that it changes; a clean clone, ``make -k signoff``; the top's ECO stages with 5594828 and, for the second stage, f6a2da4 (r29b), 5ae2979 (r29c), 98c8017 (r29d) and b7b251d (r29e)
     - both
     - ``road_match`` SIGNOFF PASS (27 checks passed); the top's first ECO stage stopped in setup repair (signal 11 in the global router) until 5594828; r29e SIGNOFF OPEN (25 checks passed): setup, port skew on 28 registers, slew on 4 pins, load on 1 pin and 1 antenna net open; routing, DRC, LVS, clock-pin slew and hold pass; r29b and r29d (clock splits) made port skew worse, and r29c left 90 slew pins
     - +0.178 (``road_match``); -0.042 at the top (r29e)
     - 0 (``road_match``); -0.103 at the top (r29e)
     - +0.087 at ff (``road_match``); +0.060 at ff at the top (r29e)
     - 2 edges one track over at the top
     - 0
     - 13,172 and 14,858
     - not kept
     - 418.1 x 826.2 and 2,702.5 x 1,928.5
   * - r29f
     - r29's partition and placement; the tree stage of 33152ef, then bfff7bb with 657280c's buffering of the strongest gates, at 8 threads; a trial in a scratch clone
     - ``falzarego_am``
     - first ECO stage: port registers within 0.5 ns of their mean on the route stage's extraction (r29: 29 over); 77 slew pins, 15 antenna nets and 2 shorts left; no sign-off
     - -0.842 (input-port paths)
     - -32.4
     - +0.047 at ff
     - not reported
     - 2 shorts
     - as r29
     - not kept
     - 2,702.5 x 1,928.5
   * - r30
     - 657280c, a clean clone, ``make signoff`` (the SRAM's view built by its own target after the make stopped at the scan chain trace)
     - both
     - ``road_match`` SIGNOFF PASS (27 checks passed), layout byte-identical to r29's; the run ended in the top's stages, before routing, with no top result
     - +0.178 (``road_match``)
     - 0 (``road_match``)
     - +0.087 at ff (``road_match``)
     - not reported
     - 0 (``road_match``)
     - 13,172 (``road_match``)
     - not kept
     - 418.1 x 826.2
   * - r31
     - a clean clone, the partition at b96a767, the top at 36cd708 (the bridge repair)
     - ``road_match``
     - SIGNOFF PASS (27 checks passed)
     - +0.178
     - 0
     - +0.087 at ff
     - not reported
     - 0
     - 13,172
     - not read
     - 418.1 x 826.2
   * - r31
     - 36cd708, the same clone
     - ``falzarego_am``
     - global route (the tree stage stopped once, RSZ-3006, mended by 36cd708)
     - -0.500 at the global-route stage
     - -10.937
     - -0.154 at ff
     - 12 edges one track over (27 before repair)
     - not routed
     - 14,909
     - not read
     - 2,702.5 x 1,928.5
   * - r31
     - 36cd708, the same clone, then d754d11 for the ECO stages
     - ``falzarego_am``
     - route (0 markers, 38 nets over the antenna rule); the first ECO stage stopped once (FLW-0037, mended by d754d11) and was started again
     - -1.066 on the first ECO stage's extraction
     - not read
     - -0.233 at ff
     - not reported
     - 0
     - 14,909
     - not read
     - 2,702.5 x 1,928.5
   * - r31
     - b7dacd3, the same clone
     - ``falzarego_am``
     - both ECO stages and sign-off (SIGNOFF FAIL, 25 passed; open: setup, 2 antenna nets, 1 clock pin at 151.38 ps; port skew 0.313 ns passes)
     - -0.168 at sign-off
     - -0.983
     - +0.053 at tt
     - not reported
     - 0
     - 14,909
     - not read
     - 2,702.5 x 1,928.5

Layout pictures: ``falzarego_am_place.png`` after the top's placement (run r19),
``road_match_place.png`` after placement (run r03, before the road array was placed
by script), ``road_match_route.png`` after detailed routing and ECO (run r16) with
the congestion map of run r08's global route in ``road_match_congestion.png``
(``make congestion-road_match``, scaled down),
``falzarego_am_cts.png`` after the top's clock tree (run r05, before the split tree),
``falzarego_am_congestion.png`` at the top's global route (run r19; the banks and
partitions read their whole abstracts again there, so they show full), and
``falzarego_am_route.png`` after the top's detailed routing and both ECO stages (run
r24), ``falzarego_am_route_r23.png`` after run r23's ECO, and
``falzarego_am_route_r21.png`` after run r21's ECO (from its kept database, scaled
down), ``falzarego_am_congestion_r22.png`` at run r22's global route (trial ta),
``falzarego_am_route_r25.png`` after run r25's third ECO stage (the met5 wires that
wander over bank 2, top right, are the shorts), ``road_match_route_r27.png``
after the partition's ECO in run r27 (both scaled down), and
``falzarego_am_route_r28_eco.png`` after run r28's first ECO stage and
``falzarego_am_route_r28.png`` after its second (both scaled down), and
``falzarego_am_route_r29.png`` after run r29's route stage and
``falzarego_am_final_r29e.png`` after its final stage in r29e (both scaled down). ``road_match_final_r30.png`` shows the partition
after run r30's final stage, ``falzarego_am_place_r31.png`` the top after run r31's
placement and ``falzarego_am_route_r31.png`` after its route stage and ``falzarego_am_final_r31.png`` after its final stage, and ``road_match_final_r31.png`` the partition after r31's final stage (all scaled down).
From r04 on, setup and hold are sign-off's, with extracted parasitics, where the run
reached it, and otherwise the flow's own at the stage named. The DRC column counts the
router's markers.

Records: r01 and r02 in ``r02_cell_count.rst``, r03 in ``r03_top_paths.rst``, r04 in
``r04_partition_route.rst``, r05 in ``r05_top_clock_tree.rst``, r06 in
``r06_partition_route.rst``, r07 in ``r07_top_route.rst``, r08 in
``r08_partition_route.rst``, r09 in ``r09_top_route.rst``, r10 and r13 in
``r10_partition_eco.rst``, r11 in ``r11_top_trial.rst``, r12 in ``r12_top_route.rst``, r14 in
``r14_top_placement.rst``, r15 in ``r15_top_route.rst``, r16 in ``r16_partition_eco.rst``, r17 in
``r17_top_clock_trials.rst``, r18 in ``r18_top_route.rst``, r19 and r20 in ``r19_top_route.rst``, r21 in
``r21_top_eco.rst``, r22 in ``r22_top_route.rst``, r23 in ``r23_top_eco.rst``, r24 in ``r24_top_eco2.rst``, r25 and r26 in
``r25_top_eco3.rst``, r27 in ``r27_clean_checkout.rst``, r28 in ``r28_top_side_tree.rst``, r29 in ``r29_clean_checkout.rst``, r30 in ``r30_clean_checkout.rst``, r31 in ``r31_bridge_repair.rst``, and the checks of the
project's own scripts in ``checks.rst``. ``signoff.csv`` holds the figures that
``signoff run --record`` wrote.
