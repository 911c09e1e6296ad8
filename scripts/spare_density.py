#!/usr/bin/env python3
# ============================================================================
# spare_density.py
# Signal track share and cell density about spare clusters
# ============================================================================

import argparse
import collections
import json
import re
import sys

LAYERS = ("met1", "met2", "met3")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def tech_layers(path):
    """Pitch (um) and preferred direction of each routing layer of a LEF."""
    layers = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        direction = re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL)", body)
        if pitch and direction:
            layers[match.group(1)] = (float(pitch.group(1)), direction.group(1))
    missing = [layer for layer in LAYERS if layer not in layers]
    if missing:
        sys.exit(f"spare_density: {path} gives no pitch or direction for {', '.join(missing)}")
    return layers


def routed_segments(path):
    """Signal wire segments of a routed DEF by layer, in um."""
    segments = collections.defaultdict(list)
    units = None
    section = None
    statement = ""
    nets = 0
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if section != "nets":
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            nets += 1
            for path_text in re.split(r"\+\s+ROUTED|\bNEW\b", statement)[1:]:
                words = path_text.split(None, 1)
                if len(words) < 2 or words[0] not in LAYERS:
                    continue
                points = []
                for x, y in POINT.findall(words[1].split("RECT")[0]):
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    if None in (x1, y1, x2, y2):
                        continue
                    segments[words[0]].append((x1 / units, y1 / units, x2 / units, y2 / units))
            statement = ""
    if units is None or nets == 0:
        sys.exit(f"spare_density: {path} has no units or no routed nets")
    if not any(segments.values()):
        sys.exit(f"spare_density: {path} has no signal wires on {', '.join(LAYERS)}")
    return segments


def cell_areas(path, lef_paths):
    """Centre and area of every movable standard cell of a DEF, spares,
    fill, taps and decaps aside."""
    sizes = {}
    for lef in lef_paths:
        text = open(lef).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS", start)
    cells = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:SOURCE\s+\S+\s+\+\s+)?(PLACED|FIXED|FIRM)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text[start:end], re.M):
        name, master, status = match.group(1), match.group(2), match.group(3)
        if status == "FIXED" or name.startswith("spare_") or re.search(r"__(fill|tapvpwrvgnd|decap)", master):
            continue
        if master not in sizes:
            sys.exit(f"spare_density: no size for {master}")
        width, height = sizes[master]
        if height > 3.0:
            continue
        x = float(match.group(4)) / units + width / 2
        y = float(match.group(5)) / units + height / 2
        cells.append((x, y, width * height))
    if not cells:
        sys.exit(f"spare_density: {path} has no movable cells")
    return cells


def clipped(segment, box):
    """Length of an axis-parallel segment inside a box."""
    x1, y1, x2, y2 = segment
    bx1, by1, bx2, by2 = box
    if y1 == y2:
        if not by1 <= y1 <= by2:
            return 0.0
        return max(0.0, min(max(x1, x2), bx2) - max(min(x1, x2), bx1))
    if x1 == x2:
        if not bx1 <= x1 <= bx2:
            return 0.0
        return max(0.0, min(max(y1, y2), by2) - max(min(y1, y2), by1))
    return 0.0


