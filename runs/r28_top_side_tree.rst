r28: the side tree grouped, corridors and budgets in the ECO stages
===================================================================

Run r24's clock-pin slew (277 ps at tt on 63 pins) and port skew (0.924 ns at ss) both
come from the side tree's last level. The tree builder clusters a net's registers only
on a large net, so the side tree's 137 sinks were not clustered, and each of its 16
leaf buffers drove up to 19 registers spread over its region. The clock net repair
then put none, one or two buffers between a leaf and its far registers, and the 17
road output registers behind two of them (``wire8690`` and ``wire8689``) were clocked
about 1 ns after the rest.

r28 (``make -k signoff``, flow of b286419 to the tree stage, aef70e6 for routing and
4fbbe53 for the first ECO stage, on r16's partition views) changes the clock tree
stage and the ECO stages:

* Under each of the side tree's leaves, the registers are grouped, at most 8 within
  80 um (width plus height), each group behind a ``clkbuf_8`` at its middle, and the
  repair's buffers below the leaves are taken out again, so that every side register
  sits two buffers below its leaf (56 groups, 7 buffers taken out).
* A partition's clock pin more than 150 um from its tap gets a ``clkbuf_8`` just
  outside the partition's edge at the pin (all four).
* Every ECO stage reads the port budgets again after extraction (run r25's fix), and
  repairs slew again after hold repair.
* The second ECO stage also routes the slow wires of failing paths (over 0.15 ns of
  wire) in corridors, repairs slew at a 30% margin, and repairs antennas in two
  rounds.

A trial of the tree and global-route stages on r24's placement, with 4 threads, gave
the figures in the specification (Clocks and resets), and r28's own stages repeated
them exactly at 12 threads: the heads' mean arrivals at ss at 4.77 to 4.84 ns (r24:
4.53 to 4.61 ns), the partitions clocked at 2.47 to 2.52 ns at the pin plus 2.28 ns
inside against the top's mean of 4.84 ns, and setup -0.504 ns at global route on the
stage's own budgets (-0.29 ns with the budgets read again after the wires, as in the
specification's trial).

Clock figures on the routed database
------------------------------------

The clock changes were measured on r28's route-stage database, with parasitics
extracted at tt in a scratch session and the ECO's own extraction at ss, by a scratch
script that reads the flow's SDC after the parasitics and takes the clock arrival of
each register midway between early and late, as the constraints' budgets do. Its port
registers are those that an input other than a test port reaches, or that reach an
output (127, where sign-off counts 131). These are not sign-off's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - r24 (sign-off)
     - r28 route stage (scratch script)
   * - clock pins over 150 ps at tt
     - 63 of 2,833, worst 277 ps
     - none of 2,837, worst 126 ps (``u_road_match_0/core_clk``)
   * - port registers' clock arrival at ss
     - mean 4.755 ns, 30 more than 0.5 ns from it, worst 0.924 ns
     - 4.719 to 5.290 ns, mean 5.000 ns, none more than 0.5 ns from it (worst 0.29 ns)

Routing and ECO
---------------

The route stage converged: 36,415 markers at pass 1, none after pass 22. Antenna
repair then found 277 nets (r24: 108) and added 1,639 diodes, and the reroute ended
with 86 nets still over the rule. On the ECO's extraction the first ECO stage read
setup -1.065 ns (TNS -24.5 ns), hold +0.028 ns, 1,906 slew and 103 capacitance
misses. The worst paths are inside the ghost filter (``survivor_words[209]_reg`` to
``u_ghost_filter.dropped_by_pair[31]_reg``, 11.3 ns of logic), not at a port. Repair
brought setup to +0.100 ns on the estimates (38 cells resized, 3 buffers), added 79
slew and 4 hold buffers, and repaired slew once more after hold repair (110 pins
found), and 3,135 nets were routed again, 86 of them new. That detailed route ended
clean at pass 20; the antenna round found 125 nets and added 668 diodes.

Sign-off of the first ECO stage
-------------------------------

While the second ECO stage ran, the final stage was built from the first one (``make
LAST_ECO_falzarego_am=eco build/falzarego_am/final/final.gds``) and ``signoff run``
checked it with ``--only`` for the checks that read the layout (placement, macros,
grid, routing, antenna, IR, DRC, LVS, corners, parasitics, slack, clocks,
electrical, SDC, constrained, exceptions, equivalence, structure, crossings, size),
so the run is no sign-off: ``SIGNOFF PARTIAL falzarego_am (not signed off): 16
passed; open: antenna, slack, clocks, electrical``. Bench, coverage, mutants,
gate-level simulation, RTL equivalence, power and the level check were not run, and
the project's own checks were not run on this database.

::

    clocks     slew/func/tt_025C_1v80 124.42 ps (at most 150), survivor_words[78]_reg/CLK; 0 of 2833 pins over
    clocks     port_skew/func/ss_100C_1v60/core_clk 0.66931 ns (at most 0.5),
               u_pattern_store.host_words[255]_reg/CLK at 5.696, mean 5.027; 1 of 131 port registers over
    slack      setup/func/ss_100C_1v60 -0.26619 ns, survivor_words[210]_reg/Q to
               u_ghost_filter.dropped_by_pair[51]_reg/D; 25 of 6566 endpoints miss, by 2.735 ns in all
    slack      hold/func/ss_100C_1v60 0.20333 ns, scan_in[41] to u_pattern_store.host_words[255]_reg/SCD
    slack      hold/func/ff_n40C_1v95 0.035102 ns
    antenna    41 nets break an antenna rule: net8641 on met4 at u_road_match_0/scan_in[5] ...
    electrical slew/func/ss_100C_1v60 331 pins over; worst ANTENNA_2454/DIODE 3.529 ns (at most 1.5)
    electrical capacitance/func/ss_100C_1v60 3 pins over; worst u_pattern_store.host_words[177]_reg/Q 238.8 fF
    routing, DRC, LVS pass; IR 0.376% on VDD, 0.376% on VSS; 2,647,458 um of wire

.. list-table::
   :header-rows: 1

   * - check
     - r24 (second ECO stage, sign-off)
     - r28 (first ECO stage, layout checks alone)
   * - clock-pin slew at tt
     - 277 ps, 63 of 2,833 pins over
     - 124 ps, none over
   * - port skew at ss (``core_clk``)
     - 0.924 ns, 30 of 131 port registers over
     - 0.669 ns, 1 over (``host_words[255]_reg``)
   * - setup at ss
     - -0.626 ns on 7 endpoints
     - -0.266 ns on 25 endpoints, all inside the column
   * - hold at ss and ff
     - -0.058 ns at ss
     - +0.203 ns at ss, +0.035 ns at ff
   * - slew and capacitance at ss
     - 175 slew pins
     - 331 slew pins, 3 capacitance pins
   * - antenna nets
     - 19
     - 41
   * - routing, DRC, LVS
     - pass
     - pass

Clock-pin slew is closed, and port skew is left on one register. The one register left over the port skew
limit is ``host_words[255]_reg``, which counts as a port register because
``scan_in[41]`` enters its chain there. It hangs on bank 7's port-0 clock gate
(``u_collar_7.u_port0_gate``) in the gate tree, and the clock net repair put two
buffers (``wire8674``, ``wire8673``) between that tree's leaf and the gate, as it had
below the side tree's leaves. It is clocked 0.67 ns after the mean at ss (0.387 ns at
tt and 0.234 ns at ff, both within the limit). Taking the repair's buffers out below
the gate tree's leaves too, or a chain that enters at an ungated register, would bring
it in. Both were tried later on r28's placement (run r29's record). The setup misses are
logic paths of the ghost filter (11.3 ns of logic from ``survivor_words`` to
``dropped_by_pair``), which the second stage repairs again. The slew misses are led by
antenna diodes. The worst two, ``ANTENNA_2454`` and ``ANTENNA_2452`` (3.5 ns), are
among 11 diodes on net9083, which the repair buffer ``wire9083`` (``buf_16``) drives
to two loads, and they stand beside partition 2's east edge at about (1,196, 418) um.
The route stage's antenna repair found 277 nets against r24's 108, so the slew and
antenna figures are worse than r24's after one stage. The picture of this layout is
``falzarego_am_route_r28_eco.png``.

