Falzarego-AM chip integration
=============================

Falzarego-AM (module ``falzarego_am``) is a hard block of 2,702.5 x 1,928.5 um in
sky130, built with the sky130_fd_sc_hd cells and eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Its core runs on ``core_clk`` at
12.0 ns (83.3 MHz), and its AHB-Lite slave on ``HCLK`` at 20.0 ns. It contains four
instances of the hardened partition ``road_match``. Its function, ports and registers
are given in the Falzarego-AM interface document, and its design in the Falzarego-AM
specification.

Status
------

The block is not signed off. The layout handed over is run r31, which lays out the RTL
with the bridge repair of 1c4572c (Falzarego-AM specification, Clocks and resets). Its
partition ended SIGNOFF PASS. Its top ended SIGNOFF FAIL with 25 checks passed:
routing, DRC, LVS, hold, port skew, slew and capacitance pass, and every port path
meets its budget. Setup inside the ghost filter, the antenna rule on two nets and the
clock-pin slew of one register are open (listed at the end of this document). The
sign-off's one failed check, ``electrical``, failed only on a pending entry that no
longer had a miss to cover, and that entry has been removed. The views, pin lists,
port table, clock means, IR drop, open items, flat timing and the project's other
checks below are r31's. Earlier runs lay out the RTL before 1c4572c, under which the
slave can answer OKAY to a transfer cut by ``core_rst_n`` after the reset has cleared
its register write, and no view of theirs is handed over.

.. list-table::
   :header-rows: 1

   * - level
     - signed-off run
     - commit
     - result
   * - ``road_match``
     - r31, to GDS and through sign-off
     - b96a767
     - SIGNOFF PASS
   * - ``falzarego_am``
     - r31, to GDS and through sign-off, on r31's partition views
     - b7dacd3 (second ECO stage)
     - SIGNOFF FAIL, 25 checks passed (routing, DRC and LVS clean), setup, antenna and
       clock-pin slew open

The views of r31 carry every open item listed at the end of this document.

Instantiation
-------------

The block takes no parameters. ``GHOST_CANDIDATES`` is fixed at 8 and the scan width
``SCAN_CHAINS`` at 47 in its netlist.

.. code-block:: verilog

   falzarego_am u_falzarego_am (
     .core_clk   (core_clk),
     .core_rst_n (core_rst_n),
     .cl_valid   (cl_valid),
     .cl_ready   (cl_ready),
     .cl_data    (cl_data),      // [23:0]
     .road_valid (road_valid),
     .road_ready (road_ready),
     .road_data  (road_data),    // [63:0]
     .HCLK       (HCLK),
     .HRESETn    (HRESETn),
     .HSEL       (HSEL),
     .HADDR      (HADDR),        // [15:0]
     .HTRANS     (HTRANS),       // [1:0]
     .HWRITE     (HWRITE),
     .HSIZE      (HSIZE),        // [2:0]
     .HBURST     (HBURST),       // [2:0]
     .HPROT      (HPROT),        // [3:0]
     .HWDATA     (HWDATA),       // [31:0]
     .HREADY     (HREADY),
     .HRDATA     (HRDATA),       // [31:0]
     .HREADYOUT  (HREADYOUT),
     .HRESP      (HRESP),
     .bist_start (bist_start),
     .bist_done  (bist_done),
     .bist_pass  (bist_pass),
     .scan_en    (scan_en),
     .test_mode  (test_mode),
     .scan_in    (scan_in),      // [46:0]
     .scan_out   (scan_out)      // [46:0]
   );

``make handoff`` writes the views below into ``build/handoff/falzarego_am/`` and
``build/handoff/road_match/``. By default they come from the final databases of both
levels (``build/falzarego_am/final`` and ``build/road_match/final``) and from the
partition views that the top was built against (``build/road_match/views``). The
variables ``HANDOFF_TOP``, ``HANDOFF_PARTITION`` and ``HANDOFF_PARTITION_VIEWS`` name
other folders, so that views can be written from saved databases. ``make
check-handoff`` checks every view against the final DEF files and the netlists, and
``make check-handoff-bad`` checks that broken copies of the views fail. The views of
run r31 are written with the three folders set to r31's final databases of both levels
and to the partition views that r31's top was built against. On them ``make
check-handoff`` passed all 20 of its checks, among them the top's SPEF with 21,634
nets at each corner and its Liberty views at three corners, each written in a session
of its own, and each of the 9 broken copies of ``make check-handoff-bad`` failed as it
should. The SPEF holds ten nets fewer than the 21,644 signal nets of r31's routing
check. The ten are the unread inputs (``HBURST``, ``HPROT``, ``HTRANS[0]``,
``cl_data[21]`` and ``cl_data[22]``), whose nets end at their pins and have no wire.

