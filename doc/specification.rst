Falzarego-AM specification
==========================

Falzarego-AM is the associative-memory track-candidate filter of a pixel-tracker
trigger ASIC. One block serves one trigger tower. Clusters enter from the west at one
a clock, each cluster is coarsened to a superstrip and looked up in eight pattern
banks, and the bank words give the hit mask of 256 roads. Four road-match partitions
keep, for each of their 64 roads, the layers that were hit and the first hit index on
each layer. At the end of an event each partition drains up to two fired roads, the
ghost filter removes duplicates among the eight candidates, and the survivors leave
to the east at one a clock.

The block is built in sky130 with the sky130_fd_sc_hd cells and eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, and is closed at 12.0 ns. The ports,
registers and every visible outcome are specified in the Falzarego-AM interface
document. The road-match partition's ports are in the Road-match partition document.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level
     - ``falzarego_am``
   * - hardened partition
     - ``road_match``, instances ``u_road_match_0`` to ``u_road_match_3``
   * - clocks
     - ``core_clk`` (12.0 ns), ``HCLK`` (20.0 ns, asynchronous to ``core_clk``)
   * - resets
     - ``core_rst_n``, ``HRESETn``, both active low
   * - modes at the top
     - ``func`` (main), ``shift`` (scan shift, both clocks at 40 ns), ``bist``
       (MBIST at 12.0 ns)
   * - modes of the partition
     - ``func``, ``shift``
   * - sizing parameter
     - ``GHOST_CANDIDATES``: 8, 12 or 16, set to 8
   * - corners
     - ``ss_100C_1v60`` (setup), ``tt_025C_1v80``, ``ff_n40C_1v95`` (hold)

``GHOST_CANDIDATES`` is a constant of the header that both levels read, since a
hardened partition cannot take a parameter override. Each partition drains
``GHOST_CANDIDATES / 4`` roads an event. At 16, a sixteen-survivor event would push
the next event's first road to 16 cycles, so 16 may be chosen only with two fewer
stages in the drain path.

The count is 8, so each partition drains at most two fired roads an event, where the
requirements' function drains up to three at the planned 12. A third fired road of a
partition is not compared and does not leave. The requirements accept 8 to 16 and ask
for the count that brings the block nearest to 77,000 cells. The first synthesis
gave about 97,200 cells at 12 (18,397 in each partition and 23,640 at the top) and
about 73,700 at 8 (14,715 and 14,868), so 8 was chosen (run r02).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - level
     - function
   * - cluster ingest
     - ``cluster_ingest``
     - top
     - input register and ``cl_ready``, superstrip and range check, lookup address,
       sideband pipeline, layers seen, queue reservation, end-of-event hold, disable
       and flush
   * - pattern store
     - ``pattern_store``
     - top
     - AHB-Lite slave and bridge, registers, eight bank collars with their macros,
       MBIST controller
   * - bank collar
     - ``bank_collar``
     - top
     - BIST multiplexers on both ports, port-0 input registers, capture registers,
       BIST compare one cycle after capture
   * - MBIST controller
     - ``mbist_controller``
     - top
     - March C- over all eight macros in parallel, per-macro result
   * - road match
     - ``road_match``
     - partition
     - 64 roads of 8 layer slots, majority, selection and drain
   * - ghost filter
     - ``ghost_filter``
     - top
     - candidate registers, pairwise shared-layer compare, drop flags
   * - survivor queue
     - ``survivor_queue``
     - top
     - ``2 * GHOST_CANDIDATES`` road words
   * - road output
     - ``road_output``
     - top
     - output register and handshake

SRAMs sit behind ``sram_512x32``, clock gates behind ``clock_gate`` (an
``sky130_fd_sc_hd__sdlclkp_1``) and synchronisers behind ``bit_synchronizer`` and
``reset_synchronizer``.

Pipeline
--------

Cycle numbers count rising edges of ``core_clk`` from the edge at which a cluster is
accepted (t0).

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - level
   * - t0
     - cluster in the input register
     - top
   * - t1
     - superstrip and range check done, address ``{layer, superstrip}`` and sideband
       registered
     - top
   * - t2
     - the eight macros sample the address on port 1; read data follows the falling
       edge
     - top
   * - t3
     - 32-bit read word captured beside each macro
     - top
   * - t4
     - 64-bit mask, layer, hit index, valid and end-of-event at the partition input
     - partition
   * - t5
     - road state updated (limit 6)
     - partition

The drain of an end-of-event cluster continues:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - level
   * - t6
     - fired roads classified by layer count against the majority
     - partition
   * - t7
     - up to two roads selected, by layer count and then lower road number
     - partition
   * - t8
     - selected roads in the drain registers, road state cleared
     - partition
   * - t9
     - candidates registered at the ghost filter
     - top
   * - t10
     - pairwise shared-layer flags registered
     - top
   * - t11
     - drop flags applied, survivors written to the survivor queue
     - top
   * - t12
     - first survivor in the output register (limit 14)
     - top

The road update takes one cycle, so a later hit on the same layer sees the slot that
an earlier one set, even back to back.

Event boundaries and backpressure
---------------------------------

The partitions clear their state at t8, so after an end-of-event cluster ``cl_ready``
is low for at least three cycles and the next event's first update comes at t9 at the
earliest. ``cl_ready`` is a register, because the 5.4 ns budgets of ``cl_data`` and
``cl_ready`` leave no room for a path from one to the other. Every decision is taken
on the cluster held in the input register.

An event can fire a road only once its clusters cover the majority of layers. Only
such an event reserves room in the survivor queue, ``GHOST_CANDIDATES`` entries when
its end-of-event cluster leaves the input register. The reservation falls to the
number of drained candidates when they reach the ghost filter, and to the number of
survivors when they are written. The end-of-event cluster waits in the input register
while the queue cannot take its reservation, so a low ``road_ready`` stalls the input
only there and no road is lost.

