Road-match partition
====================

``road_match`` holds the state of 64 roads and is hardened once and placed four times
(``u_road_match_0`` to ``u_road_match_3``). Instance p serves roads 64p to 64p+63 and
takes its mask from banks 2p (roads 64p to 64p+31, mask bits 31:0) and 2p+1 (mask
bits 63:32). It is instantiated without parameter overrides, and reads
``GHOST_CANDIDATES`` from the shared header. Below, K is ``GHOST_CANDIDATES / 4``, which
is 2 at the present count of 8.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low, released synchronously by the top and held
       high by the top in test mode
   * - ``cfg_majority7``
     - in
     - 1
     - 0: a road fires at 6 of 8 layers; 1: at 7 of 8
   * - ``lookup_valid``
     - in
     - 1
     - a cluster lookup is presented
   * - ``lookup_eoe``
     - in
     - 1
     - the cluster is the last of its event; the drain follows, whether or not
       ``lookup_valid`` is high
   * - ``lookup_flush``
     - in
     - 1
     - discard the event in progress: clear the road state without draining
   * - ``lookup_layer``
     - in
     - 3
     - layer of the cluster
   * - ``lookup_hit``
     - in
     - 6
     - hit index of the cluster
   * - ``lookup_mask``
     - in
     - 64
     - bank words of the cluster, bit r for local road r; read only while
       ``lookup_valid`` is high (an out-of-range cluster has it low)
   * - ``cand_done``
     - out
     - 1
     - high for one cycle when the drain of an event is in the ``cand_`` registers
   * - ``cand_valid``
     - out
     - K
     - slot k holds a fired road; slots fill from 0 upwards
   * - ``cand_road``
     - out
     - 6K
     - local road number of slot k in bits 6k+5 to 6k
   * - ``cand_mask``
     - out
     - 8K
     - layer flags of slot k in bits 8k+7 to 8k
   * - ``cand_hits``
     - out
     - 48K
     - hit indices of slot k in bits 48k+47 to 48k, layer l in the six bits from
       48k+6l; 0 where the flag is clear
   * - ``scan_en``
     - in
     - 1
     - scan shift; opens every clock gate
   * - ``scan_in``
     - in
     - ``ROAD_SCAN_CHAINS``
     - chain inputs, stitched by the flow
   * - ``scan_out``
     - out
     - ``ROAD_SCAN_CHAINS``
     - chain outputs, tied low in the RTL

Every ``lookup_`` input is registered at the partition's edge (t4 of the block's
pipeline), and every ``cand_`` output comes straight from a register. The ``cand_``
outputs hold until the next drain.

Timing
------

A lookup registered at the input at edge t4 updates the road state at t5. If it
carries ``lookup_eoe``, the fired roads are classified by layer count at t6, up to K of
them are selected at t7, and at t8 the selected roads are loaded into the ``cand_``
registers, ``cand_done`` rises for one cycle and every road's state is cleared. Slot 0
holds the highest-ranked road: more layers first, then the lower road number.

``lookup_flush`` clears the state one edge after it is registered and produces no
``cand_done``. A flush presented with a lookup or an end-of-event wins: there is no
update and no drain. A slot whose ``cand_valid`` bit is low holds zeros. After a reset
``cand_done`` and ``cand_valid`` are low and every road is empty, and the other
``cand_`` registers are not reset. ``cfg_majority7`` is read at t6 without a register
of its own, so it may change only while the block is idle, which the register access
rules ensure. The top presents neither a lookup nor a flush at the partition's input
within three edges after an end-of-event lookup, so the state clear of t8 comes before
the next update.

State update
------------

Road r records a lookup on layer l when ``lookup_valid`` is high and mask bit r is
set, and only if its flag for layer l is still clear: the flag is set and the hit
index stored. Each of the 512 layer slots has its own clock gate, enabled by that
condition or by the state clear, with its test enable driven by ``scan_en``.

Port budgets
------------

The partition is signed off on its own, against a budget at each of its pins, and
the top times the same paths through the partition's Liberty view. Every budget of
either level counts from the mean arrival of ``core_clk`` at that level's registers.
The SDC takes its reference from the sign-off installation's ``at_mean_arrival``,
which names, at each corner, the register clock pin nearest the mean. In run r31's
sign-off the mean arrival was 2.721 ns at ``ss_100C_1v60``, 1.481 ns at
``tt_025C_1v80`` and 0.952 ns at ``ff_n40C_1v95``, and the reference pin at
``ss_100C_1v60`` was ``g_road[52].g_slot[6].u_slot.hit[4]_reg/CLK``. A maximum delay
of 6.0 ns therefore leaves 6.0 ns of the 12.0 ns cycle to the top and the other
6.0 ns, less the uncertainty, to the partition.