.. list-table:: Views of ``falzarego_am``
   :header-rows: 1

   * - view
     - file
     - source
   * - abstract
     - ``falzarego_am.lef``
     - written from the top's final database with every occupied layer obstructed,
       each input pin then given an antenna gate area of 0.06 um2
   * - layout
     - ``falzarego_am.gds``
     - the top's final GDS, which holds the layout of every master that it places,
       the SRAM macros and ``road_match`` included
   * - netlist
     - ``falzarego_am.v`` and ``road_match.v``
     - the final netlists of both levels, since the top's netlist instantiates
       ``road_match``
   * - timing model
     - ``falzarego_am_<corner>.lib``
     - written from the top's final database with its extracted parasitics and the
       ``func`` constraints, with the ports undriven
   * - parasitics
     - ``falzarego_am_<corner>.spef``
     - extracted by OpenRCX with the PDK's rules for each corner
   * - constraints
     - ``falzarego_am_func.sdc``, ``falzarego_am_shift.sdc``,
       ``falzarego_am_bist.sdc``
     - the block's SDC of each mode, written out with its port delays resolved on the
       extracted wires

The constraints for the chip are the hand-off SDC files. Those in the repository's
``constraints/`` folder compute the port delays from the clock tree with a script of
the sign-off installation and cannot be read without it.

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``. The same set
is written for ``road_match`` (modes ``func`` and ``shift``) for flat analysis. Its
abstract and Liberty views are copies of those the top was built against, and its
other views come from its own final database. The SRAM macro's views are not part of
the hand-off. They come from the kit, and its only timing view is the typical one
(``TT_1p8V_25C``). The block was built on two edited copies of them, made by the
Makefile. The Liberty copy has no 0.04 ns limit on input transition, so the
constraints' 1.5 ns applies at the macro's pins, and the LEF copy gives each input pin
an antenna gate area of 0.06 um2. Chip integration must make the same two edits, or
its timing and antenna checks at the macro pins will differ from the block's.

Pins
----

.. list-table:: Pin edges in run r31's layout
   :header-rows: 1

   * - edge
     - pins
     - layer
     - position (um)
   * - west
     - ``cl_valid``, ``cl_ready``, ``cl_data``
     - met3
     - y = 1,246.8 to 1,263.8, beside bank 1
   * - east
     - ``road_valid``, ``road_ready``, ``road_data``
     - met3
     - y = 664.7 to 1,237.3, beside banks 6 and 3 and the gap between them
   * - north
     - ``HCLK``, ``HRESETn`` and the AHB-Lite signals
     - met2
     - x = 1,262.9 to 1,510.9, over the centre column
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``, ``bist_start``, ``bist_done``, ``bist_pass``
     - met2
     - x = 1,191.6 to 1,510.9, over the centre column
   * - west and east
     - ``VDD``, ``VSS``
     - met5
     - the ends of the met5 straps, every 54.4 um for each rail

The position of every test pin is listed in the MBIST and scan pin lists document
(Block pins), and that of every pin in the hand-off abstract (``falzarego_am.lef``).
Signal pin positions follow the layout and are not final until the block is signed
off.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 1.8 V (1.60 V at the slow corner
and 1.95 V at the fast one). The macros' ``vccd1`` and ``vssd1`` and the partitions'
supplies are joined to it inside the block, and no other supply pin exists.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - shape
     - use
   * - met1
     - rails along the rows
     - standard cells
   * - met4
     - straps 1.6 um wide at a pitch of 27.14 um, north to south
     - the top's cells and each partition's own grid (15 strap pins a rail)
   * - met5
     - straps 2.0 um wide, one ``VDD`` and one ``VSS`` every 54.4 um, west to east
       over the whole die, 35 a rail
     - joins the met4 straps, the partitions' met4 straps and the banks' rings where
       it crosses them, and carries the supply pins

The supply pins are the ends of the met5 straps at the west and east edges, each a
met5 rectangle 2.0 um wide and 1.6 um long from the die edge, 35 a rail on each edge
(70 shapes a rail), with the y of each in the abstract. The chip must connect both
rails at every strap end on
both edges, because each strap is fed from both ends in the block's analysis. The
abstract obstructs every layer that the block uses, met1 to met5 included, so chip
wiring and straps cannot cross the block.

