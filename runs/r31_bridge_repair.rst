r31: the bridge repair, from a clean clone
==========================================

r31 builds both levels from a clean clone on a new machine, with no build kept from
earlier runs. The partition was started at b96a767, since its RTL and flow do not
change after that commit. The clone was brought to 0becb23 once the partition's
final stage had ended, and the top's stages started from there, so the top carries
the bridge repair of 1c4572c. Against r30 the flow is the same. The partition's
sign-off and the top's stages ran side by side (``make SIGNOFF_JOBS=6
build/signoff/road_match.status`` and ``make build/falzarego_am/final/final.gds``).

The repair
----------

With ``core_rst_n`` falling in each ``HCLK`` half cycle of a transfer's wait states,
the slave answered OKAY to transfers that the reset had cut. The core's acknowledge
was already in the first stage of the slave's synchroniser, which only ``HRESETn``
cleared, while ``core_ready``, two stages behind the slave's view of the core reset,
still read high for one more edge. On b96a767 ``reset_sweep`` fails at its first such
fall::

    BENCH FAIL reset_sweep: 71266.4 ns: LAYER write 0018, core_rst_n falling 85.69 ns after the address edge with HREADYOUT 0 HRESP 0: RESP_OKAY after 6 wait states, reads back 00000000; expected ERROR

Run to its end with reports in place of failures, the same sweep found 14 such
transfers: 4 ``LAYERn`` writes whose value was lost, 4 bank reads and 6 bank writes.
From 1c4572c the slave's acknowledge synchroniser is also cleared by its view of
``core_rst_n``, and the core's request synchroniser by a view of ``HRESETn`` of its
own, so neither side completes a handshake from logic that a reset has cleared.
Every fall of the sweep then ends as the interface states, and the run passes at
seeds 1 to 30. Sign-off's mutants at 1c4572c left one survivor in the new logic (the
core's view of ``HRESETn`` held released). The ``HRESETn`` window check of
``reset_sweep`` (df560ad) catches it at every seed tried, and the top's draw at
c00d727 catches 30 of 30. The RTL adds two flops and two AND gates to the top.

Partition
---------

The partition's route stage took 9,001 s and its ECO stage 6,235 s at 6 threads (r30:
6,287 and 4,697 s). The three ECO rounds read setup -0.067, -0.533 and +0.178 ns, as
in runs r29 and r30, and the partition signed off again with ``SIGNOFF_JOBS=6``
beside the top's stages::

    eco round 3: setup 0.178 ns, hold 0.087 ns, 0 slew and 0 capacitance misses
    PASS  slack        42 of 42 items passed, 186 s
    PASS  clocks       10 of 10 items passed, 244 s
    PASS  lvs          8 of 8 items passed, 473 s
    PASS  drc          3 of 3 items passed, 543 s
    SIGNOFF PASS road_match: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

Setup +0.178 ns, hold +0.087 ns at ff, clock-pin slew 117 ps, port skew 0.184 ns and
IR drop 0.015%, from sign-off's ``report.json``. Its figures replace r16's in
``signoff.csv``. The picture of the partition's final layout is
``road_match_final_r31.png`` (final stage, made by the flow's image script, scaled
down).

Top
---

The top's tree stage stopped at its first attempt::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net core_clk_side_hop_19
    Error: cts.tcl, 403 RSZ-3006

The long-wire repair after the tree builder found three side hops over its 600 um
(616, 686 and 725 um from the side channel to their region buffers, read in a scratch
copy of the stage), and it stops on a net that is dont_touch instead of passing it
by. On r29's placement no hop was that long. From 36cd708 the side chains' loads leave
their nets while the repair runs, so the chains stay as built, and the stage ends with
the heads within 0.07 ns of each other on placement parasitics::

    side tree: 3 trim buffers ahead of early regions
    clock arrivals: gates 4.34 ns, 3 delay buffers; column 4.41 ns, 8 delay buffers; sides 4.40 ns, 1 delay buffers; partitions 4.37 ns, 1 delay buffers