The end-of-event hold keeps the first road of each event within 14 cycles. The ingest
counts the output slots already committed (``B``), and a firing event commits
``GHOST_CANDIDATES`` slots that start no earlier than 11 edges after its end-of-event
cluster leaves the input register. A following event that fires has at least six
clusters, so its end-of-event cluster comes at least five edges after its first one,
and its first road is due 14 edges after that. Holding ``cl_ready`` until ``B`` is at
most ``majority + 12`` meets that due time. With ``road_ready`` high and
``GHOST_CANDIDATES`` at 8, a firing event takes at least 9 edges between end-of-event
clusters, so ``B`` is at most ``10 + 8 = 18`` when an end-of-event cluster leaves the
input register, and the hold ends after the least three cycles. At 12, ``B`` reaches
24 and the hold six cycles, so six-cluster events of twelve survivors settle at exactly
six idle cycles, the least gap at which the output can carry them.

The survivor queue holds ``2 * GHOST_CANDIDATES`` entries (16). With ``road_ready``
high, a firing event's end-of-event cluster can find the previous firing event's
reservation of 8 and at most one road of the event before that in the queue, since
that event's last road reaches the output register 18 edges after its end-of-event
cluster left the input register. It then waits one cycle for room, which lengthens
the gap to four cycles and moves its first road to 13 cycles, both within the limits.

Memories
--------

Word address ``{layer, superstrip}`` of each bank holds the hit mask of 32 roads: bit
r of bank b is road 32b + r. Banks 2p and 2p+1 feed partition p.

.. list-table::
   :header-rows: 1

   * - port
     - functional use
     - test use
   * - port 0 (read-write)
     - AHB-Lite load and readback, only while the filter is disabled and idle
     - MBIST writes and port-0 reads
   * - port 1 (read)
     - lookups, one a clock
     - MBIST port-1 reads

The macros give read data after the falling edge of their clock and have a typical
view only. Nothing but the capture register may sit between ``dout1`` and its flop,
so the BIST compare works on the captured word a cycle later and the scan multiplexer
is the capture flop's own. The ``dout`` pins allow at most 27.6 fF, about 100 um of
routed wire, so each capture flop is placed right under its pin: port-1 capture flops
in the read gap of each stack, port-0 capture flops at the edge that the macro's port
0 faces. Timing on macro paths rests on the typical view with a 10% derate and is an
estimate.

.. list-table:: Macro paths in run r24's sign-off, estimates on the typical view (``scripts/macro_paths.py``)
   :header-rows: 1

   * - path
     - setup in ``func`` and ``bist`` (ns, ss)
     - hold in every mode (ns)
     - worst setup path
   * - port-1 read word to its capture flop
     - +4.481
     - +5.093 (ss)
     - bank 1 ``dout1[9]`` to ``lookup_words[41]_reg``
   * - port-0 read word to its capture flop
     - +3.958
     - +4.729 (ss)
     - bank 1 ``dout0[7]`` to ``host_words[39]_reg``
   * - port-0 address
     - +5.450
     - +0.093 (ff)
     - ``addr0[6]_reg`` to bank 7
   * - port-1 address, lookup and MBIST
     - +4.211
     - +0.091 (ff)
     - ``bist_mode_reg`` to bank 4 ``addr1[1]``
   * - port-0 write data
     - +5.173
     - +0.067 (ff)
     - ``din0[10]_reg`` to bank 5
   * - port-0 chip select
     - +8.258
     - +0.049 (ff)
     - bank 1's ``csb0_reg``
   * - port-1 chip select
     - +6.105
     - +0.169 (ff)
     - ``bist_mode_reg`` to bank 5
   * - port-0 write enable
     - +5.843
     - +0.156 (ff)
     - bank 0's ``web0_reg`` to bank 5

The byte mask is tied high, so no timed path reaches it. In ``shift`` every setup
figure is 14 ns (read words) or 28 ns (macro inputs) larger, and hold is the same.
Synthesis merges equal registers of different collars, so that one ``web0`` or
``addr0`` register can drive several banks (bank 0's ``web0_reg`` drives bank 5).

An asynchronous core reset must not corrupt a word through a half-cleared address.
The registers that drive macro inputs therefore have no asynchronous reset, and the
chip selects and write enables are cleared by a copy of the core reset that is
asserted synchronously.

MBIST
-----

March C- (10 operations an address) runs with a solid and a checkerboard background on
all eight macros in parallel. A read operation reads one word on both ports in the
same cycle, and writes use port 0. The run takes 2 x 10 x 512 = 10,240 operation
cycles plus pipeline fill and the flush before it, against the limit of 12,000.

Clocks and resets
-----------------

``core_clk`` drives the partitions, both clocks of every macro and the top's core
logic. ``HCLK`` drives only the AHB-Lite slave and its half of the bridge. The only
crossings are the bridge (request and acknowledge through two-stage synchronisers,
with the data held stable), the two resets, and each side's view of the other's reset.
Each side's view of the other's reset also clears the synchroniser of the handshake
that comes from the other side. A fall of ``core_rst_n`` so drops an acknowledge in
flight to the slave, which then answers ERROR, and a fall of ``HRESETn`` drops a
request in flight to the core, which then never starts it. The slave raises the
request at the first ``HCLK`` edge after the address phase at the earliest, and the
core takes it at its third ``core_clk`` edge after that, at least 24 ns later. A
fall of ``HRESETn`` up to 30 ns (one and a half ``HCLK`` cycles) after the edge that
samples the address phase therefore leaves 14 ns for the reset to clear the request
synchroniser, and the cleared request must reach every core register that it feeds
within that time. The constraints bound the path to the synchroniser of ``HRESETn`` at
12.0 ns, and the path on from it, through one AND gate to the request synchroniser's
clear and its output, has no bound of its own. On the other side, an acknowledge
already in the second stage of the slave's synchroniser when ``core_rst_n`` falls is
dropped only once the reset has passed the slave's view of it, the AND gate and the
clear, and reached the slave's state and response registers. The interface therefore
lets a response that begins at an ``HCLK`` edge less than 10 ns after the fall end
OKAY. Flat timing reads both paths off the final layout at each corner in functional
mode: from the pin, through the clear and the output of the synchroniser's second
stage, to the registers' inputs with their setup time, within 14 ns and 10 ns.

Clock gating uses ``sky130_fd_sc_hd__sdlclkp`` cells. The largest group is the road
state, with one gate for each of the 512 layer slots of a partition. The gates' test
enable is ``scan_en``, so that in capture they follow their functional enables, which
are then tested. ``test_mode`` holds every asynchronous reset inactive.

The clock tree starts at ``core_clk`` at the south edge and runs up the centre column.
Its sinks are the ungated flops, the clock gates and the partitions' clock pins. A
gated flop hangs on its gate alone, with no buffer between, so every gated flop is
one gate delay behind a leaf of the tree, like every ungated one behind a leaf
buffer. The layout flow makes three changes to reach that shape:

* A gate is cloned until each copy drives at most 8 flops within 80 um (width plus
  height). The partition's gates, the drain gate with its 127 flops among them, get 38
  clones in all (run r10), and the worst clock slew at tt fell from 392 to 118 ps.
* Every gate that drives its flops directly is an ``sdlclkp_4``, because a slot's
  seven flops can lie a few hundred microns apart.
* The macros' clock pins leave the tree while it is built and then join the leaf
  that clocks the gate of their port-1 capture flops. The macro must see every
  edge, so it never takes the gated clock itself. From commit 33152ef a macro clock
  pin more than 300 um from that leaf's driver gets a ``clkbuf_16`` of its own beside
  the driver, which drives the long wire to the pin (below).

The partitions' clock pins also leave the tree while it is built. Up to run r15,
each then got a ``clkbuf_16`` of its own, beside the driver of the core tree whose
arrival at the slow corner, plus 0.60 ns for the buffer and its wire to the pin and
the partition's own insertion delay (its Liberty view's clock-tree path), came nearest
the mean arrival at the top's registers. The pins sit at the middle of the partitions' east
edges, about 615 um from the tree's first branches.

