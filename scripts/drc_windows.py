#!/usr/bin/env python3
"""Count the distinct layout windows that several DRC draws of sign-off ran on.

Sign-off runs the kit's deck on a sample of a level's windows and draws
another sample for each --seed. Each run folder keeps the clipped GDS of
every window it ran (drc/windowN.gds). This script names each window by the
box of its fin shapes (GDS layer 2/0, present in every standard cell),
rounded to ROUND um, and prints how many new windows each run added to the
union of the runs before it. A window without fin (inside a macro) is
counted apart. A folder without windows, or a window that cannot be read,
is an error.

Run with a Python that has the klayout module:
    drc_windows.py RUN_DIR [RUN_DIR ...]
"""

import argparse
import glob
import os
import sys

import klayout.db as db

FIN = (2, 0)


def window_key(path, rounding):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        raise ValueError(f"{path}: no top cell")
    layer = layout.find_layer(*FIN)
    region = db.Region(top.begin_shapes_rec(layer)) if layer is not None else db.Region()
    if region.is_empty():
        return None
    box = region.bbox().to_dtype(layout.dbu)
    centre = box.center()
    return (round(centre.x / rounding) * rounding, round(centre.y / rounding) * rounding)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="sign-off output folders that ran drc")
    parser.add_argument("--round", type=float, default=4.0, help="rounding of window centres, um")
    args = parser.parse_args()

    union = set()
    status = 0
    print(f"{'run':40} {'windows':>7} {'no fin':>6} {'new':>5} {'union':>6}")
    for run in args.runs:
        paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not paths:
            print(f"FAIL  {run}: no drc/window*.gds")
            status = 1
            continue
        keys = set()
        empty = 0
        for path in paths:
            try:
                key = window_key(path, args.round)
            except Exception as error:  # a window that cannot be read fails the count
                print(f"FAIL  {path}: {error}")
                status = 1
                continue
            if key is None:
                empty += 1
            else:
                keys.add(key)
        new = len(keys - union)
        union |= keys
        print(f"{run:40} {len(paths):7d} {empty:6d} {new:5d} {len(union):6d}")
    print(f"distinct windows with cells: {len(union)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
