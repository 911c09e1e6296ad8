#!/usr/bin/env python3
# ============================================================================
# floorplan.py
# Outline, channels and macro slots of the top
# ============================================================================

import argparse
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

# ----------------------------------------------------------------------------
# Plan figures
# ----------------------------------------------------------------------------
UTILIZATION       = 0.45
PARTITION_CHANNEL = 20.0
DIE_MARGIN        = 20.0
PORT0_CHANNEL     = 70.0
BANK_GRID         = 6.9
BANK_TOP_OFFSET   = 0.8
MIN_CHANNEL       = 60.0
HALO_SRAM         = (2.0, 2.0)
HALO_PARTITION    = (1.0, 2.0)
STRAP_WIDTH       = 1.6
STRAP_PITCH       = 27.14
C1_LAYERS         = ("met1", "met3")
C1_TRACK_SHARE    = 0.5
SRAM_MASTER       = "sky130_sram_2kbyte_1rw1r_32x512_8"
PARTITION_MASTER  = "cla_partition"

# Banks 0-3 form the west column and 4-7 the east one, north to south
BANK_ORIENT = ["MX", "R0", "MX", "R0", "R180", "MY", "R180", "MY"]

# The macro's own south edge holds the port-0 pins, which face C1 in the top row
SRAM_C1_EDGE = "S"


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------
OPENERS = {"LAYER", "SITE", "MACRO", "VIA", "VIARULE", "PIN", "NONDEFAULTRULE"}


def read_lef(paths):
    layers = {}
    sites = {}
    macros = {}
    for path in paths:
        block = []
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            line = line.split("#")[0]
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "END" and len(words) > 1 and block and words[1] == block[-1][1]:
                kind, _ = block.pop()
                if kind == "PIN":
                    pin = None
                elif kind == "MACRO":
                    macro = None
                continue
            if ";" not in line and len(words) >= 2 and key in OPENERS:
                block.append((key, words[1]))
                if len(block) > 1 and key != "PIN":
                    continue
                if key == "LAYER":
                    layers[words[1]] = {}
                elif key == "SITE":
                    sites[words[1]] = None
                elif key == "MACRO":
                    macro = macros[words[1]] = {"class": "CORE", "width": 0.0, "height": 0.0, "pins": {}}
                elif key == "PIN" and macro is not None:
                    pin = {"use": "SIGNAL", "rect": None}
                    macro["pins"][words[1]] = pin
                continue
            if not block:
                continue
            kind, name = block[0]
            if kind == "LAYER":
                if key in ("TYPE", "DIRECTION"):
                    layers[name][key.lower()] = words[1]
                elif key == "PITCH":
                    layers[name]["pitches"] = [float(v) for v in words[1:3]]
            elif kind == "SITE" and key == "SIZE":
                sites[name] = (float(words[1]), float(words[3]))
            elif kind == "MACRO":
                if key == "SIZE" and len(block) == 1:
                    macro["width"], macro["height"] = float(words[1]), float(words[3])
                elif key == "CLASS" and len(block) == 1:
                    macro["class"] = " ".join(words[1:])
                elif pin is not None and key == "USE":
                    pin["use"] = words[1]
                elif pin is not None and key == "RECT" and pin["rect"] is None:
                    pin["rect"] = [float(v) for v in words[1:5]]
    for layer in layers.values():
        if layer.get("type") == "ROUTING" and "pitches" in layer:
            pitches = layer["pitches"]
            layer["pitch"] = pitches[-1] if layer["direction"] == "HORIZONTAL" else pitches[0]
    for macro in macros.values():
        macro["pins"] = {n: p["rect"] for n, p in macro["pins"].items()
                         if p["use"] not in ("POWER", "GROUND") and p["rect"]}
    return layers, sites, macros


