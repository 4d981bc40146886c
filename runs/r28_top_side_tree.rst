r28: the side tree grouped, corridors and budgets in the ECO stages
===================================================================

Run r24's clock-pin slew (277 ps at tt on 63 pins) and port skew (0.924 ns at ss) both
come from the side tree's last level. The tree builder clusters a net's registers only
on a large net, so the side tree's 137 sinks were not clustered, and each of its 16
leaf buffers drove up to 19 registers spread over its region. The clock net repair
then put none, one or two buffers between a leaf and its far registers, and the 17
road output registers behind two of them (``wire8690`` and ``wire8689``) were clocked
about 1 ns after the rest.

r28 (``make -k signoff`` from b286419 on, on r16's partition views) changes the clock
tree stage and the ECO stages:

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
stage's own budgets.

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
