#!/usr/bin/env python3
# ============================================================================
# stream_gds.py
# Routed DEF and cell layouts merged into GDS
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Layer map from the platform, LEF paths given in full: the technology's
    # own LEF list counts from the DEF's folder, and a DEF read from elsewhere
    # loses its vias with a warning only.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False

    cells = db.Layout()
    for path in args.gds:
        cells.read(path)
    config.macro_layouts = [cells]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds.py: no cell {args.top} in {args.def_file}")

    # A cell that the layouts lack would stream as its LEF outline.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in placed if not name.startswith("VIA_") and not cells.has_cell(name))
    if missing:
        sys.exit(f"stream_gds.py: no layout for {', '.join(missing[:10])}")

    # The DEF's pin shapes come on datatype 16 alone. Copied to the drawing
    # datatype, they meet the top's wires.
    pins = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 16:
            drawing = layout.layer(info.layer, 20)
            shapes = top.shapes(index)
            top.shapes(drawing).insert(shapes)
            pins += shapes.size()

    # Without the writer's time stamps, a rebuild gives the same digest.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"stream_gds.py: {args.output} with {len(placed)} kinds of cell and via, "
          f"{pins} pin shapes copied to datatype 20")


if __name__ == "__main__":
    main()
