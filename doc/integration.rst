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

The block is not signed off. The partition is signed off. Its sign-off run r16 ended
SIGNOFF PASS, and run r27 passed again from a clean checkout (its layout differs slightly from
r16's, and the views that the top reads stay r16's). The top's best sign-off run is
r28, on r16's partition views, which ended SIGNOFF OPEN with 26 checks passed. Its
routing, DRC, LVS, hold and clock-pin slew pass, every port path meets its budget,
and setup inside the ghost filter, port skew on one scan register, slew and antennas
are open (listed at the end of this document). The port table, clock means, IR drop,
open items, flat timing and the project's other checks on the final netlists are
r28's, and so is the hand-off check. Each figure names its run. Run r29, which
changes the top's scan entry, repair margins and ECO stages, ended SIGNOFF OPEN with
25 checks passed (record r29e): setup -0.042 ns, hold met, 4 slew pins, 1 load pin
and 1 antenna net, but port skew of 0.962 ns on 28 road output registers, so its
views were not taken for hand-off.

.. list-table::
   :header-rows: 1

   * - level
     - signed-off run
     - commit
     - result
   * - ``road_match``
     - r16, to GDS and through sign-off
     - 685e79d
     - SIGNOFF PASS
   * - ``falzarego_am``
     - r28, to GDS and through sign-off, on r16's partition views
     - 0316f42 (second ECO stage)
     - SIGNOFF OPEN, 26 checks passed (routing, DRC and LVS clean)

Views written now would carry every open item listed at the end of this document.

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
``make check-handoff-bad`` checks that broken copies of the views fail. With the
partition's views written through the default paths from run r16 and the top's from
run r28's final database, ``make check-handoff`` passed all 20 of its checks, among
them the top's SPEF with 18,930 nets at each corner and its Liberty views at three
corners, each written in a session of its own. The SPEF holds ten nets fewer than the
18,940 signal nets of r28's routing check, as r19's did, and the ten have not been
identified.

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

.. list-table:: Pin edges in the placement of runs r19 to r28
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
     - x = 1,191.6 to 1,510.9, over the centre column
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
     - 0.015% on ``VDD`` (0.267 mV), 0.007% on ``VSS`` (0.133 mV)
     - r16
   * - ``falzarego_am``
     - 2.0%
     - 0.377% on ``VDD`` (6.78 mV), 0.377% on ``VSS`` (6.78 mV), with the supplies
       at the 70 pin shapes of each rail
     - r28
   * - both levels (``make ir-share``)
     - 3%
     - 0.392% on ``VDD``, 0.384% on ``VSS``
     - r28
   * - ``falzarego_am``, by hand
     - 2.0%
     - 0.59% (10.6 mV), or 0.50% (9.0 mV) with the macros at 6 mW
     - r07's currents
   * - both levels, by hand
     - 3%
     - 0.60%
     - r07's currents

