Verification
============

The top-level testbench (``falzarego_am_tb``) was written from the Falzarego-AM
interface, not from the RTL. It drives clusters, reads roads, acts as the AHB-Lite
master, and checks every road against the reference model, a SystemVerilog package
that implements the interface's rules for superstrips, road match, drain, ghost
filter and road packing. The bench loads the banks over AHB-Lite, so the model knows
every bank word. The SRAM simulation model behaves as the kit's view: inputs
registered at the rising edge, read data 3 ns after the falling edge, a random word
from 1 ns after the next rising edge, and writes at the falling edge with the byte
mask. A port-1 read of the word that port 0 writes in the same cycle returns a random
word. On request of the ``bist`` run, the model flips one bit of every word read on a
chosen port of a chosen bank.

Throughout every run the bench checks that ``road_data`` and ``road_valid`` hold
while ``road_ready`` is low, that no road is lost or repeated, that registered outputs
change only at clock edges, that outputs stay low through a reset and its release,
that ERROR responses take two cycles, that ``bist_pass`` is high only with
``bist_done``, and the end-of-event hold rule.

Runs
----

Sign-off runs all twelve runs below on the top. For ``road_match`` it runs
``workload``, ``edges``, ``latency`` and ``slots`` on the same bench, with the
partition judged as ``u_road_match_0``.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - random traffic with ``road_ready`` high, six-cluster full-survivor events, a
       full event followed by a six-cluster event that fires; prints the stall, gap
       and first-road figures and gives the activity for power
   * - ``bist``
     - MBIST from the pin with the queue full and an end-of-event cluster waiting,
       from ``CTRL.BIST_START`` in mid-event with two injected macro faults, access
       rules during MBIST, reload and re-enable; prints the MBIST cycle count
   * - ``registers``
     - reset values, field masks, every ERROR case of the access table, zero-wait
       answers to IDLE and BUSY, bank address walk with readback
   * - ``edges``
     - the directed cases of ``tests/cases/edge_cases.txt``: first hit wins, majority
       6 and 7, range edges, drain order, the count of roads ahead within a group of
       eight drain positions, ``GHOST_LAYERS`` values, equal cleared hit fields on
       layers neither road hit
   * - ``backpressure``
     - random and periodic ``road_ready``; three full events held under a low
       ``road_ready``; the ingest count held at 63 by events that can fire but keep
       no road, with each end-of-event hold checked to the edge
   * - ``latency``
     - runs of one- and two-cluster events, full-event runs, a full event followed
       by a six-cluster event that fires
   * - ``reset_core``
     - core reset in traffic at the minimum length, transfers during it, reset in
       mid-MBIST and with the queue full
   * - ``reset_ahb``
     - ``HRESETn`` in traffic, a transfer cut off by it, the first transfer after it
   * - ``reset_both``
     - a random start state, both resets together and overlapping both ways
   * - ``reset_sweep``
     - each reset swept across a bank write (word old or new, neighbours unchanged),
       ``core_rst_n`` falling in each ``HCLK`` half cycle of a ``LAYERn`` write, a bank
       read and a bank write (ERROR unless ``HREADYOUT`` is already high with OKAY,
       ``LAYERn`` back at its reset value, a word answered OKAY holding the new value),
       and ``HRESETn`` falling in each half cycle of a ``LAYERn`` write (the transfer at
       the third edge taken, ``LAYERn`` old or new) and in each gap between the clock
       edges of its first 1.5 ``HCLK`` cycles, with ``core_clk`` in each third of its
       period (``LAYERn`` old)
   * - ``disable``
     - disable in mid-event, right after an end-of-event, and with an end-of-event
       cluster waiting for room; configuration writes while enabled or not idle
   * - ``slots``
     - every one of the 2,048 road slots takes the first hit with both values of
       every hit bit, then events that fire many roads of mixed layer counts test the
       drain choice at both majorities

Coverage and mutants
--------------------

