r09: top on the routed partition's views, stopped in detailed routing
=====================================================================

Run r09 took ``falzarego_am`` from synthesis towards GDS with the flow of e58d20a (5c300a8 from the second global route on), on
the views that run r08 wrote from the routed and extracted partition. Its first global
route stopped in the last repair, and the second, without it, went on to detailed
routing, which was stopped after eight passes. The top's last sign-off figures are
still run r07's.

What changed since r07
----------------------

- The partition's abstract keeps its met4 obstruction. With the same top database,
  that obstruction took met5 from 102,353 to 53,513 resources in global routing, so
  the global-route stage alone swaps in a copy of the abstract without it (and the
  views under the copy's name), with met4 kept off the partitions by a region
  adjustment. A check on r07's database gave the full 102,353 met5 resources with the
  copy swapped in, and unchanged slack through the partition's pins.
- The top's supply pins are cut back to the straps' ends at the west and east edges
  (70 shapes a rail, 1.6 um long, in place of 105 with one over each whole strap).
- Partition clock pins tap only their own clock's tree. A trial on the partition's
  placement views had tapped the HCLK tree.

Clock tree
----------

The tree ended with setup +0.058 ns and hold +0.051 ns at placement parasitics. The
partition's routed insertion delay is 2.55 ns at ss, and the taps came to::

    u_road_match_0 on clknet_0_core_clk: tap 2.56 ns + inside 2.55 ns against the top's mean 5.11 ns
    u_road_match_1 on clknet_0_core_clk: tap 2.56 ns + inside 2.55 ns against the top's mean 5.11 ns
    u_road_match_2 on clknet_2_0_0_core_clk_regs: tap 3.76 ns + inside 2.55 ns
    u_road_match_3 on clknet_1_0_0_core_clk_regs: tap 3.34 ns + inside 2.55 ns

Partitions 0 and 1 meet the top's mean. Partitions 2 and 3 are 1.20 ns and 0.78 ns
late (r07: 0.94 ns), since no earlier net of the tree lies within 400 um of their pins.

Global routing
--------------

Both global routes ended with congestion, 939 and 941 entries in the congestion
reports, in the side channels and between the partitions as in r07. The last repair
on the final route then started (19,330 nets to check) and printed nothing more in
25 minutes, as the third round did in r07. The run was stopped there. That repair is
now switched off at the top (``final_route_repair``), and the top's repair after its
final global route remains open.

The global-route stage was then run again without that repair (828 s). At global
route it gave setup -0.680 ns (TNS -7.52 ns, r07: -1.741 ns) and hold -0.088 ns, with
187 slew and capacitance misses on detoured nets and 941 congested entries. Global
antenna checking found 1,272 nets over the rule, which the one repair round after
detailed routing is meant to take.

Detailed routing then ran eight of its ten passes on 6 threads in about 55 minutes,
and was stopped there, before its antenna round, so that the session could end
between runs::

    pass       1       2       3      4      5      6      7      8
    r07   38,917                                                4,742 (last of eight)
    r09   40,527  20,649  18,514  8,710  4,285  3,059  2,154  1,808

Not done: the last two routing passes, antenna repair, GDS and the sign-off run of the
top with these changes. The IR drop with the cut supply pins and the LVS touches of the
partitions' met4 with the whole abstract are therefore not measured yet.
