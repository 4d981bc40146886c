#!/usr/bin/env python3
import json
import re
import sys
import tomllib
from pathlib import Path

TOTAL_PCT = 3.0
SHARE_PCT = {"road_match": 1.0, "falzarego_am": 2.0}
RAILS = ("VDD", "VSS")
BIST_MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
BIST_MACRO_MW = 6.0


class CannotRun(Exception):
    pass


def drops(level, report_path):
    """{rail: percent} from the ir check of one level's sign-off report."""
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read {report_path}: {error}")
    if report.get("name") != level:
        raise CannotRun(f"{report_path} is the report of {report.get('name')!r}, not {level}")
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        raise CannotRun(f"{report_path} has no ir check; the run left it out")
    items = {item.get("name"): item for item in report["checks"]["ir"].get("items", [])}
    found = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise CannotRun(f"{report_path}: the ir check has no item drop/{rail}")
        match = re.match(r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) % \(at most", item.get("text", ""))
        if not match:
            raise CannotRun(f"{report_path}: drop/{rail} gives no figure: {item.get('text')!r}")
        found[rail] = float(match[1])
    return found


def main():
    top_run = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/falzarego_am")
    partition_run = Path(sys.argv[2] if len(sys.argv) > 2 else "build/signoff/road_match")
    try:
        # the top's drop must be taken with every bank at its MBIST power
        try:
            limits = tomllib.loads(Path("signoff/falzarego_am.limits.toml").read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise CannotRun(f"cannot read the top's limits: {error}")
        bank_mw = limits.get("power", {}).get("macro_mw", {}).get(BIST_MACRO)
        if bank_mw is None or bank_mw < BIST_MACRO_MW:
            raise CannotRun(f"the top's power adds {bank_mw} mW to each {BIST_MACRO}, not {BIST_MACRO_MW}")
        partition = drops("road_match", partition_run / "report.json")
        top = drops("falzarego_am", top_run / "report.json")
    except CannotRun as error:
        print(f"Error: IR drop shares: {error}")
        return 1

    failures = 0
    print(f"{'rail':6} {'partition %':>12} {'top %':>8} {'total %':>8}  status")
    for rail in RAILS:
        total = partition[rail] + top[rail]
        faults = []
        if partition[rail] > SHARE_PCT["road_match"]:
            faults.append(f"partition over {SHARE_PCT['road_match']}%")
        if top[rail] > SHARE_PCT["falzarego_am"]:
            faults.append(f"top over {SHARE_PCT['falzarego_am']}%")
        if total > TOTAL_PCT:
            faults.append(f"total over {TOTAL_PCT}%")
        failures += bool(faults)
        print(f"{rail:6} {partition[rail]:12.3f} {top[rail]:8.3f} {total:8.3f}  {', '.join(faults) or 'ok'}")
    if failures:
        print(f"IR drop shares failed on {failures} of {len(RAILS)} rails")
        return 1
    print("IR drop shares passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
