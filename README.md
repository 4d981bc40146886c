# Falzarego-AM

Falzarego-AM is the associative-memory track-candidate filter of a pixel-tracker
trigger ASIC. It takes one cluster a clock, looks each one up in eight pattern banks
(512x32 SRAMs), keeps the layers and first hit indices of 256 roads in four hardened
road-match partitions, removes ghosts among the fired roads at the end of each event,
and sends the surviving roads on a 64-bit stream. An AHB-Lite slave loads the banks and
holds the configuration, and an MBIST controller tests all eight macros. It is built in
sky130 (sky130_fd_sc_hd) at 83.3 MHz with full scan.

![routed road_match partition, run r16](runs/road_match_route.png)

The `road_match` partition after detailed routing and ECO (run r16, 418.1 x 826.2 um),
with its road array placed in layer columns and road bands. The last routed top is in
`runs/falzarego_am_route.png` (run r07), where met5 crosses the partitions.

## Status

The design is not signed off. The `road_match` partition is: its sign-off run r16
ends SIGNOFF PASS, with setup +0.197 ns, hold +0.085 ns, clock-pin slew 118 ps and no
routing, LVS, DRC, antenna or electrical miss. The top's last sign-off run is still
r07's (SIGNOFF FAIL), built on an older partition and RTL. The top's run r15, with
padded placement and antenna repair at global route, had setup -0.662 ns at global
route (r12: -2.664 ns), but its detailed routing did not converge: 360 violations
after 21 passes, with passes of up to 29 minutes, when it was stopped. Run r18, with
the clock tree split into column, gate and side trees (r17) and on r16's partition
views, has setup -0.237 ns at global route and was in detailed routing at the time of
this status, with 162 violations at its 15th pass (r15: 319). Every miss is listed in `signoff/pending`. The project's own checks last passed on r06's and r07's
final netlists except flat timing. On r16's partition the scan trace and shift pass;
reset, flat timing and the target checks need the top's final netlist. The RTL is
frozen at commit 361cb98 with two changes since (below), and the outlines are
unchanged.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock | 12.0 ns | setup +0.197 ns after routing and ECO (`road_match`) | r16, 685e79d |
| hold | 0 ns at ff | +0.085 ns (`road_match`) | r16, 685e79d |
| top setup and hold | 0 ns | -3.324 ns on 121 endpoints and -0.185 ns on 18 after routing; -0.237 ns and -0.017 ns at global route in r18 | r07, 77c6319; r18, 8d99a83 |
| partition routing | no violation | none; LVS, DRC and antennas pass | r16, 685e79d |
| top routing | no violation | 4,716 router markers, 44 shorts (r07); 21 violations after 40 passes before the antenna round (r11); 360 after 21 passes, stopped (r15) | r07, 77c6319; r11, 185bd5d; r15, 685e79d |
| clock-pin slew at tt | 150 ps | 118 ps (`road_match`); 605 ps at the top | r16, 685e79d; r07, 77c6319 |
| port skew | 0.3 ns | 0.187 ns (`road_match`) | r16, 685e79d |
| synthesised cells, block | about 77,000 | 67,558 (4 x 13,172 + 14,870) | r10 and r12, 000c803 and 140a24b |
| `GHOST_CANDIDATES` | 8, 12 or 16, nearest to 77,000 cells | 8 (about 73,700 cells, against about 97,200 at 12), so each partition drains at most two roads an event, not three | r02, 16ac4f7 |
| stall cycles within an event | 0 | 0 | signoff bench, 185bd5d |
| idle cycles between events | at most 6 | 4 | signoff bench, 185bd5d |
| end-of-event to first road | at most 14 cycles | 13 | signoff bench, 185bd5d |
| MBIST cycles, result per macro | at most 12,000, each macro | 10,257 | signoff bench, 185bd5d |
| coverage | 90% of lines and branches | 100% and 100% at both levels | signoff coverage, 185bd5d (top) and 685e79d (`road_match`, in r16) |
| mutants caught | 85% of 30, 70% of 20 in control | top 30 of 30 and 19 of 20; `road_match` 30 of 30 and 20 of 20 | signoff mutants, 185bd5d and 685e79d (r16) |
| bench run time | 40 s for all runs | 80 s at the top (over) | signoff bench, 185bd5d |
| scan chain length | at most 500 flops | 407 to 408 in the partitions, traced and shifted on the final netlist (r16); 456 at the top after stitching by side and 97 on HCLK, not yet traced or shifted | r16 and r12, 685e79d and 140a24b |
| channels between partitions | at most 25 um | 22.46 um | r07, 77c6319 |
| static IR drop | 1.0% partition, 2.0% top | 0.015% partition (r16); the top's 0.084% (r07) held every met5 strap ideal, and about 0.59% is expected by hand, see the specification's power section | r16 and r07, 685e79d and 77c6319 |
| flat timing across levels | closed | setup -3.326 ns and hold -0.040 ns at ss (func, bist); ff passes | r07, 77c6319 |