def pin_edge(macro, rect):
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    gaps = {"W": x, "E": macro["width"] - x, "S": y, "N": macro["height"] - y}
    return min(gaps, key=gaps.get)


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SKIP = {"input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri",
        "wand", "wor", "parameter", "localparam", "defparam", "specify", "initial", "always"}


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    i = 0
    while i < len(tokens):
        if tokens[i] != "module":
            i += 1
            continue
        name = tokens[i + 1].lstrip("\\")
        end = skip_statement(tokens, i)
        uses = Counter()
        for port in tokens[i + 2:end]:
            uses[port] += 2
        i = end
        instances = []
        while tokens[i] != "endmodule":
            end = skip_statement(tokens, i)
            statement = tokens[i:end - 1]
            i = end
            if not statement:
                continue
            if statement[0] == "assign":
                uses.update(t for t in statement if t[0].isalpha() or t[0] in "\\_")
            elif statement[0] not in SKIP and len(statement) > 2:
                instance = read_instance(statement)
                if instance:
                    instances.append(instance)
                    for items in instance[2].values():
                        for item in items:
                            uses[item] += 1
                            base = item.split("[")[0]
                            if base != item:
                                uses[base] += 1
        modules[name] = {"instances": instances, "uses": uses}
        i += 1
    return modules


def skip_statement(tokens, i):
    depth = 0
    while True:
        t = tokens[i]
        if t in "([{":
            depth += 1
        elif t in ")]}":
            depth -= 1
        elif t == ";" and depth == 0:
            return i + 1
        elif t == "endmodule" and depth == 0:
            return i
        i += 1


def read_instance(statement):
    master = statement[0].lstrip("\\")
    k = 1
    if statement[k] == "#":
        k = close_paren(statement, k + 1) + 1
    name = statement[k].lstrip("\\")
    k += 1
    if k >= len(statement) or statement[k] != "(":
        return None
    pins = {}
    end = close_paren(statement, k)
    k += 1
    while k < end:
        if statement[k] == "." and k + 2 < end:
            pin = statement[k + 1].lstrip("\\")
            stop = close_paren(statement, k + 2)
            pins[pin] = split_items(statement[k + 3:stop])
            k = stop + 1
        else:
            k += 1
    return master, name, pins


def split_items(expression):
    """Bit or bus items of a connection, most significant first."""
    if expression[:1] == ["{"]:
        expression = expression[1:-1]
    items = []
    depth = 0
    current = []
    for token in expression:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == "," and depth == 0:
            items.append("".join(current))
            current = []
        else:
            current.append(token)
    if current:
        items.append("".join(current))
    return items


def close_paren(tokens, k):
    depth = 0
    for j in range(k, len(tokens)):
        if tokens[j] == "(":
            depth += 1
        elif tokens[j] == ")":
            depth -= 1
            if depth == 0:
                return j
    return len(tokens) - 1


def walk(modules, top, cells, path=""):
    """Yields (path, master, pins, uses) of every leaf instance below top."""
    module = modules.get(top, {"instances": [], "uses": Counter()})
    for master, name, pins in module["instances"]:
        here = path + "/" + name if path else name
        if master in modules and master not in cells:
            yield from walk(modules, master, cells, here)
        else:
            yield here, master, pins, module["uses"]


def wired_bits(pins, uses, macro):
    """Pin bits of a macro whose net runs on to another pin or a port."""
    widths = Counter(pin.split("[")[0] for pin in macro["pins"])
    wired = set()
    for base, items in pins.items():
        if not items:
            continue
        live = [not re.match(r"^\d|^'", item) and (uses[item] > 1 or uses[item.split("[")[0]] > 1)
                for item in items]
        width = widths.get(base, 1)
        for bit in range(width):
            name = "%s[%d]" % (base, bit)
            if name not in macro["pins"]:
                name = base
            state = live[width - 1 - bit] if len(items) == width else any(live)
            if state:
                wired.add(name)
    return wired


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def snap(value, step, down=True):
    count = value / step
    return round((math.floor(count + 1e-6) if down else math.ceil(count - 1e-6)) * step, 3)


def index_of(path, word):
    found = re.search(word + r"\D*?(\d+)", path)
    return int(found.group(1)) if found else None


