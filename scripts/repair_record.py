#!/usr/bin/env python3
# ============================================================================
# repair_record.py
# Repair cells of a routed top by net class
# ============================================================================
"""Attributes every repair cell of a routed top DEF to the net it serves.

The repair cells of a driver form a tree of buffers and inverters between
the driver and its loads. Each tree is traced up to its first driver that
no repair made and down to its loads that no repair made, and the tree is
classed by that driver and those loads. A tree that no class rule takes
fails the script."""

import argparse
import collections
import json
import math
import os
import re
import statistics
import sys

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
# Repair kinds by instance name, the first match wins
KINDS = [
    ("slew and load", r"^(load_slew|max_cap|max_length|wire)\d+$"),
    ("timing", r"^(rebuffer|split)\d+$"),
    ("hold", r"^hold\d+$"),
    ("antenna", r"^(antbuf|antload)\d+$"),
    ("port", r"^(input|output)\d+$"),
]
KIND_ORDER = [kind for kind, _ in KINDS]

SEQUENTIAL = re.compile(r"__(s?e?df[a-z]*|dl(x|r)[a-z]*|s?dlclkp)_\d+$")
DIODE = re.compile(r"__diode_\d+$")
TIE = re.compile(r"__conb_\d+$")

SLACK_BINS = [(-math.inf, 0.0), (0.0, 0.1), (0.1, 0.25), (0.25, 0.5), (0.5, 1.0), (1.0, 2.0), (2.0, 4.0),
              (4.0, math.inf)]


class RecordError(Exception):
    pass


def kind_of(name):
    for kind, pattern in KINDS:
        if re.match(pattern, name):
            return kind
    return None


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(paths):
    """{master: {"size": (w, h), "block": bool, "pins": {pin: (direction, use, (x, y) or None)}}}"""
    masters = {}
    for path in paths:
        macro = pin = None
        in_port = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if macro is None:
                    if key == "MACRO":
                        macro = {"size": (0.0, 0.0), "block": False, "pins": {}}
                        masters[words[1]] = macro
                    continue
                if pin is not None:
                    if key == "DIRECTION":
                        pin[0] = words[1]
                    elif key == "USE":
                        pin[1] = words[1]
                    elif key == "PORT":
                        in_port = True
                    elif key == "RECT" and in_port and pin[2] is None:
                        x1, y1, x2, y2 = (float(word) for word in words[1:5])
                        pin[2] = ((x1 + x2) / 2, (y1 + y2) / 2)
                    elif key == "END" and len(words) == 1:
                        in_port = False
                    elif key == "END" and words[1] == pin_name:
                        macro["pins"][pin_name] = tuple(pin)
                        pin = None
                    continue
                if key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "CLASS":
                    macro["block"] = words[1] == "BLOCK"
                elif key == "PIN":
                    pin_name = words[1]
                    pin = ["INPUT", "SIGNAL", None]
                    in_port = False
                elif key == "END" and len(words) > 1 and masters.get(words[1]) is macro:
                    macro = None
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        return ""
    end = text.index(f"\nEND {name}", start)
    return text[text.index("\n", start + 1):end]


def statements(block):
    for item in block.split(";"):
        item = item.strip()
        if item.startswith("-"):
            yield item[1:].split()


def plain(name):
    return name.replace("\\", "")