Sign-off's coverage check reaches 100% of lines and branches at both levels: 538
lines and 205 branches at the top (sign-off's function checks at c00d727) and 105
lines and 10 branches in ``road_match`` (run r16's sign-off). ``make ci`` runs the same
check. Of sign-off's drawn mutants, every one at ``road_match`` is caught (30 of 30,
control 20 of 20, run r16), and at the top 30 of 30 with 19 of 20 control mutants (at
c00d727). Sign-off proved
one further mutant equivalent in the top's full draw, one in its control draw and one
in the partition's control draw, and leaves them out of these counts.

The surviving control mutant holds ``reset_copy_n`` of bank collar 1 high in the
condition that clears ``macro_csb0``. It can change ``csb0`` only at an edge E where
the synchronous reset copy is low, and only while the port-0 select is high there.
The register file is held at IDLE while the core reset is low, so the host select is
0 at E. MBIST's own reset copy is identical, so its select can be high at E only if
the reset arrived one cycle earlier, and it is cleared at E. The mutant therefore
adds at most one port-0 access with ``web0`` held high by the unmutated reset, which
is a read and changes no word. Its data can reach only the collar's host word, and
each reader of that word (the side's read register, whose value reaches
``bridge_rdata`` only at the end of a bank read over AHB-Lite, and the port-0 MBIST
compare) uses it only after a fresh port-0 read of its own. No port of the block can
see the mutant, so it is listed as equivalent rather than given a test. This argument
is not checked by a tool.

Own checks
----------

The project's own scripts cover what sign-off does not judge. Each exits with a
failure when it cannot run. The floorplan and test structure checks failed on the bad
inputs listed in Checks of the project's own scripts. The chain trace and the shift
simulation failed on a rewired scan input and on an ``HCLK`` flop spliced into a core
chain when they were added, and the reset simulation on a control flop with its reset
tied off. Every reset simulation also runs once with the reset never asserted, which
must fail and did in run r19's checks. Flat timing has failed on the real netlists of
runs r07 and r19. Its reset paths failed on the top's netlist of run r31 from global
route (with placement parasitics) once the acknowledge synchroniser's second stage was
cleared by the slave's own reset, as before the bridge repair: no path from
``core_rst_n`` through it. On the same netlist unchanged they pass (7.278 ns and
2.411 ns of slack at ss). No run on a bad input is recorded for the block targets, IR share
and MBIST result scripts.

.. list-table::
   :header-rows: 1

   * - script
     - what it checks
   * - ``scripts/check_floorplan.tcl``
     - utilisation, pin sides, routing layers, keep-outs, macro orientation, channel
       widths, capture flops within 100 um of their ``dout`` pins, the scan plan
   * - ``scripts/check_test_structure.tcl``
     - every clock gate's test enable from ``scan_en`` alone, no asynchronous reset on
       a register that drives a macro's port 0
   * - ``scripts/scan_chains.tcl``
     - traces every chain of the final netlists from ``scan_in`` to ``scan_out``
       through both levels: at most 500 flops, one clock, every scan flop on a chain,
       every partition instance reached, no chain ending on a synchroniser's first
       stage
   * - ``scripts/scan/shift.sh``
     - shifts patterns through every traced chain of the final netlists (Icarus, the
       kit's functional cell models) and compares each ``scan_out`` bit by bit, with
       both resets asserted so that ``test_mode`` alone must hold them inactive
   * - ``scripts/reset_sim/run.sh``
     - four-state simulation (Icarus) of each final netlist: ``cl_ready``,
       ``road_valid``, ``HREADYOUT``, ``HRESP``, ``bist_done``, ``bist_pass`` and the
       partitions' ``cand_done`` and ``cand_valid`` are never unknown after both
       resets of the minimum length, nor during them where the interface fixes
       their value; a run with the reset never asserted must fail
   * - ``scripts/flat_timing.tcl``
     - setup and hold across both levels from the final netlists and extracted
       parasitics, every mode, slow and fast corner; in functional mode the bridge's
       two reset paths within 14 ns and 10 ns
   * - ``scripts/block_targets.tcl``, ``scripts/ir_share.py``,
       ``scripts/mbist_result.py``
     - on the final layouts: both outlines, the partition's utilisation, the channels
       between partitions, the centre column, the outer strip, the gaps between the
       stacks, the 64 port-1 capture flops in each read gap and the supply pins' edges;
       the IR drop shares of the two levels; the MBIST result of each macro with the
       cycle count

The reset simulation uses unit delays, tries one release phase against the clocks,
and asserts both resets together only. The bench's reset runs cover each reset alone.

The bench runs the RTL without delays. In the layout a reset takes effect some time
after it falls at its pin, so a fall just before an ``HCLK`` edge can act after that
edge. Flat timing reads the two paths behind the bridge's reset rules off the final
layout in functional mode (the specification's Clocks and resets section): from
``HRESETn`` through the request synchroniser within 14 ns, and from ``core_rst_n``
through the acknowledge synchroniser to the slave's state and response registers within
the interface's 10 ns. The bench's falls of ``core_rst_n`` keep 1.25 ns from every
clock edge and require ERROR there, which the RTL gives and the layout does not
promise within 10 ns of the edge.
