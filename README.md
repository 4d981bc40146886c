# Falzarego-AM

Falzarego-AM is the associative-memory track-candidate filter of a pixel-tracker
trigger ASIC. It takes one cluster a clock, looks each one up in eight pattern banks
(512x32 SRAMs), keeps the layers and first hit indices of 256 roads in four hardened
road-match partitions, removes ghosts among the fired roads at the end of each event,
and sends the surviving roads on a 64-bit stream. An AHB-Lite slave loads the banks and
holds the configuration, and an MBIST controller tests all eight macros. It is built in
sky130 (sky130_fd_sc_hd) for 83.3 MHz, with full scan.

![the assembled block after its second ECO stage, run r31](runs/falzarego_am_final_r31.png)

The assembled block after detailed routing and its two ECO stages (run r31, 2,702.5 x
1,928.5 um): the eight banks in two stacks at the west and east edges, the four
`road_match` partitions beside them and the centre column between. The partition
after its final stage is in `runs/road_match_final_r31.png` (run r31, scaled down).

## Status

The design is not signed off, and no release has been declared. The layout handed
over is run r31, of the RTL with the bridge repair of 1c4572c (the specification's
Clocks and resets section), built from a clean clone with the partition at b96a767 and
the top at b7dacd3 (run r31's record). Earlier runs lay out the RTL before that
repair. Flat timing on r31's final netlists holds the bridge's two reset paths that
the repair depends on (see the table). The integration notes and the MBIST and scan pin
lists are of r31's layout and its hand-off views.

The `road_match` partition of r31 is signed off (SIGNOFF PASS, setup +0.178 ns, hold
+0.087 ns, clock-pin slew 117 ps, no routing, LVS, DRC, antenna or electrical miss),
as were runs r16 (685e79d), r27 (670b6eb to dd47a86), r29 (74d4d2b to c9edbc5) and
r30 (657280c). The top of r31 ends SIGNOFF FAIL with 25 checks
passed. Its one failed check, `electrical`, failed only on a pending row that no
longer had a miss to cover, and the row has been removed. Open are:

- setup by 0.168 ns on 10 endpoints at ss (TNS -0.983 ns), from `survivor_words`
  registers into the ghost filter, with hold met at every corner (worst +0.053 ns at
  tt);
- the antenna rule on 2 nets;
- clock-pin slew at tt on one pin, 151.38 ps against 150 ps.

Port skew passes (0.313 ns against 0.5 ns), since the second ECO stage routes clock
nets that global routing had sent round the partitions again in corridors. The
project's own checks on r31's final netlists pass (scan trace and shift on all 47
chains, reset simulation, floorplan targets, IR shares, MBIST result) except flat
timing, which misses setup by the top's own 0.168 ns. Every miss is listed in
`signoff/pending`.

The third and fourth ECO stages (`eco3`, `eco4`) have targets of their own and do not
feed the final stage.

| target | limit | measured | run, commit |
|---|---|---|---|
| partition setup at 12.0 ns | 0 ns at ss | +0.178 ns after routing and ECO (`road_match`) | r31, b96a767 |
| hold | 0 ns at ff | +0.087 ns (`road_match`) | r31, b96a767 |
| top setup and hold | 0 ns | setup -0.168 ns on 10 endpoints at ss (TNS -0.983 ns), from `survivor_words` registers into the ghost filter, hold met at every corner, worst +0.053 ns at tt | r31, b7dacd3 |
| partition routing | no violation | none; LVS, DRC and antennas pass | r31, b96a767 |
| top routing | no violation | none: 0 router violations, DRC and LVS clean | r31, b7dacd3 |
| top slew and capacitance at ss | none over | none over at any corner | r31, b7dacd3 |
| top antennas | no net over | 2 nets | r31, b7dacd3 |
| clock-pin slew at tt | 150 ps | 117 ps (`road_match`); 151.38 ps at the top on 1 of 2,835 pins, `u_pattern_store.host_address[6]_reg` | r31, b96a767 and b7dacd3 |
| port skew in func | 0.3 ns partition, 0.5 ns top (sign-off's) | 0.184 ns (`road_match`); 0.313 ns at the top | r31, b96a767 and b7dacd3 |
| synthesised cells, block | about 77,000 | 67,585 (4 x 13,172 + 14,897) | r31, b96a767 and b7dacd3 |
| `GHOST_CANDIDATES` | 8, 12 or 16, nearest to 77,000 cells | 8 (about 73,700 cells, against about 97,200 at 12), so each partition drains at most two roads an event, not three | r02, 16ac4f7 |
| stall cycles within an event | 0 | 0 | sign-off bench of r31, b7dacd3 |
| idle cycles between events | at most 6 | 4 | sign-off bench of r31, b7dacd3 |
| end-of-event to first road | at most 14 cycles | 13 | sign-off bench of r31, b7dacd3 |
| MBIST cycles, result per macro | at most 12,000, each macro | 10,257 | sign-off bench of r31, b7dacd3 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage of r31, b7dacd3 (top) and b96a767 (`road_match`) |
| mutants caught | 85% of 30, 70% of 20 in control | top 30 of 30 and 19 of 20; `road_match` 30 of 30 and 20 of 20 | sign-off mutants of r31, b7dacd3 and b96a767 |
| bench run time | 40 s for all runs | 109 s at the top in r31's sign-off, beside its other checks (over) | r31, b7dacd3 |
| scan chain length | at most 500 flops | 407 to 408 in the partitions, 456 to 458 and 97 at the top; all 47 chains traced and shifted on the final netlists | r31, b7dacd3 |
| channels between partitions | at most 25 um | 22.46 um | r31, b7dacd3 |
| static IR drop | 1.0% partition, 2.0% top | 0.015% partition, 0.388% top | r31, b7dacd3 |
| bridge reset paths in func at ss (flat timing) | `HRESETn` through the request synchroniser within 14 ns, `core_rst_n` through the acknowledge synchroniser within 10 ns | slack +7.397 ns and +2.352 ns (+11.923 ns and +7.639 ns at ff) | r31, b7dacd3 |
| flat timing across levels | closed | setup -0.168 ns at ss in func and bist (the top's own ghost-filter paths); paths across a partition's edge pass (setup +0.880 ns at ss, hold +0.085 ns at ff); hold +0.057 ns; every mode at ff passes | r31, b7dacd3 |

Figures on macro paths rest on the SRAM's typical-only view with a 10% derate and are
estimates. The surviving control mutant is argued equivalent in the verification
document. Run records are in `runs/`.

## RTL freeze

The RTL is frozen at commit 361cb98. From here it changes only for a reason from a
report, a review or a failing test, and each change names it. Three changes have been
made since. At 3cd3a4e the partition's drain was split into road groups, because run
r06 found each slot's flops spread over 185 um by the flat drain tree (design review
D1 and D2, run r08). At 185bd5d the top's bank read word was registered on each side
of the die and each collar was given one MBIST flag a port, because run r09's global
route left the channels between the partitions over capacity (design review D3 and
D4, run r11). A bank read takes one core cycle more. At 1c4572c each reset clears
the bridge synchroniser of the handshake from the domain that it resets, because
`reset_sweep` found transfers cut by `core_rst_n` answered OKAY. Ports and function
are otherwise unchanged. The outlines are:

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
of rounds. At the top it routes the changed nets in the guides that the route stage
left (a new net takes those of the nets it was cut from), gives a net still in
violation an open guide over its pins, and then runs a second such stage, `eco2`, on
the first one's database. Every top stage reads the port budgets again once the
routed parasitics are in, and the second also routes again in corridors on met2 and
above the slow wires of failing paths and the clock nets of 300 um or more whose
routed wire runs over twice their span. Two more stages have targets of their own and do not
feed the final stage: `make eco3-falzarego_am` repairs slew at twice the first stage's
margin, and `make eco4-falzarego_am` also takes repair's buffers off the clock paths of
late port registers. The partition's abstract and Liberty views (one corner a session) are
written to `build/road_match/views/` from its final database. The top's global-route
stage alone reads copies of the partition's and the SRAM's abstracts without their met4
obstruction, since the router drops met5 above a block's met4 obstruction, and keeps
half of met5 over the blocks free for detailed routing. The partition's ECO routes
the nets that it changes by an incremental global route on the whole abstract.
`make handoff` writes the views for chip integration to `build/handoff/`, and
`make check-handoff` checks them. `make signoff` runs
`signoff run --record` on both levels, then the scan chain trace and shift simulation,
the four-state reset simulation, flat timing, the floorplan targets, the IR drop
shares and the MBIST result check. It takes hours and is not part of CI.
`python3 scripts/macro_paths.py build/signoff/falzarego_am/timing` lists the top's
worst macro paths, as in the specification's table.

## Test

    make ci

This runs the testbench, mutants and coverage through `signoff`, places the
partition, runs `signoff run --early` on both levels, and runs the project's
floorplan and test structure checks. `.ci/run` calls it. From a clean clone with an
empty HOME it took 17 min 12 s at commit 8441dbf and passed. The commit after it
changes only this line.
