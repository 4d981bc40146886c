#!/usr/bin/env python3
"""Worst setup and hold slack of the top's macro paths, from a sign-off run's timing tables."""
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "bist")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
MACRO = re.compile(r"u_pattern_store\.u_bank_(\d)\.u_macro/([a-z]+)(\d)")

# pin group of a macro pin, by name and port
GROUPS = {
    ("dout", "1"): "port-1 read word to its capture flop",
    ("dout", "0"): "port-0 read word to its capture flop",
    ("addr", "0"): "port-0 address at the macro",
    ("addr", "1"): "port-1 address at the macro",
    ("din", "0"): "port-0 write data at the macro",
    ("wmask", "0"): "port-0 byte mask at the macro",
    ("csb", "0"): "port-0 chip select at the macro",
    ("csb", "1"): "port-1 chip select at the macro",
    ("web", "0"): "port-0 write enable at the macro",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="the sign-off run's timing folder")
    args = parser.parse_args()

    worst = {}
    for mode in MODES:
        for corner in CORNERS:
            table = args.timing / mode / corner / "sta.tsv"
            if not table.is_file():
                sys.exit(f"macro_paths: {table} is missing")
            lines = 0
            for line in table.read_text().splitlines():
                fields = line.split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) < 7:
                    sys.exit(f"macro_paths: {table}: unparsed line {line!r}")
                side, check, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
                if check not in ("setup", "hold"):
                    continue
                match = MACRO.match(start) if start.split("/")[-1].startswith("dout") else MACRO.match(end)
                if not match:
                    continue
                group = GROUPS.get((match.group(2), match.group(3)))
                if group is None:
                    sys.exit(f"macro_paths: {table}: no group for {match.group(0)}")
                lines += 1
                key = (group, mode, side)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, corner, start, end)
            if not lines:
                sys.exit(f"macro_paths: {table} has no macro path")

    for group in GROUPS.values():
        for mode in MODES:
            cells = []
            for side in ("max", "min"):
                if (group, mode, side) not in worst:
                    cells.append("not reported")
                    continue
                slack, corner, start, end = worst[(group, mode, side)]
                cells.append(f"{slack:+.3f} ({corner.split('_')[0]}) {start} -> {end}")
            print(f"{group}\t{mode}\t" + "\t".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
