r12: top on run r10's partition views
=====================================

Run r12 takes ``falzarego_am`` from synthesis towards GDS with the RTL of 185bd5d and
the flow of 140a24b (buffered partition clock taps, 12 threads), on the views that run
r10 wrote from its final partition database. It was still in detailed routing when
this record was first written. The top had no sign-off run with this RTL until run
r19.

Clock tree
----------

Each partition's clock pin has a ``clkbuf_16`` of its own beside a driver of the core
tree, about 615 um from the pin::

    u_road_match_0 from clknet_1_0_0_core_clk: tap 2.79 ns, 619 um from the pin
    u_road_match_0 clocked at 3.39 ns + inside 2.29 ns against the top's mean 5.42 ns

All four partitions are clocked at 3.39 ns at the slow corner on placement parasitics,
0.26 ns after the top's mean less the partition's own 2.29 ns (r09: 1.20 and 0.78 ns
late on partitions 2 and 3). The buffer and its wire took 0.60 ns, as on the trial
that set ``partition_tap_delay``.

Global and detailed routing
---------------------------

Global routing left 10 and 7 congested entries in its two routes (r09: 939 and 941),
with setup -2.664 ns (TNS -44.06 ns) and hold -0.022 ns on global-route parasitics.
In this run's congestion map, kept as ``falzarego_am_congestion.png`` until later
runs replaced it, the centre column's middle, where the ghost filter sits, was the
densest part. The worst paths are the ghost filter's pair compares behind detoured,
undersized nets, as in r11. Detailed routing on 12 threads::

    pass       1       2       3      4      5      6      7      8    9   10   11   12
    r11   32,314  16,709  15,383  5,523  2,750  1,708  1,357  1,037  841  706  341  233
    r12   33,091  16,058  14,824  6,047  2,813  1,805  1,263  1,051  794  708  340  289

The run ended with the session at the 14th pass, with 194 violations, and nothing
after global routing was kept. Not done: the end of detailed routing, the antenna
round, the ECO, GDS, sign-off and the project's checks on the top. Run r14 traced the
setup miss at global route to the placement and to the stage's second route.