class Layout:
    """Components, pins and, when asked, nets and wiring of a DEF."""

    def __init__(self, path, nets=True):
        with open(path) as stream:
            text = stream.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        self.units = float(units.group(1)) if units else 1000.0
        self.path = path
        self.cells = {}
        for words in statements(section(text, "COMPONENTS")):
            name, master = plain(words[0]), words[1]
            place = None
            for at, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (float(words[at + 2]) / self.units, float(words[at + 3]) / self.units, words[at + 5])
            self.cells[name] = (master, place)
        self.ports = {}
        for words in statements(section(text, "PINS")):
            name = plain(words[0])
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            place = None
            for at, word in enumerate(words):
                if word in ("PLACED", "FIXED"):
                    place = (float(words[at + 2]) / self.units, float(words[at + 3]) / self.units)
            if name not in self.ports or self.ports[name][1] is None:
                self.ports[name] = (direction, place)
        self.nets = {}
        self.wire = {}
        if nets:
            for words in statements(section(text, "NETS")):
                name = plain(words[0])
                pins = []
                at = 1
                while at < len(words) and words[at] == "(":
                    pins.append((plain(words[at + 1]), plain(words[at + 2])))
                    at += 4
                self.nets[name] = pins
                self.wire[name] = routed_length(words[at:]) / self.units


def routed_length(words):
    """Length of the ROUTED wiring of a net's statement, in DEF units."""
    total = 0.0
    at = 0
    routing = False
    previous = None
    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            routing = word != "NOSHIELD" or routing
            previous = None
            at += 2
            continue
        if word == "+":
            routing = False
            previous = None
            at += 1
            continue
        if not routing:
            at += 1
            continue
        if word == "RECT":
            at += 7
            continue
        if word in ("MASK", "STYLE", "TAPERRULE"):
            at += 2
            continue
        if word == "(":
            close = words.index(")", at)
            x, y = words[at + 1], words[at + 2]
            if previous is None:
                point = (float(x), float(y))
            else:
                point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
            at = close + 1
            continue
        at += 1
    return total


def pin_position(layout, masters, cell, pin):
    """(x, y) in um of a cell's pin, or of the cell's centre if its LEF gives no shape."""
    master_name, place = layout.cells[cell]
    if place is None:
        return None
    x0, y0, orient = place
    master = masters[master_name]
    width, height = master["size"]
    shape = master["pins"].get(pin, (None, None, None))[2]
    px, py = shape if shape else (width / 2, height / 2)
    turned = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }[orient]
    return (x0 + turned[0], y0 + turned[1])


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pin_net = collections.defaultdict(dict)
        for net, pins in layout.nets.items():
            for cell, pin in pins:
                if cell == "PIN":
                    direction = layout.ports[pin][0]
                    if direction == "INPUT":
                        self.set_driver(net, ("PIN", pin))
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = masters.get(layout.cells[cell][0])
                if master is None:
                    raise RecordError(f"no LEF master {layout.cells[cell][0]} of {cell}")
                if pin not in master["pins"]:
                    raise RecordError(f"no pin {pin} on {layout.cells[cell][0]} of {cell}")
                direction, use = master["pins"][pin][:2]
                if use in ("POWER", "GROUND"):
                    continue
                self.pin_net[cell][pin] = net
                if direction == "OUTPUT":
                    self.set_driver(net, (cell, pin))
                else:
                    self.loads[net].append((cell, pin))

    def set_driver(self, net, pin):
        if net in self.driver:
            raise RecordError(f"net {net} has two drivers, {self.driver[net]} and {pin}")
        self.driver[net] = pin

    def master(self, cell):
        return self.layout.cells[cell][0]

    def is_sequential(self, cell):
        master = self.master(cell)
        return bool(SEQUENTIAL.search(master)) or self.masters[master]["block"]

    def inputs(self, cell):
        pins = self.masters[self.master(cell)]["pins"]
        return [pin for pin, net in self.pin_net[cell].items() if pins[pin][0] != "OUTPUT"]

    def outputs(self, cell):
        pins = self.masters[self.master(cell)]["pins"]
        return [pin for pin, net in self.pin_net[cell].items() if pins[pin][0] == "OUTPUT"]


def pin_name(pin):
    cell, name = pin
    return name if cell == "PIN" else f"{cell}/{name}"