.. list-table:: Settings common to every port
   :header-rows: 1

   * - setting
     - ``func``
     - ``shift``
   * - ``core_clk`` period
     - 12.0 ns
     - 40.0 ns
   * - uncertainty
     - 0.36 ns setup, 0.05 ns hold
     - 0.36 ns setup, 0.05 ns hold
   * - ``scan_en``
     - held at 0 by case analysis
     - held at 1 by case analysis
   * - driver of every input
     - ``sky130_fd_sc_hd__buf_2``, pin X
     - ``sky130_fd_sc_hd__buf_2``, pin X
   * - load on every output
     - 0.020 pF
     - 0.020 pF
   * - maximum transition
     - 1.5 ns
     - 1.5 ns
   * - derate, cells and nets
     - 0.95 early, 1.05 late
     - 0.95 early, 1.05 late

Derivation
~~~~~~~~~~

Partition p is placed between the stack of banks 2p and 2p+1 and the centre column.
Its west edge faces the stack across the 50 um side channel, and its east edge faces
the centre column, which is about 320 um wide. The east partitions are mirrored, so
the same pins face the same neighbours on both sides. In run r31's layout the
partitions' origins lie at x = 773.1 um (west) and 1,511.3 um (east, mirrored), and at
y = 124.4 um (partitions 2 and 3) and 973.1 um (partitions 0 and 1).

The mask pins are placed by the floorplan script on the west edge, bits 31:0 upwards
and bits 63:32 downwards from the middle of the edge, over 75% of its height. Every
other pin is placed on the east edge by the pin placer after placement, so its
position follows the cells and can move whenever the partition is built again.
Positions below are in the partition's own frame and are those of run r31's final
layout.

.. list-table::
   :header-rows: 1

   * - ports
     - partner register at the top
     - route and budget
   * - ``lookup_mask[63:0]``
     - the port-1 capture flops (``lookup_words``) in the 60 um read gap of the stack,
       under the macros' ``dout1`` pins, which span x = 143 um to 530 um of each
       macro
     - From 200 um to 600 um across the stack and the side channel, then up to about
       330 um along the partition's west edge (pins at x = 0.4 um, y = 107.8 um to
       717.7 um, fixed). Only an input buffer and the input register stand behind the
       pin, so the partition needs little of the cycle and the top gets 6.0 ns for the
       long wire.
   * - ``lookup_valid``, ``lookup_eoe``, ``lookup_flush``, ``lookup_layer[2:0]``,
       ``lookup_hit[5:0]``
     - the ingest's lookup registers in the middle of the centre column
     - Each of the 12 nets fans out from the centre column to the east edge of all
       four partitions (pins at y = 101.0 um to 442.3 um). They are registered at
       the pin, so the split is the same as for the mask.
   * - ``cand_done``, ``cand_valid[1:0]``, ``cand_road[11:0]``, ``cand_mask[15:0]``,
       ``cand_hits[95:0]``
     - the ghost filter's candidate registers and the ingest's reservation count, both
       in the middle of the centre column
     - Every output comes from a drain register through an output buffer, and the
       top's candidate registers take the other 6.0 ns across the centre column (pins
       at y = 124.1 um to 457.3 um on the east edge).
   * - ``cfg_majority7``
     - ``MATCH.MAJORITY7`` in the register file, in the north of the centre column
     - The bit fans out inside to the 64 layer-count compares, so the partition keeps
       8.0 ns and the top has 4.0 ns. The bit can be written only while the filter is
       disabled and idle, but it is timed as an ordinary register path (pin at
       y = 15.3 um).
   * - ``rst_n``
     - the second stage of the core reset synchroniser in the centre column
     - Released synchronously by the top, so recovery and removal are timed as data.
       The partition keeps 7.0 ns for its reset tree, and the top has 5.0 ns (pin
       at y = 122.7 um).
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - the block's scan pins on the south edge
     - The first and last flop of each chain sit beside the pins. In ``func`` the
       budget of 7.0 ns is the block's own 4.0 ns outside its pins plus up to 3.0 ns
       of the top's wiring from the south edge. In ``shift`` the block's pins have
       10.0 ns outside the block and the top's wiring up to 2.0 ns more, which gives
       12.0 ns (pins: inputs at y = 1.7 um to
       16.7 um, outputs at y = 370.3 um to 435.5 um).
   * - ``scan_en``
     - the block's ``scan_en`` pin, through its buffer tree
     - Constant in each mode, not timed (pin at y = 9.9 um).
   * - ``core_clk``
     - a tap of the top's core tree
     - The clock, in the middle of the east edge (y = 413.1 um).