Second ECO stage
----------------

The second stage (flow of b286419) stopped 31 s in, with OpenSTA aborting (signal 6,
an index out of range in its edge table), and again when run alone. A scratch copy
with trace lines placed the stop in ``slow_wire_nets``, the corridors' walk along the
failing paths: ``find_timing_paths`` returned the path to
``u_ghost_filter.dropped_by_pair[51]_reg/D`` (-0.266 ns) with 74 pins, and reading
the pins' arrivals then stopped it (signal 11 in that run). The same walk had run on
r24's database in runs r25 and r26, where fewer paths failed. The stage was restarted
without corridors (3f89de0) and read setup -0.266 ns, hold +0.035 ns, 331 slew and 3
capacitance misses on its extraction, the same as the sign-off above, and routed
3,018 nets again, 85 of them new. Further trace lines then showed the stop coming
after the first path's pins had all been read, when the walk went on to the next
path end. That points to the arrival reads having updated the timing and left the
other path ends from ``find_timing_paths`` dangling. The walk
now takes every path's pins before it reads any arrival, and the corridors are back
in the second stage. In a scratch run of the stage on r28's first-stage database it
selected net6229, net5964 and net5966, routed them in corridors, and went on to
repair with setup at -0.263 ns; that run was stopped there. The stage's run without
corridors was then stopped too, in its first detailed route, since the committed
stage now takes the corridors again.