Figures on macro paths rest on the SRAM's typical-only view with a 10% derate and are
estimates. The surviving control mutant is argued equivalent in the verification
document. Run records are in `runs/`, and every failing check with its figure is in
`signoff/pending`.

## RTL freeze

The RTL is frozen at commit 361cb98. From here it changes only for a reason from a
report, a review or a failing test, and each change names it. Two changes have been
made since. At 3cd3a4e the partition's drain was split into road groups, because run
r06 found each slot's flops spread over 185 um by the flat drain tree (design review
D1 and D2, run r08). At 185bd5d the top's bank read word was registered on each side
of the die and each collar was given one MBIST flag a port, because run r09's global
route left the channels between the partitions over capacity (design review D3 and
D4, run r11). A bank read takes one core cycle more. Ports and function are otherwise
unchanged. The outlines are:

| level | outline (um) | from |
|---|---|---|
| `road_match` | 418.1 x 826.2 | synthesised area with scan flops (179,000 um2) at 54% and 2:1 |
| `falzarego_am` | 2,702.5 x 1,928.5 | the floorplan: strips, stacks, channels, partitions and centre column |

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
| `doc/` | specification, interface, partition with its port budgets, design review, verification, integration notes, MBIST and scan pin lists |
| `mk/` | make rules of the hand-off views |
| `runs/` | runs table, run records and layout pictures |

## Tools

The project needs the `signoff` command, which is the project's sign-off, and Yosys,
OpenROAD (with OpenSTA), Verilator, Icarus Verilog and KLayout as installed with it,
with the sky130A kit in `$PDK_ROOT` and OpenROAD-flow-scripts' sky130hd platform in
`$FLOW_HOME`: its technology and cell LEF, the cells' GDS, the RC and extraction
settings, the KLayout technology file, and the DEF-to-GDS script in its `util`
folder.

## Building

    make place            # synthesis, floorplan, power grid and placement of both levels
    make gds-road_match   # the partition through scan stitching, clock tree, routing and GDS
    make gds-falzarego_am # the top to GDS, on the partition's final views
    make congestion-road_match  # congestion map of the global route
    make check-floorplan  # floorplan and scan plan held to the specification
    make -k signoff       # both levels to GDS, signoff run at each, and the own checks

Each stage writes `build/LEVEL/STAGE/LEVEL.odb` with its reports, and the final stage
`build/LEVEL/final/final.odb`, `final.def`, `final.v` and `final.gds`. After detailed
routing, the `eco` stage extracts the wires with the PDK's rules, repairs slew,
capacitance, setup and hold on them and routes again what it changed, for a set number
of rounds. The partition's abstract and Liberty views (one corner a session) are
written to `build/road_match/views/` from its final database. The top's global routing
alone reads copies of the partition's and the SRAM's abstracts without their met4
obstruction, since the router drops met5 above a block's met4 obstruction.
`make handoff` writes the views for chip integration to `build/handoff/`, and
`make check-handoff` checks them. `make signoff` runs
`signoff run --record` on both levels, then the scan chain trace and shift simulation,
the four-state reset simulation, flat timing, the floorplan targets, the IR drop
shares and the MBIST result check. It takes hours and is not part of CI.

## Test

    make ci

This runs the testbench, mutants and coverage through `signoff`, places the
partition, runs `signoff run --early` on both levels, and runs the project's
floorplan and test structure checks. `.ci/run` calls it; from a clean clone with an
empty HOME it took 13 min 2 s on 15 cores, with layout runs beside it, at commit
e5d347a and passed.