The static IR drop may not exceed 3% per rail at 1.8 V with all eight macros in
MBIST at once, at 6 mW each. The partitions take 1.0% and the top 2.0%, since the
drops of the two levels add. The figures are measured from the block's own supply
pins, which the analysis holds at the supply voltage, so the chip's drop up to those
pins comes on top of them.

.. list-table:: Static IR drop per rail
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - ``road_match``
     - 1.0%
     - 0.015% on ``VDD`` (0.268 mV), 0.007% on ``VSS`` (0.133 mV)
     - r31
   * - ``falzarego_am``
     - 2.0%
     - 0.388% on ``VDD`` (6.98 mV), 0.388% on ``VSS`` (6.98 mV), with the supplies
       at the 70 pin shapes of each rail
     - r31
   * - both levels (``make ir-share``)
     - 3%
     - 0.403% on ``VDD``, 0.395% on ``VSS``
     - r31
   * - ``falzarego_am``, by hand
     - 2.0%
     - 0.59% (10.6 mV), or 0.50% (9.0 mV) with the macros at 6 mW
     - r07's currents
   * - both levels, by hand
     - 3%
     - 0.60%
     - r07's currents

The measured drop at the top lies below the hand estimate of 0.59% because the
analysis joins all the supply pin shapes of each bank and partition at one node, so
that a bank draws its current at its ring side next to the die edge. With those joins
cut, an analysis of run r19's final database (0.379% as measured) gives 10.79 mV
(0.60%) on ``VDD``, and with each bank's ring sides joined by 1 to 5 ohm, 7.9 to
9.2 mV. The chip should plan for up to 0.6% at the top, which still meets the share
(Falzarego-AM specification, Power). Run r31's sign-off gives 161.2 mW for the block
in MBIST. The
hand estimates use run r07's currents (150.3 mW in all, 83.5 mA a rail), in which the
macros drew 10.64 mW each in their view against the 6 mW of the requirement.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``bist``
     - ``shift``
     - drives
   * - ``core_clk``
     - 12.0 ns
     - 12.0 ns
     - 40.0 ns
     - the core, both clocks of every macro and the partitions
   * - ``HCLK``
     - 20.0 ns
     - 20.0 ns
     - 40.0 ns
     - the AHB-Lite slave and its half of the bridge

The two clocks are asynchronous in every mode, and in shift they come from separate
tester channels. The block is timed with 0.36 ns of setup and 0.05 ns of hold
uncertainty on both. Every port budget counts from the mean arrival of its clock at
the block's registers, not from the clock pin. In run r31's sign-off that mean was
4.591 ns, 2.554 ns and 1.685 ns for ``core_clk`` at ``ss_100C_1v60``,
``tt_025C_1v80`` and ``ff_n40C_1v95``, and 1.126 ns, 0.631 ns and 0.423 ns for
``HCLK``. The constraints take it from the register clock pin nearest the mean, which
at ``ss_100C_1v60`` was ``u_survivor_queue.storage[879]_reg/CLK`` for ``core_clk`` and
``HRDATA[23]_reg/CLK`` for ``HCLK``. The timing model includes this
delay.

``core_rst_n`` and ``HRESETn`` are active low. Each is asserted asynchronously and
released through a two-stage synchroniser in the domain that it clears (``core_clk``
and ``HCLK``). The slave sees the release of ``core_rst_n`` through a synchroniser of
its own up to three ``HCLK`` cycles later, and the core takes ``HRESETn`` through one
in the ``core_clk`` domain. Each must be held low for at least
100 ns, which covers three cycles of both clocks (Falzarego-AM interface, Resets). The reset pins have no clock, and their paths are bounded at
12.0 ns with no hold check, so the chip can drive them from any domain. A transfer
whose response begins at an ``HCLK`` edge less than 10 ns after ``core_rst_n`` falls
may still end OKAY, and one whose address phase was sampled less than one and a half
``HCLK`` cycles before ``HRESETn`` falls has no effect (Falzarego-AM interface,
Registers and Resets).

After ``core_rst_n`` rises, ``bist_start`` must be sampled low at an edge after the two
edges of the release before a start is taken, so a pin held high through the reset
starts nothing. After ``HRESETn`` rises,
the master may start its first transfer at the third rising edge of ``HCLK``. With
``test_mode`` high both resets are held inactive.

Test modes
----------

