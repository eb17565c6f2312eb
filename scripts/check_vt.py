#!/usr/bin/env python3
"""Share of SLVT cells in one level."""

import argparse
import os
import re
import sys

# ASAP7 masters end in the flavor of their threshold voltage
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def netlist_masters(path):
    """Masters of the instances of a structural Verilog netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
        if match and match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    return masters


def def_masters(path):
    """Masters of the components of a DEF."""
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        return []
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="level name, for the pending list")
    parser.add_argument("layout", help="final netlist (.v) or DEF (.def) of the level")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, in percent of cells")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    args = parser.parse_args()

    # Open row of this level, key check_vt/LEVEL/slvt_share
    reason = None
    if os.path.isfile(args.pending):
        for line in open(args.pending):
            fields = line.split(None, 1)
            if fields and fields[0] == f"check_vt/{args.level}/slvt_share":
                reason = fields[1].strip() if len(fields) > 1 else ""

    if not os.path.isfile(args.layout):
        print(f"FAIL  missing input {args.layout}")
        return 1
    print(f"counting cells of {args.level} by threshold voltage: {args.layout}")
    masters = def_masters(args.layout) if args.layout.endswith(".def") else netlist_masters(args.layout)

    # Count standard cells by flavor; macros and physical cells aside
    counts = {name: 0 for name in NAMES}
    others = {}
    physical = 0
    for master in masters:
        match = FLAVOR.search(master)
        if match and PHYSICAL.match(master):
            physical += 1
        elif match:
            counts[match.group(1)] += 1
        else:
            others[master] = others.get(master, 0) + 1
    cells = sum(counts.values())
    if not cells:
        print("FAIL  no standard cells found")
        return 1
    for flavor, count in counts.items():
        print(f"      {NAMES[flavor]:5} {count:7d}  {100.0 * count / cells:5.1f} %")
    aside = ", ".join(f"{count} {master}" for master, count in sorted(others.items()))
    print(f"      {physical} physical cells and {sum(others.values())} other instances not counted"
          + (f" ({aside})" if aside else ""))

    share = 100.0 * counts["SL"] / cells
    message = f"SLVT share {share:.1f} % of {cells} cells, limit {args.limit:.0f} %"
    print(f"figure slvt_share_pct {share:.1f}")
    passed = share <= args.limit
    if reason is not None:
        if passed:
            print(f"FAIL  {message}, but the pending list still names check_vt/{args.level}/slvt_share")
            return 1
        print(f"MISS  {message} (listed: {reason})")
        return 0
    print(("ok    " if passed else "FAIL  ") + message)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
