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
| setup slack at placement, `road_match` | no worse than -0.6 ns | +1.549 ns | r03, 84808c8 |
| setup slack at placement, top | no worse than -0.6 ns | +0.086 ns | r03, 84808c8 |
| synthesised cells, block | about 77,000 | 73,488 (4 x 14,715 + 14,628) | r03, 84808c8 |
| `GHOST_CANDIDATES` | 8, 12 or 16, nearest to 77,000 cells | 8 | r02, 16ac4f7 |
| stall cycles within an event | 0 | 0 | signoff bench, fd84f05 |
| idle cycles between events | at most 6 | 4 | signoff bench, fd84f05 |
| end-of-event to first road | at most 14 cycles | 13 | signoff bench, fd84f05 |
| MBIST cycles | at most 12,000 | 10,257 | signoff bench, fd84f05 |
| mutants caught | 85% of 30, 70% of 20 in control | top 29 of 30 and 19 of 20; `road_match` 28 of 30 and 20 of 20 | signoff mutants, fd84f05 |
| bench run time | 40 s for all runs | 86 s (over) | signoff bench, fd84f05 |
| scan chain length | at most 500 flops | not stitched (planned 408 a partition chain, at most 450 at the top) | r03, 84808c8 |
| static IR drop | 1.0% partition, 2.0% top | not analysed | |
| flat timing across levels | closed | not run | |

Figures on macro paths rest on the SRAM's typical-only view with a 10% derate and are
estimates. The bench runs take about twice the 40 s meant for them, mostly in the two
full MBIST passes and the slot sweep. The surviving mutants are two in the partition's
drain choice (a missing-layer count bit of one slot, a saturating-count term) and one
at the top in a bank collar's synchronous reset of the port-0 chip select. Coverage,
gate-level simulation, scan stitching, clock trees, routing, GDS, the full `signoff
run`, flat timing and IR drop have not been run yet. `signoff/pending` will list
every item that fails once the full run exists.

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
structure checks. `.ci/run` calls it; from a clean clone with an empty HOME it took
13 min 51 s on 15 cores at commit f468e12 and passed.