The test pins select one of four modes (MBIST and scan pin lists, Test modes).

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_start``
     - ``scan_in``
     - resets
     - clocks (ns)
   * - functional
     - 0
     - 0
     - low
     - 0
     - released
     - ``core_clk`` 12.0, ``HCLK`` 20.0
   * - MBIST
     - 0
     - 0
     - low, then high to start
     - 0
     - ``core_rst_n`` high for the whole run, ``HRESETn`` either
     - ``core_clk`` 12.0, ``HCLK`` 20.0
   * - scan shift
     - 1
     - 1
     - any
     - pattern
     - no effect
     - both 40.0
   * - scan capture
     - 1
     - 0
     - any
     - any
     - no effect
     - no mode of their own in sign-off (see below)

For scan, ``test_mode`` is held high, which holds every asynchronous reset
inactive. ``scan_en`` high then opens every clock gate and selects every flop's scan
input. With ``scan_en`` low and ``test_mode`` still high, the clock gates follow their
functional enables, so the enables are tested in capture. Sign-off has no capture
mode. ``test_mode`` reaches only the reset synchronisers, so with it high the resets
are constant, and every other capture path is a ``func`` path, which sign-off times
with ``test_mode`` low. A capture edge at the ``func`` periods or slower is therefore
covered. The block has 47 chains,
``scan_in[k]`` to ``scan_out[k]``, none of which inverts. Chains 0 to 45 are clocked by
``core_clk`` (chains 0 to 39 run through the partitions), and chain 46 by ``HCLK``. The
longest holds 458 flops, so a full load takes 458 shift cycles (MBIST and scan pin
lists, Scan chains, from the final files of run r31).

MBIST runs with ``test_mode`` and ``scan_en`` low and the clocks at their functional
periods. ``HRESETn`` may stay high, and the host may read the registers while MBIST
runs, but its bank accesses get ERROR. It starts at an edge at which ``bist_start``
is sampled high after being sampled low, or by a write of 1 to ``CTRL.BIST_START``,
unless MBIST is already starting or running (Falzarego-AM interface, MBIST). A start
clears ``CTRL.ENABLE`` and runs the disable sequence first (Falzarego-AM interface,
Disable). ``bist_done`` is low from the start to the last compare, then high until the
next start or a core reset.
``bist_pass`` is valid while ``bist_done`` is high, and ``STATUS.BIST_MACRO_PASS``
gives the result of each bank. The run must end within 12,000 ``core_clk`` edges,
and run r31's sign-off bench measured 10,257 with eight of eight banks passing (also
in r31's MBIST result check). The banks
hold test data afterwards, so the host must reload them before it sets ``ENABLE``
again (Falzarego-AM interface, MBIST).

Port budgets
------------

Each budget is the delay outside the block, counted from the mean arrival of the
port's clock at the block's registers, and leaves the rest of the period to the
block. The cluster input's 5.4 ns is stated in the Falzarego-AM specification (Event
boundaries and backpressure), and the others are those of the block's constraints and
locked limits. Every input is driven by a ``sky130_fd_sc_hd__buf_2`` and every output
loaded with 0.020 pF. No timed path runs from an input straight to an output. Each
measured figure is the worst over the three corners in ``func`` in run r31's
sign-off (``bist`` gives the same), and the scan figures include the paths to and
from the partitions' chains.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - delay, max / min (ns)
     - slack, setup / hold (ns), r31
   * - ``cl_valid``, ``cl_data``
     - west
     - ``core_clk``
     - input 5.4 / 0.5
     - +1.593 (ss) / +2.193 (ss)
   * - ``cl_ready``
     - west
     - ``core_clk``
     - output 5.4 / 0.0
     - +3.197 (ss) / +0.838 (ff)
   * - ``road_ready``
     - east
     - ``core_clk``
     - input 6.0 / 0.5
     - +0.392 (ss, to ``road_data[26]_reg``) / not reported
   * - ``road_valid``, ``road_data``
     - east
     - ``core_clk``
     - output 6.0 / 0.0
     - +0.230 (ss) / +0.269 (ff)
   * - AHB-Lite inputs
     - north
     - ``HCLK``
     - input 8.0 / 0.5 of 20.0
     - +9.296 (ss) / +0.659 (tt)
   * - ``HRDATA``, ``HREADYOUT``, ``HRESP``
     - north
     - ``HCLK``
     - output 8.0 / 0.0 of 20.0
     - +9.819 (ss) / +0.293 (ff)
   * - ``bist_start``
     - south
     - ``core_clk``
     - input 6.0 / 0.5
     - +0.595 (ss) / +1.051 (ff)
   * - ``bist_done``, ``bist_pass``
     - south
     - ``core_clk``
     - output 6.0 / 0.0
     - +2.199 (ss) / +0.844 (ff)
   * - ``scan_in[45:0]``, ``scan_out[45:0]`` in ``func`` and ``bist``
     - south
     - ``core_clk``
     - 4.0 / 0.5 in, 4.0 / 0.0 out
     - in +2.597 (ss) / +0.483 (ff), out +2.392 (ss) / +0.390 (ff)
   * - ``scan_in[46]``, ``scan_out[46]`` in ``func`` and ``bist``
     - south
     - ``HCLK``
     - 4.0 / 0.5 in, 4.0 / 0.0 out
     - included in the row above
   * - ``scan_in``, ``scan_out`` in ``shift``
     - south
     - own chain's clock at 40.0
     - 10.0 / 0.5 in, 10.0 / 0.0 out
     - in +24.597 (ss) / +0.483 (ff), out +24.392 (ss) / +0.390 (ff)

