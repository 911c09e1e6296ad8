#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py
# Macro layouts in the top's GDS against their own
# ============================================================================

import argparse
import sys

import klayout.db as db


def signature(layout, cell):
    """{layer/datatype: shapes} of the cell and everything below it"""
    counts = {}
    for index in layout.layer_indexes():
        shapes = 0
        found = cell.begin_shapes_rec(index)
        while not found.at_end():
            shapes += 1
            found.next()
        if shapes:
            info = layout.get_info(index)
            counts[f"{info.layer}/{info.datatype}"] = shapes
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="GDS of the top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", required=True, metavar="NAME=GDS:COUNT",
                        help="macro, its own GDS and its instances in the top")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"handoff_gds.py: {args.gds} has the top cells {tops}, not {args.top} alone")
    top = layout.cell(args.top)

    placed = {}
    for instance in top.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()

    failed = False
    for item in args.block:
        name, _, rest = item.partition("=")
        path, _, count = rest.rpartition(":")
        cell = layout.cell(name)
        if cell is None or placed.get(name, 0) != int(count):
            print(f"FAIL {name}: {placed.get(name, 0)} instances in {args.gds}, not {count}")
            failed = True
            continue

        # The block's own layout, compared by the shape count on every layer
        own = db.Layout()
        own.read(path)
        if own.cell(name) is None:
            sys.exit(f"handoff_gds.py: no cell {name} in {path}")
        merged, alone = signature(layout, cell), signature(own, own.cell(name))
        shapes = sum(merged.values())
        if merged != alone or cell.dbbox() != own.cell(name).dbbox():
            layers = sorted(key for key in set(merged) | set(alone) if merged.get(key) != alone.get(key))
            print(f"FAIL {name}: its layout in {args.gds} differs from {path} on layers {layers[:8]}")
            failed = True
        else:
            print(f"PASS {name}: {count} instances, each with the {shapes} shapes on {len(merged)} layers of {path}")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
