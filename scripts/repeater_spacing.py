#!/usr/bin/env python3
"""Repeater spacing on the top's signal layers."""

import argparse
import gzip
import math
import re
import sys

LAYER_RC = re.compile(r"set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
NUMBERS = re.compile(r"[-+0-9.eE]+")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_body(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"no cell {cell} in the library")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    fail(f"cell {cell} is cut off")


def table(body, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);"
                      r"\s*values\s*\(([^;]+)\);", body)
    if not match:
        fail(f"no table {name}")
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    values = [float(value) for value in NUMBERS.findall(match.group(3).replace("\\", " "))]
    if len(values) != len(slews) * len(loads):
        fail(f"table {name} has {len(values)} values for {len(slews)} x {len(loads)}")
    rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
    return slews, loads, rows


def lookup(grid, slew, load):
    slews, loads, rows = grid

    def bracket(axis, value):
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, row_weight = bracket(slews, slew)
    column, column_weight = bracket(loads, load)
    low = rows[row][column] + (rows[row][column + 1] - rows[row][column]) * column_weight
    high = rows[row + 1][column] + (rows[row + 1][column + 1] - rows[row + 1][column]) * column_weight
    return low + (high - low) * row_weight


class Buffer:
    def __init__(self, text, cell):
        body = cell_body(text, cell)
        self.name = cell
        match = re.search(r"pin \(A\)\s*\{[^}]*?capacitance\s*:\s*([0-9.]+)", body)
        if not match:
            fail(f"no input capacitance for {cell}")
        self.input_cap = float(match.group(1))
        match = re.search(r"max_capacitance\s*:\s*([0-9.]+)", body)
        self.max_cap = float(match.group(1)) if match else math.inf
        self.delay = [table(body, "cell_rise"), table(body, "cell_fall")]
        self.slew = [table(body, "rise_transition"), table(body, "fall_transition")]

    def stage(self, slew, load):
        """Mean delay and worse output slew of a rise and a fall."""
        delay = sum(lookup(grid, slew, load) for grid in self.delay) / 2
        out_slew = max(lookup(grid, slew, load) for grid in self.slew)
        return delay, out_slew


def chain(buffer, r, c, spacing):
    """Delay per um and far-end slew of a long run repeated every spacing um."""
    wire_cap = c * spacing
    load = wire_cap + buffer.input_cap
    slew = 40.0
    for _ in range(50):
        delay, drive_slew = buffer.stage(slew, load)
        wire_delay = r * spacing * (wire_cap / 2 + buffer.input_cap)
        far_slew = math.sqrt(drive_slew ** 2 + (math.log(9) * wire_delay) ** 2)
        if abs(far_slew - slew) < 0.01:
            break
        slew = far_slew
    return (delay + wire_delay) / spacing, far_slew, load


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="buffer library at the slow corner")
    parser.add_argument("--rc", required=True, help="Tcl file with the layers' set_layer_rc values")
    parser.add_argument("--buffers", default="BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R "
                        "BUFx12f_ASAP7_75t_R")
    parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7")
    parser.add_argument("--max-slew", type=float, default=320.0, help="slew limit in ps")
    parser.add_argument("--budget", type=float, action="append", default=[],
                        help="a budget in ps/um for the widest spacing")
    args = parser.parse_args()

    # Read the layers and the buffers
    layers = {}
    for match in LAYER_RC.finditer(read_text(args.rc)):
        layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    text = read_text(args.lib)
    buffers = [Buffer(text, name) for name in args.buffers.split()]
    print(f"read {len(layers)} layers from {args.rc} and {len(buffers)} buffers from {args.lib}")
    for name in args.layers.split():
        if name not in layers:
            fail(f"no resistance and capacitance for {name}")

    for buffer in buffers:
        print(f"buffer {buffer.name}: input {buffer.input_cap:.3f} fF, max load {buffer.max_cap:.1f} fF")

    # Find each layer's best spacing and the widest within each budget
    print(f"{'layer':6} {'buffer':22} {'r ohm/um':>9} {'c fF/um':>8} {'best um':>8} {'ps/um':>6} "
          f"{'slew ps':>8}" + "".join(f" {'max um @' + format(b, 'g'):>11}" for b in args.budget))
    for name in args.layers.split():
        r, c = layers[name]
        for buffer in buffers:
            rows = []
            for spacing in range(10, 1001, 2):
                per_um, slew, load = chain(buffer, r, c, spacing)
                if slew > args.max_slew or load > buffer.max_cap:
                    break
                rows.append((spacing, per_um, slew))
            if not rows:
                fail(f"{buffer.name} on {name} meets no spacing")
            best = min(rows, key=lambda row: row[1])
            widest = []
            for budget in args.budget:
                fitting = [row[0] for row in rows if row[1] <= budget]
                widest.append(f"{max(fitting):>11d}" if fitting else f"{'none':>11}")
            print(f"{name:6} {buffer.name:22} {r * 1000:9.1f} {c:8.3f} {best[0]:8d} {best[1]:6.3f} "
                  f"{best[2]:8.1f}" + " ".join([""] + widest))


if __name__ == "__main__":
    main()