def plan(args):
    layers, sites, lef = read_lef(args.lef)
    site_width, row = sites[args.site]
    sram = lef[SRAM_MASTER]
    part = lef[PARTITION_MASTER]
    modules = read_netlist(args.netlist)

    # Synthesized cell area
    cell_area = 0.0
    cell_count = 0
    missing = set()
    banks = []
    partitions = []
    for path, master, pins, uses in walk(modules, args.top, lef):
        if master == SRAM_MASTER:
            banks.append((path, wired_bits(pins, uses, sram)))
        elif master == PARTITION_MASTER:
            partitions.append((path, wired_bits(pins, uses, part)))
        elif master in lef:
            cell_area += lef[master]["width"] * lef[master]["height"]
            cell_count += 1
        else:
            missing.add(master)
    if missing:
        sys.exit("floorplan: no LEF for %s" % ", ".join(sorted(missing)))
    if len(banks) != 8 or len(partitions) != 4:
        sys.exit("floorplan: found %d banks and %d partitions" % (len(banks), len(partitions)))
    banks.sort(key=lambda b: (index_of(b[0], "bank") is None, index_of(b[0], "bank"), b[0]))
    partitions.sort(key=lambda p: (index_of(p[0], "partition") is None, index_of(p[0], "partition"), p[0]))

    # Core width and spine
    wp, hp = part["width"], part["height"]
    wm, hm = sram["width"], sram["height"]
    channel_x = snap(PARTITION_CHANNEL, site_width, down=False)
    core_w = snap(4 * wp + 3 * channel_x, site_width, down=False)
    port0 = snap(PORT0_CHANNEL, site_width, down=False)
    spine = core_w - 2 * port0 - 2 * wm

    # Core height from the utilization, unless the outline is given. A
    # released outline is kept, because one more row of cells would move
    # the die and the pins.
    macro_area = 8 * wm * hm + 4 * wp * hp
    if args.core_height:
        core_h = args.core_height
        if abs(core_h / row - round(core_h / row)) > 1e-6:
            sys.exit("floorplan: a core height of %.3f um is no whole number of rows" % core_h)
    else:
        core_h = snap((cell_area + macro_area) / UTILIZATION / core_w, row, down=False)
    margin_x = snap(DIE_MARGIN, site_width, down=False)
    margin_y = snap(DIE_MARGIN, row, down=False)
    core = [margin_x, margin_y, margin_x + core_w, margin_y + core_h]
    die_w = core_w + 2 * margin_x
    die_h = core_h + 2 * margin_y

    # C1 from the wires that cross its middle
    south_pins = [p for p, r in part["pins"].items() if pin_edge(part, r) == "S"]
    partition_wires = sum(p in wired for _, wired in partitions for p in south_pins)
    sram_pins = [p for p, r in sram["pins"].items() if pin_edge(sram, r) == SRAM_C1_EDGE]
    bank_wires = sum(p in banks[b][1] for b in (0, 4) for p in sram_pins)
    wires = partition_wires + bank_wires
    tracks_per_um = sum(1.0 / layers[name]["pitch"] for name in C1_LAYERS)
    c1 = max(MIN_CHANNEL, snap(wires / (C1_TRACK_SHARE * tracks_per_um), row, down=False))

    # Vertical stack, with the bank top edges on the grid
    part_y = core[3] - hp
    stack_top = part_y - c1
    channel = (stack_top - core[1] - 4 * hm) / 4
    if channel < MIN_CHANNEL:
        sys.exit("floorplan: bank channels of %.1f um are below %.1f um" % (channel, MIN_CHANNEL))
    tops = []
    for r in range(4):
        nominal = stack_top - r * (hm + channel)
        tops.append(round(snap(nominal - BANK_TOP_OFFSET, BANK_GRID) + BANK_TOP_OFFSET, 3))
    bottoms = [round(t - hm, 3) for t in tops]

    # Slots
    west_x = round(core[0] + port0, 3)
    east_x = round(core[2] - port0 - wm, 3)
    slots = {}
    for b, (path, _) in enumerate(banks):
        slots[path] = {"kind": "bank", "index": b, "x": west_x if b < 4 else east_x,
                       "y": bottoms[b % 4], "orient": BANK_ORIENT[b]}
    partition_pitch = (core_w - wp) / 3
    for p, (path, _) in enumerate(partitions):
        slots[path] = {"kind": "partition", "index": p, "x": snap(core[0] + p * partition_pitch, 0.005),
                       "y": round(part_y, 3), "orient": "R0"}

    # The met4 pitch divides the partition pitch, so that one pair of straps
    # stands in the middle of every partition channel and feeds its rows.
    gap = partition_pitch - wp
    steps = round(partition_pitch / STRAP_PITCH)
    strap_pitch = round(partition_pitch / steps, 2)
    pair = strap_pitch / 2 + STRAP_WIDTH
    first = snap(wp + (gap - pair) / 2, 0.01)
    before = math.floor(first / strap_pitch)
    strap_offset = round(first - before * strap_pitch, 3)
    for k in range(3):
        start = strap_offset + (before + k * steps) * strap_pitch - k * partition_pitch - wp
        if start < HALO_PARTITION[0] or start + pair > gap - HALO_PARTITION[0]:
            sys.exit("floorplan: the met4 strap pair misses partition channel %d" % k)

    # Channels and regions
    regions = {
        "c1": [core[0], tops[0], core[2], part_y],
        "spine": [west_x + wm, core[1], east_x, tops[0]],
        "port0_west": [core[0], core[1], west_x, tops[0]],
        "port0_east": [east_x + wm, core[1], core[2], tops[0]],
        "read_upper": [core[0], tops[1], core[2], bottoms[0]],
        "write_middle": [core[0], tops[2], core[2], bottoms[1]],
        "read_lower": [core[0], tops[3], core[2], bottoms[2]],
        "south": [core[0], core[1], core[2], bottoms[3]],
    }
    regions = {k: [round(v, 3) for v in box] for k, box in regions.items()}

    return {
        "top": args.top,
        "die": [0.0, 0.0, round(die_w, 3), round(die_h, 3)],
        "core": [round(v, 3) for v in core],
        "site": args.site,
        "row_height": row,
        "partition_size": [wp, hp],
        "sram_size": [wm, hm],
        "cell_area_um2": round(cell_area, 1),
        "cell_count": cell_count,
        "macro_area_um2": round(macro_area, 1),
        "utilization": round((cell_area + macro_area) / (core_w * core_h), 4),
        "utilization_target": UTILIZATION,
        "die_margin_um": [margin_x, margin_y],
        "partition_channel_um": round(gap, 3),
        "port0_channel_um": port0,
        "spine_um": round(spine, 3),
        "c1_um": c1,
        "c1_wires": {"partition": partition_wires, "bank": bank_wires, "total": wires,
                     "tracks_per_um": round(tracks_per_um, 3), "share": C1_TRACK_SHARE},
        "bank_channel_um": round(channel, 3),
        "bank_tops": tops,
        "met4_straps": {"width": STRAP_WIDTH, "pitch": strap_pitch, "offset": strap_offset},
        "halos": {"bank": list(HALO_SRAM), "partition": list(HALO_PARTITION)},
        "slots": slots,
        "regions": regions,
    }


