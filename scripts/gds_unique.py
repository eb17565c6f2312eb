#!/usr/bin/env python3
"""Unique cell names in a block's GDS"""
import argparse
import re
import sys

import klayout.db as db

# Kit cells and the SRAM macros keep their names: the parent level has the
# same cells, drawn the same way. Every other cell below the block's own
# (the vias that the router and the grid generator made) gets the block's
# name as a prefix, because the parent level makes vias of the same names
# and other shapes, and the merge would keep only one of each.
KEPT = re.compile(r"^(.*_ASAP7_75t_(R|L|SL)|fakeram_.*|fakeregfile_.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("block")
    args = parser.parse_args()

    # Read the block's layout
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.block)
    if top is None:
        sys.exit(f"FAIL no cell {args.block} in {args.gds}")

    # Rename the cells below the block that are not the kit's
    prefix = args.block + "_"
    renamed = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        if KEPT.match(cell.name) or cell.name.startswith(prefix):
            continue
        cell.name = prefix + cell.name
        renamed += 1

    # Write the file only when a name changed, so that it keeps its date
    if renamed > 0:
        layout.write(args.gds)
    print(f"{args.gds}: {renamed} cells renamed with the prefix {prefix}")


if __name__ == "__main__":
    main()
