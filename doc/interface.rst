Falzarego-AM interface
======================

Falzarego-AM receives the clusters of one trigger tower on a 24-bit valid/ready stream,
looks each one up in eight pattern banks, keeps for each of 256 roads the layers that
were hit and the first hit index on each, and at the end of every event sends the
surviving roads, after ghost removal, on a 64-bit valid/ready stream. A 32-bit AHB-Lite
slave on its own clock loads the banks and gives access to the configuration and
status registers. This document states what is seen at the ports and registers. Cycle numbers
count rising edges of ``core_clk``.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``GHOST_CANDIDATES``
     - 8
     - candidates compared by the ghost filter in each event, and the most
       roads that can survive an event
   * - candidates per partition
     - ``GHOST_CANDIDATES / 4`` (2)
     - fired roads that each road-match partition drains in each event
   * - survivor queue
     - ``2 * GHOST_CANDIDATES`` (16)
     - roads held between the ghost filter and the output register
   * - roads
     - 256
     - four partitions of 64 roads; road ``r`` is bit ``r mod 32`` of bank ``r / 32``
   * - layers
     - 8
     - numbered 0 to 7

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 12.0 ns
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``cl_valid``
     - in
     - 1
     - ``core_clk``
     - cluster valid
   * - ``cl_ready``
     - out
     - 1
     - ``core_clk``
     - cluster ready, driven by a register
   * - ``cl_data``
     - in
     - 24
     - ``core_clk``
     - cluster word
   * - ``road_valid``
     - out
     - 1
     - ``core_clk``
     - road valid, driven by a register
   * - ``road_ready``
     - in
     - 1
     - ``core_clk``
     - road ready
   * - ``road_data``
     - out
     - 64
     - ``core_clk``
     - road word, driven by a register
   * - ``HCLK``
     - in
     - 1
     -
     - AHB-Lite clock, 20.0 ns, asynchronous to ``core_clk``
   * - ``HRESETn``
     - in
     - 1
     -
     - AHB-Lite reset, active low, asynchronous assertion
   * - ``HSEL``, ``HADDR[15:0]``, ``HTRANS[1:0]``, ``HWRITE``, ``HSIZE[2:0]``,
       ``HBURST[2:0]``, ``HPROT[3:0]``, ``HWDATA[31:0]``, ``HREADY``
     - in
     -
     - ``HCLK``
     - AHB-Lite slave inputs (``HBURST`` and ``HPROT`` are not used)
   * - ``HRDATA[31:0]``, ``HREADYOUT``, ``HRESP``
     - out
     -
     - ``HCLK``
     - AHB-Lite slave outputs
   * - ``bist_start``
     - in
     - 1
     - ``core_clk``
     - MBIST start request
   * - ``bist_done``
     - out
     - 1
     - ``core_clk``
     - MBIST finished, driven by a register
   * - ``bist_pass``
     - out
     - 1
     - ``core_clk``
     - every macro passed, driven by a register, valid while ``bist_done`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - scan test mode
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     -
     - scan chain outputs

``scan_en``, ``test_mode`` and ``scan_in`` must be held low in functional use. The
scan chains are stitched by the layout flow, so in the RTL ``scan_out`` is tied low
and ``scan_in`` is not read.

Cluster input
-------------

A cluster is accepted at a rising edge of ``core_clk`` at which ``cl_valid`` and
``cl_ready`` are both high. ``cl_data`` is read only at that edge.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 23
     - ``eoe``
     - last cluster of the event
   * - 22:21
     - reserved
     - ignored
   * - 20:15
     - ``hit``
     - hit index within the event, 0 to 63
   * - 14:3
     - ``centroid``
     - cluster centroid, unsigned
   * - 2:0
     - ``layer``
     - detector layer

An event is the run of accepted clusters up to and including one with ``eoe`` set.
Every event has at least one cluster. Clusters of one event may arrive in any order
of layer and hit index.

Superstrip
~~~~~~~~~~

Each layer ``l`` has a 12-bit offset and a 4-bit shift (``LAYER`` registers). With
``d = centroid - offset[l]`` computed without wrap, the cluster is in range when
``centroid >= offset[l]`` and ``d >> shift[l]`` is at most 63. The superstrip is then
``d >> shift[l]``, and the cluster looks up bank word ``{layer, superstrip}`` (9 bits)
in all eight banks. An out-of-range cluster matches no road.

Ready
~~~~~

``cl_ready`` is high only while ``ENABLE`` is set, the core reset is neither applied
nor being released, MBIST is neither starting nor running, and the end-of-event hold
described below has ended. ``HRESETn`` has no effect on it. Setting ``ENABLE`` raises
``cl_ready`` within two edges of the write taking effect in the core or, while
``IDLE`` is clear, of ``IDLE`` setting.

After an end-of-event cluster is accepted at edge t0, ``cl_ready`` is low at edges t1,
t2 and t3 at least. It can stay low longer for two reasons:

* The survivor queue has no room for the event's roads. An event whose clusters,
  counting the end-of-event cluster, cover at least the programmed majority of
  distinct layers (6 or 7, in range or not) can fire roads, and its end-of-event
  cluster needs ``GHOST_CANDIDATES`` free entries in the survivor queue, counting
  entries held for events still in the filter. It waits in the input register until
  they are free. With ``road_ready`` high the wait lasts at most one cycle. The queue
  and the entries held are counted as they stand before the edge, so a road that
  leaves the queue at an edge makes room from the next edge.
* Roads still to leave ahead of the next event would delay the next event's first
  road past 14 cycles after its end-of-event. ``cl_ready`` is then held low for up to
  six cycles (edges t1 to t6), no more.

With ``road_ready`` held high, the input never stalls within an event, at most six
cycles separate the end-of-event cluster of one event and the first cluster of the
next (when ``cl_valid`` is high throughout), and the first surviving road of each
event reaches the output register at most 14 edges after its end-of-event cluster was
accepted.

Rule used by the ingest
~~~~~~~~~~~~~~~~~~~~~~~

The ingest keeps a count ``B`` of the edges ahead at which the output register will
load roads already accounted. At each edge at which ``road_ready`` is high or the
output register is empty, ``B`` falls by one, but never below zero. When the
end-of-event cluster of an event that can fire leaves the input register at edge L,
``B`` instead becomes ``GHOST_CANDIDATES`` plus the larger of 10 and the value that it
would otherwise take at that edge, and it saturates at 63. After any end-of-event
cluster leaves the input register at edge L, ``cl_ready`` is high at the first edge a
with ``a >= L + 3`` at which either ``B`` is at most ``majority + 12`` just before
edge a, or ``a >= L + 6``. Without a queue wait, L is t1. With ``road_ready`` high and
8 candidates, ``B`` never exceeds 18, so the hold ends at L + 3, and with the
one-cycle queue wait at most four idle cycles separate events. These rules fix the
hold exactly, and the bench checks the rise of ``cl_ready`` against them wherever it
can follow ``B``.

Pipeline
~~~~~~~~

For a cluster accepted at t0 with ``road_ready`` high:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - t0
     - cluster in the input register
   * - t1
     - superstrip computed, bank address registered
   * - t2
     - eight banks read on port 1
   * - t3
     - read words captured
   * - t4
     - mask, layer, hit index registered at the partitions
   * - t5
     - road state updated
   * - t6 to t8
     - (end-of-event only) fired roads classified, selected and drained, road state cleared
   * - t9
     - candidates registered at the ghost filter
   * - t10
     - shared-layer flags
   * - t11
     - survivors written to the survivor queue
   * - t12
     - first survivor in the output register (limit 14)

Road match
----------

Each road ``r`` has, for each layer ``l``, a hit flag and a 6-bit hit index, both
cleared at the start. A cluster on layer ``l`` whose bank word has bit ``r`` set sets
road ``r``'s flag for layer ``l`` and records its hit index, unless the flag is
already set, in which case the earlier index is kept. Back-to-back clusters on one
layer see each other: the first accepted wins.

At the end of an event, a road fires when its flags cover at least the programmed
majority of layers: 6 of 8 when ``MATCH.MAJORITY7`` is clear, 7 of 8 when set. Each
partition (roads 64p to 64p+63) drains up to ``GHOST_CANDIDATES / 4`` fired roads,
chosen by more layers first and then by lower road ID. Fired roads beyond that count
are dropped. Every road's state is then cleared for the next event.

Ghost filter
------------

The drained roads of all four partitions are the event's candidates. For candidates
``i`` and ``j``, layer ``l`` is shared when both have layer ``l``'s flag set and equal
hit indices on it. Candidate ``j`` ranks above candidate ``i`` when it has more layers,
or as many layers and a lower road ID. Candidate ``i`` is a ghost, and is dropped, when
some other candidate ``j`` of the same event ranks above it and shares at least
``MATCH.GHOST_LAYERS`` layers with it. All candidates take part, dropped or not.

The survivors leave in candidate order: partition 0 to 3, and within a partition by
more layers and then lower road ID. An event with no survivors sends nothing.

Road output
-----------

A road leaves at a rising edge at which ``road_valid`` and ``road_ready`` are both
high. ``road_data`` and ``road_valid`` hold while ``road_ready`` is low.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:16
     - ``hits``
     - layer ``l``'s hit index in bits ``16+6l+5`` to ``16+6l``; 0 where the layer
       was not hit
   * - 15:8
     - ``layer_mask``
     - bit ``l`` set when layer ``l`` was hit
   * - 7:0
     - ``road_id``
     - road number, 0 to 255

No road is lost or repeated while ``road_ready`` is low, however long.

Registers
---------

The slave decodes ``HADDR[15:0]``. It takes only word transfers (``HSIZE`` 2,
``HADDR[1:0]`` zero). Any other ``HSIZE``, or ``HADDR[1:0]`` not zero, gets ERROR with
no effect. ``IDLE`` and ``BUSY`` transfers, and transfers with ``HSEL`` low,
get a zero-wait OKAY. Every other transfer to the slave is answered after wait states,
whose number is not fixed, with OKAY or with the two-cycle ERROR response.
A ``SEQ`` transfer is taken like a ``NONSEQ`` one, so bursts are served as single
transfers, and ``HBURST`` and ``HPROT`` are not read.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``CTRL``
     - read, write
     - 0x0
     - [0] ``ENABLE``; [1] ``BIST_START``, write 1 to start MBIST, reads 0
   * - 0x0004
     - ``STATUS``
     - read
     - 0x1
     - [0] ``IDLE``; [1] ``BIST_BUSY``, MBIST starting or running; [2] ``BIST_DONE``;
       [3] ``BIST_PASS``; [15:8] ``BIST_MACRO_PASS``, bit b for bank b
   * - 0x0008
     - ``MATCH``
     - read, write
     - 0x400
     - [0] ``MAJORITY7``; [11:8] ``GHOST_LAYERS``
   * - 0x000C
     - ``INFO``
     - read
     - ``GHOST_CANDIDATES``
     - [4:0] ``GHOST_CANDIDATES``
   * - 0x0010 + 4l
     - ``LAYER0`` to ``LAYER7``
     - read, write
     - 0x0
     - [11:0] ``OFFSET``; [19:16] ``SHIFT``
   * - 0x4000 + 0x800b + 4w
     - bank b, word w
     - read, write
     - not reset
     - [31:0] hit mask of roads 32b to 32b+31 for word w

Unused fields read 0 and ignore writes. Every other address gets ERROR.

``IDLE`` is set when no accepted cluster is pending, no event is in progress (from
its first accepted cluster, in range or not, to its end-of-event cluster), and no event
is between the end-of-event cluster and the survivor queue. Roads
in the survivor queue and the output register do not clear ``IDLE``. After an
end-of-event cluster leaves the input register at edge L, ``IDLE`` sets at edge L + 10
unless a later cluster has been accepted, whether or not the event fires. After a
disable or an MBIST start it sets at most 11 edges after the write or the start takes
effect.

Access rules and outcomes
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - any transfer to the slave while ``core_rst_n`` is low or its release is not yet
       seen by the slave (a transfer whose address phase comes at most three ``HCLK``
       cycles after ``core_rst_n`` rises), and a transfer whose response has not begun
       when ``core_rst_n`` falls (``HREADYOUT`` still low)
     - ERROR; no effect, except that a write the core had already taken may complete
   * - write to ``MATCH``, ``LAYERn`` or a bank word, or read of a bank word, while
       ``ENABLE`` is set, ``IDLE`` is clear, or MBIST is starting or running
     - ERROR, no effect
   * - write to ``STATUS`` or ``INFO``
     - ERROR, no effect
   * - write to ``CTRL`` with ``ENABLE`` set while MBIST is starting or running,
       whatever ``BIST_START`` holds
     - ERROR, no effect
   * - write to ``CTRL`` with ``BIST_START`` set while MBIST is starting or running
     - OKAY, the start is ignored, ``ENABLE`` is written 0
   * - write to ``CTRL`` with both ``ENABLE`` and ``BIST_START`` set while MBIST is
       neither starting nor running
     - OKAY, MBIST starts and ``ENABLE`` stays 0
   * - write of ``ENABLE`` from 1 to 0
     - the disable below
   * - write of ``ENABLE`` from 0 to 1 while ``IDLE`` is clear
     - OKAY; ``cl_ready`` rises only once ``IDLE`` is set
   * - a lookup against a bank write
     - cannot meet: bank writes are refused while enabled or not idle

A transfer that ``HREADYOUT`` is already ending with OKAY when ``core_rst_n`` falls
ends OKAY, and a register write answered so is then cleared by the reset. So may a
transfer whose response begins at a rising edge of ``HCLK`` less than 10 ns after
``core_rst_n`` falls, since the reset takes that long to reach the slave. A read
returns the register's value at one core edge between the request and the response.
Two transfers complete in issue order.

Disable
~~~~~~~

Clearing ``ENABLE`` drops ``cl_ready`` within two edges of the write taking effect in
the core. An event whose end-of-event cluster has left the input register completes
normally, and its survivors are sent. An end-of-event cluster that leaves at the edge
at which the disable or the start takes effect has left, and its event completes. Every other accepted cluster, including an
end-of-event cluster still waiting for queue room, is discarded with its event: the
lookups already issued finish, then the road state of every partition is cleared, and
no road of that event is sent. ``IDLE`` is then set. The next accepted cluster starts a
new event.

MBIST
-----

MBIST starts at an edge at which ``bist_start`` is sampled high after being sampled
low at the edge before, or by a write of 1 to ``CTRL.BIST_START``, unless MBIST is
already starting or running (``BIST_BUSY`` set), when the start is ignored. After a
core reset ``bist_start`` must be sampled low at an edge after the two edges of the
release before a
start is taken, so a pin held high through the reset starts nothing. A start clears
``ENABLE``, runs the disable above, and then tests all eight macros in parallel with
March C- (``w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; r0``), first with a solid
background (0x00000000, 0xFFFFFFFF) and then with a checkerboard (0x55555555 at even
words, 0xAAAAAAAA at odd words, and their complement). Each read reads the same word
on both ports in one cycle, and writes use port 0.

``bist_done`` is low from the start until the last compare, then high until the next
start or a core reset. ``bist_pass`` is high while ``bist_done`` is high and every
macro passed, and low otherwise. ``STATUS.BIST_MACRO_PASS[b]`` is set when bank b
passed on both ports in the last run. A start clears it, and it stays 0 until the run
has finished. From the edge at which the start is sampled to the edge at which
``bist_done`` rises takes at most 12,000 edges.

While MBIST runs, ``cl_ready`` is low and bank accesses from the slave get ERROR. The
banks hold test data afterwards, so the host must reload them before it sets
``ENABLE`` again.

Resets
------

Each reset is applied asynchronously and released through a two-stage synchroniser in
the domain that it clears: ``core_rst_n`` in the ``core_clk`` domain and ``HRESETn`` in
the ``HCLK`` domain. The slave also takes ``core_rst_n`` through a synchroniser and a
second stage of its own in the ``HCLK`` domain, so it sees the core's release up to
three ``HCLK`` cycles later. The core also takes ``HRESETn`` through a synchroniser,
so a transfer has no effect when ``HRESETn`` falls less than one and a half ``HCLK``
cycles after the edge that samples its address phase. A reset's minimum length is 100 ns, which covers three
cycles of both clocks.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it leaves
   * - ``core_rst_n``
     - every register of the map (``CTRL``, ``MATCH``, ``LAYERn`` and the MBIST
       results) and every other core register, so ``ENABLE`` is 0, the road state,
       queues and output are empty, ``road_valid``, ``cl_ready`` and ``bist_done`` are
       low, and MBIST stops
     - bank contents; a bank write in progress completes in full or not at all, and no
       other word changes
   * - ``HRESETn``
     - the slave: ``HREADYOUT`` is high and ``HRESP`` OKAY
     - every register of the map, every other core register and the banks; a
       transfer that the core has already taken completes in the core, and its
       response is lost

While ``core_rst_n`` is low and for the two edges of its release, ``cl_ready`` and
``road_valid`` are low. A cluster offered at the first edge at which ``cl_ready`` is
high is accepted. While ``HRESETn`` is low, and up to the second rising edge of
``HCLK`` after it rises, the slave is in reset: ``HREADYOUT`` is high and a transfer
offered then is ignored. The master may start its first transfer at the third rising
edge of ``HCLK`` after ``HRESETn`` rises, and that transfer is taken normally.

Scan and test
-------------

``test_mode`` high holds every asynchronous reset inactive. ``scan_en`` high opens
every clock gate and shifts the chains. With ``scan_en`` low and ``test_mode`` high
(capture), the clock gates follow their enables, so the enables are tested. Each chain
holds the registers of one clock domain.
