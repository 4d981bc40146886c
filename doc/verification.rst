Verification
============

The top-level testbench (``falzarego_am_tb``) was written from the interface
document, not from the RTL. It drives clusters, reads roads, acts as the AHB-Lite
master, and checks every road against the reference model, a SystemVerilog package
that implements the interface's rules for superstrips, road match, drain, ghost
filter and road packing. The bench loads the banks over AHB-Lite, so the model knows
every bank word. The SRAM simulation model behaves as the kit's view: inputs
registered at the rising edge, read data 3 ns after the falling edge, data undefined
from 1 ns after the next rising edge, and writes at the falling edge with the byte
mask. It can also flip stored bits on request of the MBIST run.

Throughout every run the bench checks that ``road_data`` and ``road_valid`` hold
while ``road_ready`` is low, that no road is lost or repeated, that registered outputs
change only at clock edges, that outputs stay low through a reset and its release,
that ERROR responses take two cycles, that ``bist_pass`` is high only with
``bist_done``, and the end-of-event hold rule.

Runs
----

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
       6 and 7, range edges, drain order, ``GHOST_LAYERS`` values, equal cleared hit
       fields on layers neither road hit
   * - ``backpressure``
     - random and periodic ``road_ready``; three full events held under a low
       ``road_ready``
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
     - each reset swept across a bank write (word old or new, neighbours unchanged)
   * - ``disable``
     - disable in mid-event, right after an end-of-event, and with an end-of-event
       cluster waiting for room; configuration writes while enabled or not idle
   * - ``slots``
     - every one of the 2,048 road slots takes the first hit with both values of
       every hit bit, then events that fire many roads of mixed layer counts test the
       drain choice at both majorities

The project's own checks are ``scripts/check_floorplan.tcl`` (utilisation, pin sides,
routing layers, keep-outs, macro orientation, channel widths, capture flops within
100 um of their ``dout`` pins) and ``scripts/check_test_structure.tcl`` (every clock
gate's test enable from ``scan_en`` alone, no asynchronous reset on a register that
drives a macro's port 0). Each was seen to fail on a bad input, as the runs folder
records.

Not yet run: gate-level simulation, coverage, the scan shift simulation, the
four-state reset simulation and flat timing. They come with the first routed pass.
