#!/usr/bin/env python3
"""Repair counts from laypnr's stage logs"""
import argparse
import hashlib
import os
import re
import sys

# laypnr's messages, each with the figure it gives
MESSAGES = [
    ("port_inputs", r"\[INFO RSZ-0027\] Inserted (\d+) (?:\S+ )?input buffers\."),
    ("port_outputs", r"\[INFO RSZ-0028\] Inserted (\d+) (?:\S+ )?output buffers\."),
    ("unbuffered", r"\[INFO RSZ-0026\] Removed (\d+) buffers\."),
    ("design_slew_found", r"\[INFO RSZ-0034\] Found (\d+) slew violations\."),
    ("design_fanout_found", r"\[INFO RSZ-0035\] Found (\d+) fanout violations\."),
    ("design_cap_found", r"\[INFO RSZ-0036\] Found (\d+) capacitance violations\."),
    ("design_long_found", r"\[INFO RSZ-0037\] Found (\d+) long wires\."),
    ("design_inserted", r"\[INFO RSZ-0038\] Inserted (\d+) buffers in \d+ nets\."),
    ("setup_inserted", r"\[INFO RSZ-0040\] Inserted (\d+) buffers\."),
    ("setup_removed", r"\[INFO RSZ-0059\] Removed (\d+) buffers\."),
    ("setup_cloned", r"\[INFO RSZ-0049\] Cloned (\d+) instances\."),
    ("setup_rebuilt", r"\[INFO RSZ-9903\] Rebuilt (\d+) cones of logic"),
    ("hold_inserted", r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers\."),
    ("tie_added", r"\[INFO RSZ-9912\] Tie cells held too many pins or too much wire: added (\d+), moved \d+, "
                  r"removed \d+ buffers behind them\."),
    ("tie_buffers_removed", r"\[INFO RSZ-9912\] Tie cells held too many pins or too much wire: added \d+, "
                            r"moved \d+, removed (\d+) buffers behind them\."),
    ("clock_buffers", r"\[INFO CTS-0018\]\s+Created (\d+) clock buffers\."),
    ("clock_dummies", r"\[INFO CTS-0207\]\s+Dummy loads inserted (\d+)"),
    ("placement_area_pct", r"\[INFO GPL-1013\] Total timing-driven delta area: [\d.]+ \(\+?(-?[\d.]+)%\)"),
    ("hook_port_outputs", r"\[INFO FLW-0994\] (\d+) output ports buffered"),
    ("scan_inverters", r"\[INFO FLW-0923\] scan swap: \d+ flops swapped \((\d+) with an inverter on D\)"),
    ("eco_changed", r"\[INFO FLW-0976\] eco: (\d+) cells new, resized or moved"),
    ("taken_back", r"\[INFO RSZ-9930\] The repair is taken back \(WNS (-?[\d.]+)"),
]
PATTERNS = [(event, re.compile(pattern)) for event, pattern in MESSAGES]
WATCHED = {re.search(r"\\\[INFO (\S+?)\\\]", pattern).group(1) for event, pattern in MESSAGES}
CHANGES = re.compile(r"\b(Inserted|Removed|Created|added|removed)\b.*\b(buffers?|inverters?)\b")
CALL_END = re.compile(r"\[INFO LPN-0001\] (repair_design|repair_timing|clock_tree_synthesis|buffer_ports|"
                      r"remove_buffers|global_placement|repair_clock_inverters): wall")
RESULT_ROW = re.compile(r"^(\S+)\s+\d+\s+\d+\s+([0-9a-f]{8,40})\s*$")

# The final report writes the final database
LOG_OF = {"6_final": "6_report"}


def parse(stage, path, results, faults):
    events = []
    pending = []
    calls = 0
    finished = False
    digest = None
    name = LOG_OF.get(stage, stage)
    with open(path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if line.startswith("Elapsed time:"):
                finished = True
            row = RESULT_ROW.match(line)
            if row and row.group(1) == name:
                digest = row.group(2)
            found = False
            for event, pattern in PATTERNS:
                match = pattern.search(line)
                if match:
                    pending.append((event, match.group(1), number))
                    found = True

            # Each step's counts go with the step that ends below them. The
            # buffer removal before placement prints no end of its own.
            end = CALL_END.search(line)
            if pending and pending[-1][0] == "unbuffered":
                calls += 1
                events.append(pending.pop() + (f"{calls} remove_buffers",))
            if end:
                calls += 1
                call = f"{calls} {end.group(1)}"
                events += [(event, value, at, call) for event, value, at in pending] + [("call", "0", number, call)]
                pending = []
            watched = re.search(r"\[INFO (\S+?)\]", line)
            if not found and (CHANGES.search(line) or (watched and watched.group(1) in WATCHED)):
                faults.append(f"{path}:{number}: line not understood: {line.strip()[:160]}")
    events += [(event, value, at, "") for event, value, at in pending]
    if not finished:
        faults.append(f"{path}: log ends before the stage finished")

    # Hold the log to its database by the checksum that the flow prints
    database = os.path.join(results, stage + ".odb")
    if digest and stage == name and os.path.exists(database):
        sha = hashlib.sha1()
        with open(database, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                sha.update(block)
        if not sha.hexdigest().startswith(digest):
            faults.append(f"{path}: written for another {stage}.odb "
                          f"(sha1 {digest}, database {sha.hexdigest()[:len(digest)]})")
    return events


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, help="the level's log folder")
    parser.add_argument("--results", required=True, help="the level's results folder")
    parser.add_argument("--stages", required=True, help="stages, comma-separated")
    parser.add_argument("--out", required=True, help="table of repair counts to write")
    args = parser.parse_args()

    faults = []
    rows = []
    for stage in args.stages.split(","):
        path = os.path.join(args.logs, LOG_OF.get(stage, stage) + ".log")
        if not os.path.exists(path):
            faults.append(f"missing log {path}")
            continue
        events = parse(stage, path, args.results, faults)
        rows += [(stage, event, value, number, call) for event, value, number, call in events]
        print(f"log {os.path.basename(path)}: {sum(event != 'call' for event, *rest in events)} repair counts")

    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        return 1
    with open(args.out, "w") as table:
        for row in rows:
            table.write("\t".join(str(field) for field in row) + "\n")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
