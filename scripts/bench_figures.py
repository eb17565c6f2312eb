#!/usr/bin/env python3
"""Throughput, latency and BIST figures of the testbench."""

import argparse
import glob
import os
import re
import sys

# Targets of the specification: peak entries per cycle, command to get data
# without contention, and a BIST run on all memories
FIGURES = [
    ("entries_per_cycle", "entries per cycle, peak workload", "min", ">=", 16.0),
    ("get_latency_cycles", "GET latency, cycles", "max", "<=", 12.0),
    ("bist_cycles", "BIST run, clk cycles", "max", "<=", 20000.0),
]

FIGURE_LINE = re.compile(r"^FIGURE\s+(\w+)\s+(-?[\d.]+)\s*$")


def read_log(path):
    """Return the figures of one log and whether the run passed."""
    figures = {}
    last = ""
    with open(path, errors="replace") as log:
        for line in log:
            match = FIGURE_LINE.match(line)
            if match:
                figures[match.group(1)] = float(match.group(2))
            if line.strip() and not line.startswith("- "):
                last = line.strip()
    return figures, last == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="log files of the runs, or folders holding them")
    args = parser.parse_args()

    # Collect the logs
    paths = []
    for item in args.logs:
        if os.path.isdir(item):
            paths += sorted(glob.glob(os.path.join(item, "*.log")))
        elif os.path.isfile(item):
            paths.append(item)
        else:
            print(f"FAIL: no log {item}")
            return 1
    if not paths:
        print("FAIL: no logs given")
        return 1

    # Read each run's figures
    failed = 0
    seen = {name: [] for name, *_ in FIGURES}
    for path in paths:
        figures, passed = read_log(path)
        run = os.path.splitext(os.path.basename(path))[0]
        print(f"read {path}: {len(figures)} figures{'' if passed else ', run did not pass'}")
        if not passed:
            print(f"FAIL: {run} does not end in BENCH PASS, so its figures are not taken")
            failed += 1
            continue
        for name in seen:
            if name in figures:
                seen[name].append((figures[name], run))

    # Hold the worst value of each figure to its target
    rows = []
    for name, text, worst, relation, limit in FIGURES:
        if not seen[name]:
            rows.append((text, "none", f"{relation} {limit:g}", "-", "FAIL"))
            failed += 1
            continue
        pick = min if worst == "min" else max
        value, run = pick(seen[name])
        good = value >= limit if relation == ">=" else value <= limit
        failed += 0 if good else 1
        rows.append((text, f"{value:g}", f"{relation} {limit:g}", f"{run} ({len(seen[name])} runs)", "pass" if good else "FAIL"))

    header = ("figure", "value", "target", "worst run", "result")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    print()
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    print("figures: pass" if failed == 0 else f"figures: FAIL, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
