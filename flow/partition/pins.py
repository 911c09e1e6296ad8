#!/usr/bin/env python3
# ============================================================================
# pins.py
# Partition pin placement from the netlist's ports
# ============================================================================

import argparse
import json
import re
import sys

WORD_BITS = 32
PAIR_BITS = 64

# Track offset and pitch of each pin layer (sky130hd)
TRACKS = {
    "met2": (0.23, 0.46),
    "met3": (0.34, 0.68),
    "met4": (0.46, 0.92),
}
SOUTH_STEP = 2
SIDE_STEP  = 4
SIDE_LAYER = "met3"
SHIFT_BITS = 3


def read_ports(netlist, top):
    text = open(netlist).read()
    found = re.search(r"\bmodule\s+\\?%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not found:
        sys.exit(f"pins.py: module {top} not found in {netlist}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"\b(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+?);", found.group(1)):
        for name in names.replace(" ", "").split(","):
            if high:
                bits = [f"{name}[{i}]" for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            else:
                bits = [name]
            ports[name] = (direction, bits)
    return ports


def read_columns(package):
    found = re.search(r"localparam\s+int\s+COLUMNS\s*=\s*(\d+)\s*;", open(package).read())
    if not found:
        sys.exit(f"pins.py: COLUMNS not found in {package}")
    return int(found.group(1))


def track(layer, value):
    offset, pitch = TRACKS[layer]
    return round(offset + pitch * round((value - offset) / pitch), 3)


class Edge:
    """Free pin slots of one layer along the south edge."""

    def __init__(self, layer, low, high):
        offset, pitch = TRACKS[layer]
        step = pitch * SOUTH_STEP
        first = track(layer, low + step)
        self.slots = []
        x = first
        while x < high - step:
            self.slots.append(round(x, 3))
            x += step
        self.free = [True] * len(self.slots)
        self.layer = layer

    def nearest(self, x):
        order = sorted(range(len(self.slots)), key=lambda i: (abs(self.slots[i] - x), i))
        for index in order:
            if self.free[index]:
                self.free[index] = False
                return self.slots[index]
        sys.exit(f"pins.py: no free {self.layer} slot left on the south edge")

    def block(self, names, center):
        # Contiguous slots centered on one point, in the order given
        middle = min(range(len(self.slots)), key=lambda i: abs(self.slots[i] - center))
        start = middle - len(names) // 2
        if start < 0 or start + len(names) > len(self.slots):
            sys.exit(f"pins.py: the {self.layer} block of {len(names)} pins does not fit")
        placed = []
        for offset, name in enumerate(names):
            index = start + offset
            if not self.free[index]:
                sys.exit(f"pins.py: {self.layer} slot {self.slots[index]} taken twice")
            self.free[index] = False
            placed.append((name, self.slots[index]))
        return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    columns = read_columns(args.package)
    outline = json.load(open(args.outline))
    die_x0, die_y0, die_x1, die_y1 = outline["die"]
    core_x0, core_y0, core_x1, core_y1 = outline["core"]
    core_width = core_x1 - core_x0
    core_height = core_y1 - core_y0
    pairs = (columns // WORD_BITS + 1) // 2

    def column_x(j):
        return core_x0 + (j + 0.5) * core_width / columns

    def bits(name):
        if name not in ports:
            sys.exit(f"pins.py: port {name} not in the netlist")
        return ports[name][1]

    pins = {}

    # ------------------------------------------------------------------------
    # West and east edges
    # ------------------------------------------------------------------------
    # West inputs face the east outputs of the western neighbour, and the
    # other way round, so each pair shares one height.
    middle = track(SIDE_LAYER, core_y0 + core_height / 2)
    pitch = TRACKS[SIDE_LAYER][1] * SIDE_STEP
    for b in range(SHIFT_BITS):
        low = round(middle - (SHIFT_BITS - b) * pitch, 3)
        high = round(middle + (b + 1) * pitch, 3)
        pins[f"west_in[{b}]"] = (SIDE_LAYER, die_x0, low)
        pins[f"east_out[{b}]"] = (SIDE_LAYER, die_x1, low)
        pins[f"west_out[{b}]"] = (SIDE_LAYER, die_x0, high)
        pins[f"east_in[{b}]"] = (SIDE_LAYER, die_x1, high)

    # One chain per quarter of the core height, bottom to top
    chains = bits("scan_in")
    for i, name in enumerate(chains):
        y = track(SIDE_LAYER, core_y0 + (i + 0.5) * core_height / len(chains))
        if abs(y - middle) < (SHIFT_BITS + 2) * pitch:
            y = round(middle + (1 if y > middle else -1) * (SHIFT_BITS + 2) * pitch, 3)
        pins[name] = (SIDE_LAYER, die_x0, y)
        pins[f"scan_out[{i}]"] = (SIDE_LAYER, die_x1, y)

    # ------------------------------------------------------------------------
    # South edge
    # ------------------------------------------------------------------------
    inputs = Edge("met2", core_x0, core_x1)
    outputs = Edge("met4", core_x0, core_x1)
    center = (die_x0 + die_x1) / 2

    # Clock at the center, controls around it
    controls = ["rst_n", "scan_en"]
    for name in sorted(ports):
        if name.startswith("op_"):
            controls += bits(name)
    for name, x in outputs.block(["clk"], center):
        pins[name] = ("met4", x, die_y0)
    for name, x in inputs.block(controls, center):
        pins[name] = ("met2", x, die_y0)
    counts = []
    for name in sorted(ports):
        if name.startswith("count_"):
            counts += bits(name)
    for name, x in outputs.block(counts[: len(counts) // 2], center - len(counts) * TRACKS["met4"][1]):
        pins[name] = ("met4", x, die_y0)
    for name, x in outputs.block(counts[len(counts) // 2:], center + len(counts) * TRACKS["met4"][1]):
        pins[name] = ("met4", x, die_y0)

    # Each data bit goes under the columns that load or drive it. Bit k of the
    # word pair belongs to column 64c + k in row-step cycle c.
    for port, edge in (("xbar_rd_data", inputs), ("xbar_wr_data", outputs)):
        wanted = []
        for k, name in enumerate(bits(port)):
            users = [PAIR_BITS * c + k for c in range(pairs) if PAIR_BITS * c + k < columns]
            x = sum(column_x(j) for j in users) / len(users) if users else center
            wanted.append((x, name))
        for x, name in sorted(wanted):
            pins[name] = (edge.layer, edge.nearest(x), die_y0)

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------
    missing = [bit for _, names in ports.values() for bit in names if bit not in pins]
    if missing:
        sys.exit(f"pins.py: no place for {', '.join(missing)}")
    with open(args.tcl, "w") as stream:
        stream.write("# Generated by flow/partition/pins.py from the netlist's ports.\n")
        for name, (layer, x, y) in sorted(pins.items()):
            stream.write(f"place_pin -pin_name {{{name}}} -layer {layer} "
                         f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary\n")
    with open(args.json, "w") as stream:
        json.dump({name: {"layer": layer, "x": x, "y": y} for name, (layer, x, y) in sorted(pins.items())},
                  stream, indent=1)
        stream.write("\n")
    print(f"pins: {len(pins)} pins for {columns} columns")


if __name__ == "__main__":
    main()