.. list-table:: Partition clock arrival at the slow corner, placement parasitics
   :header-rows: 1

   * - run
     - tap
     - pin arrival
     - partition's own delay
     - top's mean arrival
     - partitions late
   * - r09 (taps straight onto tree nets within 400 um)
     - 2.56 to 3.76 ns
     - same
     - 2.55 ns
     - 5.11 ns
     - 0, 0, 1.20 and 0.78 ns
   * - r12 (buffered taps)
     - 2.78 to 2.79 ns
     - 3.39 ns
     - 2.29 ns
     - 5.42 ns
     - 0.26 ns, all four
   * - r15 (buffered taps, padded placement)
     - 2.92 ns
     - 3.52 to 3.53 ns
     - 2.29 ns
     - 5.55 ns
     - 0.26 to 0.27 ns, all four

The figures after routing come from sign-off, and flat timing judges the balance
across both levels. The top's own registers are spread more widely than the
partitions are late: in run r15 the centre column's registers are clocked between
5.3 and 6.1 ns at the slow corner on placement parasitics, and the gated ones, the
bank collars' among them, between 5.3 and 7.0 ns, because a single tree reaches from the column to the few registers in the gaps
between the stacks. The flow now builds three trees behind one buffer at the
``core_clk`` pin: one for the column's registers, one for the clock gates and one for
the rest, and the partitions' taps hang on the port buffer's net. Each tree's head and
each tap is delayed by ``clkbuf_2`` steps until their mean arrivals, a partition's
counted with its own insertion delay, lie within 0.08 ns of one another. On r15's
placement this spread the column's registers over 0.11 ns (4.76 to 4.87 ns), put
the partitions 0.05 to 0.08 ns after the top's mean of 4.60 ns and gave -0.163 ns at
global route (run r17). Run r19 routed it first: the tree stage put the heads'
mean arrivals at 4.53 to 4.61 ns and the partitions 0.03 to 0.05 ns after the top's
mean of 4.56 ns. After routing and ECO, sign-off measured a port skew of 0.917 ns at
the slow corner on 30 of the 131 port registers, the ``road_data`` registers clocked
up to 5.641 ns against a mean of 4.724 ns, and clock-pin slew up to 559 ps at the
typical corner on 111 of 2,833 pins, the worst at ``u_collar_0.port0_pending_reg``
beside bank 0's port-0 edge. The port skew comes from 29 of the 64 ``road_data``
registers, which lie in the south-east read gap away from their pins, behind two
wire buffers that the clock net repair added to the side tree. The slew comes from
leaf clock nets up to 1.06 mm long in the stack gaps. Global routing takes a clock net
that reaches a register clock pin for a signal net, so these run on met1 and met2,
round the banks, at up to three times their span (``net8686``, 1,855 um of wire for
600 um). Neither was fixed before run r28 (below). Runs r23 and r24, with the same tree and placement,
measured a port skew of 0.908 ns and 0.924 ns (r24: ``road_data[41]_reg`` at 5.679 ns
against a mean of 4.755 ns) and clock-pin slew up to 283 ps on 64 pins and 277 ps on
63 pins, the worst at ``u_collar_7.port0_pending_reg``. On r23's netlist ``road_data[41]_reg`` and 16 more
``road_data`` registers sit behind two wire buffers (``wire8692`` and ``wire8691``) that add about
1.1 ns below the side tree's last level, and upsizing both to ``clkbuf_16`` gains only
0.14 ns by static timing.

Both come from the side tree's last level. The tree builder groups a net's registers
into leaf clusters only on a large net: the column's 2,087 sinks are clustered, the
side tree's 137 are not, so each of its 16 leaf buffers drove up to 19 registers
spread over its region of the die, and the clock net repair then put none, one or two
buffers between a leaf and its far registers. From run r28 the tree stage groups the
registers under each of the side tree's leaves, at most 8 within 80 um (width plus
height), each group behind a ``clkbuf_8`` at its middle, and takes the repair's buffers
below the leaves out again. The leaves' wires then join only buffers, which global
routing takes on the clock layers, and every side register sits two buffers below its
leaf. A partition's clock pin more than 150 um from its tap gets a ``clkbuf_8`` just
outside the partition's edge at the pin, and the balancing counts its delay. A trial
of the tree and global-route stages on r24's placement (4 threads), against r24's own:

