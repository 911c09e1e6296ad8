#!/usr/bin/env python3
# ============================================================================
# top_gds.py
# Routed top DEF merged with cell, SRAM and partition layouts
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="technology and macro LEF")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--tech", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=COUNT of a macro that must be placed")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # A partition's layout holds its own copies of the kit's cells: the first
    # copy of a cell is kept, so that no shape is drawn twice.
    cells = db.Layout()
    reading = db.LoadLayoutOptions()
    reading.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        cells.read(path, reading)

    # LEF paths in full, since the technology counts its own from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layouts = [cells]

    # The SRAM's LEF names no FOREIGN cell, so by default the reader draws
    # its LEF outline in place of its layout; every macro takes its layout.
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"top_gds.py: no cell {args.top} in {args.def_file}")

    empty = sorted({layout.cell(index).name for index in top.called_cells()
                    if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()})
    if empty:
        sys.exit(f"top_gds.py: no layout for {', '.join(empty[:10])}")

    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + 1
    for item in args.block:
        name, count = item.split("=")
        if placed.get(name, 0) != int(count):
            sys.exit(f"top_gds.py: {placed.get(name, 0)} instances of {name}, not {count}")

    # The top's wires end on the pins' drawing layer, not on their pin layer.
    pins = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 16:
            shapes = top.shapes(index)
            top.shapes(layout.layer(info.layer, 20)).insert(shapes)
            pins += shapes.size()

    # Without the writer's time stamps, a rebuild gives the same digest.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    blocks = ", ".join(f"{placed.get(item.split('=')[0], 0)} {item.split('=')[0]}" for item in args.block)
    print(f"top_gds.py: {args.output} with {len(list(top.called_cells()))} cells ({blocks}), "
          f"{pins} pin shapes copied to datatype 20")


if __name__ == "__main__":
    main()
