#!/usr/bin/env python3
# ============================================================================
# change_picture.py
# PNG of where an all-layer change put its cells
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow" / "eco"))
import netlist  # noqa: E402

import klayout.db as db  # noqa: E402
import klayout.lay as lay  # noqa: E402

# Layer, fill colour and frame colour by purpose
STYLE = {
    "die":      (1, 0xffffff, 0x000000),
    "macro":    (2, 0xd8d8d8, 0x808080),
    "logic":    (3, 0x1f77b4, 0x1f77b4),
    "register": (4, 0xd62728, 0xd62728),
    "buffer":   (5, 0x2ca02c, 0x2ca02c),
}
MARKER = 14.0


def main():
    parser = argparse.ArgumentParser(description="Picture of an all-layer change's new cells over the die")
    parser.add_argument("--plan", required=True, help="plan.json of the change")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the changed level")
    parser.add_argument("--lef", action="append", default=[], help="LEF for macro sizes")
    parser.add_argument("--macro", action="append", default=[], help="master drawn as a block")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    sizes = netlist.read_sizes(args.lef)
    places = netlist.read_places(args.def_file, sizes)
    die = None
    with open(args.def_file) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                numbers = [float(word) for word in line.replace("(", " ").replace(")", " ").split()[1:5]]
                die = [value / 1000.0 for value in numbers]
                break
    if die is None:
        sys.exit("change_picture: the DEF has no DIEAREA")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("change")
    layers = {name: layout.layer(number, 0) for name, (number, _, _) in STYLE.items()}

    def box(name, x1, y1, x2, y2):
        top.shapes(layers[name]).insert(db.DBox(x1, y1, x2, y2))

    box("die", *die)
    for name, (master, x, y) in places.items():
        if master in args.macro:
            width, height = sizes[master]
            box("macro", x - width / 2, y - height / 2, x + width / 2, y + height / 2)
    for cell in plan["cells"]:
        x, y = cell["centre"]
        box(cell["purpose"], x - MARKER / 2, y - MARKER / 2, x + MARKER / 2, y + MARKER / 2)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    # Later layers are drawn over earlier ones
    for name in ("die", "macro", "buffer", "logic", "register"):
        number, fill, frame = STYLE[name]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.fill_brightness = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(*die).enlarged(20.0, 20.0))
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    Path(args.png).parent.mkdir(parents=True, exist_ok=True)
    view.save_image(args.png, args.width, height)
    counts = {}
    for cell in plan["cells"]:
        counts[cell["purpose"]] = counts.get(cell["purpose"], 0) + 1
    print(f"change_picture: {', '.join(f'{count} {kind}' for kind, count in sorted(counts.items()))} "
          f"drawn in {args.png}")


if __name__ == "__main__":
    main()
