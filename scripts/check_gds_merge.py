#!/usr/bin/env python3
"""Partition layout in the top's GDS"""

import argparse
import sys
import klayout.db as db


def read(path):
    print(f"reading {path}", flush=True)
    layout = db.Layout()
    layout.read(path)
    return layout


def shape_sets(layout, cell):
    """The cell's own shapes by layer, each counted once: the merge draws a
    kit cell that both levels use twice over, shape on shape"""
    shapes = {}
    for index in layout.layer_indexes():
        found = {str(shape) for shape in cell.shapes(index).each()}
        if found:
            info = layout.get_info(index)
            shapes.setdefault((info.layer, info.datatype), set()).update(found)
    return shapes


def cell_summary(layout, block):
    """Shapes by layer of the block and of every cell below it, by cell name"""
    summary = {block.name: shape_sets(layout, block)}
    for index in block.called_cells():
        cell = layout.cell(index)
        summary[cell.name] = shape_sets(layout, cell)
    return summary


def main():
    parser = argparse.ArgumentParser(description="Check that the top's GDS holds the partition's layout")
    parser.add_argument("top_gds")
    parser.add_argument("block_gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--placements", type=int, required=True)
    args = parser.parse_args()
    faults = []

    # Read the partition's own layout
    own = read(args.block_gds)
    own_block = own.cell(args.block)
    if own_block is None or own_block.is_empty():
        sys.exit(f"FAIL {args.block_gds} holds no layout of {args.block}")
    own_summary = cell_summary(own, own_block)
    print(f"{args.block}: {own_block.child_instances()} instances, {len(own_summary) - 1} cells below it")

    # Find the partition in the top
    top = read(args.top_gds)
    top_cell = top.cell(args.top)
    if top_cell is None:
        sys.exit(f"FAIL {args.top_gds} has no cell {args.top}")
    block = top.cell(args.block)
    if block is None:
        sys.exit(f"FAIL {args.top_gds} has no cell {args.block}")
    placements = sum(instance.size() for instance in top_cell.each_inst() if instance.cell_index == block.cell_index())
    print(f"{args.top}: {placements} placements of {args.block}")
    if placements != args.placements:
        faults.append(f"{args.top} places {args.block} {placements} times, expected {args.placements}")

    # Compare the partition's drawing in both files
    if block.is_empty():
        faults.append(f"{args.block} is empty in {args.top_gds}")
    if block.bbox() != own_block.bbox():
        faults.append(f"{args.block} spans {block.bbox()} in the top, {own_block.bbox()} alone")
    if block.child_instances() != own_block.child_instances():
        faults.append(f"{args.block} has {block.child_instances()} instances in the top, "
                      f"{own_block.child_instances()} alone")
    top_summary = cell_summary(top, block)
    missing = sorted(set(own_summary) - set(top_summary))
    if missing:
        faults.append(f"{len(missing)} cells of {args.block} missing in the top, such as {', '.join(missing[:3])}")
    differ = sorted(name for name in own_summary if name in top_summary and own_summary[name] != top_summary[name])
    if differ:
        faults.append(f"{len(differ)} cells of {args.block} drawn otherwise in the top, such as {', '.join(differ[:3])}")
    shapes = sum(len(found) for layers in own_summary.values() for found in layers.values())
    print(f"compared {len(own_summary)} cells with {shapes} shapes")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"GDS of {args.top}: {len(faults)} faults")
        return 1
    print(f"GDS of {args.top}: holds {args.block} as drawn alone, {placements} times")
    return 0


if __name__ == "__main__":
    sys.exit(main())