The second stage was then run to its end with the corridors (flow of 0316f42 for the
stage, 7,135 s at 12 threads). It routed net6229, net5964 and net5966 in corridors and
read setup -0.263 ns, hold +0.035 ns, 328 slew and 3 capacitance misses. Repair at a
30% margin found 505 slew and 28 capacitance misses and resized 246 cells and added 85
buffers, setup repair resized 22 cells on 42 failing endpoints, and hold repair added
one buffer. The slew repair after hold repair then found 173 slew and 10 capacitance
misses and changed nothing. 3,022 nets were routed again (86 new). The antenna rounds
found 75 nets (396 diodes) and 19 nets (149 diodes), and 5 nets were left.

Sign-off
--------

The final stage built from the second ECO stage was signed off with ``make -o
build/falzarego_am/eco/falzarego_am.odb -o build/road_match/final/final.gds -o
build/signoff/road_match.status build/signoff/falzarego_am.status``, on r16's
partition views. The ``-o`` flags keep make from building the partition and the
top's stages again for commits made during the run (the tree stage's shared
procedure, the repair margins and the scan entry of run r29), which r28's database
does not have.

::

    SIGNOFF OPEN falzarego_am (not signed off): 26 passed; open: antenna, slack, clocks, electrical
    slack      setup/func/ss_100C_1v60 -0.058556 ns, survivor_words[210]_reg/Q to
               u_ghost_filter.dropped_by_pair[51]_reg/D; 2 of 6566 endpoints miss, by 0.09861 ns in all
    slack      hold/func/ss_100C_1v60 0.20859 ns, scan_in[41] to u_pattern_store.host_words[255]_reg/SCD
    slack      hold/func/ff_n40C_1v95 0.03654 ns, u_pattern_store.addr0[5]_reg/Q to u_pattern_store.u_bank_0.u_macro/addr0[5]
    clocks     port_skew/func/ss_100C_1v60/core_clk 0.64661 ns (at most 0.5),
               u_pattern_store.host_words[255]_reg/CLK at 5.691, mean 5.044; 1 of 131 port registers over
    electrical slew/func/ss_100C_1v60 178 pins over; worst ANTENNA_2454/DIODE 3.569 ns (at most 1.5)
    antenna    5 nets break an antenna rule: lookup_words[64] on met1 at _23230_/B (ratio 400.24, at most 400.00), ...
    clocks     slew/func/tt_025C_1v80 124.44 ps (at most 150); 0 pins over
    ir         drop/VDD 0.37678 % (at most 2), 6.78 mV; drop/VSS 0.3765 %, 6.78 mV
    bench      rtl_simulation_s 74.12

