Road-match partition
====================

``road_match`` holds the state of 64 roads and is hardened once and placed four times
(``u_road_match_0`` to ``u_road_match_3``). Instance p serves roads 64p to 64p+63 and
takes its mask from banks 2p (roads 64p to 64p+31, mask bits 31:0) and 2p+1 (mask
bits 63:32). It is instantiated without parameter overrides, and reads
``GHOST_CANDIDATES`` from the shared header. Below, K is ``GHOST_CANDIDATES / 4``.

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