.. list-table:: Side tree grouped, against run r24's tree, on r24's placement
   :header-rows: 1

   * - figure
     - r24's tree
     - grouped
   * - clock pins over 150 ps at tt, tree stage (placement parasitics)
     - 29, worst 222 ps
     - none, worst 125 ps (a partition's pin)
   * - the same after global route (its parasitics)
     - 47, worst 257 ps
     - none, worst 129 ps
   * - port registers' arrival at ss after global route
     - 4.108 to 5.102 ns, 17 more than 0.5 ns from their mean of 4.504 ns
     - 4.434 to 4.858 ns, none
   * - heads' mean arrivals at ss, tree stage
     - 4.53 to 4.61 ns
     - 4.77 to 4.84 ns
   * - setup at ss after global route, budgets read with the wires in
     - -0.07 ns
     - -0.29 ns (inside the column, ``survivor_words[209]_reg`` to ``u_ghost_filter.dropped_by_pair[31]_reg``)

The port registers here are those that an input other than a test port reaches, or
that reach an output (127; sign-off counts 131). Grouping alone, with the repair's
buffers kept, left the port registers' spread as it was (17 over). The grouped tree
costs 56 buffers and about 0.25 ns more insertion delay. After routing and the first
ECO stage of run r28, sign-off's layout checks measured clock-pin slew of 124 ps at
tt with no pin over, and port skew of 0.669 ns at ss on one register,
``u_pattern_store.host_words[255]_reg`` (0.647 ns in the sign-off after the second ECO
stage). ``scan_in[41]`` entered its chain there, which
made it a port register, and it hangs on bank 7's port-0 clock gate south of the bank,
which the gate tree's leaf in the read gap east of partition 3 reached over about 900
um of wire through two of the clock net repair's buffers. Grouping the gate tree's
gates as the side tree's registers and taking those buffers out was tried on r28's
placement and left the register 0.53 ns after the port registers' mean at global route,
with the mean 0.44 ns later and setup at -0.68 ns, so it was taken out again. From run
r29 the top's chains enter at an ungated flop instead (Scan below). With that change
alone, on r28's placement (scratch trial, 4 threads), all 133 port registers lie within
4.354 to 4.841 ns at ss after global route, none more than 0.5 ns from their mean, and
with all of run r29's settings within 4.783 to 5.260 ns. Run r29's own placement, at
the flow's 12 threads, put 10 road output registers over the limit at global route,
and at sign-off 28 (0.959 ns at ss, record r29c): they hang on side-tree leaves in the
centre column that drive their groups in the east stack gap 1,000 to 1,300 um away.
Splitting those leaves' nets in an ECO stage, with a new buffer at the far groups one
level up the tree, made it worse (1.526 ns, and 1.421 ns with a driver for each hop),
since every added buffer drives a long routed net (run r29's record). The trial counts the scan
inputs' first registers as sign-off does. Sign-off counted 131 on r28, and the two
registers between the counts were not traced.

From commit 33152ef the tree stage builds the side tree by hand from the floorplan,
and the tree builder no longer sees it. The 137 side registers (the road outputs,
the side read words and the collars' status) lie in the stack gaps, the side
channels and the strips. Each of them sits the same seven buffers below the side
tree's root:

* a group buffer (``clkbuf_8``) at the middle of at most 8 registers within 80 um;
* a region buffer (``clkbuf_16``) at the middle of at most 8 groups within 400 um;
* a hop (``clkbuf_16``) in the side channel, level with its region, which drives
  the region's wire into the stack gap;
* a branch (``clkbuf_16``) 10 um inside the centre column's edge, level with its
  region, which drives the wire across the partition on met5 to the hop;
* three spine levels (``clkbuf_16``) in the middle of the column, each of which
  halves the branches' height, with each buffer at the middle of its part.

The nets of these chains take no buffer from the long-wire repair, which would put
one chain deeper than the others. Their loads are taken off them while the repair
runs, so a hop may drive more than its 600 um (up to 725 um on run r31's placement).
A region whose registers' mean arrival at the slow
corner lies more than 0.15 ns before the side registers' mean, on placement
parasitics, gets ``clkbuf_2`` steps ahead of its region buffer. The side root is then
balanced against the other heads as before. On r29's placement there were 64 groups,
22 regions and 7 spine buffers. Before that, two other shapes were tried. In the
first, the tree builder built the side root's tree over the branches. It made two
levels, and the long-wire repair then put zero to two buffers above each branch. In
the second, the spine had no trim, and the single register of the region south of the
spine's first buffer was clocked 0.50 ns before the port registers' mean at global
route.

Macro clock pins on the gate tree's leaves miss the slew limit of 1.5 ns that the
constraints set at the macros' pins. Bank 0's ``clk0`` and ``clk1`` measured 1.74 ns
at sign-off in record r29e. On r29's placement with the hand-built side tree, the
port-1 pins of banks 6 and 7 reached 2.09 ns at global route. A ``clkbuf_16`` beside
the leaf's driver, for each pin more than 300 um away, takes the long wire off the
leaf. Putting the buffer beside the pin instead was tried first. It left the long
wires on the leaves, and the gates behind them were clocked up to 0.8 ns late: scan
paths into registers behind bank 6's port-1 gate missed hold by 0.41 ns at global
route.

.. list-table:: Side tree and macro clock pins, trials of the tree and global-route stages on run r29's placement (8 threads), at ss unless stated
   :header-rows: 1

   * - figure
     - r29 (tree builder, 12 threads)
     - spine, no trim or macro buffers
     - spine, trim and macro buffers (33152ef)
     - the same, tree builder with ``clkbuf_8`` and ``clkbuf_16`` (657280c)
   * - port registers more than 0.5 ns from their mean, global route
     - 10
     - 1 (``u_collar_7.port0_pending_reg``, 0.50 ns early)
     - none (4.323 to 5.059 ns, mean 4.703 ns)
     - none (3.976 to 4.579 ns, mean 4.414 ns)
   * - the same at the tree stage (placement parasitics)
     - not measured
     - none (4.332 to 4.862 ns)
     - none (4.507 to 4.862 ns)
     - none (4.351 to 4.677 ns)
   * - the column's registers, global route
     - not measured
     - not measured
     - 4.553 to 5.068 ns
     - 4.435 to 4.641 ns
   * - worst macro clock pin slew, global route
     - not measured
     - 2.091 ns (banks 6 and 7, ``clk1``)
     - 0.847 ns (bank 4, ``clk0``)
     - not measured (bank 0's ``clk0`` 0.434 ns)
   * - clock-pin slew at tt over 150 ps, global route
     - none, worst 130 ps
     - none, worst 128 ps
     - 20, worst 157 ps (one leaf net of the column's tree)
     - none, worst 128 ps
   * - pins over the slew limit, global route
     - 149
     - 30
     - 121
     - 113
   * - setup and hold after the global-route stage's repair (the stage's own report)
     - -1.604 ns, -0.003 ns
     - -0.865 ns, -0.022 ns
     - -0.884 ns, -0.149 ns
     - -0.288 ns, -0.055 ns

The column's and the gates' trees are the tree builder's in all four. Its leaf net
``clknet_leaf_70_core_clk_column`` drives the same 21 registers from the same place
in the second and third trials, with 0.06 pF of wire in the first and 0.10 pF in the
second, so global routing took it a longer way. The tree builder's inner levels drew on
the kit's ``clkbuf_4`` and ``clkbuf_8`` until 657280c. The column's inner ``clkbuf_8``
then drove about 190 fF with 0.5 ns of slew at ss. r29e's setup miss (-0.042 ns,
``u_ghost_filter.candidate_valid[0]_reg`` to ``u_survivor_queue.storage[866]_reg``)
had its capture register clocked 0.56 ns before its launch register by two branches of
that tree. From 657280c the inner levels take ``clkbuf_8`` and ``clkbuf_16``, which
halves the column's spread at global route (last column). The heads are balanced at
the tree stage on placement parasitics. There, the side tree's long wires on met5 over
the partitions read slower than global routing makes them, so at global route the side
registers' mean lay 0.30 ns before the column's, and the earliest port register lay
0.44 ns before the port registers' mean. A trial routed 33152ef's tree on r29's
placement (record r29f, with the kit's ``clkbuf_4`` and ``clkbuf_8``). On the route
stage's extraction at ss, every port register lies within 0.5 ns of the mean (4.502
to 5.304 ns, mean 4.897 ns). r29 at the same stage had 29 of 133 over. The side
registers' mean of 4.894 ns matches the column's 4.898 ns.

Run r31 routes this flow in full. On its route stage's extraction at ss, 34
``road_data`` registers were clocked more than 0.5 ns after the mean of every
``core_clk`` register, up to 1.00 ns, because global routing had sent 14 clock nets
of 450 to 930 um round the partitions and the centre column at 2.1 to 4.7 times their
span (the side tree's branch across partition 3 at 2.75 times). The second ECO stage
therefore routes again in corridors every clock net of 300 um or more whose routed
wire runs over twice its span. Two nets of the gate tree that cross a bank keep their
wires. At r31's sign-off the port skew was 0.313 ns at ss, and one clock pin,
``u_pattern_store.host_address[6]_reg``, reached 151.38 ps at tt against 150 ps.

Scan
----

Full scan uses ``sky130_fd_sc_hd__sdfxtp``-class flops, with chains stitched by
location after placement and one clock domain to a chain. Each clock's flops are cut
into slabs of equal count by height, one slab to a chain, and a chain walks its slab
in rows 20 um tall, alternately west to east and back. A synchroniser's second stage
follows its first in the chain, so the first stage drives nothing else. From run r29
each of the top's chains enters at the first flop of its walk that no clock gate
drives, moved to the front, so that its scan input's first register hangs on the clock
tree like the other port registers. Before, chain 41 entered at ``host_words[255]_reg``
behind bank 7's port-0 gate (Clocks and resets). The partition declares its
ten chains as ports, and the top's ``scan_in`` and ``scan_out`` buses reach every
partition's chains and the top's own. No chain may exceed 500 flops, and chains are
planned at no more than 450 so that repair and closure can add flops. The top's
``core_clk`` chains hold 456 flops each on run r31's final netlist, except chain 45
with 458.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops at the first synthesis
   * - ``road_match`` (each)
     - 10
     - 4,079
   * - top, ``core_clk``
     - 6
     - 2,616
   * - top, ``HCLK``
     - 1
     - 97
   * - ``scan_in`` / ``scan_out`` width
     - 47
     -

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - contents
   * - die
     - 2,702.5 x 1,928.5
     -
   * - macro stack (4)
     - 683 x 893
     - two macros, the lower R0 and the upper MX, read ports facing across a 60 um
       read gap that holds the 64 port-1 capture flops
   * - side channel (4)
     - 50 wide
     - port-1 address multiplexers, mask drivers and wiring
   * - partition (4)
     - 418.1 x 826.2
     - road match at 54% starting utilisation
   * - centre column
     - about 320 wide
     - AHB-Lite slave (north), ingest and ghost filter (middle), MBIST controller
       (south)
   * - outer strip
     - 40 wide
     - port-0 wiring and collars
   * - gap between stacks
     - 60 tall
     - port-0 collars, the side's read register, wiring of the banks' port 0

The partition outline comes from the synthesised area with scan flops (about
179,000 um2 at 8 candidates) at 54% utilisation and a 2:1 aspect, which gives
418.1 x 826.2 um including a 5 um core margin. The die width is then about
40 + 683 + 50 + 418 + 320 + 418 + 50 + 683 + 40 = 2,702 um, and its height
40 + 893 + 60 + 893 + 40 = 1,926 um, with a 10 um core margin on each side. The flow
derives these from the macro and partition sizes (run r02: 2,702.5 x 1,928.5 um). The stack height is two macros of
416.5 um and the 60 um gap. Partition p sits beside the stack of banks 2p and 2p+1,
and partitions 0 and 2, and 1 and 3, are separated by plain channels of 22.46 um,
the widest that the 2.72 um row grid allows within the limit of 25 um. The east
stacks and partitions are mirrored so that port 1 and the mask edge face each other.
Macro top edges sit 0.8 um above a multiple of 6.9 um, which routed cleanly on this
kit, and soft blockages keep standard cells out of the mouths of macro channels.

The top's cells are padded by four sites a side in global placement, at a target
density of 0.7. Unpadded, the centre column's logic filled only the middle half of
the column and global routing detoured round it. Setup at global route was -2.664 ns
there (run r12) and is -0.662 ns with the padding and a global-route stage that, after
repair, routes again only the nets that legalisation moved (run r15; run r14 separates
the two changes). A density of 0.5 without padding also spreads the logic and
converges, where an earlier run had diverged below 0.7, and gave -0.785 ns at global
route (run r14, trial p5). With the padding, the column's registers lie as the table
shows (run r15's placement, mean and range of the lower-left corners).

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - x (um)
     - y (um)
   * - AHB-Lite slave and ``HRDATA``
     - 47
     - 1,326 to 1,494
     - 1,594 to 1,901
   * - register file, ``cfg_offset``, ``cfg_shift``
     - 141
     - 1,203 to 1,449
     - 1,493 to 1,858
   * - MBIST controller
     - 21
     - 1,334 to 1,477
     - 1,436 to 1,504
   * - cluster ingest
     - 83
     - 594 to 1,390
     - 971 to 1,488
   * - ghost filter
     - 97
     - 1,197 to 1,492
     - 838 to 1,349
   * - ``survivor_words``
     - 496
     - 1,190 to 1,501
     - 381 to 1,420
   * - survivor queue
     - 1,038
     - 1,202 to 2,096
     - 291 to 1,420
   * - road output (``road_data``)
     - 64
     - 1,497 to 2,679
     - 908 to 1,102

The AHB-Lite slave and register file lie north, the ingest and the ghost filter in
the middle and the survivor queue south of them, as the data flows. Two groups
differ from the plan: the MBIST controller lies at mid-height beside the register file
rather than in the south, and the survivor queue lies south of the ghost filter
rather than toward the east crossing. No region or fence places them, since the
netlist keeps no module names on its gates.

The partition routes on met1 to met4 with its power pins on met4, and the top routes
on met1 to met5 and crosses macros and partitions on met5 only. Both outlines are
fixed at RTL freeze: the partition at 418.1 x 826.2 um and the top at 2,702.5 x
1,928.5 um.

About 240 nets cross from the centre column to each side's stacks, through the
channel between the partitions, round their ends, or over them on met5. The banks'
port-0 read words are therefore gathered and registered on each side (``side_read``,
kept as a module of its own in synthesis), banks 0, 1, 4 and 5 in the west and 2, 3,
6 and 7 in the east, and one registered word a side crosses to the register file
instead of four. A bank read takes one ``core_clk`` cycle more for it. Each collar
compares each port's captured word beside that port's capture flops and keeps one
MBIST flag a port, so only the flags leave the stack.

The top is built against the partition's abstract and Liberty views written from its
final routed database, with parasitics extracted by the PDK's rules for each corner.
Each Liberty view is written in a session with one corner, since with several loaded
the fast view takes the slow corner's clock-to-output. Flat timing judges both levels
with their extracted parasitics.

The abstract obstructs met1 to met4 over the whole partition. The global router takes
met5 away above a block's met4 obstruction (met5 resources fell from 102,353 to
53,513 on run r07's database), so the top's global-route stage alone reads a copy of
the abstract without the met4 obstruction, keeps met4 off the partitions by a
capacity adjustment of 1.0, and restores the whole abstract before its database is
written. Detailed routing, sign-off and the hand-off read the whole abstract. The
banks are treated the same way, since their met4 obstruction took another 83,216 met5
resources away and the east gap's overflow was then routed across banks 3 and 6
(892 touches of their inner met2 in run r07's LVS).

Crossing plan
~~~~~~~~~~~~~

Nets between the centre column and a bank stack or a die edge cross a partition
column in the channel between the partitions (22.46 um, about 78 tracks on met1, met3
and met5 after the router's adjustments), over a partition on met5 (183 tracks), or
round the partitions' north and south ends (465 and 449 tracks). The table counts the
nets of run r09's global route at a cut line through the middle of each column, with
the tracks that each group took in the channel. A detour is a net whose ends lie on
one side, carried across only by a misplaced cell.

.. list-table::
   :header-rows: 1

   * - group
     - width in the RTL
     - nets west, east (detours)
     - channel tracks west, east
     - route after the changes
   * - lookup address (port 1)
     - 10
     - 12, 11 (0, 0)
     - 0, 2
     - north end and met5, once a side
   * - port-0 write data, address and control
     - 46
     - 48, 45 (3, 1)
     - 1, 0
     - north end, one bus to all eight collars
   * - port-0 read-back
     - 36
     - 103, 95 (47, 43)
     - 59, 51
     - one registered word a side (``side_read``) from the gap between the stacks
   * - MBIST compare and status
     - 8
     - 27, 29 (3, 2)
     - 13, 10
     - one flag a port, beside that port's capture flops
   * - cluster input and road output
     - 26 west, 66 east
     - 26, 76 (0, 4)
     - 3, 14
     - met5 over the partitions and the banks beside the gap, to ports spread over
       600 um of each edge (run r19)
   * - partition candidates, ghost filter
     - 0
     - 57, 10 (57, 10)
     - 1, 0
     - detours through cells placed in the side channels
   * - scan chains
     - 2 a side
     - 29, 14 (15, 7)
     - 3, 1
     - one chain a side, out from the south edge and back
   * - clocks, resets, test enables
     - 
     - 14, 13
     - 0, 1
     - 
   * - total
     - 
     - 316, 293 (129, 71)
     - 80, 79 of about 78
     - 

The channel was the only route over its capacity, and the read-back and the MBIST
compare filled most of it. The read word of each side is now registered beside its
stacks and the compare keeps one flag a port beside its capture flops (design review
D3 and D4), and the scan chains start with the flops west and east of the centre
column. With these changes and the banks' global-route abstract, the top's global
route left 4 and 7 congested entries (runs r11 and r12) where r09 left 941. The
detours of the candidate and ghost filter nets through the side channels are not yet
removed, since nothing keeps cells of the centre column out of the side channels. Some
ingest and survivor queue registers still lie outside the column (run r15's
placement, table above).

The stack gaps and the blocks are still the tightest places. Up to run r18 the cluster
and road ports lay within the 60 um of the gap, so the 66 road nets ran the whole
length of the east gap beside the port-0 pins of banks 3 and 6. Global routing then
overflowed the gap's mouth by one track in four places and escaped onto met5 over the
two banks through 30 vertical edges that have no capacity there (run r18), since met2
and met4 are obstructed over a bank. Detailed routing cannot realise such a step: it
dropped through the bank's met2 to met4 and left shorts with its inner metal (about
150 markers in a route of r15's global route to pass 10). From run r19 the ports are
spread over 600 um of each edge, about the middle, and the road nets reach them on
met5 over banks 3 and 6 from the side channel and the outer strip, where vertical
layers are free. Global routing then leaves no guide on a vertical layer inside a
block (trial p2 of run r19; 16 nets in r18). Over a block met5 is the only layer, so
global routing keeps half of its tracks there free for detailed routing, which must
otherwise jog the wrong way across other nets and the straps to change track (97
markers on met5 over the partitions in the same route of r15).

Long nets leave the column for the banks and partitions round the blocks, and the
routed wire of such a net ran 1.5 to 4 times its span in run r28 (``net7713``, from a
``buf_4`` in the read gap to bank 7's ``din0[28]``, 1,562 um of wire for 901 um at
the route stage).
Repair buffers and sizes as if each wire ran straight. After r28's first ECO stage
331 pins missed the slew limit at ss, 204 of them antenna diodes along such nets, and
in the second ECO stage repair on the routed wires found 173 misses and changed
nothing (178 pins at sign-off). From run r29 the top's repairs before detailed
routing keep a margin of 50% on slew and load and buffer every wire longer than 600
um, the limit that the tree stage already sets for clock nets. On r28's placement
(scratch trials, 4 threads, global-route parasitics at ss, each with run r29's scan
entry):

.. list-table:: Repair margins before detailed routing, on run r28's placement
   :header-rows: 1

   * - figure
     - r28's margins
     - margin 50%
     - margin 50%, wires to 600 um
   * - slew and load misses after global route
     - 562, 19
     - 197, 4
     - 5, 0
   * - antenna diodes after global route, nets left over
     - 9,602, 193
     - 8,555, 170
     - 4,749, 85
   * - setup at ss after global route
     - -0.14 ns
     - -0.16 ns
     - -0.30 ns
   * - top cells at global route
     - 35,870
     - 36,306
     - 38,082

Each ECO stage then gives the
driver of every net still over the slew or load limit the strongest cell of its kind,
up to three times. On r28's first ECO stage, with sign-off's parasitics at ss, that
took the slew misses from 331 to 116 and the load misses from 3 to none before
legalisation and routing. The rest lay on 9 nets of 1,600 to 3,500 um, 3 of them
driven by partition pins. Run r29's own placement at 12 threads left 149 slew misses
at global route, and 185 at its first ECO stage's extraction, against r28's 1,906
there. At sign-off after its second ECO stage (record r29c) 90 pins missed the slew
limit at ss, against r28's 178. 74 of them lie on six nets whose routed wire runs 5
to 9 times their span round the partitions, with up to 22 antenna diodes each
(``net8668``: 3,774 um of wire for a load 452 um east of its driver, across
partition 3). The second ECO stage now routes again in corridors the nets over the
slew limit whose routed wire runs more than three times their span, and with it
sign-off found 4 pins over the slew limit at ss and none at tt (record r29e). Two of
them are bank 0's clock pins, on a clock net that the ECO stages' repairs leave
alone. From commit 33152ef the tree stage gives each macro clock pin more than 300 um
from its leaf's driver a ``clkbuf_16`` beside that driver (Clocks and resets).

Power
-----

Both levels use met1 rails and met4 straps 1.6 um wide at a 27.14 um pitch. The top
adds met5 straps over the whole die, 2.0 um wide, with one VDD and one VSS strap every
54.4 um, which gives 35 straps a rail. The met5 pitch was 27.2 um until run r07, and at
54.4 um about six of every eight met5 tracks are left to the nets that cross the
partitions and banks. The met5 straps join the partitions' met4 straps and the banks'
``vccd1`` and ``vssd1`` rings where they cross them. The top is fed at its met5 pins on
the west and east edges.

The static IR drop must not exceed 3% per rail at 1.8 V with all eight macros in BIST
at once, at 6 mW each. The limit is shared as 1.0% inside a partition and 2.0% at the
top, since the drops of the two levels add. The hand figures use run r07's currents,
and each measured figure names its run. Run r19, the present layout with 70 pin
shapes a rail, measured 0.379% on ``VDD`` and 0.378% on ``VSS`` at the top in MBIST
(153.9 mW for the block), and 0.394% in all with the partition's 0.015%. Its
difference from the hand estimate below is traced under Results.

Analysis set-up
~~~~~~~~~~~~~~~

The analysis draws 150.3 mW from the BIST workload, or 83.5 mA a rail. Every macro and
partition draws its current at its own supply pins:

.. list-table::
   :header-rows: 1

   * - load
     - power in run r07
     - drawn at
   * - bank macro (8)
     - 10.64 mW each, 85.1 mW
     - its ring, every shape joined at one node
   * - partition (4)
     - 8.90 mW each (its own analysis), 35.6 mW
     - its 15 met4 strap pins a rail, joined at one node
   * - top standard cells
     - 29.6 mW
     - their met1 rails
   * - total
     - 150.3 mW
     -

The macros draw 4.64 mW more than the 6 mW of the requirement, so the analysis
overstates their share. The analysis gives each macro and partition one node, joined
to every shape of its supply pin through links of 1 mOhm, so a load is drawn where its
pins are nearest the feeds rather than spread along them (see Results).

The analysis holds every pin shape of a rail at the supply voltage. In run r07 the
top had 105 shapes a rail: a 1.6 um stub at each edge for each of the 35 straps, and a
third shape that spanned the whole strap. The third comes from the grid generator's strap pin, and
the trimming of the pins to the edges kept it because it touched both edges. Every
met5 strap was therefore ideal along its whole length in r07's analysis, and no
current flowed along the straps. From run r09 on the top has only the two stubs a
strap (70 shapes a rail). The partition's analysis holds its 15 met4 straps a rail ideal over their
length, which is close to the real case, because the top's met5 straps cross them
every 54.4 um.

Hand estimate
~~~~~~~~~~~~~

Each met5 strap of the top is fed at both ends, and the load is nearly symmetric about
the die's centre line, so no current crosses that line and each half acts as a strap
fed from one end. The drop at the centre line, 1,351 um from either edge, is

.. math::

   \Delta V = \frac{\rho}{w N} \sum_k I_k x_k

where the sum runs over the loads of one half, :math:`x_k` is a load's distance from
the nearer edge, :math:`\rho` is 0.0285 ohm/sq (met5), :math:`w` is 2.0 um and
:math:`N` is 35. The load is assumed to be shared evenly among the 35 straps, since the
macros and partitions span nearly the die's height and the met4 straps tie the met5
straps together. The met4 straps run north to south and carry no current across the
die. The met1 rails of the rows that run through would carry some, and leaving them out
may overstate the drop by up to about 15%.

.. list-table:: West half of the die (the east half mirrors it)
   :header-rows: 1

   * - load
     - current (mA)
     - distance from the edge (um)
     - I x (mA mm)
   * - banks 0, 1, 4 and 5, outer ring sides
     - 11.83
     - 46
     - 0.54
   * - banks 0, 1, 4 and 5, inner ring sides
     - 11.83
     - 717
     - 8.48
   * - partitions 0 and 2
     - 9.89
     - 995
     - 9.84
   * - top standard cells
     - 8.21
     - 865 (mean)
     - 7.10
   * - total
     - 41.75
     -
     - 25.96

This gives 0.0285 / (2.0 x 35) x 25.96 = 10.6 mV, or 0.59% of 1.8 V, on each rail.
With the macros at 6 mW the same model gives 9.0 mV (0.50%). At a macro the ring's own
drop adds to this. Bank 2's mid-height lies 21.1 um and 33.4 um from the nearest VDD
straps, and 2.96 mA on one met4 side of the ring (1.74 um, 0.027 ohm/um) drops 1.0 mV
before the met4 to met5 vias. At the banks' inner sides the strap drop is 8.5 mV, so
strap and ring together stay below the 10.6 mV at the centre line.

Inside a partition an even load is 4.94 mA over 408.1 x 816.2 um, or 14.8 nA/um2. A
VDD met1 rail (0.26 ohm/um) serves 5.44 um of rows and spans 27.14 um between VDD
straps, which gives 2 uV, and 8 uV on the 27.2 um strip at the west edge that is fed
from one side. The met1 to met4 via stacks (about 2.5 ohm) and the met4 between met5
crossings add about 5 uV each, so an even load drops less than 0.02 mV. The load is not
even, because the clock tree draws 6.07 mW of the partition's 8.90 mW in buffers of up
to 45 uA. Such a buffer between two straps sees about 1.5 ohm of rail and 1.3 ohm of
via stacks, or 0.13 mV. At the west edge a leaf buffer and its flops send 22 uA along
24 um of one rail to the first VDD strap, which gives about 0.14 mV.

Results
~~~~~~~

.. list-table:: Static IR drop per rail
   :header-rows: 1

   * - level
     - expected (hand)
     - measured
     - share
     - cause of the gap
   * - partition
     - 0.14 mV, 0.008% (below 0.02 mV for an even load)
     - 0.268 mV on VDD, 0.133 mV on VSS, 0.015% (run r31)
     - 1.0%
     - the tree's root buffer (below)
   * - top
     - 10.6 mV, 0.59%
     - 6.98 mV (0.388%) on VDD and on VSS (run r31)
     - 2.0%
     - the analysis joins each macro's supply pins at one node (below)
   * - both levels
     - 0.60%
     - 0.403% on VDD (run r31)
     - 3%
     - as for the top

The analyses below were made on run r19's final database, which measured 0.379% on VDD.
Run r19 finds its worst drop on ``wire8969`` on VDD and on ``clkbuf_1_1_0_core_clk_column`` on
VSS. Both lie in the channel between partitions 0 and 1, within 30 um of the die's centre line.
An analysis of r19's final database with r19's own scripts, solved outside the sign-off tool,
reproduces r19's voltages within 3 uV. It puts the drop on the met5 straps at the centre line
between 5.5 mV and 6.7 mV on VDD.

The analysis joins all the shapes of an instance's supply pin at one node through links of
1 mOhm. A bank's ring thus becomes a single node across its 671 um, and a partition's 15 strap
pins a single node across 380 um. Each bank then draws slightly more than its whole current at
the side of its ring next to the die edge, 46 um from it, and passes the excess on through its
inner side. The hand estimate puts half of a bank's current at that inner side, 717 um from the
edge. Each partition draws most of its current at its outer strap pins. Given the loads where
r19's analysis draws them, the hand formula yields 6.4 mV.

Analyses of r19's final database with these links cut put a bank's current half on each met4 side
of its ring and a partition's evenly over its strap pins. They give 10.79 mV on VDD and 10.96 mV
on VSS, against 10.9 mV from the hand estimate with r19's currents. On VDD the banks' links
account for 3.49 mV of the difference from run r19 and the partitions' links for 0.48 mV.
Cutting the met1 rails midway between their via stacks raises the drop in the same analyses by
0.76 mV, which is the share that the rails carry sideways. The met4 straps tie the met5 straps
together closely enough that the drop at the centre line stays within 10% of its mean.

The drop in silicon depends on how well a bank's own grid joins the sides of its ring, and the
abstract does not show this. In analyses of r19's final database where a resistor joins the two
met4 sides of each bank's ring, the VDD drop is 7.9 mV for 1 ohm, 9.2 mV for 5 ohm and 10.3 mV
with no join. A partition's pins are joined in silicon by the rails of its own rows. An analysis
of r19's final database that models these rails as 1.2 ohm between neighbouring pins for each met5
pitch gives 6.97 mV. All these figures meet the 2.0% share, and together with the partition's
figure the two levels stay within 3%.

Run r07 measured 0.084% at the top, because every met5 strap acted as a source over its whole
length. Run r08 measured 0.010% in the partition (0.18 mV on VDD at a leaf clock buffer), in line
with the hand figure. Run r16 measured 0.015% (0.267 mV on VDD at the root buffer of the register
tree, ``clkbuf_0_core_clk_regs``). The root buffer drives the whole tree and draws more than the
45 uA assumed for a buffer above, which would explain the larger figure. Its current was not read
from the analysis.

Risks and their answers
-----------------------

.. list-table::
   :header-rows: 1

   * - risk
     - answer
   * - half-cycle read path
     - capture flop next to ``dout1``, BIST compare a cycle later, nothing between
   * - 64 bits to each partition
     - a full cycle from the capture register to the partition input, mask pins on
       the edge that faces the macros
   * - road update fanout
     - 512 slots fed from a registered layer, hit and mask, one clock gate a slot,
       one-cycle update
   * - ghost compare, 28 pairs of 48 bits (66 at 12 candidates)
     - a cycle of its own, candidate registers duplicated where fanout needs it
   * - latency
     - 5 cycles against 6 for the update, 12 against 14 for the first road
   * - clock balance across levels
     - flat timing from the first routed run
