# Falzarego-AM

Falzarego-AM is the associative-memory track-candidate filter of a pixel-tracker
trigger ASIC. It takes one cluster a clock, looks each one up in eight pattern banks
(512x32 SRAMs), keeps the layers and first hit indices of 256 roads in four hardened
road-match partitions, removes ghosts among the fired roads at the end of each event,
and sends the surviving roads on a 64-bit stream. An AHB-Lite slave loads the banks and
holds the configuration, and an MBIST controller tests all eight macros. It is built in
sky130 (sky130_fd_sc_hd) at 83.3 MHz with full scan.

![placed top level, run r03](runs/falzarego_am_place.png)

The top level after placement (run r03): eight macros in four stacks, the four
`road_match` partitions beside them, and the top's logic in the centre column.

## Status

The design is not signed off. Both levels are placed at 12.0 ns. Clock trees, scan
stitching, routing, GDS and the full `signoff run` come next. The RTL is not frozen.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock | 12.0 ns | placed at 12.0 ns, ideal clocks | r03, 84808c8 |
| setup slack at placement, `road_match` | no worse than -0.6 ns | see runs table | r03 |
| setup slack at placement, top | no worse than -0.6 ns | +0.086 ns | r03, 84808c8 |
| synthesised cells, block | about 77,000 | 73,488 (4 x 14,715 + 14,628) | r03, 84808c8 |
| stall cycles within an event | 0 | bench result pending | |
| idle cycles between events | at most 6 | bench result pending | |
| end-of-event to first road | at most 14 cycles | bench result pending | |
| MBIST cycles | at most 12,000 | bench result pending | |
| scan chain length | at most 500 flops | not stitched yet (planned at most 450) | |
| static IR drop | 1.0% partition, 2.0% top | not analysed | |
| flat timing across levels | closed | not run | |

Figures on macro paths rest on the SRAM's typical-only view with a 10% derate and are
estimates. `signoff/pending` lists every item that is known to fail.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of both levels; `falzarego_am_params.vh` holds `GHOST_CANDIDATES` and the scan chain counts |
| `model/` | reference model, used by the testbench |
| `tb/` | self-checking top-level testbench and the SRAM simulation model |
| `tests/cases/` | test inputs written for the testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist` at the top; `func`, `shift` in the partition) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration per level and the locked limits |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, partition, design review |
| `runs/` | runs table, run records and layout pictures |

## Tools

The project needs the `signoff` command, which is the project's sign-off, and Yosys,
OpenROAD (with OpenSTA), Verilator, Icarus Verilog and KLayout as installed with it,
with the sky130A kit in `$PDK_ROOT` and OpenROAD-flow-scripts' sky130hd platform in
`$FLOW_HOME` (technology and cell LEF only).

## Building

    make place            # synthesis, floorplan, power grid and placement of both levels
    make views-road_match # partition abstract and Liberty per corner
    make check-floorplan  # floorplan and scan plan held to the specification

Each stage writes `build/LEVEL/STAGE/LEVEL.odb` with its reports.

## Test

    make ci

This runs the testbench and mutants through `signoff`, places the partition, runs
`signoff run --early` on both levels, and runs the project's floorplan and test
structure checks. `.ci/run` calls it.