def write_tcl(figures, path):
    lines = ["# Generated by flow/top/floorplan.py from the netlist and LEFs; do not edit", ""]
    lines.append("set die_area    {%s}" % " ".join("%.3f" % v for v in figures["die"]))
    lines.append("set core_area   {%s}" % " ".join("%.3f" % v for v in figures["core"]))
    lines.append("set site_name   %s" % figures["site"])
    straps = figures["met4_straps"]
    lines.append("set met4_straps {%.3f %.2f %.3f}" % (straps["width"], straps["pitch"], straps["offset"]))
    lines.append("")
    for kind, halo in figures["halos"].items():
        lines.append("set halo(%s) {%.3f %.3f}" % (kind, *halo))
    lines.append("")
    for name, slot in figures["slots"].items():
        lines.append("set slot(%s) {%s %.3f %.3f %s}" % (name, slot["kind"], slot["x"], slot["y"], slot["orient"]))
    lines.append("")
    for name, box in figures["regions"].items():
        lines.append("set region(%s) {%s}" % (name, " ".join("%.3f" % v for v in box)))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Top floorplan figures")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", default="cla_top")
    parser.add_argument("--site", default="unithd")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--core-height", type=float, default=0.0, help="core height in um, kept from a release")
    args = parser.parse_args()

    figures = plan(args)
    Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")
    write_tcl(figures, args.tcl)
    core = figures["core"]
    print("floorplan: die %.2f x %.2f um, core %.2f x %.2f um" % (
        figures["die"][2], figures["die"][3], core[2] - core[0], core[3] - core[1]))
    print("floorplan: %d cells of %.0f um2, utilization %.4f" % (
        figures["cell_count"], figures["cell_area_um2"], figures["utilization"]))
    print("floorplan: C1 %.2f um for %d wires, spine %.2f um, bank channels %.2f um" % (
        figures["c1_um"], figures["c1_wires"]["total"], figures["spine_um"], figures["bank_channel_um"]))


if __name__ == "__main__":
    main()
