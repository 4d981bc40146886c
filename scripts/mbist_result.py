#!/usr/bin/env python3
import re
import sys
from pathlib import Path

BANKS = 8
MAX_CYCLES = 12000


def check(log_path):
    """Faults found in one bist run's log; raises OSError when the log cannot be read."""
    text = Path(log_path).read_text(errors="replace")
    faults = []
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS\s*$", text, re.M):
        faults.append("the run did not pass")

    cycles = re.findall(r"^FIGURE bist_cycles (\S+)\s*$", text, re.M)
    if not cycles:
        faults.append("no line 'FIGURE bist_cycles'")
    elif not re.fullmatch(r"\d+", cycles[-1]):
        faults.append(f"bist_cycles is not a count: {cycles[-1]!r}")
    elif int(cycles[-1]) > MAX_CYCLES:
        faults.append(f"MBIST took {cycles[-1]} cycles, more than {MAX_CYCLES}")

    # one line per bank, from STATUS.BIST_MACRO_PASS after the passing run
    results = {}
    for line in re.findall(r"^MBIST bank .*$", text, re.M):
        match = re.fullmatch(r"MBIST bank (\d+) (pass|fail)\s*", line)
        if not match:
            faults.append(f"cannot read {line.strip()!r}")
            continue
        bank = int(match[1])
        if bank in results or bank >= BANKS:
            faults.append(f"bank {bank} reported twice or out of range")
        results[bank] = match[2]
    missing = [bank for bank in range(BANKS) if bank not in results]
    if missing:
        faults.append(f"no result for bank {', '.join(map(str, missing))}")
    failed = [bank for bank, result in sorted(results.items()) if result != "pass"]
    if failed:
        faults.append(f"bank {', '.join(map(str, failed))} failed")
    summary = f"{cycles[-1] if cycles else '?'} cycles, {len(results) - len(failed)} of {BANKS} banks pass"
    return summary, faults


def main():
    logs = sys.argv[1:] or ["build/signoff/falzarego_am/bench/run.test=bist.log"]
    failures = 0
    for log in logs:
        try:
            summary, faults = check(log)
        except OSError as error:
            summary, faults = "", [f"cannot read the log: {error.strerror}"]
        failures += bool(faults)
        print(f"{log}: {summary}{'; ' if summary and faults else ''}{'; '.join(faults) or ', ok'}")
    if failures:
        print(f"MBIST result check failed on {failures} of {len(logs)} logs")
        return 1
    print("MBIST result check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
