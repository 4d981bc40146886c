r29: scan entry, repair margins and driver upsizing, from a clean clone
=======================================================================

Run r28's sign-off left four checks open at the top (run r28's record): port skew on
one register (0.647 ns), setup in the ghost filter (-0.059 ns), 178 slew pins and 5
antenna nets, after 331 slew pins and 41 antenna nets on its first ECO stage.
r29 builds both levels with ``make -k signoff`` from a clean clone with an empty build
folder. It was started at 74d4d2b, and the commits up to c9edbc5 were pulled into the
clone before any stage that they touch had run. The flow of
r29 changes three things at the top:

* Each scan chain enters at the first flop of its walk that no clock gate drives
  (stitch stage). Chain 41 entered at ``u_pattern_store.host_words[255]_reg``, behind
  bank 7's port-0 gate south of the bank, which the gate tree's leaf in the read gap
  east of partition 3 reached over about 900 um of wire and two of the clock net
  repair's buffers. ``scan_in[41]`` made it a port register, clocked 0.647 ns after
  the port registers' mean at ss (r28's sign-off), and
  the hold miss of run r24 at ``scan_in[41]`` was on the same register.
* The repairs before detailed routing keep a 50% margin on slew and load and buffer
  every wire longer than 600 um. Repair buffers by straight trees, and r28's routed
  nets ran 1.5 to 4 times their span round the blocks.
* Each ECO stage gives the driver of every net still over the slew or load limit after
  repair the strongest cell of its kind, up to three times. Clock nets and partition
  pins keep their drivers.

Trials
------

The trials ran on r28's placement, in a scratch copy of the flow with 4 threads, from
the placement stage (the margins) or the stitch stage (the scan entry) to global
route. Parasitics are those of global route, read at ss by a scratch script that reads the flow's SDC
again after them; its port registers are those that an input other than
``scan_en`` and ``test_mode`` reaches, or that reach an output (133).

.. list-table::
   :header-rows: 1

   * - figure
     - r28's own global route
     - scan entry
     - and margin 50%
     - and wires to 600 um (r29)
   * - port registers at ss
     - 4.434 to 5.368 ns, mean 4.732, 1 over 0.5 ns (``host_words[255]_reg``)
     - 4.354 to 4.841 ns, mean 4.693, none over
     - 4.288 to 4.694 ns, mean 4.577, none over
     - 4.783 to 5.260 ns, mean 5.110, none over
   * - clock pins over 150 ps at tt
     - none (129 ps)
     - none (129 ps)
     - none (129 ps)
     - none (129 ps)
   * - setup at ss (WNS, TNS)
     - -0.29, -0.82 ns
     - -0.14, -0.20 ns
     - -0.16, -0.54 ns
     - -0.30, -1.39 ns
   * - slew and load misses at ss
     - not measured
     - 562, 19
     - 197, 4
     - 5, 0
   * - antenna diodes after global route, nets left over
     - not read
     - 9,602, 193
     - 8,555, 170
     - 4,749, 85
   * - top cells
     - not read
     - 35,870
     - 36,306
     - 38,082

With the wire length the clock tree's heads arrive about 0.5 ns later (5.10 to 5.24 ns
at ss at the tree stage, against 4.77 to 4.84 ns), balanced by more delay buffers. The
cause was not traced. The worst setup path at global route moves from the ghost filter
to ``u_survivor_queue.read_pointer[0]_reg``. Global routing left 3 edges one track over
capacity (r28: one).

The long nets were read from r28's first ECO stage (its final database and sign-off's
slew report at ss) by a scratch script that sums each routed net's wire and compares
it with its pins' span. Of the 331 pins over the limit, 204 are antenna diodes. Among
the 174 nets:

::

    net                 pins  wire (um)  span (um)  ratio  diodes  driver
    cand_hits[356]        24      2,923        669   4.37      22  u_road_match_3
    net9083               12      3,506        859   4.08      11  wire9083 (buf_16)
    net8639               12      1,969        745   2.64      11  place8639 (clkbuf_8)
    net7717                2      1,165        485   2.40       0  place7717 (buf_4)
    net7713                1      1,558        901   1.73       0  place7713 (buf_4)

