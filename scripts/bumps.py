#!/usr/bin/env python3
# Bump feed points for the drop check

import argparse
import math
import re
import sys

NETS = ("VDD", "VSS")


def read_def(path):
    """Return the die size, supply straps and component origins of a DEF."""
    units = 1000.0
    die = None
    straps = {net: [] for net in NETS}
    components = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                found = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if found:
                    components[words[1]] = (int(found.group(1)) / units, int(found.group(2)) / units, found.group(3))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1] if words[1] in NETS else None
                    continue
                found = re.search(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if net and found:
                    layer, width = found.group(1), int(found.group(2)) / units
                    x0, y0 = int(found.group(3)) / units, int(found.group(4)) / units
                    x1 = x0 if found.group(5) == "*" else int(found.group(5)) / units
                    y1 = y0 if found.group(6) == "*" else int(found.group(6)) / units
                    straps[net].append((layer, width, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if die is None:
        sys.exit(f"bumps: no DIEAREA in {path}")
    return die, straps, components


def grid(length, pitch, margin, anchors=()):
    """Return bump centres at the pitch, at least margin from each end.

    Without anchors the row is centred. With anchors (places midway between
    a VDD and a VSS strap) it starts on one of them, so that each bump lies
    next to a strap of either net; of the starts that fit most bumps, the
    one nearest the centre wins.
    """
    starts = [(length - (int(math.floor((length - 2 * margin) / pitch)) * pitch)) / 2]
    if anchors:
        starts = sorted({round(margin + (anchor - margin) % pitch, 3) for anchor in anchors})
    best = None
    for start in starts:
        count = int(math.floor((length - margin - start) / pitch)) + 1
        balance = abs(start - (length - start - (count - 1) * pitch))
        if count >= 1 and (best is None or (count, -balance) > (best[0], -best[1])):
            best = (count, balance, start)
    if best is None:
        sys.exit(f"bumps: no bump fits in {length} um")
    count, _, start = best
    return [round(start + index * pitch, 3) for index in range(count)]


def strap_pairs(straps, layer, pitch):
    """Return the x of places midway between neighbouring VDD and VSS vertical straps."""
    centres = {net: sorted(x0 for name, _, x0, _, x1, _ in straps[net] if name == layer and x0 == x1) for net in NETS}
    middles = []
    for power in centres["VDD"]:
        for ground in centres["VSS"]:
            if abs(power - ground) < pitch / 4:
                middles.append((power + ground) / 2)
    return middles


def bump_net(column, row, pattern):
    if pattern == "checkerboard":
        return NETS[(column + row) % 2]
    return NETS[column % 2]


def snap(straps, layer, net, x, y):
    """Move a point onto the nearest strap of the net on the layer."""
    best = None
    for strap in straps[net]:
        name, width, x0, y0, x1, y1 = strap
        if name != layer:
            continue
        if x0 == x1:
            point = (x0, min(max(y, y0), y1))
        else:
            point = (min(max(x, x0), x1), y0)
        distance = math.hypot(point[0] - x, point[1] - y)
        if best is None or distance < best[0]:
            best = (distance, point)
    if best is None:
        sys.exit(f"bumps: no {layer} strap of {net}")
    return best


def pad_points(straps, layer, net, x, y, half, count=5):
    """Return points along the straps of the net that run under a pad.

    A pad touches its straps along their whole width under it, so the feed
    is spread over points along each such strap rather than put at one.
    """
    points = []
    for name, width, x0, y0, x1, y1 in straps[net]:
        if name != layer:
            continue
        if x0 == x1 and abs(x0 - x) <= half and y0 <= y + half and y1 >= y - half:
            low, high = max(y0, y - half), min(y1, y + half)
            points += [(x0, low + (high - low) * step / (count - 1)) for step in range(count)]
        elif y0 == y1 and abs(y0 - y) <= half and x0 <= x + half and x1 >= x - half:
            low, high = max(x0, x - half), min(x1, x + half)
            points += [(low + (high - low) * step / (count - 1), y0) for step in range(count)]
    return points


def toml_lines(points, layer):
    lines = []
    for net in NETS:
        entries = [f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in points[net]]
        rows = [", ".join(entries[start:start + 4]) for start in range(0, len(entries), 4)]
        lines.append(f"sources.{net} = [\n  " + ",\n  ".join(rows) + ",\n]")
    return lines


def update(path, lines):
    """Write the sources anew into the [power] section that closes a configuration."""
    text = open(path).read()
    start = text.find("\n[power]\n")
    if start < 0:
        sys.exit(f"bumps: no [power] section in {path}")
    tail = text[start + len("\n[power]\n"):]
    if re.search(r"^\[", tail, re.M):
        sys.exit(f"bumps: [power] is not the last section of {path}")
    kept = [line for line in tail.splitlines() if line and not line.startswith((" ", "]", "sources."))]
    with open(path, "w") as handle:
        handle.write(text[:start] + "\n[power]\n" + "\n".join(lines + kept) + "\n")
    print(f"# wrote the sources into {path}", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description="List the bumps over the die as sign-off power sources.")
    parser.add_argument("--def", dest="top_def", required=True, help="top DEF with its supply straps")
    parser.add_argument("--layer", default="M9", help="top layer that the bumps land on")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--margin", type=float, default=8.0, help="least distance from a bump centre to the die edge (half a pad)")
    parser.add_argument("--pattern", choices=("checkerboard", "columns"), default="checkerboard")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width in um; 0 puts one point a bump on the nearest strap")
    parser.add_argument("--instance", help="partition instance whose bumps are listed too")
    parser.add_argument("--part-def", help="the partition's own DEF")
    parser.add_argument("--part-layer", default="M6", help="partition layer that takes the bumps")
    parser.add_argument("--update", help="sign-off configuration whose closing [power] section is written anew")
    options = parser.parse_args()

    # Lay the bumps and put each on a strap of its net
    (width, height), straps, components = read_def(options.top_def)
    columns = grid(width, options.pitch, options.margin, strap_pairs(straps, options.layer, options.pitch))
    rows = grid(height, options.pitch, options.margin)
    print(f"# die {width} x {height} um: {len(columns)} x {len(rows)} bumps, {options.pattern}", file=sys.stderr)
    bumps = []
    points = {net: [] for net in NETS}
    worst = 0.0
    for row, y in enumerate(rows):
        for column, x in enumerate(columns):
            net = bump_net(column, row, options.pattern)
            distance, point = snap(straps, options.layer, net, x, y)
            worst = max(worst, distance)
            bumps.append((net, x, y))
            under = pad_points(straps, options.layer, net, x, y, options.pad / 2) if options.pad > 0 else []
            points[net] += under or [point]
    print(f"# top: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points, "
          f"at most {worst:.2f} um from their bumps", file=sys.stderr)
    print("# top, [power]")
    print("\n".join(toml_lines(points, options.layer)))
    if options.update:
        update(options.update, toml_lines(points, options.layer))

    # Repeat for the bumps over one partition, on its own straps
    if options.instance:
        if not options.part_def:
            sys.exit("bumps: --instance needs --part-def")
        if options.instance not in components:
            sys.exit(f"bumps: no component {options.instance}")
        origin_x, origin_y, orientation = components[options.instance]
        if orientation != "N":
            sys.exit(f"bumps: {options.instance} is placed {orientation}, only N is handled")
        (part_width, part_height), part_straps, _ = read_def(options.part_def)
        part_points = {net: [] for net in NETS}
        worst = 0.0
        for net, x, y in bumps:
            local_x, local_y = x - origin_x, y - origin_y
            if 0 <= local_x <= part_width and 0 <= local_y <= part_height:
                distance, point = snap(part_straps, options.part_layer, net, local_x, local_y)
                worst = max(worst, distance)
                part_points[net].append(point)
        print(f"# {options.instance} at ({origin_x}, {origin_y}): {len(part_points['VDD'])} VDD and "
              f"{len(part_points['VSS'])} VSS points, at most {worst:.2f} um from their bumps", file=sys.stderr)
        if not part_points["VDD"] or not part_points["VSS"]:
            sys.exit(f"bumps: {options.instance} lies under bumps of one net only")
        print(f"# {options.instance}, [power] of the partition")
        print("\n".join(toml_lines(part_points, options.part_layer)))


if __name__ == "__main__":
    main()