In ``shift`` the functional ports keep their functional budgets against the 40.0 ns
clocks. Every port path meets its budget in run r31, so the chip can use the budgets
as given. The narrowest margins are on the road stream, +0.230 ns on ``road_data[4]``
and +0.392 ns from ``road_ready``, both at the slow corner. A hold figure is missing
where no port path is the worst at its endpoint in the reports. The budgets at the partitions' pins, derived from the floorplan, are
given in the Road-match partition document (Port budgets).

Estimates
---------

The SRAM macro has only a typical timing view, which the block uses at every corner
with a derate of 10% either way. Every path that starts or ends at a macro pin is
therefore an estimate. These are the port-1 read word, which leaves the macro after
the falling edge and is captured at the next rising edge, the port-0 read, and the
address, data and control paths into the macros, so the top's setup and hold on
those paths and the flat timing of both levels on them (run r31) are estimates. The macro's view also sets a 0.04 ns limit on its
input transition that no standard cell meets, so the constraints' 1.5 ns limit is
applied at its pins instead. The block's power and IR drop are estimates as well,
since a macro's power is only what its view and the 6 mW of the requirement state.
In run r31's sign-off no macro pin's worst path starts at a port and no port's worst
path starts or ends at a macro, so the port budgets above do not rest on the macro's view.

Open items
----------

Every check that still fails is listed below with its latest figure.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
     - meaning for the chip
   * - bench run time
     - 109 s at the top in run r31's sign-off, with the other checks running beside
       it, against the 40 s meant for all bench runs
     - r31
     - None for the silicon. Only the project's regression is slow.
   * - flat timing
     - setup -0.168 ns (TNS -0.983 ns) at ``ss_100C_1v60`` in ``func`` and ``bist``,
       the top's own paths into the ghost filter. Paths that cross a partition's edge
       pass (setup +0.880 ns, hold +0.085 ns), and so do the bridge's reset paths
       (``HRESETn`` +7.397 ns and ``core_rst_n`` +2.352 ns at ``ss_100C_1v60``). Hold
       passes (+0.057 ns at ff), and every mode at ``ff_n40C_1v95`` passes.
     - r31
     - As laid out in run r31, ten paths inside the block miss 83.3 MHz at the slow
       corner, by up to 0.168 ns.
   * - top antennas
     - 2 nets on met3, ``net7744`` into ``u_road_match_3/lookup_mask[38]`` (side-area
       ratio 13,040 against 10,607) and ``net12034`` into
       ``u_road_match_1/scan_in[1]`` (7,286 against 4,008)
     - r31
     - The layout breaks the antenna rules on these nets.
   * - top setup
     - setup -0.168 ns on 10 of 6,569 endpoints (TNS -0.983 ns) at ``ss_100C_1v60``
       in ``func`` and ``bist``, from ``survivor_words[83]_reg`` to
       ``u_ghost_filter.dropped_by_pair[8]_reg``; hold passes at every corner (worst
       +0.053 ns at ``tt_025C_1v80``)
     - r31
     - The block misses 83.3 MHz at the slow corner on ten paths inside the ghost
       filter. No port path misses its budget.
   * - top clocks
     - clock-pin slew 151.38 ps at ``tt_025C_1v80`` in every mode on 1 of 2,835
       clock pins, ``u_pattern_store.host_address[6]_reg/CLK``, against 150 ps; port
       skew passes (0.313 ns at ``ss_100C_1v60`` against 0.5 ns)
     - r31
     - One ``core_clk`` register of the host's bank address gets a clock edge 1.4 ps
       slower than the limit. Its timing counts the slow edge, and its paths pass.