``net7713`` runs from ``place7713`` in the read gap between banks 3 and 6 to bank 7's
``din0[28]``, and ``net9083`` from partition 0's ``scan_out[0]`` round partitions 0
and 2 to a buffer beside partition 2. The same nets, with about the same
length (``net7713``: 1,562 um), were in the route stage's database, except
``net9083``, which the first ECO stage made.

The upsizing was tried on r28's first ECO stage with sign-off's parasitics at ss,
before legalisation and routing: 77 drivers upsized in three passes (71 in the first,
mostly ``buf_2`` to ``buf_6`` cells to ``buf_16`` and ``sdfxtp_2`` registers to
``sdfxtp_4``) took the
slew misses from 331 to 116 and the load misses from 3 to none. The rest lay on 9 nets
of 1,600 to 3,500 um: 3 driven by partition pins (``cand_hits[356]``,
``cand_hits[260]``, ``cand_valid[5]``), ``net9083`` from a ``buf_16`` that a repair put
at partition 0's ``scan_out[0]`` pin, whose net then took the old net's guides round
partitions 0 and 2 (3,506 um for 859 um), and 5 more whose drivers were then at their
strongest cell.

A tree stage that grouped the gate tree's gates like the side tree's registers, with
the repair's buffers below its leaves taken out, was tried first: at global route it
left ``host_words[255]_reg`` 0.53 ns after the mean, raised the mean from 4.73 to
5.17 ns and setup from -0.29 to -0.68 ns, and was taken out again (91b822c).

Run
---

Started 2026-12-26 at 74d4d2b. The commits to c9edbc5, which change only the ECO
script and the top's settings, were pulled while the partition was in global and
detailed routing. Once the partition's final stage had ended, the run was split in
two so that the partition's sign-off and the top's stages ran side by side (``make -k
build/signoff/road_match.status build/scan/road_match/shift.log`` and ``make -k
build/falzarego_am/eco2/falzarego_am.odb``). Sign-off and the project's own checks of
the top follow with ``make -k signoff``.

The partition ends SIGNOFF PASS again, as in run r27: setup +0.178 ns, hold +0.087 ns,
clock-pin slew 117 ps, port skew 0.184 ns and IR drop 0.015%, with 27 checks passed,
and its chains trace and shift. Its route stage took 4,425 s and its ECO 3,210 s at 6
threads, with three ECO rounds (setup -0.067, -0.533 and +0.178 ns on their
extractions).

::

    SIGNOFF PASS road_match: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

The top's stages to global route took 15 minutes at 12 threads. At 12 threads the
placement differs from the trials' at 4, and the clock tree came out worse for the
port registers. The same scratch script on the run's global route (its parasitics at
ss) reads:

.. list-table::
   :header-rows: 1

   * - figure
     - trial at 4 threads
     - r29 at 12 threads
   * - port registers at ss
     - 4.783 to 5.260 ns, mean 5.110, none over
     - 5.406 to 6.472 ns, mean 5.783, 10 over (``road_data`` registers)
   * - clock pins over 150 ps at tt
     - none (129 ps)
     - none (130 ps)
   * - slew and load misses at ss
     - 5, 0
     - 149, 6
   * - antenna diodes after global route, nets left over
     - 4,749, 85
     - 4,708, 82

The late ``road_data`` registers lie in the east stack gap between banks 6 and 7
(about y = 490 um). Their groups hang on the side tree's leaf
``clkbuf_4_11__f_core_clk_sides``, which stands in the centre column at (1,384, 615)
um, pushed off partition 3, and drives its groups 1,000 to 1,200 um away. Four
changes of the tree stage were tried on the run's own stitch database at 12 threads,
which repeats the run's tree stage exactly (same heads and partition arrivals):

* cloning each side leaf whose groups lie more than 300 um apart, one copy at the
  middle of each cluster: the clock net repair then put two buffers on the long wire
  to the east clone, and the port registers lay within 4.331 to 5.716 ns (mean 4.800),
  7 over;
* ``-distance_between_buffers 300`` for the tree builder: 4.854 to 6.412 ns (mean
  5.528), 47 over, 20 clock pins over 150 ps at tt and 248 slew misses;
* the same clones with the repair's buffers on the wires to them taken out: the road
  output registers then lay up to 7.54 ns (mean 5.605), 74 over, since each clone
  hung on an unbuffered wire of up to 1,000 um;
* the side registers split into regions of at most 400 um, each on a root of its own:
  33 regions, and the head balancing ran out of its 12 steps with the regions'
  means at 3.41 to 5.19 ns against the column's 6.01 ns (stopped at the tree stage).