Measured slack
~~~~~~~~~~~~~~

The partition's figures come from run r31's sign-off of the partition (SIGNOFF
PASS): the worst path from or to each group of ports at each of the three corners, read
from the timing reports that sign-off wrote from the final database, its extracted
parasitics and the partition's SDC. The top's figures come from run r31's sign-off of
the top (SIGNOFF FAIL), which was built against the views written by run r31's
partition, and are read from that sign-off's timing reports.

A partition figure is the slack against the budget above. A top figure is the slack
of the whole path from the top's register to the partition's register (or back),
with the partition's share taken from its Liberty view. Each figure is the worst over
the three corners, and for the top over the four instances. The reports of both levels
give the worst path at each endpoint only, so a port none of whose paths is the worst
at its endpoint has no figure there. At the top every group has a figure in run r31,
although ``cand_done`` has no setup figure from instances 0 and 1 and no hold figure
from instances 0, 2 and 3. Inside the partition, ``cfg_majority7`` reaches registers
that internal paths also reach. Its setup figure is the worst over the 80 endpoints
at each corner where its path is the worst one. Its path is the worst hold path at
only three endpoints, all at ``ss_100C_1v60`` (+2.135 ns), so its hold slack over the
three corners was not measured on r31.

.. list-table:: ``func`` mode (12.0 ns)
   :header-rows: 1

   * - ports
     - delay, max / min (ns)
     - driver or load
     - partition, r31, setup / hold (ns)
     - top, r31, setup / hold (ns)
   * - ``lookup_mask[63:0]``
     - input 6.0 / 0.5
     - ``buf_2``
     - +4.390 (ss) / +0.449 (ff)
     - +7.510 (ss, instance 0) / +0.417 (ff, instance 2)
   * - ``lookup_valid``, ``lookup_eoe``, ``lookup_flush``, ``lookup_layer``,
       ``lookup_hit``
     - input 6.0 / 0.5
     - ``buf_2``
     - +4.270 (ss) / +0.460 (ff)
     - +6.630 (ss, instance 3) / +0.343 (ff, instance 1)
   * - ``cand_done``, ``cand_valid``, ``cand_road``, ``cand_mask``, ``cand_hits``
     - output 6.0 / 0.0
     - 0.020 pF
     - +3.315 (ss) / +0.234 (ff)
     - +0.972 (ss, instance 0, ``cand_valid[0]`` to the ingest's ``reserved[5]``) /
       +0.067 (ff, instance 3, ``cand_road[7]`` to ``survivor_words[449]``)
   * - ``cfg_majority7``
     - input 4.0 / 0.5
     - ``buf_2``
     - +1.491 (ss) / not measured on r31
     - +1.691 (ss, instance 3) / +1.157 (ff, instance 1)
   * - ``rst_n``
     - input 5.0 / 0.5
     - ``buf_2``
     - recovery +5.030 (ss) / removal +0.671 (ff)
     - +6.204 (ss, instance 3) / +1.150 (ff, instance 1)
   * - ``scan_in[9:0]``
     - input 7.0 / 0.5
     - ``buf_2``
     - +2.621 (ss) / +0.632 (ff)
     - +2.597 (ss, instance 1) / +0.795 (ff, instance 2)
   * - ``scan_out[9:0]``
     - output 7.0 / 0.0
     - 0.020 pF
     - +2.515 (ss) / +0.328 (ff)
     - +2.750 (ss, instance 0) / +0.390 (ff, instance 3)
   * - ``scan_en``
     - none, held at 0
     - ``buf_2``
     - not timed
     - not timed
   * - ``core_clk``
     - clock, 12.0 ns
     - ``buf_2``
     - not applicable
     - not applicable

.. list-table:: ``shift`` mode (40.0 ns)
   :header-rows: 1

   * - ports
     - delay, max / min (ns)
     - driver or load
     - partition, r31, setup / hold (ns)
     - top, r31, setup / hold (ns)
   * - ``lookup_mask[63:0]``
     - input 6.0 / 0.5
     - ``buf_2``
     - +32.390 (ss) / +0.449 (ff)
     - +35.510 (ss, instance 0) / +0.417 (ff, instance 2)
   * - ``lookup_valid``, ``lookup_eoe``, ``lookup_flush``, ``lookup_layer``,
       ``lookup_hit``
     - input 6.0 / 0.5
     - ``buf_2``
     - +32.270 (ss) / +0.460 (ff)
     - +34.630 (ss, instance 3) / +0.343 (ff, instance 1)
   * - ``cand_done``, ``cand_valid``, ``cand_road``, ``cand_mask``, ``cand_hits``
     - output 6.0 / 0.0
     - 0.020 pF
     - +31.315 (ss) / +0.234 (ff)
     - +28.972 (ss, instance 0) / +0.067 (ff, instance 3)
   * - ``cfg_majority7``
     - input 4.0 / 0.5
     - ``buf_2``
     - +29.491 (ss) / not measured on r31
     - +29.691 (ss, instance 3) / +1.157 (ff, instance 1)
   * - ``rst_n``
     - input 5.0 / 0.5
     - ``buf_2``
     - recovery +33.030 (ss) / removal +0.671 (ff)
     - not timed, since ``test_mode`` holds the reset synchroniser
   * - ``scan_in[9:0]``
     - input 12.0 / 0.5
     - ``buf_2``
     - +25.621 (ss) / +0.632 (ff)
     - +24.597 (ss, instance 1) / +0.795 (ff, instance 2)
   * - ``scan_out[9:0]``
     - output 12.0 / 0.0
     - 0.020 pF
     - +25.515 (ss) / +0.328 (ff)
     - +24.750 (ss, instance 0) / +0.390 (ff, instance 3)
   * - ``scan_en``
     - none, held at 1
     - ``buf_2``
     - not timed
     - not timed
   * - ``core_clk``
     - clock, 40.0 ns
     - ``buf_2``
     - not applicable
     - not applicable

Every top path through a partition pin meets setup and hold in run r31. The closest
in setup, in ``func`` mode, is the ingest's reservation count ``reserved[5]``, with
+0.972 ns from ``cand_valid[0]`` of instance 0 at ``ss_100C_1v60``, and the closest in
hold is ``survivor_words[449]``, with +0.067 ns from ``cand_road[7]`` of instance 3 at
``ff_n40C_1v95``. Hold does not depend on the period, so the hold figures are the same
in both modes. The top's own setup misses, of up to 0.168 ns on ten of the ghost
filter's ``dropped_by_pair`` registers at ``ss_100C_1v60``, lie on no path through a
partition pin. Flat timing of both levels on run r31's final netlists passes every
path across a partition's edge, with setup +0.880 ns at ``ss_100C_1v60`` and hold
+0.085 ns at ``ff_n40C_1v95``, on the same two paths as above.

The partitions' clock pins are tapped from the top's tree so that their registers,
counted with the partition's own insertion delay, are clocked near the mean of the
top's registers. The taps hang on the net of the top's port buffer, through one delay
buffer shared by the four partitions, a clock buffer for each partition and a buffer
beside each partition's clock pin, and are balanced with the top's tree heads. Run
r31's tree stage clocked the pins at 2.08 to 2.12 ns, which with 2.28 ns inside puts
the partitions' registers between 0.03 ns before and 0.01 ns after the top's mean of
4.39 ns. These figures are at ``ss_100C_1v60`` on placement parasitics. After routing,
the sign-off reports give a partition's clock arrival on one path only: at
``ff_n40C_1v95``, ``u_road_match_3/core_clk`` is reached 0.763 ns after the clock edge
on the launch side of the hold path from ``cand_road[7]`` to ``survivor_words[449]``.
The routed arrivals of the other instances and at the other corners are not given.

Inside the partition, run r31 measured a port skew of 0.184 ns at ``ss_100C_1v60``
(``u_select.ranked_q[134]_reg`` at 2.537 ns against the mean of 2.721 ns), and none of
the 307 port registers is over the limit of 0.3 ns.
