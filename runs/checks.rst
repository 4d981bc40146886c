Checks of the project's own scripts
===================================

Each script was run once on a bad input and failed.

Test structure (``scripts/check_test_structure.tcl``), on the synthesised netlists of
run r02. A copy of the ``road_match`` netlist with one slot's clock-gate test enable
moved from ``scan_en`` to ``cfg_majority7``::

    FAIL g_road[0].g_slot[0].u_slot.u_clock_gate.u_gate/SCE is driven from {cfg_majority7}, not from scan_en alone
    CHECK FAIL: 1        (exit 1)

A copy of the top netlist in which the port-0 address register bit 8 has an
asynchronous reset (``dfrtp_1`` with ``RESET_B`` on ``core_rst_n``)::

    FAIL u_pattern_store.u_bank_0.u_macro/addr0[8] is driven by u_pattern_store.addr0[8]_reg, which has RESET_B
    ... one line for each of the eight macros
    CHECK FAIL: 8        (exit 1)

On the real netlists it passes: 513 clock gates in ``road_match``, and 16 clock gates
and 376 port-0 driver paths of eight macros at the top.

Floorplan (``scripts/check_floorplan.tcl``). A scratch copy of the partition settings
with ``met5`` as the top routing layer and 65% as the planned utilisation failed with
"top routing layer is met5, not met4" and "utilisation 57.8% is below the planned
65%". Pointed at the floorplan database, where no cell is placed yet, it failed with
"31056 instances are not placed" and pins off their edges. A missing database stops it
with an error. These runs were made before r02, on the netlist of r01.

The scan plan part of the floorplan check (chain ports as the header sets them, at
most 450 flops a planned chain) was run on the r03 partition with a scratch copy of
the header that plans 9 chains::

    FAIL 10 scan_in ports, not 9
    FAIL 4079 scan flops in 9 chains exceed 450 a chain
    floorplan check of road_match failed: 2        (exit 1)

On the real header it passes: 4,079 scan flops in 10 chains in the partition, and
2,761 in 7 chains (6 core, 1 HCLK) at the top, with 47 ``scan_in`` ports.

Macro path table (``scripts/macro_paths.py``), on run r24's sign-off timing tables.
Pointed at a folder without them, and at a copy whose ``func`` table at
``tt_025C_1v80`` had every macro line taken out, it stopped with exit 1::

    macro_paths: /tmp/nonexistent/func/ss_100C_1v60/sta.tsv is missing
    macro_paths: /tmp/mp_bad/timing/func/tt_025C_1v80/sta.tsv has no macro path

On r24's tables it gives the specification's macro path table.
