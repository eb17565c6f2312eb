#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys

# Targets of the architecture plan, sections "Floorplan" and "Test"
TARGETS = {
    "rm_part": {
        # The final 51 to 55 % over the growth of 1.12 from placement to the
        # final layout, measured on part-20
        "utilization_pct": (45.5, 49.1),
        "max_routing_layer": "M6",
        "supply_pin_layer": "M6",
        "macros": {"fakeram_256x64": 8, "fakeregfile_128x64": 2},
        "max_channel_um": 10.0,
        "sides": {
            "north": ["req_*", "rsp_*", "evt_*", "clk"],
            "west": ["scan_in*", "scan_en", "test_mode", "rst", "bist_*"],
            "east": ["scan_out*"],
        },
        "pin_layers": {"north": {"M3", "M5"}, "west": {"M4", "M6"}, "east": {"M4", "M6"}},
        "ordered_buses": ["req_data", "rsp_data"],
        "scan_chains": 8,
        "slvt_share_pct": 32.0,
        "final_utilization_pct": (51.0, 55.0),
        "open_pairs": [],
    },
    "olivine_rm": {
        "aspect": (5.5, 6.5),
        "max_routing_layer": "M7",
        "supply_pin_layer": None,
        "macros": {"fakeregfile_128x64": 2, "rm_part": 4},
        "partitions": ["u_part0", "u_part1", "u_part2", "u_part3"],
        "partition_gap_um": (7.5, 8.5),
        "south_band_um": (7.5, 8.5),
        "west_block_um": 50.0,
        "sides": {
            "north": ["cmda_*", "rspa_*", "wakea_*"],
            "south": ["cmdb_*", "rspb_*", "wakeb_*"],
            "west": ["reg_*", "tck", "trst_n", "tms", "tdi", "tdo", "clk", "rst_n", "scan_*"],
        },
        "pin_layers": {"north": {"M3", "M5", "M7"}, "south": {"M3", "M5", "M7"}, "west": {"M4", "M6"}},
        "ordered_buses": ["cmda_data", "rspa_data", "cmdb_data", "rspb_data"],
        "scan_chains": 6,
        "slvt_share_pct": 32.0,
        "open_pairs": [("u_wait.*", "u_wait.*")],
    },
}

FLOPS = re.compile(r"^(DFF|SDF)")
SCAN_FLOPS = re.compile(r"^SDF")
TAPS = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

failures = []


listed = {}
listed_seen = set()


