#!/usr/bin/env python3
"""Collect a placed run's figures into a row of runs/runs.csv."""

import argparse
import csv
import os
import re
import sys

COLUMNS = ["run", "level", "variant", "stage", "wns_ps", "tns_ps", "hold_ps", "grt_wns_ps",
           "overflow", "hot_pct", "drc", "cell_area_um2", "utilization_pct", "cells", "flops",
           "cut", "cut_nets", "cut_tracks", "note"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="work folder of the level, such as build/pnr/rm_part")
    parser.add_argument("--level", required=True)
    parser.add_argument("--variant", default="base")
    parser.add_argument("--run", required=True, help="name of the run in the table")
    parser.add_argument("--cut", required=True, help="cut whose figures go into the row")
    parser.add_argument("--note", default="")
    parser.add_argument("--table", default="runs/runs.csv")
    args = parser.parse_args()

    reports = os.path.join(args.work, "reports", "asap7", args.level, args.variant)
    logs = os.path.join(args.work, "logs", "asap7", args.level, args.variant)
    figures_file = os.path.join(reports, "3_7_figures.txt")
    log_file = os.path.join(logs, "3_7_placed_route.log")
    for path in (figures_file, log_file):
        if not os.path.isfile(path):
            print(f"missing {path}")
            return 1

    figures = dict(line.split() for line in open(figures_file) if line.strip())
    log = open(log_file).read()
    total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", log, re.M)
    hot = re.search(r"([\d.]+)% of the die is above 100%", log)
    if not total or f"cut_{args.cut}_nets" not in figures:
        print("the log or the figures lack the global route or the cut")
        return 1

    row = {
        "run": args.run, "level": args.level, "variant": args.variant, "stage": "global route",
        "wns_ps": figures["placed_wns_ps"], "tns_ps": figures["placed_tns_ps"],
        "hold_ps": figures["placed_hold_ps"], "grt_wns_ps": figures["grt_wns_ps"],
        "overflow": total.group(1), "hot_pct": hot.group(1) if hot else "0", "drc": "",
        "cell_area_um2": figures["cell_area_um2"], "utilization_pct": figures["utilization_pct"],
        "cells": figures["cells"], "flops": figures["flops"], "cut": args.cut,
        "cut_nets": figures[f"cut_{args.cut}_nets"], "cut_tracks": figures[f"cut_{args.cut}_tracks"],
        "note": args.note,
    }
    exists = os.path.isfile(args.table)
    with open(args.table, "a", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=COLUMNS)
        if not exists:
            writer.writeheader()
        writer.writerow(row)
    print(", ".join(f"{key} {value}" for key, value in row.items() if value))
    return 0


if __name__ == "__main__":
    sys.exit(main())
