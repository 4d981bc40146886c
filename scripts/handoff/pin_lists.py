#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

BANKS = 8
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
STATUS_ADDRESS = 0x0004
MACRO_PASS_BIT = 8
MAX_BIST_CYCLES = 12000
OPERATIONS = 2 * 10 * 512


class ListError(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise ListError(f"cannot read {path}")
    return path.read_text()


def microns(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


# pins, die and components of a DEF
def read_def(path):
    text = read(path)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    statements = re.findall(r"^\s*- (.*?);\s*$", section.group(2), re.M | re.S)
    if len(statements) != int(section.group(1)):
        raise ListError(f"{path}: {len(statements)} pins read of {section.group(1)}")
    pins = {}
    for statement in statements:
        name = statement.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s*\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)",
                          statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        if not shape or not direction:
            raise ListError(f"{path}: cannot read pin {name}")
        layer, x1, y1, x2, y2, x, y, orientation = shape.groups()
        if orientation != "N" or statement.count("+ LAYER") != 1:
            raise ListError(f"{path}: pin {name} is not a single shape placed N")
        centre_x = int(x) + (int(x1) + int(x2)) / 2
        centre_y = int(y) + (int(y1) + int(y2)) / 2
        distances = {"west": centre_x - die[0], "east": die[2] - centre_x,
                     "south": centre_y - die[1], "north": die[3] - centre_y}
        pins[name] = {"direction": direction.group(1).lower(), "layer": layer, "edge": min(distances, key=distances.get),
                      "x": microns(centre_x, units), "y": microns(centre_y, units)}
    components = {}
    for name, master, x, y, orientation in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", text, re.M):
        components[name.replace("\\", "")] = (master, microns(int(x), units), microns(int(y), units), orientation)
    return {"units": units, "die": die, "pins": pins, "components": components}


def netlist_ports(path, module):
    text = read(path)
    body = re.search(rf"\bmodule\s+{module}\s*\(.*?\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise ListError(f"{path}: no module {module}")
    ports = {}
    for kind, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;",
                                           body.group(1), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports.update((f"{name}[{bit}]", kind) for bit in range(low, high + 1))
        else:
            ports[name] = kind
    return ports


# chains from the chain list and the log beside it
def read_chains(folder):
    listed = {}
    for line in read(Path(folder) / "chains.txt").splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"(\d+) (\d+) ([01])", line.strip())
        if not match:
            raise ListError(f"{folder}/chains.txt: cannot read '{line}'")
        listed[int(match[1])] = (int(match[2]), match[3] == "1")
    chains = {}
    for line in read(Path(folder) / "chains.log").splitlines():
        match = re.fullmatch(r"chain (\d+) (\S+) (\d+) flops( inverting)?(?: through (\S+))?, (\S+) \.\. (\S+)", line)
        if match:
            chains[int(match[1])] = {"clock": match[2], "length": int(match[3]), "inverting": bool(match[4]),
                                     "through": match[5] or "", "first": match[6], "last": match[7]}
    if sorted(chains) != sorted(listed) or not chains:
        raise ListError(f"{folder}: the chain list and its log name different chains")
    for chain, (length, inverting) in listed.items():
        if (chains[chain]["length"], chains[chain]["inverting"]) != (length, inverting):
            raise ListError(f"{folder}: chain {chain} differs between the chain list and its log")
    if "SCAN CHAINS PASS" not in read(Path(folder) / "chains.log"):
        raise ListError(f"{folder}/chains.log: the chain check did not pass")
    return chains


def read_bench(path):
    text = read(path)
    cycles = re.findall(r"^FIGURE bist_cycles (\d+)\s*$", text, re.M)
    banks = dict((int(bank), result) for bank, result in re.findall(r"^MBIST bank (\d+) (pass|fail)\s*$", text, re.M))
    if not cycles or sorted(banks) != list(range(BANKS)) or not re.search(r"^BENCH PASS\s*$", text, re.M):
        raise ListError(f"{path}: no passing MBIST run with a cycle count and every bank's result")
    return int(cycles[-1]), banks


def clock_periods(sdc):
    return dict(re.findall(r"create_clock -name (\S+) -period (\S+)", read(sdc)))


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def literal(name):
    return f"``{name}``"


def chain_span(chains, clock):
    numbers = sorted(chain for chain, entry in chains.items() if entry["clock"] == clock)
    if not numbers:
        return "no chain"
    if numbers == list(range(numbers[0], numbers[-1] + 1)) and len(numbers) > 1:
        return f"chains {numbers[0]} to {numbers[-1]}"
    return ("chain " if len(numbers) == 1 else "chains ") + ", ".join(map(str, numbers))


def pin_row(pins, name, mode, others):
    pin = pins[name]
    return [literal(name), pin["direction"], pin["edge"], pin["layer"], pin["x"], pin["y"], mode, others]


def main():
    parser = argparse.ArgumentParser(description="write the MBIST and scan pin lists")
    parser.add_argument("--run", required=True, help="run whose final files are listed")
    parser.add_argument("--top", required=True, type=Path, help="folder of the top's final.def and final.v")
    parser.add_argument("--partition", required=True, type=Path, help="folder of the partition's final.def and final.v")
    parser.add_argument("--scan", required=True, type=Path, help="folder holding LEVEL/chains.txt and chains.log")
    parser.add_argument("--bench", required=True, type=Path, help="folder of the sign-off bench logs")
    parser.add_argument("--bench-run", required=True, help="run whose sign-off bench logs are read")
    args = parser.parse_args()

    sources = {"block DEF": args.top / "final.def", "block netlist": args.top / "final.v",
               "partition DEF": args.partition / "final.def", "partition netlist": args.partition / "final.v",
               "block chains": args.scan / "falzarego_am" / "chains.txt",
               "block chain log": args.scan / "falzarego_am" / "chains.log",
               "partition chains": args.scan / "road_match" / "chains.txt",
               "partition chain log": args.scan / "road_match" / "chains.log",
               "MBIST bench log": args.bench / "run.test=bist.log"}
    top = read_def(args.top / "final.def")
    partition = read_def(args.partition / "final.def")
    top_ports = netlist_ports(args.top / "final.v", "falzarego_am")
    partition_ports = netlist_ports(args.partition / "final.v", "road_match")
    for level, layout, ports in (("falzarego_am", top, top_ports), ("road_match", partition, partition_ports)):
        if {name: pin["direction"] for name, pin in layout["pins"].items()} != ports:
            raise ListError(f"the pins of the {level} DEF and netlist differ")
    top_chains = read_chains(args.scan / "falzarego_am")
    partition_chains = read_chains(args.scan / "road_match")
    cycles, banks = read_bench(args.bench / "run.test=bist.log")
    periods = {mode: clock_periods(f"constraints/falzarego_am_{mode}.sdc") for mode in ("func", "shift", "bist")}
    chain_count = len([name for name in top_ports if name.startswith("scan_in[")])
    if sorted(top_chains) != list(range(chain_count)):
        raise ListError("the top's chains do not match its scan_in bus")
    units = top["units"]

    out = []
    out += [f".. Generated by scripts/handoff/pin_lists.py (make pin-lists) from the final files of {args.run}.",
            "   Do not edit. Sources by sha256:", ""]
    out += [f"   {label}: {hashlib.sha256(path.read_bytes()).hexdigest()[:16]}" for label, path in sources.items()]
    out += [""]

    out += ["MBIST and scan pin lists", "========================", ""]
    width, height = (microns(top["die"][2] - top["die"][0], units), microns(top["die"][3] - top["die"][1], units))
    out += [f"Falzarego-AM is tested through {len(top_chains)} full-scan chains and an MBIST controller that tests "
            f"all {BANKS} pattern-bank macros at once. Positions are pin centres in um from the lower-left corner "
            f"of the die ({width} x {height} um for the block), and the edge is the die edge nearest the pin.", ""]

    out += ["Test modes", "----------", ""]
    out += ["The test pins select one of four modes. ``scan_en``, ``test_mode`` and every ``scan_in`` bit must be held "
            "low in functional use (Falzarego-AM interface, Ports), and MBIST runs with scan and test mode off. "
            "With ``test_mode`` high every asynchronous reset is held inactive, so ``core_rst_n`` and ``HRESETn`` "
            "have no effect in shift and capture (Falzarego-AM interface, Scan and test).", ""]
    out += table(["mode", "``scan_en``", "``test_mode``", "``core_rst_n``", "clock periods (ns)"], [
        ["functional", "0", "0", "1 after reset",
         f"``core_clk`` {periods['func']['core_clk']}, ``HCLK`` {periods['func']['HCLK']}"],
        ["MBIST", "0", "0", "1 for the whole run",
         f"``core_clk`` {periods['bist']['core_clk']}, ``HCLK`` {periods['bist']['HCLK']}"],
        ["scan shift", "1", "1", "no effect",
         f"``core_clk`` {periods['shift']['core_clk']}, ``HCLK`` {periods['shift']['HCLK']}"],
        ["scan capture", "0", "1", "no effect", "no constraints of its own"],
    ])
    out += ["In shift, ``scan_en`` opens every clock gate and selects every flop's scan input. In capture, the clock "
            "gates follow their functional enables, so the enables are tested. ``core_clk`` and ``HCLK`` are "
            "asynchronous in every mode, and in shift they come from separate tester channels.", ""]

    out += ["Block pins", "----------", ""]
    scan_others = "``scan_en`` 1 (shift) or 0 (capture), ``test_mode`` 1"
    rows = [
        pin_row(top["pins"], "core_clk", "every mode", f"clock of {chain_span(top_chains, 'core_clk')} and the macros"),
        pin_row(top["pins"], "HCLK", "every mode", f"clock of {chain_span(top_chains, 'HCLK')}"),
        pin_row(top["pins"], "core_rst_n", "functional, MBIST", "``test_mode`` 0"),
        pin_row(top["pins"], "HRESETn", "functional", "``test_mode`` 0"),
        pin_row(top["pins"], "scan_en", "shift (1), capture (0)", "``test_mode`` 1"),
        pin_row(top["pins"], "test_mode", "shift and capture (1)", "``scan_en`` as the mode needs"),
        pin_row(top["pins"], "bist_start", "MBIST", "``scan_en`` 0, ``test_mode`` 0, ``core_rst_n`` 1"),
        pin_row(top["pins"], "bist_done", "MBIST", "``scan_en`` 0, ``test_mode`` 0, ``core_rst_n`` 1"),
        pin_row(top["pins"], "bist_pass", "MBIST", "``scan_en`` 0, ``test_mode`` 0, ``core_rst_n`` 1"),
    ]
    for kind in ("scan_in", "scan_out"):
        rows += [pin_row(top["pins"], f"{kind}[{chain}]", "shift and capture", scan_others) for chain in sorted(top_chains)]
    out += table(["pin", "direction", "edge", "layer", "x", "y", "mode", "other test pins"], rows)

    out += ["Scan chains", "-----------", ""]
    inverting = [chain for chain, entry in top_chains.items() if entry["inverting"]]
    longest = max(entry["length"] for entry in top_chains.values())
    out += [f"Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The block has {len(top_chains)} chains and "
            f"{sum(entry['length'] for entry in top_chains.values()):,} scan flops, and the longest chain holds "
            f"{longest} flops, so a full load takes {longest} shift cycles. "
            + ("No chain inverts between its scan input and output." if not inverting else
               f"Chains {', '.join(map(str, inverting))} invert between scan input and output."), ""]
    rows = []
    for chain, entry in sorted(top_chains.items()):
        rows.append([str(chain), literal(entry["clock"]), str(entry["length"]), f"``scan_in[{chain}]``",
                     f"``scan_out[{chain}]``", literal(entry["through"]) if entry["through"] else "top"])
    out += table(["chain", "clock", "length", "scan-in", "scan-out", "flops in"], rows)

    out += ["Partition chains", "~~~~~~~~~~~~~~~~", ""]
    width, height = (microns(partition["die"][2], partition["units"]), microns(partition["die"][3], partition["units"]))
    out += [f"Each ``road_match`` partition holds {len(partition_chains)} chains of its own, and every block chain "
            "that runs through a partition is one of them. Positions are in the partition's own frame, from the "
            f"lower-left corner of its outline ({width} x {height} um), before the instance's orientation is applied.", ""]
    rows = []
    for chain, entry in sorted(partition_chains.items()):
        scan_in, scan_out = partition["pins"][f"scan_in[{chain}]"], partition["pins"][f"scan_out[{chain}]"]
        rows.append([str(chain), literal(entry["clock"]), str(entry["length"]),
                     f"{scan_in['edge']}, {scan_in['layer']} ({scan_in['x']}, {scan_in['y']})",
                     f"{scan_out['edge']}, {scan_out['layer']} ({scan_out['x']}, {scan_out['y']})"])
    out += table(["chain", "clock", "length", "``scan_in[k]``", "``scan_out[k]``"], rows)
    out += ["The partition's clock, reset and scan enable pins are placed as follows.", ""]
    rows = [pin_row(partition["pins"], name, mode, others) for name, mode, others in (
        ("core_clk", "every mode", "from the block's clock tree"),
        ("rst_n", "functional, MBIST", "held inactive by the block while ``test_mode`` is high"),
        ("scan_en", "shift (1), capture (0)", "from the block's ``scan_en``"))]
    out += table(["pin", "direction", "edge", "layer", "x", "y", "mode", "note"], rows)

    out += ["MBIST", "-----", ""]
    out += ["MBIST starts at an edge at which ``bist_start`` is sampled high after being sampled low at the edge "
            "before, or by a write of 1 to ``CTRL.BIST_START``. After a core reset ``bist_start`` must be sampled low "
            "once before a start is taken. A start clears ``CTRL.ENABLE`` and runs the disable sequence before the "
            "test (Falzarego-AM interface, MBIST).", ""]
    out += ["The controller runs March C- on all eight macros in parallel, first with a solid background and then "
            "with a checkerboard. Each read reads the same word on both ports in one cycle, and writes use port 0. "
            "In the table, 0 is the background and 1 its complement. The solid background is 0x00000000, and the "
            "checkerboard is 0x55555555 at even words and 0xAAAAAAAA at odd words.", ""]
    out += table(["element", "address order", "operations", "cycles"], [
        ["0", "up", "w0", "512"],
        ["1", "up", "r0, w1", "1,024"],
        ["2", "up", "r1, w0", "1,024"],
        ["3", "down", "r0, w1", "1,024"],
        ["4", "down", "r1, w0", "1,024"],
        ["5", "up", "r0", "512"],
    ])
    out += [f"The two passes take 2 x 5,120 = {OPERATIONS:,} operation cycles, plus the drain before them and "
            f"the compare pipeline after. The sign-off bench of the block (run {args.bench_run}) measured {cycles:,} ``core_clk`` edges from the start "
            f"to the rise of ``bist_done``, against the limit of {MAX_BIST_CYCLES:,}.", ""]
    out += ["``bist_done`` is low from the start until the last compare and high afterwards until the next start "
            "or a core reset. ``bist_pass`` is high while ``bist_done`` is high and every macro passed. Each bank's "
            f"own result is ``STATUS.BIST_MACRO_PASS[b]``, bit {MACRO_PASS_BIT} + b of ``STATUS`` "
            f"(0x{STATUS_ADDRESS:04X}), set when bank b passed on both ports in the last run. The banks hold test "
            "data afterwards and must be reloaded before the filter is enabled.", ""]
    rows = []
    components = top["components"]
    for bank in range(BANKS):
        macro = f"u_pattern_store.u_bank_{bank}.u_macro"
        # one flag for each port of the bank, ORed into its result
        fails = [f"u_pattern_store.u_collar_{bank}.port{port}_fail_reg" for port in (0, 1)]
        result = f"u_pattern_store.macro_pass[{bank}]_reg"
        for name in (macro, *fails, result):
            if name not in components:
                raise ListError(f"the top's DEF has no {name}")
        if components[macro][0] != SRAM:
            raise ListError(f"{macro} is no {SRAM}")
        master, x, y, orientation = components[macro]
        rows.append([str(bank), literal(macro), f"({x}, {y}) {orientation}",
                     ", ".join(literal(fail) for fail in fails), literal(result),
                     f"``STATUS[{MACRO_PASS_BIT + bank}]``", banks[bank]])
    out += table(["bank", "macro", "origin (um), orientation", "fail flags", "result register", "status bit",
                  "bench result"], rows)

    sys.stdout.write("\n".join(out).rstrip("\n") + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ListError, AttributeError, KeyError) as error:
        print(f"pin_lists: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