def read_pending(path, level, final=False):
    """Reads the rows of this check in the pending list: key check_floorplan/LEVEL/ITEM.
    Items of the final layout begin with final_, and each mode reads only its own."""
    rows = {}
    if os.path.isfile(path):
        for line in open(path):
            fields = line.split(None, 1)
            if fields and fields[0].startswith(f"check_floorplan/{level}/"):
                item = fields[0].split("/", 2)[2]
                if item.startswith("final_") == final:
                    rows[item] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def check(condition, message, item=None):
    if not condition and item in listed:
        listed_seen.add(item)
        print(f"MISS  {message} (listed: {listed[item]})")
        return
    if condition and item in listed:
        failures.append(f"pending row {item} names an item that passes")
        print(f"FAIL  {message}, but the pending list still names {item}")
        return
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    """Reads 'export NAME = value' lines of a flow configuration."""
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?+]?=\s*(.*?)\s*$")
    for line in open(path):
        match = pattern.match(line.split("#")[0])
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        for line in opener(path, "rt"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
        elif statement.strip().startswith("-"):
            words = statement.split()
            components.append((words[1].replace("\\", ""), words[2], None, None, None))
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        special = "+ SPECIAL" in statement
        pins[name.group(1).replace("\\", "")] = (
            layer.group(1) if layer else None,
            (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            special)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    layers = set(re.findall(r"\+ (?:ROUTED|NEW) (M\d+)", re.search(
        r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1))) if re.search(r"^NETS", text, re.M) else set()
    scan = {}
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if nets:
        for statement in nets.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", statement)
            if not name:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            scan[name.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
    return {"die": die, "components": components, "pins": pins, "rows": rows,
            "wire_layers": layers, "nets": scan, "units": units}


def side_of(location, die, tolerance=0.5):
    x, y = location
    if abs(y - die[3]) < tolerance:
        return "north"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    return "inside"


def core_of(design):
    """Core box from the rows, whose height is the ASAP7 site's."""
    rows = design["rows"]
    units = design["units"]
    return [min(float(r[0]) for r in rows) / units, min(float(r[1]) for r in rows) / units,
            max(float(r[0]) + int(r[2]) * int(r[3]) for r in rows) / units,
            max(float(r[1]) for r in rows) / units + 0.27]


def plain_channels(macros, sizes):
    """Gap from each hard block to its nearest neighbour east and north that
    shares some of its height or width: (gap, name, neighbour)."""
    boxes = []
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes.append((name, x, y, x + width, y + height))
    gaps = []
    for box in boxes:
        east = [(other[1] - box[3], other[0]) for other in boxes if other is not box
                and other[1] >= box[3] - 1e-3 and min(box[4], other[4]) - max(box[2], other[2]) > 1e-3]
        north = [(other[2] - box[4], other[0]) for other in boxes if other is not box
                 and other[2] >= box[4] - 1e-3 and min(box[3], other[3]) - max(box[1], other[1]) > 1e-3]
        for found in (east, north):
            if found:
                gap, neighbour = min(found)
                gaps.append((max(gap, 0.0), box[0], neighbour))
    return gaps


def check_final(target, design, sizes):
    """Utilization and plain channels of the final layout."""
    core = core_of(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    cell_area = 0.0
    macros = []
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            check(False, f"no LEF size for {master}")
            continue
        width, height = sizes[master]
        if master in target["macros"]:
            macro_area += width * height
            if x is not None:
                macros.append((name, master, x, y, orient))
        elif not FILL.match(master):
            cell_area += width * height
    planned = sum(target["macros"].values())
    check(len(macros) == planned, f"{len(macros)} hard blocks placed, plan {planned}")
    utilization = 100.0 * cell_area / (core_area - macro_area)
    print(f"      core {core_area:.1f} um2, macros {macro_area:.1f} um2, cells {cell_area:.1f} um2")
    print(f"figure utilization_pct {utilization:.2f}")
    if "final_utilization_pct" in target:
        low, high = target["final_utilization_pct"]
        check(low <= utilization <= high, f"utilization {utilization:.1f} % of the core beside the macros, "
              f"target {low:.0f} to {high:.0f} %", "final_utilization")
    else:
        print(f"      utilization {utilization:.1f} %, no target at this level")

    # Measure plain channels between hard blocks, abutments and planned areas aside
    limit = target["max_channel_um"] if "max_channel_um" in target else 10.0
    channels = []
    for gap, name, neighbour in plain_channels(macros, sizes):
        planned = any((fnmatch.fnmatchcase(name, one) and fnmatch.fnmatchcase(neighbour, other))
                      or (fnmatch.fnmatchcase(name, other) and fnmatch.fnmatchcase(neighbour, one))
                      for one, other in target["open_pairs"])
        if planned:
            print(f"      {gap:.2f} um between {name} and {neighbour}, a planned area")
        elif gap > 0.1:
            channels.append((gap, name, neighbour))
    wide = [c for c in channels if c[0] > limit]
    for gap, name, neighbour in sorted(wide, reverse=True)[:5]:
        print(f"      {gap:.2f} um between {name} and {neighbour}")
    widest = max(channels) if channels else (0.0, "", "")
    print(f"figure widest_channel_um {widest[0]:.2f}")
    between = f" between {widest[1]} and {widest[2]}" if channels else ""
    check(not wide, f"{len(channels)} plain channels, widest {widest[0]:.2f} um{between}, limit {limit:.0f} um",
          "final_channels")


def bit_of(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF of the level")
    parser.add_argument("--config", help="flow settings of the level; not read with --final")
    parser.add_argument("--final", action="store_true", help="final layout: utilization and plain channels only")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition abstract")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    args = parser.parse_args()
    target = TARGETS[args.level]
    listed.update(read_pending(args.pending, args.level, args.final))
    if not args.final and not args.config:
        parser.error("the placed layout's check needs --config")

    for path in [args.def_file] + ([] if args.final else [args.config]) + args.lef:
        if not os.path.isfile(path):
            print(f"FAIL  missing input {path}")
            return 1

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(platform, "fakeram_256x64.lef"), os.path.join(platform, "fakeregfile_128x64.lef")]
    sizes = read_lef_sizes(lefs + args.lef)
    if args.final:
        print(f"checking the final layout of {args.level}: {args.def_file}")
        check_final(target, read_def(args.def_file), sizes)
        return report_pending(args)

    print(f"checking {args.level}: {args.def_file} against {args.config}")
    settings = read_settings(args.config)
    design = read_def(args.def_file)
    die = design["die"]

    # Settings against the plan
    check(settings.get("MAX_ROUTING_LAYER") == target["max_routing_layer"],
          f"settings route up to {settings.get('MAX_ROUTING_LAYER')}, plan {target['max_routing_layer']}")
    for side, patterns in target["sides"].items():
        configured = settings.get(f"PIN_SIDE_{side.upper()}")
        if configured is not None:
            check(sorted(configured.split()) == sorted(patterns),
                  f"settings put {configured} on the {side} edge, plan {' '.join(patterns)}")
    for side in ("NORTH", "SOUTH", "WEST", "EAST"):
        configured = settings.get(f"PIN_SIDE_{side}")
        if configured is not None and side.lower() not in target["sides"]:
            check(False, f"settings put pins on the {side.lower()} edge, where the plan has none")

    # Every instance placed, macros by the plan
    unplaced = [name for name, _, x, _, _ in design["components"] if x is None]
    check(not unplaced, f"{len(unplaced)} instances unplaced")
    macros = [c for c in design["components"] if c[1] in target["macros"]]
    for master, count in target["macros"].items():
        found = [c for c in macros if c[1] == master]
        check(len(found) == count, f"{len(found)} instances of {master}, plan {count}")

    # Area and utilization
    core = core_of(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    cell_area = 0.0
    cells = 0
    slvt = 0
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            check(False, f"no LEF size for {master}")
            continue
        width, height = sizes[master]
        if master in target["macros"]:
            macro_area += width * height
        elif not FILL.match(master):
            cell_area += width * height
            if not TAPS.match(master):
                cells += 1
                slvt += master.endswith("_SL")
    print(f"      core {core_area:.1f} um2, macros {macro_area:.1f} um2, cells {cell_area:.1f} um2")
    if "utilization_pct" in target:
        utilization = 100.0 * cell_area / (core_area - macro_area)
        low, high = target["utilization_pct"]
        check(low <= utilization <= high, f"utilization {utilization:.1f} %, target {low:.1f} to {high:.1f} %", "utilization")
    if "aspect" in target:
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        low, high = target["aspect"]
        check(low <= aspect <= high, f"outline {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, aspect {aspect:.2f}")
    share = 100.0 * slvt / max(cells, 1)
    check(share <= target["slvt_share_pct"], f"SLVT share {share:.1f} % of {cells} cells, limit {target['slvt_share_pct']:.0f} %")

    # Keep-outs: no cell over a macro or inside its row halo
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    boxes = []
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes.append((name, x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))
    intruders = 0
    for name, master, x, y, orient in design["components"]:
        if x is None or master in target["macros"] or TAPS.match(master) or master not in sizes:
            continue
        width, height = sizes[master]
        for box in boxes:
            if x < box[3] - 1e-3 and x + width > box[1] + 1e-3 and y < box[4] - 1e-3 and y + height > box[2] + 1e-3:
                intruders += 1
                break
    check(intruders == 0, f"{intruders} cells inside macro keep-outs of {halo_x} x {halo_y} um")

    # Macro row of the partition: on the south edge, pin edges facing in pairs
    if args.level == "rm_part":
        row = sorted(macros, key=lambda c: c[2])
        check(all(abs(c[3] - core[1]) < 0.1 for c in row), "macros stand on the core's south edge")
        orients = [ORIENT.get(c[4], c[4]) for c in row]
        check(orients == ["MY", "R0"] * (len(row) // 2), f"macro orientations {' '.join(orients)}, pairs MY R0")
        middle = [c[1] for c in row[len(row) // 2 - 1:len(row) // 2 + 1]]
        check(middle == ["fakeregfile_128x64"] * 2, "register files in the middle of the row")
        for left, right in zip(row, row[1:]):
            gap = right[2] - (left[2] + sizes[left[1]][0])
            facing = ORIENT.get(left[4]) == "MY" and ORIENT.get(right[4]) == "R0"
            limit = target["max_channel_um"] if facing else 0.1
            check(-1e-3 <= gap <= limit, f"{'pin channel' if facing else 'abutment'} of {gap:.2f} um "
                  f"between {left[0]} and {right[0]}")

    # Partitions in a row above the south band, all R0
    if args.level == "olivine_rm":
        parts = {c[0]: c for c in macros if c[1] == "rm_part"}
        names = target["partitions"]
        check(sorted(parts) == names, f"partitions {' '.join(sorted(parts))}")
        if sorted(parts) == names:
            row = [parts[n] for n in names]
            check(all(ORIENT.get(c[4]) == "R0" for c in row), "partitions all R0")
            check(len({round(c[3], 3) for c in row}) == 1, "partitions on one line")
            low, high = target["south_band_um"]
            check(low <= row[0][3] - die[1] <= high, f"south band {row[0][3] - die[1]:.2f} um")
            check(row[0][2] - die[0] >= target["west_block_um"] - 0.5, f"west block {row[0][2] - die[0]:.2f} um")
            low, high = target["partition_gap_um"]
            for left, right in zip(row, row[1:]):
                gap = right[2] - (left[2] + sizes["rm_part"][0])
                check(low <= gap <= high, f"gap of {gap:.2f} um between {left[0]} and {right[0]}")
        for name, master, x, y, orient in macros:
            if master == "fakeregfile_128x64":
                check(x + sizes[master][0] <= die[0] + target["west_block_um"] + 1e-3,
                      f"wait-list macro {name} in the west block")

    # Pin sides, layers and bit order
    sides = {}
    for name, (layer, location, special) in design["pins"].items():
        if special:
            if target["supply_pin_layer"]:
                check(layer == target["supply_pin_layer"], f"supply pin {name} on {layer}")
            continue
        if location is None:
            check(False, f"pin {name} unplaced")
            continue
        side = side_of(location, die)
        sides.setdefault(side, []).append((name, layer, location))
    for side, pins in sides.items():
        wanted = target["sides"].get(side, [])
        stray = [n for n, _, _ in pins if not any(fnmatch.fnmatchcase(bit_of(n)[0], p) for p in wanted)]
        check(not stray, f"{len(pins)} pins on the {side} edge, {len(stray)} of them not planned there "
              f"{' '.join(stray[:5])}")
        layers = {l for _, l, _ in pins}
        allowed = target["pin_layers"].get(side, set())
        check(layers <= allowed, f"{side} pins on {' '.join(sorted(layers))}")
    for bus in target["ordered_buses"]:
        bits = sorted((bit_of(n)[1], loc) for side in sides.values() for n, _, loc in side if bit_of(n)[0] == bus)
        if not bits:
            continue
        along = [loc[0] for _, loc in bits]
        check(along == sorted(along), f"{bus} bits in order along the edge")

    # Routing layers of any wiring in the DEF
    top = int(target["max_routing_layer"][1:])
    high = sorted(l for l in design["wire_layers"] if int(l[1:]) > top)
    check(not high, f"signal wiring above {target['max_routing_layer']}: {' '.join(high) or 'none'}")

    # Scan: every flop a scan flop, chains counted once stitched
    flops = [c for c in design["components"] if FLOPS.match(c[1])]
    plain = [c[0] for c in flops if not SCAN_FLOPS.match(c[1])]
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    plain = [n for n in plain if not any(fnmatch.fnmatchcase(n, p) for p in excluded)]
    check(not plain, f"{len(flops)} flops, {len(plain)} of them without scan {' '.join(plain[:3])}")
    masters = {c[0]: c[1] for c in design["components"]}
    nets_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            nets_of[(inst, pin)] = net
    scan_in = {inst: nets_of[(inst, "SI")] for inst in masters if (inst, "SI") in nets_of}
    # Walk back from each scan input through buffers and inverters; a
    # chain starts where that walk ends on a port
    def source(net, depth=0):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                return "port"
            if pin == "Y" and re.match(r"^(BUF|INV)", masters.get(inst, "")) and depth < 50:
                return source(nets_of.get((inst, "A")), depth + 1)
            if pin in ("Q", "QN"):
                return "cell"
        return "none"
    heads = sum(1 for net in scan_in.values() if source(net) == "port")
    check(heads == target["scan_chains"], f"{heads} scan chains from the scan inputs, plan {target['scan_chains']}",
          "scan_chains")

    return report_pending(args)


def report_pending(args):
    """Reports every pending row of this level that matched no check, and the count."""
    for item in sorted(set(listed) - listed_seen):
        if not any(item in failure for failure in failures):
            failures.append(f"pending row {item} matches no check")
            print(f"FAIL  pending row check_floorplan/{args.level}/{item} matches no check")

    print(f"{len(failures)} failed, {len(listed_seen)} listed as open")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