The clone was brought to 36cd708 and the top's stages were started again from the
tree stage. The placement (``falzarego_am_place_r31.png``, scaled down) took 429 s,
and the tree stage 105 s. The global-route stage took 1,708 s. Its first route left 27
edges one track over, all vertical: 25 in the gcells along bank 6's lower edge and
the north end of partition 3 (x 1,884 to 2,201 um, y 518 to 566 um) and 2 in the
centre column. They carry nets that cross bank 6 from the gap between the stacks to
the east stack's read gap, such as ``net8336`` (``place8336`` at y 940 um to
``wire9787`` at y 464 um) and ``net10196`` (``wire10196`` at y 502 um to the east
port buffer ``output225`` at y 679 um). The repair on global-route parasitics then
ran about 22 minutes on one thread, with no line of progress, before its setup and
hold steps. After the repair and its incremental route, 12 edges were still one
track over, and the stage read::

    setup ss_100C_1v60 wns -0.500 tns -10.937
    hold ff_n40C_1v95 wns -0.154 tns -0.254

The worst setup paths run from the input port ``road_ready`` to
``u_cluster_ingest.backlog`` registers. The trial of 657280c on r29's placement read
-0.288 ns and -0.055 ns at the same stage. The route stage had started when that session ended, and it was run again from the
global-route database in the next (``make build/falzarego_am/final/final.gds`` in the
same clone).

The route stage took 12,708 s at 12 threads. The first detailed route ended with no
marker after 2 h, so the 12 overflowed edges at bank 6 did not stop it. Antenna repair
then found 274 nets and put in 1,010 diodes (r29: 246 and 864), the second route again
ended with no marker after 1.5 h, and 38 nets stayed over the antenna rule (r29: 52)::

    [INFO ANT-0002] Found 274 net violations.
    [INFO GRT-0015] Inserted 1010 diodes.
    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 38 net violations.

The picture of the routed top is ``falzarego_am_route_r31.png`` (route stage, made by
the flow's image script from the stage's database, scaled down). The first ECO stage
stopped 231 s in, in its first round::

    eco round 1: 27 cells added, 530 nets routed again, 35 of them new
    [ERROR FLW-0037] eco round 1: no guides for 3 new nets: net12324 net12323 net12332

Each of the three nets runs from a new ``rebuffer`` cell to loads that had been on a
net that repair then removed with its buffer (``net11240`` and ``net7435``). The
stage's guide copy looked for guides only on those removed nets, and so never turned to
the old net on the new buffer's input. From d754d11 it does, and the stage was run
again from the route database. The change copies the same guides in every round that
passed before it, so the partition's ECO, final and view stages were dated again
(``make -t``) rather than run again.

Before the route stage, on the global-route netlist with placement parasitics at ss,
the top's 119 ``core_clk`` port registers had clock arrivals of 4.48 to 5.01 ns
against a mean of 4.66 ns, and the mean over every ``core_clk`` register was 4.44 ns.
Sign-off holds the port registers to 0.5 ns of the second figure, so
``road_data[1]_reg`` (5.01 ns) would miss it by about 0.07 ns on those parasitics.
On the route stage's database with the first ECO stage's extraction at ss, read by
the same scratch script, the mean over every ``core_clk`` register is 5.27 ns and the
port registers lie at 5.21 to 6.27 ns. 34 ``road_data`` registers are more than 0.5 ns
late, up to 1.00 ns (``road_data[7]_reg``), so port skew is expected to fail again
(r29e: 0.962 ns on 28). The hand-built side tree is balanced on placement parasitics,
and its routed branches differ. From the shared spine buffer
``core_clk_side_spine_1_1_buffer`` to the register:

.. list-table::
   :header-rows: 1

   * - level
     - ``road_data[7]_reg`` (late)
     - ``road_data[35]_reg`` (early)
   * - second spine buffer
     - 0.821 ns
     - 0.633 ns
   * - third spine buffer, its load
     - 0.796 ns, 0.559 pF on 11 pins
     - 0.577 ns, 0.344 pF on 10 pins
   * - branch buffer, its load
     - 0.728 ns, 0.234 pF
     - 0.492 ns, 0.090 pF
   * - hop buffer, its load
     - 0.528 ns, 0.177 pF
     - 0.241 ns, 0.010 pF
   * - region and group buffers
     - 0.507 ns
     - 0.480 ns
   * - clock pin, as the capture clock of a setup check
     - 5.67 ns after the edge
     - 4.72 ns