.. list-table::
   :header-rows: 1

   * - check
     - r24 (second ECO stage)
     - r28 (second ECO stage)
   * - clock-pin slew at tt
     - 277 ps, 63 of 2,833 pins over
     - 124 ps, none over
   * - port skew at ss (``core_clk``)
     - 0.924 ns, 30 of 131 port registers over
     - 0.647 ns, 1 over (``host_words[255]_reg``)
   * - setup at ss
     - -0.626 ns on 7 endpoints
     - -0.059 ns on 2 endpoints (TNS -0.099 ns), in the ghost filter
   * - hold at ss and ff
     - -0.058 ns at ss
     - met, worst +0.034 ns at tt (+0.209 ns at ss, +0.037 ns at ff)
   * - slew and capacitance at ss
     - 175 slew pins
     - 178 slew pins (36 at tt, 12 at ff), capacitance passes
   * - antenna nets
     - 19
     - 5
   * - routing, DRC, LVS, IR, power, bench, mutants, coverage, gate-level simulation
     - pass
     - pass

r28 is the top's best routed database so far. Its remaining slew misses lie on nets
whose routed wire runs far round the blocks. Repair does not allow for that, since it
buffers as if the wire ran straight. The worst is still ``net9083`` (3.57 ns at its
11 diodes). Run r29's repair margins, wire length and driver upsizing address these,
and its scan entry the port skew, but not the setup miss in the ghost filter. The
picture of this layout is ``falzarego_am_route_r28.png``.

Project checks and hand-off
---------------------------

The project's own checks ran on r28's final netlists and r16's partition (``make -k
-o ... check-scan check-reset check-targets``, with the same ``-o`` flags). All pass
but flat timing, which misses by the top's own setup paths.

::

    chains 47, scan flops 19149, on chains 19149, longest 456, shortest 97
    SCAN CHAINS PASS
    SCAN SHIFT PASS
    reset_sim: all runs passed
    mode   corner         setup_ns  setup_tns   hold_ns   hold_tns cross_setup  cross_hold  status
    func   ss_100C_1v60     -0.059     -0.099     0.132      0.000       0.320       0.655  negative slack
    func   ff_n40C_1v95      3.914      0.000     0.037      0.000       5.431       0.142  ok
    shift  ss_100C_1v60      8.319      0.000     0.132      0.000      23.542       0.655  ok
    shift  ff_n40C_1v95     10.950      0.000     0.037      0.000      27.431       0.142  ok
    bist   ss_100C_1v60     -0.059     -0.099     0.132      0.000       0.320       0.655  negative slack
    bist   ff_n40C_1v95      3.914      0.000     0.037      0.000       5.431       0.142  ok
    channel u_road_match_0/2 (um)                     22.46   at most 25.0
    centre column at u_road_match_0 (um)             320.12   about 320.0
    port-1 capture flops, banks 0/1                      64   64 in the read gap
    block targets of falzarego_am passed
    rail    partition %    top %  total %  status
    VDD           0.015    0.377    0.392  ok
    VSS           0.007    0.377    0.384  ok
    build/signoff/falzarego_am/bench/run.test=bist.log: 10257 cycles, 8 of 8 banks pass, ok

The port slacks in the integration notes and the partition document were read from
this sign-off's timing reports (``sta.tsv`` of each mode and corner) by a scratch
script that takes the worst path from or to each port group. The clock means are
sign-off's ``clock_arrival`` figures, and the reference pins those of its effective
SDC (``u_survivor_queue.storage[435]_reg/CLK`` for ``core_clk`` and
``u_pattern_store.bridge_address[6]_reg/CLK`` for ``HCLK`` at ss). No macro pin's worst
path starts at a port, and no port's worst path ends at a macro, in any mode or
corner.

``make check-handoff`` on r28's final database and r16's partition passed all 20
checks, and ``make pin-lists`` wrote the pin lists again from them (the pins are
unchanged).

::

    PASS falzarego_am SPEF: 18930 nets at each corner, ss_100C_1v60 532.3 pF, tt_025C_1v80 489.0 pF, ff_n40C_1v95 438.2 pF
    PASS falzarego_am Liberty ss_100C_1v60: 292 pins, clocks HCLK, core_clk, 14 with listed exceptions
    check_views: 20 passed, 0 failed
