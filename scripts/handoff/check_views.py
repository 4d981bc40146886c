#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import struct
import subprocess
import sys
from pathlib import Path

LEVELS = ["road_match", "falzarego_am"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = {"road_match": ["func", "shift"], "falzarego_am": ["func", "shift", "bist"]}
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
READ_SDC = Path(__file__).with_name("read_sdc.tcl")
STA_TIMEOUT = 900

# physical cells without a timing model, which the reader turns into black boxes
PHYSICAL = re.compile(r"module sky130_fd_sc_hd__(fill|tapvpwrvgnd)_\d+ not found\. Creating black box")

# Ports whose arcs in the functional Liberty views differ from the usual setup and hold
# (inputs) or clock to output (outputs), with the arcs that they must have instead.
UNTIMED_REASON = "held low by case analysis in the functional mode, so its paths are not timed"
RESET_REASON = ("asserted asynchronously and released through a synchroniser, so its paths keep "
                "the crossing bound and have no hold check")
EXCEPTIONS = {
    "road_match": {
        "scan_en": (set(), UNTIMED_REASON),
    },
    "falzarego_am": {
        "scan_en": (set(), UNTIMED_REASON),
        "test_mode": (set(), UNTIMED_REASON),
        "core_rst_n": ({"setup"}, RESET_REASON),
        "HRESETn": ({"setup"}, RESET_REASON),
        "HBURST[*]": (set(), "not read, since the slave serves bursts as single transfers"),
        "HPROT[*]": (set(), "not read, since the protection attributes never change a response"),
        "HTRANS[0]": (set(), "not read, since SEQ is taken as NONSEQ"),
        "cl_data[21]": (set(), "reserved bit of the cluster word, not read"),
        "cl_data[22]": (set(), "reserved bit of the cluster word, not read"),
    },
}
ARC_CLASSES = {
    "setup_rising": "setup", "setup_falling": "setup", "recovery_rising": "setup", "recovery_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold", "removal_rising": "hold", "removal_falling": "hold",
    "rising_edge": "output", "falling_edge": "output",
}


class ViewError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ViewError(f"{path} is missing or empty")
    return path


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# netlist
def read_netlist(path):
    """Ports {name: direction} of every module, and the cell of every instance."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", need(path).read_text(), flags=re.S)
    modules = {}
    cells = set()
    found = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise ViewError(f"{path}: no module")
    for name, header, body in found:
        ports = {}
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            match = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)",
                                 " ".join(words))
            if match:
                kind, msb, lsb, port = match.groups()
                bits = expand(port, None if msb is None else int(msb), None if lsb is None else int(lsb))
                ports.update((bit, kind) for bit in bits)
            elif words[0] in ("wire", "assign", "supply0", "supply1"):
                continue
            elif re.fullmatch(r"[A-Za-z_]\w*", words[0]) and len(words) >= 2 and "(" in statement:
                cells.add(words[0])
            else:
                raise ViewError(f"{path}: cannot read statement '{' '.join(words)[:80]}'")
        modules[name] = ports
    return modules, cells - set(modules)


# DEF
def read_def_masters(path):
    masters = set()
    count = None
    listed = 0
    inside = False
    with open(need(path)) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                count = int(line.split()[1])
                inside = True
            elif inside and line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
                listed += 1
    if count is None or listed != count:
        raise ViewError(f"{path}: {listed} components read of {count}")
    return masters


# GDS record types
ENDLIB, BGNSTR, STRNAME, ENDSTR, SNAME = 0x04, 0x05, 0x06, 0x07, 0x12
SHAPES = {0x08, 0x09, 0x2D}


def read_gds(path):
    """{structure: (whether it holds shapes, names of the structures that it places)}"""
    data = need(path).read_bytes()
    structures = {}
    name = None
    shapes = False
    references = set()
    position = 0
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        record = kind >> 8
        if length < 4:
            raise ViewError(f"{path}: bad record at byte {position}")
        if record == BGNSTR:
            name, shapes, references = None, False, set()
        elif record == STRNAME:
            name = data[position + 4:position + length].rstrip(b"\0").decode()
        elif record in SHAPES:
            shapes = True
        elif record == SNAME:
            references.add(data[position + 4:position + length].rstrip(b"\0").decode())
        elif record == ENDSTR:
            structures[name] = (shapes, references)
        elif record == ENDLIB:
            ended = True
            break
        position += length
    if not ended:
        raise ViewError(f"{path}: no end of library, file truncated")
    return structures


def check_gds(path, top, masters):
    structures = read_gds(path)
    if top not in structures:
        raise ViewError(f"no cell {top}")
    reached = set()
    pending = [top]
    undefined = set()
    while pending:
        name = pending.pop()
        if name in reached:
            continue
        reached.add(name)
        if name not in structures:
            undefined.add(name)
            continue
        pending.extend(structures[name][1])

    filled = {}

    def has_content(name):
        if name not in filled:
            filled[name] = False
            shapes, references = structures.get(name, (False, set()))
            filled[name] = shapes or any(has_content(child) for child in references)
        return filled[name]

    faults = []
    if undefined:
        faults.append(f"undefined cells referenced: {', '.join(sorted(undefined)[:5])}")
    empty = sorted(name for name in reached - undefined if not has_content(name))
    if empty:
        faults.append(f"empty cells referenced: {', '.join(empty[:5])}")
    missing = sorted(masters - reached)
    if missing:
        faults.append(f"{len(missing)} masters not in the layout: {', '.join(missing[:5])}")
    if faults:
        raise ViewError("; ".join(faults))
    return f"{len(masters)} masters under {top}, {len(reached)} cells, none empty"


# LEF
def read_lef(path, macro):
    pins = {}
    inside = False
    pin = None
    for line in need(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            return pins
        elif inside and words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL"}
        elif inside and pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1].lower()
        elif inside and pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif inside and pin and words[:2] == ["END", pin]:
            pin = None
    raise ViewError(f"{path}: no complete MACRO {macro}")


def check_lef(path, level, ports):
    pins = read_lef(path, level)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {pin["use"] for pin in pins.values()} & {"POWER", "GROUND"}
    faults = compare_ports("LEF", {name: pin["direction"] for name, pin in signals.items()}, ports)
    if supplies != {"POWER", "GROUND"}:
        faults.append("no power or no ground pin")
    if faults:
        raise ViewError("; ".join(faults))
    return f"{len(signals)} signal pins match the netlist, supplies present"


def supply_pins(path, macro):
    return {name for name, pin in read_lef(path, macro).items() if pin["use"] in ("POWER", "GROUND")}


def compare_ports(what, pins, ports):
    faults = []
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if missing:
        faults.append(f"{len(missing)} ports not in the {what}: {', '.join(missing[:5])}")
    if extra:
        faults.append(f"{len(extra)} {what} pins not in the netlist: {', '.join(extra[:5])}")
    wrong = sorted(name for name in set(pins) & set(ports) if pins[name] != ports[name])
    if wrong:
        faults.append(f"direction differs on {', '.join(wrong[:5])}")
    return faults


# Liberty
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    @property
    def name(self):
        return self.args[0].strip('"') if self.args else ""


LIBERTY_SPACE = re.compile(r"(?:\s|\\\n|/\*.*?\*/)*", re.S)
LIBERTY_NAME = re.compile(r"[A-Za-z_][\w.]*")
LIBERTY_VALUE = re.compile(r'[ \t]*("(?:[^"\\]|\\.)*"|[^;\n]*?)[ \t]*(;|\n)')


def read_liberty(path):
    text = need(path).read_text()
    position = 0
    root = Group("file", [])
    stack = [root]

    def fail(what):
        line = text.count("\n", 0, position) + 1
        raise ViewError(f"{path} line {line}: {what}")

    while True:
        position = LIBERTY_SPACE.match(text, position).end()
        if position >= len(text):
            break
        if text[position] == "}":
            if len(stack) == 1:
                fail("unmatched '}'")
            stack.pop()
            position += 1
            continue
        match = LIBERTY_NAME.match(text, position)
        if not match:
            fail("cannot read statement")
        word = match.group()
        position = LIBERTY_SPACE.match(text, match.end()).end()
        if text.startswith(":", position):
            value = LIBERTY_VALUE.match(text, position + 1)
            if not value:
                fail(f"no value for {word}")
            stack[-1].attributes.setdefault(word, []).append(value.group(1).strip('"'))
            position = value.end()
        elif text.startswith("(", position):
            end = position + 1
            while end < len(text) and text[end] != ")":
                end = text.index('"', end + 1) + 1 if text[end] == '"' else end + 1
            if end >= len(text):
                fail(f"unclosed arguments of {word}")
            args = [arg.strip() for arg in text[position + 1:end].split(",") if arg.strip()]
            position = LIBERTY_SPACE.match(text, end + 1).end()
            if text.startswith("{", position):
                group = Group(word, args)
                stack[-1].children.append(group)
                stack.append(group)
                position += 1
            else:
                if text.startswith(";", position):
                    position += 1
                stack[-1].attributes.setdefault(word, []).append(args)
        else:
            fail(f"cannot read statement {word}")
    if len(stack) != 1:
        raise ViewError(f"{path}: {len(stack) - 1} groups not closed, file truncated")
    return root


def liberty_pins(path, cell_name):
    root = read_liberty(path)
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} libraries")
    cells = [group for group in libraries[0].children if group.kind == "cell" and group.name == cell_name]
    if len(cells) != 1:
        raise ViewError(f"{path}: no cell {cell_name}")
    pins = {}

    def add(group, inherited):
        direction = group.attributes.get("direction", inherited)[0]
        arcs = [(timing.attributes.get("related_pin", [""])[0], timing.attributes.get("timing_type", ["combinational"])[0])
                for timing in group.children if timing.kind == "timing"]
        pins[group.name] = {"direction": direction, "clock": group.attributes.get("clock", ["false"])[0] == "true",
                            "arcs": arcs}

    for group in cells[0].children:
        if group.kind == "pin":
            add(group, ["?"])
        elif group.kind == "bus":
            bits = [child for child in group.children if child.kind == "pin"]
            if not bits:
                raise ViewError(f"{path}: bus {group.name} lists no bit")
            for bit in bits:
                add(bit, group.attributes.get("direction", ["?"]))
    return pins


def check_liberty(path, level, ports, supplies):
    pins = liberty_pins(path, level)
    faults = [f"supply pin {name} has arcs" for name in sorted(supplies & set(pins)) if pins[name]["arcs"]]
    pins = {name: pin for name, pin in pins.items() if name not in supplies}
    faults += compare_ports("Liberty", {name: pin["direction"] for name, pin in pins.items()}, ports)
    clocks = {name for name, pin in pins.items() if pin["clock"]}
    if not clocks:
        faults.append("no clock pin")
    exceptions = EXCEPTIONS[level]
    excepted = 0
    wrong = []
    for name in sorted(set(pins) & set(ports)):
        pin = pins[name]
        if pin["clock"]:
            continue
        found = {ARC_CLASSES[kind] for related, kind in pin["arcs"] if related in clocks and kind in ARC_CLASSES}
        expected = {"setup", "hold"} if pin["direction"] == "input" else {"output"}
        for pattern, (arcs, reason) in exceptions.items():
            if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")):
                expected = arcs
                excepted += 1
                break
        if found != expected:
            wrong.append(f"{name} has {'/'.join(sorted(found)) or 'no arc'}, not {'/'.join(sorted(expected)) or 'none'}")
    if wrong:
        faults.append(f"{len(wrong)} ports with unexpected arcs: {'; '.join(wrong[:6])}")
    if faults:
        raise ViewError("; ".join(faults))
    return f"{len(pins)} pins, clocks {', '.join(sorted(clocks))}, {excepted} with listed exceptions"


# SPEF
def read_spef(path, level):
    data = need(path).read_bytes()
    design = re.search(rb'^\*DESIGN\s+"?([^"\s]+)"?', data, re.M)
    if not design or design.group(1).decode() != level:
        raise ViewError(f"{path}: design is not {level}")
    caps = re.findall(rb"^\*D_NET\s+\S+\s+(\S+)", data, re.M)
    ends = len(re.findall(rb"^\*END\s*$", data, re.M))
    if not caps or ends != len(caps):
        raise ViewError(f"{path}: {len(caps)} nets and {ends} ends")
    return len(caps), sum(float(cap) for cap in caps)


def check_spefs(paths, level):
    figures = {corner: read_spef(path, level) for corner, path in paths.items()}
    counts = {count for count, total in figures.values()}
    if len(counts) != 1:
        raise ViewError(f"net counts differ between corners: {figures}")
    totals = [round(total, 6) for count, total in figures.values()]
    if len(set(totals)) != len(totals):
        raise ViewError("two corners have the same total capacitance, so the same rules")
    return f"{counts.pop()} nets at each corner, " + ", ".join(
        f"{corner} {total:.1f} pF" for corner, (count, total) in figures.items())


# SDC
def check_sdc(path, top, netlists, libraries):
    text = need(path).read_text()
    if re.search(r"^\s*source\b|at_mean_arrival|/opt/signoff", text, re.M):
        raise ViewError("still sources the sign-off installation's sdc.tcl or calls its procedures")
    for library in libraries:
        need(library)
    environment = dict(os.environ, CHECK_LIBS=" ".join(map(str, libraries)),
                       CHECK_NETLISTS=" ".join(map(str, netlists)), CHECK_TOP=top, CHECK_SDC=str(path))
    try:
        run = subprocess.run(["sta", "-no_init", "-exit", str(READ_SDC)], env=environment,
                             capture_output=True, text=True, timeout=STA_TIMEOUT)
    except FileNotFoundError:
        raise ViewError("sta not found")
    except subprocess.TimeoutExpired:
        raise ViewError(f"sta did not finish in {STA_TIMEOUT} s")
    log = run.stdout + run.stderr
    read = log.partition("LIBRARIES READ\n")[2]
    lines = read.splitlines()
    boxes = [line for line in lines if PHYSICAL.search(line)]
    complaints = [line for line in lines
                  if re.search(r"warning|error|not found|unknown", line, re.I) and line not in boxes]
    clocks = re.search(r"^SDC READ clocks (\d+)$", read, re.M)
    if run.returncode != 0 or complaints or not clocks or clocks.group(1) == "0":
        detail = complaints[:3] or log.strip().splitlines()[-3:]
        raise ViewError(f"sta exit {run.returncode}: {' | '.join(detail)}")
    return f"reads cleanly, {clocks.group(1)} clocks, {len(boxes)} fill and tap cell types without a model"


def main():
    parser = argparse.ArgumentParser(description="check the hand-off views")
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--lib", dest="libs", action="append", default=[], type=Path,
                        help="cell and macro Liberty files for reading the SDC")
    args = parser.parse_args()
    defs = dict(item.split("=", 1) for item in args.defs)

    results = []

    def check(label, work):
        try:
            detail = work()
            results.append(True)
            print(f"PASS {label}: {detail}")
        except ViewError as error:
            results.append(False)
            print(f"FAIL {label}: {error}")
        except Exception as error:
            results.append(False)
            print(f"FAIL {label}: {type(error).__name__}: {error}")
        sys.stdout.flush()

    for level in LEVELS:
        folder = args.handoff / level
        state = {}

        def netlist():
            modules, cells = read_netlist(folder / f"{level}.v")
            if level not in modules:
                raise ViewError(f"no module {level}")
            state["ports"] = modules[level]
            state["cells"] = cells
            return f"{len(modules[level])} ports, {len(cells)} cell types"

        check(f"{level} netlist", netlist)
        ports = state.get("ports", {})

        if level == "falzarego_am":
            def beside():
                modules, _ = read_netlist(folder / "road_match.v")
                partition_lef = read_lef(folder.parent / "road_match" / "road_match.lef", "road_match")
                pins = {name: pin["direction"] for name, pin in partition_lef.items()
                        if pin["use"] not in ("POWER", "GROUND")}
                faults = compare_ports("partition LEF", pins, modules.get("road_match", {}))
                if "road_match" not in modules or faults:
                    raise ViewError("; ".join(faults) or "no module road_match")
                return "partition netlist matches the partition abstract"

            check(f"{level} partition netlist", beside)

        def layout():
            if level not in defs:
                raise ViewError(f"no DEF named for {level}")
            masters = read_def_masters(defs[level]) | state.get("cells", set())
            if level == "falzarego_am" and not {SRAM, "road_match"} <= masters:
                raise ViewError("the DEF places no SRAM or no partition")
            return check_gds(folder / f"{level}.gds", level, masters)

        check(f"{level} GDS", layout)
        check(f"{level} LEF", lambda: check_lef(folder / f"{level}.lef", level, ports))
        for corner in CORNERS:
            check(f"{level} Liberty {corner}", lambda: check_liberty(
                folder / f"{level}_{corner}.lib", level, ports, supply_pins(folder / f"{level}.lef", level)))
        for pattern, (arcs, reason) in EXCEPTIONS[level].items():
            print(f"  {level} {pattern}: {'/'.join(sorted(arcs)) or 'no arc'}, {reason}")
        check(f"{level} SPEF", lambda: check_spefs(
            {corner: folder / f"{level}_{corner}.spef" for corner in CORNERS}, level))

        libraries = list(args.libs)
        if level == "falzarego_am":
            libraries.append(args.handoff / "road_match" / "road_match_ss_100C_1v60.lib")
        for mode in MODES[level]:
            check(f"{level} SDC {mode}", lambda: check_sdc(
                folder / f"{level}_{mode}.sdc", level, [folder / f"{level}.v"], libraries))

    passed = sum(results)
    print(f"check_views: {passed} passed, {len(results) - passed} failed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