Run r19 measures 0.379% at the top, below the hand estimate of 0.59%, because the
analysis joins all the supply pin shapes of each bank and partition at one node, so
that a bank draws its current at its ring side next to the die edge. With those joins
cut, an analysis of r19's final database gives 10.79 mV (0.60%) on ``VDD``, and with
each bank's ring sides joined by 1 to 5 ohm, 7.9 to 9.2 mV. The chip should plan for
up to 0.6% at the top, which still meets the share (Falzarego-AM specification,
Power). Older runs' figures
are in their run records. Run r28's sign-off gives 153.9 mW for the block in MBIST. The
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
the block's registers, not from the clock pin. In run r28's sign-off that mean was
5.044 ns, 2.776 ns and 1.806 ns for ``core_clk`` at ``ss_100C_1v60``,
``tt_025C_1v80`` and ``ff_n40C_1v95``, and 1.105 ns, 0.620 ns and 0.416 ns for
``HCLK``. The constraints take it from the register clock pin nearest the mean, which
at ``ss_100C_1v60`` was ``u_survivor_queue.storage[435]_reg/CLK`` for ``core_clk`` and
``u_pattern_store.bridge_address[6]_reg/CLK`` for ``HCLK``. The timing model includes this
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
longest holds 456 flops, so a full load takes 456 shift cycles (MBIST and scan pin
lists, Scan chains, from the final files of runs r16 and r28).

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
and the sign-off bench of 185bd5d measured 10,257 with eight of eight banks passing
(also in run r28's MBIST result check). The banks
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
measured figure is the worst over the three corners in ``func`` in run r28's
sign-off (``bist`` gives the same), and the scan figures include the paths to and
from the partitions' chains.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - delay, max / min (ns)
     - slack, setup / hold (ns), r28
   * - ``cl_valid``, ``cl_data``
     - west
     - ``core_clk``
     - input 5.4 / 0.5
     - +2.295 (ss) / not reported
   * - ``cl_ready``
     - west
     - ``core_clk``
     - output 5.4 / 0.0
     - +3.449 (ss) / +0.667 (ff)
   * - ``road_ready``
     - east
     - ``core_clk``
     - input 6.0 / 0.5
     - +0.728 (ss, to ``road_data[5]_reg``) / not reported
   * - ``road_valid``, ``road_data``
     - east
     - ``core_clk``
     - output 6.0 / 0.0
     - +2.030 (ss) / +0.408 (ff)
   * - AHB-Lite inputs
     - north
     - ``HCLK``
     - input 8.0 / 0.5 of 20.0
     - +8.861 (ss) / +0.655 (tt)
   * - ``HRDATA``, ``HREADYOUT``, ``HRESP``
     - north
     - ``HCLK``
     - output 8.0 / 0.0 of 20.0
     - +9.652 (ss) / +0.319 (ff)
   * - ``bist_start``
     - south
     - ``core_clk``
     - input 6.0 / 0.5
     - +1.125 (ss) / +0.716 (ff)
   * - ``bist_done``, ``bist_pass``
     - south
     - ``core_clk``
     - output 6.0 / 0.0
     - +2.732 (ss) / +0.660 (ff)
   * - ``scan_in[45:0]``, ``scan_out[45:0]`` in ``func`` and ``bist``
     - south
     - ``core_clk``
     - 4.0 / 0.5 in, 4.0 / 0.0 out
     - in +3.638 (ss) / +0.209 (ss, ``scan_in[41]``), out +1.719 (ss) / +0.512 (ff)
   * - ``scan_in[46]``, ``scan_out[46]`` in ``func`` and ``bist``
     - south
     - ``HCLK``
     - 4.0 / 0.5 in, 4.0 / 0.0 out
     - included in the row above
   * - ``scan_in``, ``scan_out`` in ``shift``
     - south
     - own chain's clock at 40.0
     - 10.0 / 0.5 in, 10.0 / 0.0 out
     - in +25.638 (ss) / +0.209 (ss), out +23.719 (ss) / +0.512 (ff)

In ``shift`` the functional ports keep their functional budgets against the 40.0 ns
clocks. Every port path meets its budget in run r28, so the chip can use the budgets
as given. In run r24 ``road_ready`` missed setup by 0.626 ns, on two wires that
global routing took round a partition, and ``scan_in[41]`` missed hold by 0.058 ns,
since that run's ECO stages read the budgets before the routed parasitics. A hold figure is missing where no port path
is the worst at its endpoint in the reports. The budgets at the partitions' pins, derived from the floorplan, are
given in the Road-match partition document (Port budgets).

Estimates
---------

The SRAM macro has only a typical timing view, which the block uses at every corner
with a derate of 10% either way. Every path that starts or ends at a macro pin is
therefore an estimate. These are the port-1 read word, which leaves the macro after
the falling edge and is captured at the next rising edge, the port-0 read, and the
address, data and control paths into the macros, so the top's setup and hold on
those paths and the flat timing of both levels on them (run r28) are estimates. The macro's view also sets a 0.04 ns limit on its
input transition that no standard cell meets, so the constraints' 1.5 ns limit is
applied at its pins instead. The block's power and IR drop are estimates as well,
since a macro's power is only what its view and the 6 mW of the requirement state.
In run r28's sign-off no macro pin's worst path starts at a port and no port's worst
path ends at a macro, so the port budgets above do not rest on the macro's view.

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
     - 80 s at the top, and 74 s in run r28's sign-off, against the 40 s meant for all
       bench runs
     - bench at 185bd5d, r28
     - None for the silicon. Only the project's regression is slow.
   * - flat timing
     - setup -0.059 ns (TNS -0.099 ns) at ``ss_100C_1v60`` in ``func`` and ``bist``,
       the top's own ghost-filter paths. Paths that cross a partition's edge pass
       (setup +0.320 ns, hold +0.142 ns). Hold passes (+0.037 ns at ff), and every
       mode at ``ff_n40C_1v95`` passes.
     - r28
     - As laid out in run r28, two paths inside the block miss 83.3 MHz at the slow
       corner by 0.059 ns.
   * - top antennas
     - 5 nets, the furthest over ``net7773`` on met4 into bank 5's ``din0[19]``
       (side-area ratio 18,887 against 10,090)
     - r28
     - The layout breaks the antenna rules on these nets.
   * - top setup
     - setup -0.059 ns on 2 of 6,566 endpoints (TNS -0.099 ns) at ``ss_100C_1v60``
       in ``func`` and ``bist``, from ``survivor_words[210]_reg`` to
       ``u_ghost_filter.dropped_by_pair[51]_reg``; hold passes at every corner
     - r28
     - The block misses 83.3 MHz at the slow corner on two paths inside the ghost
       filter. No port path misses its budget.
   * - top clocks
     - port skew 0.647 ns at ``ss_100C_1v60`` on 1 of 131 port registers,
       ``u_pattern_store.host_words[255]_reg``, the first register of scan chain 41,
       clocked at 5.691 ns against a mean of 5.044 ns; clock-pin slew passes
     - r28
     - ``scan_in[41]`` is captured 0.65 ns later than the mean arrival at the slow
       corner, which its hold slack (+0.209 ns at ss) already counts. No functional
       port is affected.
   * - top electrical
     - slew over the limit on 178 pins at ``ss_100C_1v60`` (worst 3.569 ns against
       1.5 ns at an antenna diode on ``net9083``), 36 at ``tt_025C_1v80`` and 12 at
       ``ff_n40C_1v95``; capacitance passes
     - r28
     - These nets have slow edges at the slow corner. Among them are long nets to the
       banks' write and address pins and to the partitions' pins, and the timing of
       every path through them already counts the slow edges.