class Usage:
    """Wire length by layer on a grid of bins, for quick window sums."""

    def __init__(self, segments, bin_size):
        self.bin = bin_size
        self.length = {layer: collections.defaultdict(float) for layer in LAYERS}
        for layer in LAYERS:
            for segment in segments[layer]:
                x1, y1, x2, y2 = segment
                for i in range(int(min(x1, x2) // bin_size), int(max(x1, x2) // bin_size) + 1):
                    for j in range(int(min(y1, y2) // bin_size), int(max(y1, y2) // bin_size) + 1):
                        box = (i * bin_size, j * bin_size, (i + 1) * bin_size, (j + 1) * bin_size)
                        length = clipped(segment, box)
                        if length > 0:
                            self.length[layer][(i, j)] += length

    def share(self, box, layers):
        """Routed track share of a box whose edges lie on bin edges."""
        i1, j1 = round(box[0] / self.bin), round(box[1] / self.bin)
        i2, j2 = round(box[2] / self.bin), round(box[3] / self.bin)
        area = (i2 - i1) * (j2 - j1) * self.bin * self.bin
        used = {layer: sum(self.length[layer].get((i, j), 0.0) for i in range(i1, i2) for j in range(j1, j2))
                for layer in LAYERS}
        shares = {layer: used[layer] * layers[layer][0] / area for layer in LAYERS}
        capacity = sum(area / layers[layer][0] for layer in LAYERS)
        shares["met1-met3"] = sum(used.values()) / capacity
        return shares


def cluster_centres(path):
    with open(path) as stream:
        plan = json.load(stream)
    places = collections.defaultdict(list)
    for entry in plan:
        places[entry["cluster"]].append((entry["x"], entry["y"]))
    if not places:
        sys.exit(f"spare_density: {path} lists no spare cells")
    return {name: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for name, points in places.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--plan", help="spares_plan.json, for the cluster centres")
    parser.add_argument("--clusters", default="spare_*", help="pattern of the clusters to report")
    parser.add_argument("--window", type=float, default=50.0, help="side of the square window, um")
    parser.add_argument("--map", help="x1,y1,x2,y2: writes the share of every window in this box instead")
    parser.add_argument("--csv", help="file for the table or the map")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the cell density")
    parser.add_argument("--placed", action="store_true", help="a placed DEF: cell density only")
    args = parser.parse_args()

    layers = tech_layers(args.tech_lef)
    bin_size = args.window / 5
    usage = Usage({layer: [] for layer in LAYERS} if args.placed else routed_segments(args.def_path), bin_size)
    cells = cell_areas(args.def_path, args.lef) if args.lef else None
    rows = []
    if args.map:
        x1, y1, x2, y2 = (float(value) for value in args.map.split(","))
        x = x1 - x1 % bin_size
        while x + args.window <= x2:
            y = y1 - y1 % bin_size
            while y + args.window <= y2:
                shares = usage.share((x, y, x + args.window, y + args.window), layers)
                rows.append((f"{x + args.window / 2:.1f},{y + args.window / 2:.1f}", shares))
                y += bin_size
            x += bin_size
    else:
        if not args.plan:
            sys.exit("spare_density: --plan or --map is needed")
        pattern = re.compile("^" + re.escape(args.clusters).replace(r"\*", ".*") + "$")
        for name, (cx, cy) in sorted(cluster_centres(args.plan).items()):
            if not pattern.match(name):
                continue
            x = round((cx - args.window / 2) / bin_size) * bin_size
            y = round((cy - args.window / 2) / bin_size) * bin_size
            shares = usage.share((x, y, x + args.window, y + args.window), layers)
            if cells is not None:
                shares["cells"] = sum(area for cell_x, cell_y, area in cells
                                      if x <= cell_x < x + args.window and y <= cell_y < y + args.window) \
                    / args.window ** 2
            rows.append((name, shares))
        if not rows:
            sys.exit(f"spare_density: no cluster matches {args.clusters}")

    columns = ([] if args.placed else list(LAYERS) + ["met1-met3"]) + (["cells"] if cells is not None else [])
    if not columns:
        sys.exit("spare_density: a placed DEF needs --lef for the cell density")
    print(f"# Routed signal track share and cell density in {args.window:.0f} um windows, "
          f"written by scripts/spare_density.py")
    print(f"# {'window' if args.map else 'cluster':<30}" + "".join(f"{column:>11}" for column in columns))
    if not args.map:
        for name, shares in rows:
            print(f"  {name:<30}" + "".join(f"{shares[column]:>11.3f}" for column in columns))
        print(f"  {'mean':<30}" + "".join(f"{sum(s[c] for _, s in rows) / len(rows):>11.3f}" for c in columns))
        print(f"  {'highest':<30}" + "".join(f"{max(s[c] for _, s in rows):>11.3f}" for c in columns))
    if args.csv:
        with open(args.csv, "w") as stream:
            stream.write(f"# generated by scripts/spare_room.py from {args.def_path}\n")
            stream.write(("x_um,y_um," if args.map else "cluster,") + ",".join(columns) + "\n")
            for name, shares in rows:
                stream.write(name + "," + ",".join(f"{shares[column]:.4f}" for column in columns) + "\n")


if __name__ == "__main__":
    main()