None was kept, and the run goes on with its own tree. Its port skew is expected to
fail. The side tree needs branches that reach the stack gaps with equal buffering,
which the next change of the tree stage must give.

The top's detailed route converged (no marker after pass 28), and its antenna repair
found 246 nets (r28: 277) and added 864 diodes (r28: 1,639). The reroute converged
at pass 21, and 52 nets were left over the rule (r28: 86). The stage took 5,132 s.
The picture of the routed top is ``falzarego_am_route_r29.png`` (route stage, made by
the flow's image script from the stage's database, scaled down).

The first ECO stage then stopped in its setup repair, at the first pin swap of its
first iteration, where setup repair read -1.013 ns on 333 endpoints:

::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# odb::dbITerm::disconnect() in /usr/local/bin/openroad.bin
     4# rsz::SwapPinsMove::swapPins(sta::Instance*, sta::LibertyPort*, sta::LibertyPort*) in /usr/local/bin/openroad.bin

The ECO stages now take their setup repair's arguments from a setting, and the top's
setup repair swaps no pins (7ffe787). That commit was pulled into the clone, whose
partition ECO, final stage, views and sign-off, and whose top stages up to detailed
routing, were then dated again in build order, since the commit changes only the ECO
script's setup repair, for which the partition's setting is empty, and the top's ECO
settings. ``make -k signoff`` then resumed with the top's first ECO stage. The clone
therefore is no longer a clean build of a single commit.

On its extraction the first ECO stage read setup -2.965 ns, hold -0.039 ns, 185 slew
and 8 capacitance misses, against r28's -1.065 ns, +0.028 ns, 1,906 and 103 at the
same point, so the slew misses fell to a tenth. The setup figure was read again in a
scratch session from the stage's extraction at ss, with the constraints read after
the parasitics: -2.96 ns at ``u_ghost_filter.dropped_by_pair[7]_reg``, on a path that
starts at ``survivor_words[491]_reg``, whose output drives 0.56 pF with 4.29 ns of
slew (2.99 ns of the path's delay, and 3.10 ns more in the ``buf_4`` after it). That
load is one of the stage's capacitance misses, which its repair takes before setup,
so the figure says little of setup after repair. Its slew repair resized 12 cells, and setup repair, now without
pin swaps, stopped again in its first iteration, in a buffering move:

::

     2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*) in /usr/local/bin/openroad.bin
     6# rsz::BufferMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

A scratch copy of the stage on the run's route database, with buffering moves left
out as well (``-skip_buffering``), stopped at the same point in a buffer removal move,
again in ``makeBufferedNetGroute`` and ``getPinGridPositions``. Both stops come from
the global router's state for a net that setup repair looks at, not from one kind of
move, so the pin-swap setting was taken out again. r28's ECO stages had inserted
buffers and swapped pins in their setup repair without a stop, so the cause lies in
what differs between the two databases, which was not found. The run stands there,
with no ECO database.

The stop's cause
----------------

The stop was traced in scratch copies of the ECO stage on the run's route database, at
12 threads, where it repeats at the same point within a minute of setup repair's
start. Setup repair's moves build the nets that they change from the global router's
routes, and the router had none:

* On a database whose nets all have wires, the global router routes no net: a scratch
  ``global_route`` on the route database reported 0 nets routed, and 20,941 once the
  wires of a copy were taken out.
* With the router's state never loaded, the first move stops OpenROAD (signal 11): a
  pin swap in ``GlobalRouter::addDirtyNet``, or a buffering or buffer-removal move in
  ``getPinGridPositions``. Taking every guide out of the database, or the parasitics
  source set to placement, did not change that.
* Loaded from the database's guides (``grt::have_routes``), the routes of ``net8001``
  reach 11 of its 12 loads, and repair stops with RSZ-0074.
* With the router started incrementally, repair found no route for a net it looked at
  (RSZ-0075, ``place6727/X``) and then stopped (signal 11, in a recursion).

Why r28's ECO stages, with the same script and program, did not stop was not
established. Their slew repair had inserted 79 buffers before setup repair began,
and r29's inserted none, so its first move may have been the first request to the
router. That was not tested.