class Cones:
    """Start and end points behind and ahead of a net, through combinational cells."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.starts = {}
        self.ends = {}

    def start_points(self, net):
        if net in self.starts:
            return self.starts[net]
        self.starts[net] = frozenset()
        driver = self.netlist.driver.get(net)
        found = set()
        if driver is None:
            pass
        elif driver[0] == "PIN" or self.netlist.is_sequential(driver[0]):
            found.add(pin_name(driver))
        elif not TIE.search(self.netlist.master(driver[0])):
            for pin in self.netlist.inputs(driver[0]):
                found |= self.start_points(self.netlist.pin_net[driver[0]][pin])
        self.starts[net] = frozenset(found)
        return self.starts[net]

    def end_points(self, net):
        if net in self.ends:
            return self.ends[net]
        self.ends[net] = frozenset()
        found = set()
        for load in self.netlist.loads.get(net, []):
            if load[0] == "PIN" or self.netlist.is_sequential(load[0]):
                found.add(pin_name(load))
            elif DIODE.search(self.netlist.master(load[0])):
                continue
            else:
                for pin in self.netlist.outputs(load[0]):
                    found |= self.end_points(self.netlist.pin_net[load[0]][pin])
        self.ends[net] = frozenset(found)
        return self.ends[net]


# ----------------------------------------------------------------------------
# Repair trees
# ----------------------------------------------------------------------------
class Tree:
    def __init__(self, root):
        self.root = root
        self.cells = []
        self.nets = [root]
        self.loads = []


def repair_trees(netlist):
    """Repair trees by the net of their first driver that no repair made."""
    layout = netlist.layout
    repair = {name: kind_of(name) for name in layout.cells}
    repair = {name: kind for name, kind in repair.items() if kind}
    for cell in repair:
        inputs = netlist.inputs(cell)
        outputs = netlist.outputs(cell)
        if len(inputs) != 1 or len(outputs) > 1:
            raise RecordError(f"repair cell {cell} ({netlist.master(cell)}) is no buffer or inverter")

    def root_of(cell):
        seen = set()
        while True:
            net = netlist.pin_net[cell][netlist.inputs(cell)[0]]
            driver = netlist.driver.get(net)
            if driver is None:
                raise RecordError(f"net {net} into repair cell {cell} has no driver")
            if driver[0] == "PIN" or driver[0] not in repair:
                return net
            if driver[0] in seen:
                raise RecordError(f"repair cells in a loop at {cell}")
            seen.add(driver[0])
            cell = driver[0]

    trees = {}
    for cell in sorted(repair):
        root = root_of(cell)
        tree = trees.setdefault(root, Tree(root))
        tree.cells.append(cell)
        for pin in netlist.outputs(cell):
            tree.nets.append(netlist.pin_net[cell][pin])
    for tree in trees.values():
        for net in tree.nets:
            for load in netlist.loads.get(net, []):
                if load[0] == "PIN" or (load[0] not in repair and not DIODE.search(netlist.master(load[0]))):
                    tree.loads.append(load)
    return repair, trees


# ----------------------------------------------------------------------------
# Net classes
# ----------------------------------------------------------------------------
# A tree's sources are its driver when that is a register, a block pin or a
# port, else the registers, block pins and ports behind the driving gate.
# Its sinks are the register, block and port pins that its loads reach
# through gates. Scan data pins and the driving register's own pins are left
# out of the sinks unless nothing else remains, since every register's
# output also feeds the next scan data pin and many feed their own enable
# multiplexer.
SCAN_PIN = r"/SCD$|^u_partition_\d+/scan_in\[\d+\]$|^scan_out\[\d+\]$"
SCAN_SOURCE = r"^scan_in\[\d+\]$|^u_partition_\d+/scan_out\[\d+\]$"
RESET_SOURCE = r"^(rst_n|scan_en)$|^u_reset_sync\.|^partition_reset_n\["
RESET_PIN = r"/(RESET_B|SET_B|SCE)$|^u_partition_\d+/(rst_n|scan_en)$"
SRAM_PIN = r"^u_bank_\d+\.u_sram\.u_macro/(addr|din|csb|web|wmask)"
BANK_REGISTER = r"^u_bank_\d+\.(port_read_address|port_write_address|port_write_data|read_select_n|write_select_n|read_pending)"
STREAM = r"^(s_axis_|m_axis_|u_stream_in\.|u_stream_out\.)"
CONTROL = r"^(u_sequencer|u_config)\."

# (class, rule) in order, the first that holds wins
CLASSES = [
    ("scan nets",
     lambda sources, sinks: every(SCAN_PIN, sinks) or some(SCAN_SOURCE, sources)),
    ("reset and scan enable",
     lambda sources, sinks: every(RESET_SOURCE, sources) or every(RESET_PIN, sinks)),
    ("read data",
     lambda sources, sinks: some(r"^u_read_crossbar\.", sources)
     and some(r"^u_partition_\d+/xbar_rd_data\[", sinks)),
    ("port 0 to the output FIFO",
     lambda sources, sinks: some(r"^(u_read_crossbar|u_count_sum)\.", sources)
     and every(r"^u_stream_out\.", sinks)),
    ("write data",
     lambda sources, sinks: some(r"^u_partition_\d+/xbar_wr_data\[|^u_write_crossbar\.", sources)
     and every(r"^u_write_crossbar\.|^u_bank_\d+\.port_write_data\[", sinks)),
    ("bank read",
     lambda sources, sinks: some(r"^u_bank_\d+\.(read_data\[|read_pending|u_sram\.u_macro/dout)", sources)
     and every(r"^u_read_crossbar\.|^u_bank_\d+\.read_data\[", sinks)),
    ("bank address and control",
     lambda sources, sinks: every(SRAM_PIN + "|" + BANK_REGISTER, sinks)),
    ("operation word and broadcast",
     lambda sources, sinks: every(CONTROL, sources) and not every(CONTROL, sinks)),
    ("streams",
     lambda sources, sinks: some(STREAM, sources) or some(STREAM, sinks)),
    ("other: sequencer state",
     lambda sources, sinks: every(CONTROL + r"|^u_count_sum\.", sources) and every(CONTROL, sinks)),
    ("other: count sums",
     lambda sources, sinks: every(r"^u_count_sum\.|^u_partition_\d+/count_", sources)),
]


def some(pattern, names):
    return any(re.search(pattern, name) for name in names)


def every(pattern, names):
    return bool(names) and all(re.search(pattern, name) for name in names)


def classify(tree, netlist, cones):
    driver = netlist.driver[tree.root]
    if driver[0] == "PIN" or netlist.is_sequential(driver[0]):
        sources = {pin_name(driver)}
    else:
        sources = set(cones.start_points(tree.root))
    reached = set()
    for load in tree.loads:
        if load[0] == "PIN" or netlist.is_sequential(load[0]):
            reached.add(pin_name(load))
        else:
            for pin in netlist.outputs(load[0]):
                reached |= cones.end_points(netlist.pin_net[load[0]][pin])
    own = driver[0] + "/" if driver[0] != "PIN" else None
    sinks = {name for name in reached if not re.search(SCAN_PIN, name) and not (own and name.startswith(own))}
    if not sinks:
        sinks = reached
    sources = sorted(sources)
    sinks = sorted(sinks)
    for name, test in CLASSES:
        if test(sources, sinks):
            return name, sources, sinks
    return None, sources, sinks


# ----------------------------------------------------------------------------
# Slack tables
# ----------------------------------------------------------------------------
def flow_slack(path, column):
    table = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        at = header.index(column)
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[at]:
                table[fields[0]] = float(fields[at])
    if not table:
        raise RecordError(f"no {column} in {path}")
    return table


def signoff_slack(path, side):
    """Worst slack of every endpoint of a sign-off timing table, side max or min."""
    table = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                value = float(fields[4])
                table[fields[5]] = min(value, table.get(fields[5], value))
    if not table:
        raise RecordError(f"no {side} slack rows in {path}")
    return table


def worst_and_median(values):
    if not values:
        return None, None
    return min(values), statistics.median(values)


def binned(values):
    counts = []
    for low, high in SLACK_BINS:
        counts.append(sum(1 for value in values if low <= value < high))
    return counts


def bin_label(low, high):
    if low == -math.inf:
        return f"< {high:g}"
    if high == math.inf:
        return f"> {low:g}"
    return f"{low:g} to {high:g}"


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
def first_stages(names, stages):
    """Stage of the first stage DEF that holds each name; later for names in none."""
    found = {}
    for stage, path in stages:
        present = set(Layout(path, nets=False).cells)
        for name in names:
            if name not in found and name in present:
                found[name] = stage
    return {name: found.get(name, "after the last stage") for name in names}


def read_spef(path):
    """{net: (total capacitance in pF, sum of resistances in ohm)}"""
    names = {}
    found = {}
    net = None
    part = None
    scale = {"OHM": 1.0, "KOHM": 1e3}
    cap_scale = {"PF": 1.0, "FF": 1e-3}
    r_unit = c_unit = 1.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*R_UNIT"):
                r_unit = float(line.split()[1]) * scale[line.split()[2].upper()]
            elif line.startswith("*C_UNIT"):
                c_unit = float(line.split()[1]) * cap_scale[line.split()[2].upper()]
            elif line.startswith("*NAME_MAP"):
                part = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = plain(names.get(words[1], words[1]))
                found[net] = [float(words[2]) * c_unit, 0.0]
                part = None
            elif line.startswith("*RES"):
                part = "res"
            elif line.startswith("*END"):
                part = None
            elif part == "map" and line.startswith("*") and len(line.split()) == 2:
                key, value = line.split()
                names[key] = value
            elif part == "res":
                words = line.split()
                if len(words) >= 4:
                    found[net][1] += float(words[3]) * r_unit
    if not found:
        raise RecordError(f"no nets in {path}")
    return found


def hpwl(points):
    points = [point for point in points if point]
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def build_record(args):
    masters = read_lef(args.lef)
    routed = Layout(args.def_path)
    netlist = Netlist(routed, masters)
    for name, (master, _) in routed.cells.items():
        if master not in masters:
            raise RecordError(f"no LEF master {master} of {name}")
    repair, trees = repair_trees(netlist)
    cones = Cones(netlist)

    placed = Layout(args.global_place, nets=False) if args.global_place else None
    stages = [entry.split("=", 1) for entry in args.stage]
    stage_of = first_stages(sorted(repair), stages) if stages else {name: "-" for name in repair}

    before = flow_slack(args.before, "setup_ns") if args.before else {}
    placed_slack = flow_slack(args.placed, "setup_ns") if args.placed else {}
    after = signoff_slack(args.after, "max") if args.after else {}
    after_hold = signoff_slack(args.after_hold, "min") if args.after_hold else {}

    parasitics = read_spef(args.spef) if args.spef else {}

    reach = {}
    if args.reach:
        with open(args.reach) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            for line in stream:
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                reach[(row["cell"], row["layer"])] = float(row["reach_um"])

    unclassed = []
    classes = collections.OrderedDict((name, {
        "trees": 0, "cells": collections.Counter(), "area": collections.Counter(), "routed_um": 0.0,
        "hpwl_um": 0.0, "hpwl_missing": 0, "endpoints": set(), "stages": collections.Counter(),
        "floor": collections.Counter(), "examples": [], "spef_pf": 0.0, "spef_ohm": 0.0,
        "spef_um": 0.0}) for name, _ in CLASSES)
    for root, tree in sorted(trees.items()):
        name, sources, sinks = classify(tree, netlist, cones)
        if name is None:
            unclassed.append((tree, sources, sinks))
            continue
        entry = classes[name]
        entry["trees"] += 1
        for cell in tree.cells:
            kind = repair[cell]
            width, height = masters[netlist.master(cell)]["size"]
            entry["cells"][kind] += 1
            entry["area"][kind] += width * height
            entry["stages"][(kind, stage_of[cell])] += 1
        routed_um = sum(routed.wire.get(net, 0.0) for net in tree.nets)
        entry["routed_um"] += routed_um
        for net in tree.nets:
            if net in parasitics:
                entry["spef_pf"] += parasitics[net][0]
                entry["spef_ohm"] += parasitics[net][1]
                entry["spef_um"] += routed.wire.get(net, 0.0)
        for key, length in reach.items():
            entry["floor"][key] += math.floor(routed_um / length)
        if placed is not None:
            points = []
            for pin in [netlist.driver[root]] + tree.loads:
                if pin[0] == "PIN":
                    points.append(placed.ports.get(pin[1], (None, None))[1])
                elif pin[0] in placed.cells:
                    points.append(pin_position(placed, masters, *pin))
                else:
                    entry["hpwl_missing"] += 1
                    points.append(pin_position(routed, masters, *pin))
            entry["hpwl_um"] += hpwl(points)
        entry["endpoints"] |= set(sinks)
        if len(entry["examples"]) < 3:
            entry["examples"].append({"driver": pin_name(netlist.driver[root]), "sources": sources[:4],
                                      "sinks": sinks[:4], "cells": len(tree.cells)})

    if unclassed:
        lines = []
        for tree, sources, sinks in unclassed[:20]:
            lines.append(f"  {len(tree.cells)} cells on {tree.root}, from {', '.join(sources[:8]) or 'nothing'} "
                         f"to {', '.join(sinks[:3]) or 'nothing'} ({len(sinks)} sinks)")
        cells = sum(len(tree.cells) for tree, *_ in unclassed)
        raise RecordError(f"{cells} repair cells on {len(unclassed)} trees fit no net class:\n" + "\n".join(lines))

    kinds_total = collections.Counter(repair.values())
    record = {"label": args.label, "def": args.def_path, "repair_cells": dict(kinds_total), "classes": []}
    for name, entry in classes.items():
        ends = sorted(entry["endpoints"])
        worst_before, median_before = worst_and_median([before[end] for end in ends if end in before])
        worst_placed, median_placed = worst_and_median([placed_slack[end] for end in ends if end in placed_slack])
        worst_after, median_after = worst_and_median([after[end] for end in ends if end in after])
        record["classes"].append({
            "class": name,
            "trees": entry["trees"],
            "cells": {kind: entry["cells"][kind] for kind in KIND_ORDER},
            "area_um2": {kind: round(entry["area"][kind], 1) for kind in KIND_ORDER},
            "routed_um": round(entry["routed_um"], 1),
            "extracted_ff_per_um": round(1e3 * entry["spef_pf"] / entry["spef_um"], 4) if entry["spef_um"] else None,
            "extracted_ohm_per_um": round(entry["spef_ohm"] / entry["spef_um"], 4) if entry["spef_um"] else None,
            "hpwl_um": round(entry["hpwl_um"], 1),
            "hpwl_pins_after_global_placement": entry["hpwl_missing"],
            "endpoints": len(ends),
            "endpoints_timed_before": sum(1 for end in ends if end in before),
            "endpoints_timed_after": sum(1 for end in ends if end in after),
            "setup_before_ns": {"worst": worst_before, "median": median_before},
            "setup_placed_ns": {"worst": worst_placed, "median": median_placed},
            "setup_after_ns": {"worst": worst_after, "median": median_after},
            "stages": {f"{kind}, {stage}": count for (kind, stage), count in sorted(entry["stages"].items())},
            "floor": {f"{cell} {layer}": count for (cell, layer), count in sorted(entry["floor"].items())},
            "examples": entry["examples"],
        })
    if after:
        record["setup_bins"] = dict(zip([bin_label(*edges) for edges in SLACK_BINS], binned(list(after.values()))))
        record["setup_endpoints"] = len(after)
    if after_hold:
        record["hold_bins"] = dict(zip([bin_label(*edges) for edges in SLACK_BINS],
                                       binned(list(after_hold.values()))))
        record["hold_endpoints"] = len(after_hold)
    record["reach_um"] = {f"{cell} {layer}": length for (cell, layer), length in sorted(reach.items())}
    return record


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def number(value, digits=0):
    if value is None:
        return "-"
    return f"{value:,.{digits}f}"


def write_tables(record, stream):
    short = {"slew and load": "slew", "timing": "timing", "hold": "hold", "antenna": "antenna", "port": "port"}
    print(f"Repair cells of {record['label']} by net class and kind", file=stream)
    print(f"  {'class':<38} {'trees':>6} " + " ".join(f"{short[kind]:>8}" for kind in KIND_ORDER)
          + f" {'area um2':>10} {'routed um':>11} {'HPWL um':>10}", file=stream)
    totals = collections.Counter()
    for entry in record["classes"]:
        area = sum(entry["area_um2"].values())
        print(f"  {entry['class']:<38} {entry['trees']:>6} "
              + " ".join(f"{entry['cells'][kind]:>8}" for kind in KIND_ORDER)
              + f" {number(area):>10} {number(entry['routed_um']):>11} {number(entry['hpwl_um']):>10}", file=stream)
        totals["trees"] += entry["trees"]
        for kind in KIND_ORDER:
            totals[kind] += entry["cells"][kind]
        totals["area"] += area
        totals["routed"] += entry["routed_um"]
        totals["hpwl"] += entry["hpwl_um"]
    print(f"  {'all':<38} {totals['trees']:>6} " + " ".join(f"{totals[kind]:>8}" for kind in KIND_ORDER)
          + f" {number(totals['area']):>10} {number(totals['routed']):>11} {number(totals['hpwl']):>10}",
          file=stream)

    print("\nCell area by net class and kind (um2)", file=stream)
    print(f"  {'class':<38} " + " ".join(f"{short[kind]:>9}" for kind in KIND_ORDER), file=stream)
    for entry in record["classes"]:
        print(f"  {entry['class']:<38} " + " ".join(f"{number(entry['area_um2'][kind]):>9}" for kind in KIND_ORDER),
              file=stream)

    print("\nSetup slack of the endpoints that each class reaches, worst / median (ns)", file=stream)
    print(f"  {'class':<38} {'reached':>8} {'timed':>6} {'no repair':>17} {'slew repaired':>17} {'sign-off':>17}",
          file=stream)
    for entry in record["classes"]:
        figures = [entry[key] for key in ("setup_before_ns", "setup_placed_ns", "setup_after_ns")]
        print(f"  {entry['class']:<38} {entry['endpoints']:>8} {entry['endpoints_timed_after']:>6} "
              + " ".join(f"{number(item['worst'], 3):>8} {number(item['median'], 3):>8}" for item in figures),
              file=stream)

    print("\nRepair cells by kind and the stage that made them", file=stream)
    stages = collections.Counter()
    for entry in record["classes"]:
        for key, count in entry["stages"].items():
            stages[key] += count
    for key, count in sorted(stages.items()):
        print(f"  {key:<44} {count:>6}", file=stream)

    if record["reach_um"]:
        cells = sorted({key.split()[0] for key in record["reach_um"]}, reverse=True)
        layers = sorted({key.split()[1] for key in record["reach_um"]})
        print(f"\nBuffer reach within the slew bound (um)", file=stream)
        print(f"  {'cell':<10} " + " ".join(f"{layer:>10}" for layer in layers), file=stream)
        for cell in cells:
            print(f"  {cell:<10} " + " ".join(f"{number(record['reach_um'].get(cell + ' ' + layer)):>10}"
                                             for layer in layers), file=stream)
        # Single layers bound the reach, the floor takes the mixed and measured wires.
        keys = [key for key in record["reach_um"] if key.split()[1] not in ("met3", "met4")]
        keys.sort(key=lambda key: (key.split()[1], key.split()[0] != "buf_16"))
        print("\nBuffer floor against the repair cells (sum over trees of routed length over reach, rounded down)",
              file=stream)
        print(f"  {'class':<38} {'routed um':>11} " + " ".join(f"{key:>16}" for key in keys) + f" {'repair':>7}",
              file=stream)
        for entry in record["classes"]:
            print(f"  {entry['class']:<38} {number(entry['routed_um']):>11} "
                  + " ".join(f"{entry['floor'][key]:>16}" for key in keys)
                  + f" {sum(entry['cells'].values()):>7}", file=stream)

    if any(entry["extracted_ff_per_um"] for entry in record["classes"]):
        print("\nExtracted wire of each class, per um of routed length (sign-off SPEF)", file=stream)
        print(f"  {'class':<38} {'fF/um':>7} {'ohm/um':>7}", file=stream)
        for entry in record["classes"]:
            print(f"  {entry['class']:<38} {number(entry['extracted_ff_per_um'], 3):>7} "
                  f"{number(entry['extracted_ohm_per_um'], 3):>7}", file=stream)

    for side, label in (("setup", "setup at the slow corner"), ("hold", "hold at the fast corner")):
        if f"{side}_bins" in record:
            print(f"\nSign-off endpoint slack, {label} ({record[side + '_endpoints']} endpoints)", file=stream)
            for edges, count in record[f"{side}_bins"].items():
                print(f"  {edges + ' ns':<16} {count:>6}", file=stream)


def write_summary(record, stream):
    cells = sum(record["repair_cells"].values())
    print(f"repair record of {record['label']}: {cells} repair cells, "
          + ", ".join(f"{record['repair_cells'].get(kind, 0)} {kind}" for kind in KIND_ORDER), file=stream)
    for entry in record["classes"]:
        after = entry["setup_after_ns"]["worst"]
        print(f"  {entry['class']:<34} {sum(entry['cells'].values()):>6} cells  {number(entry['routed_um']):>9} um"
              f"  sign-off setup {number(after, 3):>7} ns", file=stream)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF, in order")
    parser.add_argument("--global-place", help="DEF of global placement, before any repair")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="a stage DEF, in flow order, to tell the step that made each cell")
    parser.add_argument("--before", help="endpoint slack table of the flow's timer before repair")
    parser.add_argument("--placed", help="the same after slew and load repair, before timing repair")
    parser.add_argument("--after", help="sign-off timing table of the slow corner")
    parser.add_argument("--after-hold", help="sign-off timing table of the fast corner")
    parser.add_argument("--reach", help="reach table of the strongest buffers")
    parser.add_argument("--spef", help="sign-off SPEF of the slow corner, for wire R and C by class")
    parser.add_argument("--label", default="routed top", help="name of the layout in the titles")
    parser.add_argument("--out", help="folder for record.txt and record.json")
    args = parser.parse_args()

    # The cones of long gate chains are traced by recursion.
    sys.setrecursionlimit(20000)
    try:
        record = build_record(args)
    except (RecordError, OSError) as error:
        print(f"FAIL repair record: {error}", file=sys.stderr)
        sys.exit(1)
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "record.json"), "w") as stream:
            json.dump(record, stream, indent=1)
            stream.write("\n")
        with open(os.path.join(args.out, "record.txt"), "w") as stream:
            write_tables(record, stream)
    write_summary(record, sys.stdout)
    if args.out:
        print(f"tables in {os.path.join(args.out, 'record.txt')} and record.json")


if __name__ == "__main__":
    main()
