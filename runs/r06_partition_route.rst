r06: partition with scan port buffers and a tree without non-default rules
==========================================================================

Run r06 took ``road_match`` from scan stitching to GDS again with the flow of 59d2901,
from run r04's placement, and ran the whole ``signoff run`` on it. Two changes since
r04 reach the partition: stitching gives each scan input that the RTL leaves unread a
port buffer beside its pin, and the clock tree is built without a non-default rule.

Routing
-------

Global routing took 254 s (747 s in r04) and ended without overflow, with setup at
+0.072 ns and hold at +0.050 ns. Detailed routing followed r04's course closely, which
confirms that the unrouted wiring and not the changes above sets it::

    pass          1        2        3        4        5
    r04      52,430   45,041   42,749   23,842   16,634
    r06      49,454   42,796   40,798   23,602   15,650

Each pass took 10 to 16 minutes on 6 threads. The flops are 55% of the cell area
(4,066 ``sdfxtp_1`` of 196,000 um2), and a slot's seven flops lie a median of 185 um
apart (half perimeter), since each bit joins its own drain tree, so the clock, scan and
data wiring all run across the partition.

Sign-off figures
----------------

``signoff run signoff/road_match.toml --record`` at 59d2901 ended SIGNOFF OPEN, every
failing check being listed in ``signoff/pending``. Lock, size, structure, placement,
grid, crossings, equiv, parasitics, corners, design, rtl, exceptions, constrained,
sdc, bench, coverage, gatesim and mutants passed.

.. list-table::
   :header-rows: 1

   * - check
     - r04
     - r06
   * - routing
     - 14,933 markers
     - 14,928 markers (7,185 met1 shorts, 4,473 met1 spacing)
   * - lvs
     - 251 shorts
     - 276 shorts
   * - antenna
     - 80 nets, ratio 902
     - 79 nets, ratio 1,376
   * - setup, hold
     - -0.633 ns on 5 endpoints, +0.051 ns
     - -0.687 ns on 8 endpoints, +0.054 ns
   * - clock-pin slew at tt
     - 454 ps on 2,869 pins
     - 413 ps on 2,894 pins
   * - port skew
     - 0.487 ns
     - 0.474 ns
   * - electrical
     - 13 scan inputs without a buffer
     - 14 ports without a buffer, 344 fF on ``scan_in[8]``

The port buffers for the scan inputs did not appear: the stitching step buffers only
an input that has no net, and the synthesised netlist gives every unread input a net
of its own. Power was 8.90 mW and wire length 1.26 m.

Not done in this run: antenna repair after detailed routing, and any change to the
slot flops' placement for the clock slew. A trial after run r04 that gathered each gate's
flops round it cut the pins over 150 ps from 2,125 to 149 but cost 1.4 ns of setup
slack at placement.