The ECO stages that keep the route stage's guides (the top's) now route a copy of the
database without its wires globally, in a session of their own (``routes.tcl``), and
read those routes into the router before repair (5594828). In a scratch check on the
route database, setup repair then ran to its end. The guides in the database stay
those of the route stage. The same commit makes the upsizing pass name one corner's
cell: on r28's route database it stopped with STA-0116, since each cell is in all
three corners' libraries.

The scratch reads also found ``place8153``, a ``buf_2`` from placement's repair on
``survivor_words[304]``, that drives nothing. At placement it drove
``survivor_words[304]_reg/SCD``, which the stitch stage connected to its chain. Taking it out did not change the stop. It
stays in this run's layout, and the stitch stage now removes such buffers (3cbacef;
on this run's stitch database it finds ``place8153`` alone).

ECO stages after the fix
------------------------

The first ECO stage was run in a scratch copy of the flow at 5594828 on the clone's
route database (12 threads, 3,039 s), and its folder was then copied into the clone,
whose stages up to it were dated again with ``make -t``. Setup repair read -1.013 ns on
333 endpoints after slew repair and ended at +0.115 ns on its estimates; hold repair
added 20 buffers and the upsizing pass upsized 3 drivers. 35 cells were added and 850
nets routed again. On the stage's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - r29, first ECO stage
     - r28, first ECO stage
   * - setup at ss
     - -0.947 ns (TNS -10.0 ns), from ``survivor_words[491]_reg``, whose output
       drives 0.53 pF
     - -0.266 ns
   * - hold
     - +0.055 ns at ff, -0.005 ns at ss
     - met
   * - slew and load violation lines at ss
     - 94 and 2
     - 331 slew pins (sign-off's count)
   * - antenna nets
     - 8
     - 41

The register ``survivor_words[491]_reg`` is already the strongest of its kind, and
slew repair, which buffers by straight trees, left its routed net as it was.

Port registers behind the side tree's far leaves
------------------------------------------------

A scratch script read each port register's clock arrival (the mean of early and late
at ss, as sign-off's SDC procedures give it) on the route stage's extraction: 4.960 to
6.284 ns against a mean of 5.484 ns, 29 of 133 over 0.5 ns. 28 of them are
``road_data`` registers in the east stack gap, on the side tree's leaves
``clkbuf_4_10__f`` and ``clkbuf_4_11__f`` (6.07 to 6.28 ns), and one is early
(``cfg_offset[7]_reg``, 4.960 ns). Nearly every side-tree buffer stands in or beside
the centre column, and these two leaves drive 11 and 12 group buffers 1,000 to 1,300
um away.
Traced on ``road_data[19]_reg``, the leaf ``clkbuf_16`` takes 0.97 ns, the wire to the
group buffer 0.17 ns more, the group buffer's input slew is 1.08 ns, and the group
buffer takes 0.63 ns. A third leaf, ``clkbuf_4_9__f``, drives 12 port registers'
groups 500 um away, at 5.77 ns.

The ECO stages were given a split of such nets (be1e750 to f6a2da4, setting
``eco_split_port_offset``, 0.25 ns at the top). In the scratch reads on the route
stage's extraction:

* a ``clkbuf_16`` at the far loads' centroid, on the leaf's own net, made them later
  (39 over);
* the same buffer one level up the tree (on the leaf's input net), for the two east
  leaves: 12 over, at 5.77 ns on ``clkbuf_4_9__f``'s groups;
* one level up for all three leaves: none over, 4.960 to 5.626 ns against 5.213 ns.

Made by odb calls, the change left the parasitics inconsistent, and the second ECO
stage's slew repair stopped on it (EST-0104). The resizer now inserts the buffer, and
OpenSTA moves its input. Two of the three leaves then had no load left, and routing
stopped on their drivers (DRT-0222). Such a driver now moves to its loads' centroid
instead, and the changed nets lose their wires and are extracted again, so that they
take placement estimates. In the last scratch read, one leaf split and two drivers
moved left no port register over: 4.930 to 5.547 ns against a mean of 5.152 ns.

The clone pulled the commits to f6a2da4 (the top's split setting on), its stages up to
the first ECO stage were dated again, and ``make build/signoff/falzarego_am.status``
ran the second ECO stage, the final stage and sign-off (record r29b below). The second
ECO stage took 1,370 s. It routed ``survivor_words[491]`` again in a corridor (setup
-0.947 to -0.250 ns on the next extraction), split ``clkbuf_4_11__f``'s net (11 loads
to a new ``clkbuf_16`` on ``clknet_3_5_0_core_clk_sides``) and moved the drivers
``clkbuf_4_9__f`` and ``clkbuf_4_10__f`` to their loads. Setup repair ended at +0.108
ns on its estimates, hold repair added 3 buffers, 5 cells were added and 140 nets
routed again, and the two antenna rounds left 13, 2 and then 1 net.

Sign-off of r29b:

::

    SIGNOFF OPEN falzarego_am (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r29b (split on)
     - r28
   * - setup at ss
     - -0.050 ns on 8 endpoints (TNS -0.179 ns),
       ``u_ghost_filter.candidate_valid[0]_reg`` to
       ``u_survivor_queue.storage[866]_reg``
     - -0.059 ns on 2 endpoints
   * - hold
     - -0.128 ns at tt and -0.074 ns at ff (``lookup_words[204]_reg`` to
       ``road_data[62]_reg/SCD``), -0.071 ns at ss (``scan_in[41]`` to
       ``u_collar_7.port0_pending_reg/SCD``)
     - met, worst +0.034 ns at tt
   * - port skew at ss
     - 1.526 ns on 48 of 131 registers (``road_data[19]_reg`` at 6.823 ns against
       a mean of 5.297 ns); 0.831 ns on 36 at tt, 0.512 ns on 5 at ff
     - 0.647 ns on 1
   * - clock-pin slew at tt
     - 124.6 ps, none over
     - 124 ps, none over
   * - slew at ss
     - 90 pins (worst 3.139 ns at ``ANTENNA_3096/DIODE``), 62 at tt
     - 178 pins, 36 at tt
   * - capacitance at ss
     - 1 pin (``_13643_/Y``, 73.9 fF against 65.0 fF)
     - passes
   * - antenna
     - 1 net (``net10027`` on met4 at bank 7's ``din0[9]``, ratio 11,495 against
       11,320)
     - 5 nets
   * - IR drop
     - 0.383% on VDD, 0.387% on VSS
     - 0.377%

The split made port skew worse. Traced on the final database with sign-off's
parasitics at ss, ``clkbuf_3_5_0_core_clk_sides`` (a ``clkbuf_8`` in the centre
column), which now drives the two hops to the east stack gap, took 1.13 ns (4.375 to
5.510 ns), the far ends saw 1.35 ns of slew, and the new ``clkbuf_16`` took 0.98 ns:
``road_data[19]_reg`` was clocked at 7.16 ns (late arrival), against 6.60 ns on the
route stage's extraction. The scratch reads had estimated the changed nets from
placement, which counts neither the routed hops' length nor their slew. The hold
misses are on scan paths: into ``road_data[62]_reg``, whose clock the split made
later, and from ``scan_in[41]``, whose budget follows the port registers' mean. The
split was turned off for the top (5ae2979), and the second ECO stage was run again
without it (r29c).

r29c: the second ECO stage without the split
--------------------------------------------

The clone pulled the commits to 5ae2979, its stages up to the first ECO stage were
dated again, and the second ECO stage, the final stage and sign-off ran again
(1,409 s for the stage). It routed ``survivor_words[491]`` in a corridor as before;
setup repair ended at +0.107 ns on its estimates, hold repair added 1 buffer, 1 cell
was added in all and 105 nets were routed again. The stage's own extraction read setup -0.046 ns (TNS -0.128 ns) and hold
+0.057 ns at ff and +0.139 ns at ss.

::

    SIGNOFF OPEN falzarego_am (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r29c
     - r28
   * - setup at ss
     - -0.046 ns on 6 endpoints (TNS -0.128 ns),
       ``u_ghost_filter.candidate_valid[0]_reg`` to
       ``u_survivor_queue.storage[866]_reg``
     - -0.059 ns on 2 endpoints
   * - hold
     - met at every corner, worst +0.057 ns at ff
     - met, worst +0.034 ns at tt
   * - port skew
     - 0.959 ns on 28 of 131 registers at ss (``road_data[19]_reg`` at 6.248 ns
       against a mean of 5.290 ns), 0.537 ns on 10 at tt, passes at ff
     - 0.647 ns on 1 at ss
   * - clock-pin slew at tt
     - 124.5 ps, none over
     - 124 ps, none over
   * - slew
     - 90 pins at ss (worst 3.137 ns at ``ANTENNA_3096/DIODE``), 62 at tt
     - 178 at ss, 36 at tt
   * - capacitance at ss
     - 1 pin (``_13643_/Y``, 71.6 fF against 65.0 fF)
     - passes
   * - antenna
     - 1 net (``net10027`` on met4 at bank 7's ``din0[9]``, ratio 11,495 against
       11,320)
     - 5 nets

Routing, DRC, LVS, IR drop, power, the bench, mutants, coverage, gate-level
simulation and equivalence pass. Against r28, setup, slew and antennas are smaller and
hold still passes, but port skew fails on 28 registers, all ``road_data`` registers in
the east stack gap behind the side tree's far leaves, and one pin misses the load
limit.

r29d: the split with a driver for each hop
------------------------------------------

From r29b's trace, each hop got a ``clkbuf_16`` of its own beside the tap net's driver
(98c8017), and the second ECO stage, the final stage and sign-off ran again on the
first ECO stage's database. Sign-off was stopped after its timing, clock, electrical
and antenna checks had reported, since these decided the change; its layout checks
did not run. Port skew at ss was 1.421 ns on 40 of 131 port registers
(``road_data[0]_reg`` at 6.713 ns against a mean of 5.293 ns), 0.812 ns on 28 at tt
and 0.507 ns on 4 at ff. Hold failed again on the same scan path (-0.102 ns at tt,
-0.066 ns at ff), and setup read -0.050 ns on 6 endpoints. Slew (90 pins at ss), load
(1 pin) and antennas (1 net) were as in r29c.

Traced with sign-off's parasitics at ss, the level-3 buffer now took 0.44 ns (4.376 to
4.812 ns), but the hop's ``clkbuf_16`` took 0.67 ns, the routed hop 0.27 ns more (0.88
ns of slew at its end), the far ``clkbuf_16`` 0.84 ns for its 12 loads, and the group
buffer 0.40 ns: ``road_data[0]_reg`` at 7.05 ns (late arrival), against 6.60 ns before
any split. Each buffer added on the way costs more than the wire that it takes off,
since each drives a long routed net. The split was turned off again (b7b251d), and
later taken out of the flow (caec5f9). The side tree's reach into the stack gaps needs
branches built by the tree stage, with their buffers placed in the gaps, rather than
patches on the routed tree.

r29e: detoured nets routed again in corridors
---------------------------------------------

On r29c's final database with sign-off's parasitics at ss, 74 of the 90 pins over the
slew limit lay on six nets whose routed wire ran 5 to 9 times their pins' half
perimeter, with up to 22 antenna diodes each:

::

    net             wire (um)  span (um)  ratio  diodes  driver
    net10940            2,881        306   9.41       3  wire10940 (buf_16)
    net8668             3,774        464   8.13      22  wire8668 (clkbuf_16)
    cand_hits[364]      2,805        400   7.01      10  u_road_match_3
    net8679             3,659        528   6.94      22  wire8679 (clkbuf_16)
    net9497             2,590        381   6.80      22  wire9497 (buf_16)
    net9920             2,502        470   5.33       0  max_length9920 (buf_16)

``net8668`` runs from ``wire8668`` in the centre column to ``_18456_``, 452 um east
across partition 3, and its 22 diodes stand round that one load. The second ECO stage
now also routes again in corridors the nets over the slew limit whose routed wire runs
more than three times their span (e086c29, ``eco_corridor_slew_ratio``). With that
and the split off (b7b251d), the second ECO stage, the final stage and sign-off ran
again (1,425 s for the stage). It took the six nets and ``survivor_words[491]`` into
corridors, after which its extraction read 4 slew and 1 capacitance misses, and its two
antenna rounds left 9, then 1 net.

::

    SIGNOFF OPEN falzarego_am (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r29e
     - r29c
   * - setup at ss
     - -0.042 ns on 5 endpoints (TNS -0.103 ns), same path
     - -0.046 ns on 6 endpoints
   * - hold
     - met, worst +0.060 ns at ff
     - met, worst +0.057 ns at ff
   * - port skew at ss
     - 0.962 ns on 28 (``road_data[19]_reg`` at 6.220 ns, mean 5.258 ns); 0.538 ns
       on 10 at tt
     - 0.959 ns on 28; 0.537 ns on 10 at tt
   * - slew at ss
     - 4 pins: bank 0's ``clk0`` and ``clk1`` (1.742 and 1.736 ns), ``_13643_/Y``
       and ``place6727/A`` (1.52 ns); none at tt
     - 90 pins; 62 at tt
   * - capacitance at ss
     - 1 pin (``_13643_/Y``, 68.3 fF against 65.0 fF)
     - 1 pin (71.6 fF)
   * - antenna
     - 1 net (``net10027``, as before)
     - 1 net
   * - clock-pin slew at tt, IR drop
     - 124.6 ps, 0.387%
     - 124.5 ps, 0.387%

Routing, DRC, LVS, power, the bench, mutants, coverage, gate-level simulation and
equivalence pass. The picture of the final layout is ``falzarego_am_final_r29e.png``
(made by the flow's image script at the final stage, scaled down). Bank 0's clock pins
hang on a clock net, which the ECO stages' electrical repair and upsizing leave alone,
and ``_13643_`` is a ``nor4_4``, already the strongest of its kind.

The project's own checks ran on r29e's final netlists, with r29's partition (``make -k
check-scan check-reset check-targets`` in the clone). Scan trace and shift pass at both
levels (10 chains in the partition, 47 at the top, no bit in error), reset simulation
passes, the block targets, IR shares (0.399% on VDD, 0.394% on VSS in all) and the MBIST
result pass. Flat timing fails only by the top's own setup miss:

::

    mode   corner         setup_ns  setup_tns   hold_ns   hold_tns cross_setup  cross_hold  status
    func   ss_100C_1v60     -0.042     -0.103     0.372      0.000       0.113       0.670  negative slack
    func   ff_n40C_1v95      3.693      0.000     0.060      0.000       6.074       0.147  ok

The hand-off check was not run on r29.

r29f: the hand-built side tree on r29's placement (trial)
---------------------------------------------------------

A trial in a scratch clone, not a clean build. It takes r29's partition and the top's
stages up to stitching from r29's clone. The tree stage is that of 33152ef: at 8
threads its report matches the committed flow's. The global-route, route and ECO
stages follow at 8 threads, with the flow of bfff7bb and the ECO stages' buffering of
the strongest gates of 657280c (``eco_split_buffer_cell``). The tree builder still
takes the kit's ``clkbuf_4`` and ``clkbuf_8`` here, as before 657280c. The route stage
took 7,659 s.

On the route stage's extraction at ss (the first ECO stage's ``round_1``
parasitics), the port registers' clock arrivals are as follows. r29's figures are
from the same stage:

.. list-table::
   :header-rows: 1

   * - figure
     - r29f
     - r29
   * - port registers more than 0.5 ns from their mean
     - none: 4.502 to 5.304 ns, mean 4.897 ns
     - 29 of 133: mean 5.484 ns, latest 6.284 ns
   * - side registers (137)
     - 4.502 to 5.304 ns, mean 4.894 ns
     - not measured
   * - the column's registers (2,087)
     - 4.642 to 5.211 ns, mean 4.898 ns
     - not measured
   * - gated registers (528)
     - 3.753 to 5.923 ns, mean 4.995 ns
     - not measured
   * - setup, budgets read with the parasitics in
     - -0.672 ns
     - -0.947 ns
   * - pins over the slew and load limits
     - 161 and 5
     - 185 slew pins

The first ECO stage upsized 4 wire buffers. It also gave ``road_data[4]_reg``, an
``sdfxtp_4`` already the strongest of its kind and over the limit, a ``buf_16`` that
takes its loads.

The first ECO stage took 5,039 s and ended with these figures from its own extraction:

- setup -0.842 ns at ss (TNS -32.4 ns) on paths from input ports: the recovery
  check from ``test_mode`` into the collars' ``port0_pending`` registers, and
  ``road_ready`` into the ``road_data`` registers;
- hold met, worst +0.047 ns at ff;
- 77 pins over the slew limit, most of them antenna diodes on two ``survivor_words``
  nets (2.59 ns);
- 15 antenna nets and 2 shorts left (``net177`` against the grid on met5);
- port registers still all within 0.5 ns of their mean (4.499 to 5.308 ns, mean
  4.898 ns), read on the stage's final extraction as sign-off reads them.

The second ECO stage routes the slow wires of failing paths again in corridors, as
it did for r24's ``road_ready`` nets. Here it was still running when this record was
written. r29f has no sign-off figure.
