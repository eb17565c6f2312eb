#!/usr/bin/env python3
"""Port slack of the hand-off SDC against the level's own"""

import argparse
import math
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="port table of the mode SDC with sign-off's procedures")
parser.add_argument("handoff", help="port table of the hand-off SDC")
parser.add_argument("--label", default="ports")
parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
args = parser.parse_args()

faults = []


def read_table(path):
    """{port: (direction, setup, hold)} in ps; INF stays infinite"""
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.append(f"{path} not read: {error.strerror}")
        return table
    if not lines or not lines[0].endswith("(ps)"):
        faults.append(f"{path} does not give its slack in ps")
        return table
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        try:
            port, direction, setup, hold = words
            values = tuple(math.inf if word == "INF" else -math.inf if word == "-INF" else float(word)
                           for word in (setup, hold))
        except ValueError:
            faults.append(f"{path} line {number} not understood: {line}")
            continue
        table[port] = (direction, *values)
    if not table:
        faults.append(f"{path} lists no port")
    return table


reference = read_table(args.reference)
handoff = read_table(args.handoff)

# Every port on both sides
only_reference = sorted(set(reference) - set(handoff))
only_handoff = sorted(set(handoff) - set(reference))
if only_reference:
    faults.append(f"{len(only_reference)} ports missing in the hand-off timing, such as {only_reference[:3]}")
if only_handoff:
    faults.append(f"{len(only_handoff)} ports missing in the level's own timing, such as {only_handoff[:3]}")

# Worst difference of setup and hold slack
worst = {"setup": (0.0, ""), "hold": (0.0, "")}
beyond = []
for port in sorted(set(reference) & set(handoff)):
    for index, check in enumerate(("setup", "hold"), 1):
        own, other = reference[port][index], handoff[port][index]
        difference = 0.0 if own == other else abs(other - own)
        if difference > worst[check][0]:
            worst[check] = (difference, port)
        if difference > args.tolerance:
            beyond.append((difference, port, f"{port} {check} {other:.2f} ps against {own:.2f} ps"))
if beyond:
    ports = len({port for _, port, _ in beyond})
    largest = "; ".join(text for _, _, text in sorted(beyond, key=lambda entry: -entry[0])[:3])
    faults.append(f"{ports} ports differ by more than {args.tolerance:g} ps in setup or hold slack, most at {largest}")

# A table without one timed port means a session that read no constraints
if reference and not any(math.isfinite(value) for entry in reference.values() for value in entry[1:]):
    faults.append(f"no port of {args.reference} has a finite slack")


def worst_text(check):
    difference, port = worst[check]
    return f"{check} {difference:.3f} ps" + (f" at {port}" if port else "")


inputs = sum(1 for entry in reference.values() if entry[0] == "input")
outputs = sum(1 for entry in reference.values() if entry[0] == "output")
print(f"{args.label}: {len(reference)} ports ({inputs} in, {outputs} out), "
      f"worst difference {worst_text('setup')}, {worst_text('hold')}")
for fault in faults:
    print(f"FAIL {args.label}: {fault}")
print(f"{args.label}: {'fail' if faults else 'pass'}")
sys.exit(1 if faults else 0)