The late registers' branch, hop and third-level spine nets carry 1.6 to 18 times
the load of the early ones', and that difference is in the routed wire, which
the tree stage's estimate did not show. The routed lengths (``report_wire_length
-detailed_route`` on the route stage's database) against the pins' span:

::

    net                        pins   wire (um)   span (um)
    core_clk_side_branch_22       3       1,242         452
    core_clk_side_spine_3_4      12       1,899         760
    core_clk_side_hop_22          2         706         686
    core_clk_side_branch_16       2         452         449
    core_clk_side_spine_3_6      11       1,022         596

``core_clk_side_branch_22`` runs east from the centre column at y = 506 um, across
partition 3, where only met5 passes, and its route is 2.75 times its span. The
early side's branch at y = 1,262 um, across partition 1, is routed straight. The
detour is already in the global route: the stage's guides take the net down on met4
beside the column to y = 124 um, across partition 3 on met5 there, and up met4 again
at x = 1,939 um, while ``core_clk_side_branch_16`` has one met5 guide at its own
height. The straight met5 tracks at y = 506 um lie beside the band of overflowed
edges at the partition's north end. The overflow at bank 6 is still to be traced to
its cause in the placement.

ECO stages and sign-off
-----------------------

The first ECO stage, started again from the route stage, took 5,387 s and ended with
setup -0.619 ns at ss on its own extraction, hold +0.049 ns at ff and 15 antenna nets.
From b7dacd3 the second ECO stage routes again in corridors every clock net of 300 um
or more whose routed wire runs over twice its span. The clone was brought to b7dacd3
after the first ECO stage, whose inputs and those of every stage before it change
only by a setting that is off outside the second stage, so they were dated again
(``make -t``). The second stage took 5,366 s::

    eco round 1: 14 clock nets over 300.0 um with more than 2.0 times their span of wire routed again in corridors
    eco round 1: setup -0.085 ns, hold 0.060 ns, 0 slew and 0 capacitance misses
    setup ss_100C_1v60 wns -0.168 tns -0.983

Two nets of the gate tree cross a bank and kept their wires. Sign-off (``make -k
signoff``) then read:

::

    SIGNOFF FAIL falzarego_am (not signed off): 25 passed; failed: electrical; open: antenna, slack, clocks

.. list-table::
   :header-rows: 1

   * - figure
     - r29e
     - r31
   * - setup at ss
     - -0.042 ns on 5 endpoints
     - -0.168 ns on 10 endpoints (TNS -0.983 ns)
   * - hold, worst corner
     - +0.060 ns
     - +0.053 ns at tt
   * - port skew at ss
     - 0.962 ns on 28 registers
     - 0.313 ns, passes
   * - clock-pin slew at tt
     - 124.6 ps
     - 151.38 ps on one pin (``u_pattern_store.host_address[6]_reg``)
   * - slew and load pins over the limits
     - 4 and 1
     - none
   * - antenna nets
     - 1
     - 2

``electrical`` failed only because its pending row had no miss left to cover, and
the row was removed. The project's own checks pass on the final netlists except flat
timing, which misses setup by the top's own 0.168 ns. The bridge's reset paths read
+7.397 ns and +2.352 ns of slack at ss. The setup paths and the slow clock pin were
not traced in this run. The picture of the final layout is
``falzarego_am_final_r31.png`` (final stage, scaled down).

Hand-off
--------

The views were written from r31's final databases of both levels, with the partition
views that the top was built against, in a checkout of 96aed0b with ``make -j6
check-handoff`` and ``make check-handoff-bad`` (``HANDOFF_TOP``, ``HANDOFF_PARTITION``
and ``HANDOFF_PARTITION_VIEWS`` set to r31's folders). Writing and checking them took
2 min 28 s::

    PASS falzarego_am SPEF: 21634 nets at each corner, ss_100C_1v60 594.0 pF, tt_025C_1v80 547.3 pF, ff_n40C_1v95 489.9 pF
    check_views: 20 passed, 0 failed
    check_bad_views: 9 passed, 0 failed

The ten signal nets of the routing check that the SPEF leaves out are the unread
inputs, which have no wire. The MBIST and scan pin lists were generated again from
r31's final files and sign-off bench (``make pin-lists``). The longest top chain now
holds 458 flops, against 456 in r28's lists, and 31 of the 103 listed pins, all on
the north and south edges, moved by up to 135 um (``test_mode``).
