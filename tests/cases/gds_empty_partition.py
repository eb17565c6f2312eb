#!/usr/bin/env python3
"""Top GDS whose partition cell is empty"""

import sys

import klayout.db as db

# Write a top that places an empty rm_part four times, as a merge without
# the partition's GDS leaves it
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("olivine_rm")
block = layout.create_cell("rm_part")
for x in (199872, 1038528, 1876608, 2714688):
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(x, 32064)))
layout.write(sys.argv[1])
print(f"wrote {sys.argv[1]}")
