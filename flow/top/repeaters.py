#!/usr/bin/env python3
# ============================================================================
# repeaters.py
# Planned repeater chains on the long top buses
# ============================================================================

import argparse
import heapq
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------
OPENERS = {"LAYER", "SITE", "MACRO", "VIA", "VIARULE", "PIN", "NONDEFAULTRULE", "PORT", "OBS"}


def read_lef(paths):
    """Macros with class, size and the center and direction of each pin."""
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
            if key == "END":
                if len(words) > 1 and block and words[1] == block[-1][1]:
                    kind, _ = block.pop()
                    if kind == "PIN":
                        pin = None
                    elif kind == "MACRO":
                        macro = None
                elif len(words) == 1 and block and block[-1][0] in ("PORT", "OBS"):
                    block.pop()
                continue
            if key in ("PORT", "OBS") and len(words) == 1:
                block.append((key, ""))
                continue
            if ";" not in line and len(words) >= 2 and key in OPENERS:
                block.append((key, words[1]))
                if key == "MACRO" and len(block) == 1:
                    macro = macros[words[1]] = {"class": "CORE", "width": 0.0, "height": 0.0, "pins": {}}
                elif key == "PIN" and macro is not None:
                    pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                    macro["pins"][words[1]] = pin
                continue
            if macro is None:
                continue
            if key == "SIZE" and len(block) == 1:
                macro["width"], macro["height"] = float(words[1]), float(words[3])
            elif key == "CLASS" and len(block) == 1:
                macro["class"] = words[1]
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "RECT" and block and block[-1][0] == "PORT":
                values = [float(v) for v in words[1:5] if re.match(r"^-?[\d.]+$", v)]
                if len(values) == 4:
                    pin["rects"].append(values)
    for macro in macros.values():
        for pin in macro["pins"].values():
            # The first shape of the first port stands for the pin.
            rect = pin.pop("rects")[:1]
            pin["center"] = ((rect[0][0] + rect[0][2]) / 2, (rect[0][1] + rect[0][3]) / 2) if rect else None
    return macros


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def statements(text):
    """The statements of a DEF section, each as a list of words."""
    words = []
    for token in text.split():
        if token == ";":
            if words:
                yield words
            words = []
        else:
            words.append(token)
    if words:
        yield words


def section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    if not start:
        return ""
    end = text.index("\nEND %s" % name, start.end())
    return text[start.end():end]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = {}
    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        entry = {"master": words[2], "status": None, "x": 0.0, "y": 0.0, "orient": "N", "halo": None}
        for k, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[k + 1] == "(":
                entry["status"] = word
                entry["x"] = float(words[k + 2]) / units
                entry["y"] = float(words[k + 3]) / units
                entry["orient"] = words[k + 5]
            elif word == "HALO":
                entry["halo"] = [float(v) / units for v in words[k + 1:k + 5]]
        components[unescape(words[1])] = entry

    ports = {}
    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        entry = {"direction": "INPUT", "x": None, "y": None}
        rect = [0.0, 0.0, 0.0, 0.0]
        for k, word in enumerate(words):
            if word == "DIRECTION":
                entry["direction"] = words[k + 1]
            elif word == "LAYER" and words[k + 2] == "(":
                rect = [float(words[k + 3]), float(words[k + 4]), float(words[k + 7]), float(words[k + 8])]
            elif word in ("PLACED", "FIXED") and words[k + 1] == "(":
                entry["x"] = (float(words[k + 2]) + (rect[0] + rect[2]) / 2) / units
                entry["y"] = (float(words[k + 3]) + (rect[1] + rect[3]) / 2) / units
        ports[unescape(words[1])] = entry

    nets = {}
    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        pins = []
        use = "SIGNAL"
        k = 2
        # Connections come first, options and wiring after the first "+".
        while k < len(words) and words[k] != "+":
            if words[k] == "(" and k + 3 < len(words) and words[k + 3] == ")":
                pins.append((unescape(words[k + 1]), unescape(words[k + 2])))
                k += 4
                continue
            k += 1
        while k < len(words):
            if words[k] == "+" and k + 2 < len(words) and words[k + 1] == "USE":
                use = words[k + 2]
            k += 1
        nets[unescape(words[1])] = {"pins": pins, "use": use}
    return {"die": die, "components": components, "ports": ports, "nets": nets}


# Placed position of a point of a master's frame, by DEF orientation
def transform(x, y, width, height, orient):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise ValueError("unknown orientation %s" % orient)


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def parse_groups(text):
    """Nested Liberty groups as {"type", "name", "attributes", "groups"}."""
    tokens = LIBERTY_TOKEN.findall(text.replace("\\\n", " "))
    root = {"type": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    k = 0
    while k < len(tokens):
        token = tokens[k]
        if token == "}":
            stack.pop()
            k += 1
            continue
        if k + 1 < len(tokens) and tokens[k + 1] == "(":
            end = tokens.index(")", k)
            values = [part.strip('"') for part in "".join(
                "\0" if value == "," else value for value in tokens[k + 2:end]).split("\0") if part]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"type": token, "name": values[0] if values else "", "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                k = end + 2
            else:
                stack[-1]["attributes"][token] = values
                k = end + 1
            continue
        if k + 1 < len(tokens) and tokens[k + 1] == ":":
            stack[-1]["attributes"][token] = tokens[k + 2].strip('"')
            k += 3
            continue
        k += 1
    return root


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(v) for v in value.replace('"', "").replace(",", " ").split()]


class Liberty:
    """Pin capacitances and timing tables of the cells of a few libraries,
    read cell by cell when first asked for."""

    def __init__(self, paths):
        self.texts = []
        self.templates = {}
        for path in paths:
            text = Path(path).read_text()
            cells = {}
            for match in re.finditer(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M):
                cells[match.group(1)] = match.start()
            head = text[:min(cells.values())] if cells else text
            for group in parse_groups(head + "}")["groups"]:
                for template in group["groups"]:
                    if template["type"] == "lu_table_template":
                        entry = {}
                        for key, value in template["attributes"].items():
                            if key.startswith("index_"):
                                entry[key] = numbers(value)
                            elif key.startswith("variable_"):
                                entry[key] = value
                        self.templates[template["name"]] = entry
            self.texts.append((text, cells))
        self.cells = {}

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        for text, cells in self.texts:
            if name not in cells:
                continue
            start = cells[name]
            depth = 0
            k = text.index("{", start)
            while True:
                if text[k] == "{":
                    depth += 1
                elif text[k] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                k += 1
            group = parse_groups(text[start:k + 1])["groups"][0]
            self.cells[name] = self.build(group)
            return self.cells[name]
        self.cells[name] = None
        return None

    def table(self, group):
        template = self.templates.get(group["name"], {})
        attributes = group["attributes"]
        index_1 = numbers(attributes["index_1"]) if "index_1" in attributes else template.get("index_1")
        index_2 = numbers(attributes["index_2"]) if "index_2" in attributes else template.get("index_2")
        values = numbers(attributes["values"])
        load_axes = [template.get(key, "") == "total_output_net_capacitance" for key in ("variable_1", "variable_2")]
        if index_2 is not None and load_axes[0]:
            # Load first: turned so that rows go by slew
            values = [values[j * len(index_2) + i] for i in range(len(index_2)) for j in range(len(index_1))]
            index_1, index_2 = index_2, index_1
        return {"index_1": index_1, "index_2": index_2, "values": values,
                "by_load": index_2 is None and load_axes[0]}

    def build(self, group):
        cell = {"area": float(group["attributes"].get("area", 0.0)), "pins": {}}
        pins = []
        for member in group["groups"]:
            if member["type"] == "pin":
                pins.append((member, {}))
            elif member["type"] == "bus":
                pins.extend((sub, member["attributes"]) for sub in member["groups"] if sub["type"] == "pin")
        for pin, outer in pins:
            attributes = dict(outer, **pin["attributes"])
            entry = {"direction": attributes.get("direction", "input"),
                     "capacitance": float(attributes.get("capacitance", 0.0)), "arcs": []}
            names = [pin["name"]]
            bits = re.match(r"^(.*)\[(\d+):(\d+)\]$", pin["name"])
            if bits:
                low, high = sorted((int(bits.group(2)), int(bits.group(3))))
                names = ["%s[%d]" % (bits.group(1), bit) for bit in range(low, high + 1)]
            for timing in pin["groups"]:
                if timing["type"] != "timing":
                    continue
                if timing["attributes"].get("timing_type", "combinational") not in (
                        "combinational", "rising_edge", "falling_edge"):
                    continue
                arc = {"from": timing["attributes"].get("related_pin", "")}
                for table in timing["groups"]:
                    if table["type"] in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                        arc[table["type"]] = self.table(table)
                entry["arcs"].append(arc)
            for name in names:
                cell["pins"][name] = entry
        return cell


def lookup(table, slew, load):
    """Table value at an input slew and a load, by bilinear interpolation
    that runs on straight past the table's ends."""
    index_1, index_2, values = table["index_1"], table["index_2"], table["values"]
    if index_2 is None:
        return interpolate(index_1, values, load if table["by_load"] else slew)
    rows = [values[k * len(index_2):(k + 1) * len(index_2)] for k in range(len(index_1))]
    column = [interpolate(index_2, row, load) for row in rows]
    return interpolate(index_1, column, slew)


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    k = 0
    while k < len(index) - 2 and x > index[k + 1]:
        k += 1
    x0, x1 = index[k], index[k + 1]
    return values[k] + (values[k + 1] - values[k]) * (x - x0) / (x1 - x0)


# ----------------------------------------------------------------------------
# Pins of the design
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, design, macros):
        self.components = design["components"]
        self.ports = design["ports"]
        self.nets = design["nets"]
        self.die = design["die"]
        self.macros = macros
        self.moved = {}

    def master(self, component):
        return self.macros[self.components[component]["master"]]

    def position(self, component, pin):
        """Placed center of a pin: a port's shape, or the LEF pin turned by
        the instance's orientation."""
        if component == "PIN":
            port = self.ports[pin]
            return port["x"], port["y"]
        entry = self.components[component]
        macro = self.macros[entry["master"]]
        center = macro["pins"][pin]["center"]
        x, y = transform(center[0], center[1], macro["width"], macro["height"], entry["orient"])
        origin_x, origin_y = self.moved.get(component, (entry["x"], entry["y"]))
        return origin_x + x, origin_y + y

    def settle(self, floor):
        """Takes every standard cell that global placement left over a block
        just outside it, where legalization will put it."""
        for name, entry in self.components.items():
            macro = self.macros[entry["master"]]
            if macro["class"] != "CORE" or entry["status"] != "PLACED":
                continue
            x = entry["x"] + macro["width"] / 2
            y = entry["y"] + macro["height"] / 2
            if floor.inside_block(x, y):
                free_x, free_y = floor.escape(x, y, True)
                self.moved[name] = (round(free_x - macro["width"] / 2, 3), round(free_y - macro["height"] / 2, 3))

    def is_driver(self, component, pin):
        if component == "PIN":
            return self.ports[pin]["direction"] == "INPUT"
        return self.master(component)["pins"][pin]["direction"] == "OUTPUT"

    def box(self, component):
        """Outline of an instance with its halo."""
        entry = self.components[component]
        macro = self.macros[entry["master"]]
        width, height = macro["width"], macro["height"]
        if entry["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        halo = entry["halo"] or [0.0, 0.0, 0.0, 0.0]
        return (entry["x"] - halo[0], entry["y"] - halo[1], entry["x"] + width + halo[2], entry["y"] + height + halo[3])


# ----------------------------------------------------------------------------
# Drive model
# ----------------------------------------------------------------------------
# The cell and partition libraries measure slew from 20 to 80% of the swing.
SLEW_SPAN = 0.6


# A ramp of the given slew through one pole of the Elmore constant: the slew
# and the 50% delay at the far end.
def ramp_through_pole(slew, tau):
    if tau <= 1e-6 * max(slew, 1e-6):
        return slew, tau
    full = slew / SLEW_SPAN

    def level(t):
        if t <= 0.0:
            return 0.0
        if t <= full:
            return (t - tau * (1.0 - math.exp(-t / tau))) / full
        return 1.0 - tau / full * (math.exp(-(t - full) / tau) - math.exp(-t / tau))

    def crossing(fraction):
        low, high = 0.0, full + 50.0 * tau
        for _ in range(60):
            middle = (low + high) / 2
            if level(middle) < fraction:
                low = middle
            else:
                high = middle
        return (low + high) / 2

    low = (1.0 - SLEW_SPAN) / 2
    return crossing(1.0 - low) - crossing(low), crossing(0.5) - full / 2


class DriveModel:
    """Slew and delay of a driver into a wire of the flow's estimate, at the
    slow corner's tables."""

    def __init__(self, liberty, resistance, capacitance):
        self.liberty = liberty
        self.resistance = resistance      # kohm per um
        self.capacitance = capacitance    # pF per um

    def input_capacitance(self, master, pin):
        cell = self.liberty.cell(master)
        if cell is None or pin not in cell["pins"]:
            return 0.0
        return cell["pins"][pin]["capacitance"]

    def arcs(self, master, pin):
        cell = self.liberty.cell(master)
        if cell is None or pin not in cell["pins"]:
            return []
        return [arc for arc in cell["pins"][pin]["arcs"] if "rise_transition" in arc or "fall_transition" in arc]

    def output(self, master, pin, slew, load):
        """Worst output slew and delay of a cell's output pin."""
        worst_slew = worst_delay = 0.0
        for arc in self.arcs(master, pin):
            for edge in ("rise", "fall"):
                if edge + "_transition" in arc:
                    worst_slew = max(worst_slew, lookup(arc[edge + "_transition"], slew, load))
                if "cell_" + edge in arc:
                    worst_delay = max(worst_delay, lookup(arc["cell_" + edge], slew, load))
        return worst_slew, worst_delay

    def stage(self, master, pin, slew, length, load):
        """Far-end slew and delay of a driver into a straight wire of the
        given length (um) that ends in a load (pF)."""
        wire = self.capacitance * length
        driver_slew, driver_delay = self.output(master, pin, slew, wire + load)
        tau = self.resistance * length * (wire / 2 + load)
        far_slew, wire_delay = ramp_through_pole(driver_slew, tau)
        return far_slew, driver_delay + wire_delay

    def reach(self, master, pin, slew, load, bound):
        """Longest wire over which the far-end slew stays within the bound."""
        if self.stage(master, pin, slew, 0.0, load)[0] > bound:
            return 0.0
        low, high = 0.0, 20000.0
        for _ in range(50):
            middle = (low + high) / 2
            if self.stage(master, pin, slew, middle, load)[0] <= bound:
                low = middle
            else:
                high = middle
        return low


# ----------------------------------------------------------------------------
# Free space
# ----------------------------------------------------------------------------
# Wires keep to the channels and may cross the die margin at a cost; nodes
# stand only in the channels, clear of every macro and partition halo. Runs
# along a block's edge cost more, because the block's own pins crowd the
# tracks there: trunks that hugged the partitions' south edge came out of
# global routing with 1.5 times the estimated capacitance.
EDGE_INSET      = 3.0
ESCAPE          = 2.0
NODE_CLEARANCE  = 1.0
PIN_BAND        = 30.0
BAND_WEIGHT     = 2.0
OUTSIDE_WEIGHT  = 3.0
BEND_COST       = 30.0


class Floor:
    def __init__(self, plan, design):
        self.regions = [tuple(box) for box in plan["regions"].values()]
        self.die = design.die
        self.blocks = [design.box(name) for name, entry in design.components.items()
                       if design.macros[entry["master"]]["class"] == "BLOCK"]
        xs, ys = set(), set()
        clear = PIN_BAND + EDGE_INSET
        for x1, y1, x2, y2 in self.regions:
            xs.update((x1 + EDGE_INSET, x2 - EDGE_INSET, (x1 + x2) / 2))
            ys.update((y1 + EDGE_INSET, y2 - EDGE_INSET, (y1 + y2) / 2))
            if x2 - x1 > 4 * clear:
                xs.update((x1 + clear, x2 - clear))
            if y2 - y1 > 4 * clear:
                ys.update((y1 + clear, y2 - clear))
        self.lines = (xs, ys)

    def inside_block(self, x, y, margin=0.0):
        return any(x1 - margin < x < x2 + margin and y1 - margin < y < y2 + margin for x1, y1, x2, y2 in self.blocks)

    def weight(self, x, y):
        if not self.free(x, y):
            return OUTSIDE_WEIGHT
        return BAND_WEIGHT if self.inside_block(x, y, PIN_BAND) else 1.0

    def in_channel(self, x, y):
        return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in self.regions)

    def free(self, x, y):
        return self.in_channel(x, y) and not self.inside_block(x, y, NODE_CLEARANCE)

    def crosses(self, a, b):
        """Whether a straight wire between two points enters a block."""
        low_x, high_x = sorted((a[0], b[0]))
        low_y, high_y = sorted((a[1], b[1]))
        return any(low_x < x2 and high_x > x1 and low_y < y2 and high_y > y1 for x1, y1, x2, y2 in self.blocks)

    def escape(self, x, y, free_only=False):
        """A point just outside the block that holds a point, straight out
        of its nearest edge, or of the nearest edge that gives onto a
        channel; the point itself when it is in no block."""
        for x1, y1, x2, y2 in self.blocks:
            if x1 < x < x2 and y1 < y < y2:
                gaps = {(x1 - ESCAPE, y): x - x1, (x2 + ESCAPE, y): x2 - x,
                        (x, y1 - ESCAPE): y - y1, (x, y2 + ESCAPE): y2 - y}
                if free_only and any(self.free(*point) for point in gaps):
                    gaps = {point: gap for point, gap in gaps.items() if self.free(*point)}
                return min(gaps, key=gaps.get)
        return (x, y)


# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
def snap(value):
    return round(value, 3)


class Router:
    """Steiner-like trees on the grid of the net's own pin lines and the
    channels' edge and center lines, grown from the driver by the nearest
    load first."""

    def __init__(self, floor):
        self.floor = floor

    def tree(self, root, loads):
        """Edges {point: [points]} of a tree from the root over the loads,
        points in um."""
        floor = self.floor
        points = [root] + loads
        escapes = {point: floor.escape(*point) for point in points}
        xs, ys = set(floor.lines[0]), set(floor.lines[1])
        for point in points + list(escapes.values()):
            xs.add(point[0])
            ys.add(point[1])
        xs = sorted({snap(x) for x in xs if self.floor.die[0] <= x <= self.floor.die[2]})
        ys = sorted({snap(y) for y in ys if self.floor.die[1] <= y <= self.floor.die[3]})
        self.xs, self.ys = xs, ys
        self.column = {x: i for i, x in enumerate(xs)}
        self.row = {y: j for j, y in enumerate(ys)}
        self.cost = {}

        adjacency = defaultdict(set)

        def join(a, b):
            if a != b:
                adjacency[a].add(b)
                adjacency[b].add(a)

        start = (snap(escapes[root][0]), snap(escapes[root][1]))
        join((snap(root[0]), snap(root[1])), start)
        tree = {start}
        targets = {}
        for point in loads:
            grid = (snap(escapes[point][0]), snap(escapes[point][1]))
            targets.setdefault(grid, []).append((snap(point[0]), snap(point[1])))
        for grid in list(targets):
            if grid in tree:
                for pin in targets.pop(grid):
                    join(grid, pin)
        while targets:
            path = self.search(tree, targets)
            if path is None:
                return None
            for a, b in zip(path, path[1:]):
                join(a, b)
            tree.update(path)
            for grid in list(targets):
                if grid in tree:
                    for pin in targets.pop(grid):
                        join(grid, pin)
        return adjacency

    def step_cost(self, a, b):
        key = (a, b) if a < b else (b, a)
        if key not in self.cost:
            if self.floor.crosses(a, b):
                self.cost[key] = None
            else:
                length = abs(a[0] - b[0]) + abs(a[1] - b[1])
                middle = ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)
                self.cost[key] = length * self.floor.weight(*middle)
        return self.cost[key]

    def search(self, tree, targets):
        """Cheapest path from any tree point to the nearest target, with a
        cost on bends."""
        xs, ys = self.xs, self.ys
        best = {}
        parent = {}
        heap = []
        for point in tree:
            if point[0] in self.column and point[1] in self.row:
                state = (point, 2)
                best[state] = 0.0
                heapq.heappush(heap, (0.0, point, 2))
        while heap:
            cost, point, heading = heapq.heappop(heap)
            if cost > best.get((point, heading), math.inf):
                continue
            if point in targets:
                path = [point]
                state = (point, heading)
                while state in parent:
                    state = parent[state]
                    path.append(state[0])
                return path[::-1]
            i, j = self.column[point[0]], self.row[point[1]]
            for di, dj, direction in ((1, 0, 0), (-1, 0, 0), (0, 1, 1), (0, -1, 1)):
                ni, nj = i + di, j + dj
                if not (0 <= ni < len(xs) and 0 <= nj < len(ys)):
                    continue
                other = (xs[ni], ys[nj])
                step = self.step_cost(point, other)
                if step is None:
                    continue
                total = cost + step + (BEND_COST if heading not in (2, direction) else 0.0)
                if total < best.get((other, direction), math.inf):
                    best[(other, direction)] = total
                    parent[(other, direction)] = (point, heading)
                    heapq.heappush(heap, (total, other, direction))
        return None


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Where each big branch of a vertex would have less than this wire (um) left
# beyond a repeater's pin, the branches share one repeater at the vertex.
SHARED_MINIMUM = 40.0
SETTLE_STEP    = 1.0


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def along(a, b, offset):
    length = distance(a, b)
    if length == 0.0:
        return a
    share = min(1.0, max(0.0, offset / length))
    return (a[0] + (b[0] - a[0]) * share, a[1] + (b[1] - a[1]) * share)


class Stage:
    def __init__(self, driver, master, parent):
        self.driver = driver
        self.master = master
        self.parent = parent
        self.loads = []
        self.wire = 0.0


class Chain:
    """Repeaters along one routed tree. Budgets are in um of wire, a pin
    counting as the wire of equal capacitance."""

    def __init__(self, floor, adjacency, root, loads_at, repeater, lead, sizes):
        self.floor = floor
        self.repeater = repeater
        self.lead = lead
        self.sizes = sizes
        self.loads_at = loads_at
        self.children = defaultdict(list)
        order = [root]
        seen = {root}
        for vertex in order:
            for other in sorted(adjacency[vertex]):
                if other not in seen:
                    seen.add(other)
                    self.children[vertex].append(other)
                    order.append(other)
        self.down = {}
        for vertex in reversed(order):
            self.down[vertex] = sum(load["length"] for load in loads_at.get(vertex, [])) + sum(
                distance(vertex, child) + self.down[child] for child in self.children[vertex])
        self.root = root
        self.stages = []
        self.repeaters = []

    def run(self, driver_budget):
        stage = Stage("driver", None, None)
        self.stages.append(stage)
        self.walk(self.root, driver_budget, stage)
        return self

    def master_after(self, stage):
        """Master of the repeaters that a stage drives: the lead behind the
        net's own driver, the class buffer behind every repeater."""
        return self.lead if stage.parent is None else self.repeater

    def input_length(self, stage):
        return self.sizes[self.master_after(stage)][1]

    def walk(self, vertex, remaining, stage):
        for load in self.loads_at.get(vertex, []):
            stage.loads.append(load)
            remaining -= load["length"]
        self.branch(vertex, self.children[vertex], remaining, stage, True)

    def take(self, vertex, stage):
        for load in self.loads_at.get(vertex, []):
            stage.loads.append(load)
        for child in self.children[vertex]:
            stage.wire += distance(vertex, child)
            self.take(child, stage)

    def branch(self, vertex, children, remaining, stage, shared):
        children = sorted(children, key=lambda child: distance(vertex, child) + self.down[child])
        big = []
        used = 0.0
        input_length = self.input_length(stage)
        for k, child in enumerate(children):
            need = distance(vertex, child) + self.down[child]
            reserve = (len(children) - k - 1) * input_length
            if used + need + reserve <= remaining:
                used += need
                stage.wire += distance(vertex, child)
                self.take(child, stage)
            else:
                big.append(child)
        if not big:
            return
        share = (remaining - used) / len(big)
        if shared and len(big) > 1 and share < input_length + SHARED_MINIMUM and self.floor.free(*vertex):
            common = self.add(vertex, stage)
            self.branch(vertex, big, self.sizes[common.master][0], common, False)
            return
        for child in big:
            self.edge(vertex, child, 0.0, share, stage)

    def edge(self, vertex, child, offset, share, stage):
        length = distance(vertex, child) - offset
        input_length = self.input_length(stage)
        if length + self.down[child] <= share:
            stage.wire += length
            self.take(child, stage)
            return
        if length + input_length < share:
            stage.wire += length
            self.walk(child, share - length, stage)
            return
        # A repeater that starts its stage on this edge keeps the next one
        # off its own spot.
        low = offset + SETTLE_STEP if stage.master and offset > 0.0 else offset
        wanted = max(low, offset + share - input_length)
        position = self.settle(vertex, child, low, wanted)
        if position is None:
            stage.wire += length
            self.walk(child, share - length, stage)
            return
        stage.wire += position - offset
        following = self.add(along(vertex, child, position), stage)
        self.edge(vertex, child, position, self.sizes[following.master][0], following)

    def settle(self, vertex, child, low, wanted):
        """Nearest free point to the wanted one on the rest of the edge,
        upstream first on a tie."""
        high = distance(vertex, child)
        step = 0.0
        while wanted - step >= low or wanted + step <= high:
            for position in (wanted - step, wanted + step):
                if low <= position <= high and self.floor.free(*along(vertex, child, position)):
                    return position
            step += SETTLE_STEP
        return None

    def add(self, point, stage):
        master = self.master_after(stage)
        node = {"x": round(point[0], 2), "y": round(point[1], 2), "master": master, "from": stage}
        self.repeaters.append(node)
        stage.loads.append({"repeater": node, "length": self.sizes[master][1]})
        following = Stage(node, master, stage)
        self.stages.append(following)
        return following


# ----------------------------------------------------------------------------
# Net classes
# ----------------------------------------------------------------------------
SLEW_BOUND   = 0.45
PITCH_SHARE  = 0.75
BUFFERS      = ["sky130_fd_sc_hd__buf_8", "sky130_fd_sc_hd__buf_12", "sky130_fd_sc_hd__buf_16"]

# A driver that cannot carry the class buffer's pin and the wire to the first
# free point within a chain stage's slew gets one of these first, the
# strongest that lets it, or the one with the least input. On a path timed
# for delay the lead stands right before the class buffer.
LEAD_BUFFERS = ["sky130_fd_sc_hd__buf_2", "sky130_fd_sc_hd__buf_4", "sky130_fd_sc_hd__buf_6"]
PORT_BUFFER  = "sky130_fd_sc_hd__buf_1"
FANOUT_LIMIT = 16

# Delay estimates take this slew at the clock or input pin of a net's own
# driver, and the constraints' load behind the buffer of an output port.
DRIVER_SLEW  = 0.1
OUTPUT_LOAD  = 0.010

# Name, what the buffer is chosen for, and the share of the pitch that a net
# must span to be planned (none: the whole reach). The scan path has little
# slack and the broadcast trunk carries four partition pins, the rest are wide
# buses. Below half a pitch a chain is one strong buffer at the driver, which
# the repair does as well with a smaller one.
CLASSES = [
    ("scan",   "delay", 0.0),
    ("op",     "reach", 0.5),
    ("xbar",   "area",  0.5),
    ("read",   "area",  0.5),
    ("write",  "area",  0.5),
    ("stream", "area",  0.5),
    ("other",  "area",  None),
]
CLASS_TEXT = {
    "scan":   "partition 3 scan_out to the ports",
    "op":     "sequencer and configuration broadcast to the partitions' op pins",
    "xbar":   "read crossbar registers to the partitions' xbar_rd_data",
    "read":   "bank read registers to the read crossbar",
    "write":  "bank write registers and write crossbar registers",
    "stream": "stream input registers to the spine",
    "other":  "other nets longer than the reach",
}
CHOICE_TEXT = {
    "delay": "least delay per mm",
    "reach": "longest reach, fewest stages on the trunk",
    "area":  "least area per mm",
}


def classify(driver, loads):
    component, pin = driver
    partition_pins = [load[1] for load in loads if load[0].startswith("u_partition_")]
    if component.startswith("u_partition_") and pin.startswith("scan_out[") and \
            any(load[0] == "PIN" for load in loads):
        return "scan"
    if component.startswith("u_read_crossbar.out_data[") and any(p.startswith("xbar_rd_data[") for p in partition_pins):
        return "xbar"
    if not component.startswith("u_partition_") and any(p.startswith("op_") for p in partition_pins):
        return "op"
    if re.match(r"^u_bank_\d+\.read_data\[", component):
        return "read"
    if re.match(r"^u_bank_\d+\.port_write_|^u_write_crossbar\.out_data\[", component):
        return "write"
    if component.startswith("u_stream_in."):
        return "stream"
    return "other"


def excluded(design, driver, loads):
    """Why a net is no candidate at all, or None."""
    component, pin = driver
    master = "" if component == "PIN" else design.components[component]["master"]
    if component == "PIN" and pin in ("clk", "scan_en"):
        return "clock or scan enable port"
    if "__conb_" in master:
        return "tie net"
    if "dlclkp" in master or any(load[1] in ("CLK", "GATE", "clk", "clk0", "clk1") for load in loads):
        return "clock net"
    if component.startswith(("spare_", "sram_pre_", "sram_drv_")) or \
            any(load[0].startswith("sram_drv_") for load in loads):
        return "driven by a spare or an SRAM pin driver"
    if component == "PIN" and any(load[0] == "PIN" for load in loads):
        return "port to port"
    return None


# ----------------------------------------------------------------------------
# Planning
# ----------------------------------------------------------------------------
def buffer_table(model):
    table = {}
    for master in LEAD_BUFFERS + BUFFERS:
        load = model.input_capacitance(master, "A")
        reach = model.reach(master, "X", SLEW_BOUND, load, SLEW_BOUND)
        pitch = PITCH_SHARE * reach
        slew, delay = model.stage(master, "X", SLEW_BOUND, pitch, load)
        area = model.liberty.cell(master)["area"]
        table[master] = {"input_pf": load, "reach_um": reach, "pitch_um": pitch, "slew_ns": slew,
                         "delay_ns": delay, "delay_ns_per_mm": 1000.0 * delay / pitch,
                         "area_um2": area, "area_um2_per_mm": 1000.0 * area / pitch}
    return table


def choose(table, criterion):
    if criterion == "delay":
        return min(BUFFERS, key=lambda master: table[master]["delay_ns_per_mm"])
    if criterion == "reach":
        return max(BUFFERS, key=lambda master: table[master]["reach_um"])
    return min(BUFFERS, key=lambda master: table[master]["area_um2_per_mm"])


def pin_name(part):
    return part[1] if part[0] == "PIN" else "%s/%s" % part


def driver_cell(design, driver):
    """Master and output pin that drive a net; the port buffer for an input port."""
    if driver[0] == "PIN":
        return PORT_BUFFER, "X"
    return design.components[driver[0]]["master"], driver[1]


def load_capacitance(design, model, part):
    if part[0] == "PIN":
        return model.input_capacitance(PORT_BUFFER, "A")
    return model.input_capacitance(design.components[part[0]]["master"], part[1])


def estimate(model, chain, driver_master, driver_pin):
    """Slew and delay of every stage, each taken as one wire of its total
    length with its pins at the end, and the latest arrival at a load."""
    results = []
    arrival = {}
    for stage in chain.stages:
        if stage.parent is None:
            master, pin, slew_in, start = driver_master, driver_pin, DRIVER_SLEW, 0.0
        else:
            master, pin = stage.master, "X"
            parent = results[chain.stages.index(stage.parent)]
            slew_in, start = parent["slew_ns"], parent["arrival_ns"]
        load = sum(entry["length"] for entry in stage.loads) * model.capacitance
        slew, delay = model.stage(master, pin, slew_in, stage.wire, load)
        cell = model.output(master, pin, slew_in, load + stage.wire * model.capacitance)[1]
        results.append({"driver": stage.driver if stage.parent is None else stage.driver.get("name", ""),
                        "master": master, "wire_um": round(stage.wire, 1),
                        "load_pf": round(load + stage.wire * model.capacitance, 4),
                        "slew_ns": round(slew, 3), "cell_ns": round(cell, 3), "arrival_ns": round(start + delay, 3)})
        for entry in stage.loads:
            if "pin" in entry:
                arrival[entry["pin"]] = start + delay
                if entry["port"]:
                    arrival[entry["pin"]] += model.output(PORT_BUFFER, "X", slew, OUTPUT_LOAD)[1]
    return results, arrival


def plan_net(design, model, router, floor, driver, loads, master, table, tight):
    root = design.position(*driver)
    points = [design.position(*part) for part in loads]
    adjacency = router.tree(root, points)
    if adjacency is None:
        return None
    sizes = {name: (figures["pitch_um"] + figures["input_pf"] / model.capacitance,
                    figures["input_pf"] / model.capacitance) for name, figures in table.items()}
    loads_at = defaultdict(list)
    for part, point in zip(loads, points):
        loads_at[(snap(point[0]), snap(point[1]))].append(
            {"pin": pin_name(part), "port": part[0] == "PIN",
             "length": load_capacitance(design, model, part) / model.capacitance})
    driver_master, driver_pin = driver_cell(design, driver)

    # The net's own driver is held to the slew of a chain stage at its pitch
    # rather than to a share of its reach: a weak driver's slew comes mostly
    # from the repeater's pin, which no share of the wire takes off. On a path
    # timed for delay the lead costs more than the margin it buys, so there it
    # comes only where the driver breaks the bound itself.
    target = table[master]["slew_ns"]
    trigger = SLEW_BOUND if tight else target

    def attempt(lead):
        reach = model.reach(driver_master, driver_pin, SLEW_BOUND, table[lead]["input_pf"], target)
        lead_sizes = dict(sizes)
        if tight and lead != master:
            lead_sizes[lead] = (sizes[master][1] + SETTLE_STEP, sizes[lead][1])
        chain = Chain(floor, adjacency, (snap(root[0]), snap(root[1])), loads_at, master, lead, lead_sizes)
        chain.run(reach + sizes[lead][1])
        return chain, estimate(model, chain, driver_master, driver_pin)[0][0]["slew_ns"]

    chain, slew = attempt(master)
    if slew > trigger and chain.repeaters:
        trials = [attempt(lead) for lead in reversed(LEAD_BUFFERS)]
        fitting = [trial for trial in trials if trial[1] <= trigger]
        chain = fitting[0][0] if fitting else min(
            trials, key=lambda trial: table[trial[0].lead]["input_pf"])[0]
    return chain, span_of(chain)


def span_of(chain):
    """Longest path along the tree from the driver to a load."""
    longest = 0.0
    stack = [(chain.root, 0.0)]
    while stack:
        vertex, length = stack.pop()
        if chain.loads_at.get(vertex):
            longest = max(longest, length)
        for child in chain.children[vertex]:
            stack.append((child, length + distance(vertex, child)))
    return longest


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
def tcl_word(text):
    return "{%s}" % text if re.search(r"[\[\]$\s;\"\\]", text) else text


def write_tcl(path, moves, plans):
    lines = ["# Generated by flow/top/repeaters.py from the global placement; do not edit", ""]
    for name, (x, y) in sorted(moves.items()):
        lines.append("repeater_move  %s %.3f %.3f" % (tcl_word(name), x, y))
    lines.append("")
    for entry in plans:
        lines.append("repeater_net   %s %s" % (tcl_word(entry["net"]), tcl_word(entry["driver"])))
        for node in entry["repeaters"]:
            lines.append("repeater_cell  %s %s %.2f %.2f %s" % (
                node["name"], node["master"], node["x"], node["y"], node["from"]))
        for load in entry["loads"]:
            command = "repeater_port " if load["port"] else "repeater_load "
            lines.append("%s %s %s" % (command, tcl_word(load["pin"]), load["from"]))
        lines.append("repeater_apply")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def read_wire_rc(path):
    """Resistance (kohm/um) and capacitance (pF/um) of the layer that the
    estimate gives signal wires."""
    text = Path(path).read_text()
    layer = re.search(r"^\s*set_wire_rc\s+-signal\s+-layer\s+(\S+)", text, re.M).group(1)
    line = re.search(r"^\s*set_layer_rc\s+-layer\s+%s\s+(.*)$" % re.escape(layer), text, re.M).group(1)
    capacitance = float(re.search(r"-capacitance\s+(\S+)", line).group(1))
    resistance = float(re.search(r"-resistance\s+(\S+)", line).group(1))
    return layer, resistance, capacitance


def main():
    parser = argparse.ArgumentParser(description="Plans repeater chains on the top's long nets.")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF after global placement")
    parser.add_argument("--lef", action="append", required=True, help="tech, cell, SRAM and partition LEF")
    parser.add_argument("--liberty", action="append", required=True, help="slow corner Liberty files")
    parser.add_argument("--plan", required=True, help="floorplan.json of the floorplan stage")
    parser.add_argument("--rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--json", required=True, help="plan written as JSON")
    parser.add_argument("--tcl", required=True, help="plan written as Tcl edits")
    parser.add_argument("--classes", default=",".join(name for name, _, _ in CLASSES),
                        help="net classes to plan, comma separated; the others are left to the repair")
    args = parser.parse_args()
    selected = set(args.classes.split(","))
    unknown = selected - {name for name, _, _ in CLASSES}
    if unknown:
        sys.exit("repeaters: no net class %s" % ", ".join(sorted(unknown)))

    layer, resistance, capacitance = read_wire_rc(args.rc)
    model = DriveModel(Liberty(args.liberty), resistance, capacitance)
    design = Design(read_def(args.def_path), read_lef(args.lef))
    floor = Floor(json.loads(Path(args.plan).read_text()), design)
    design.settle(floor)
    router = Router(floor)

    # Reach of each buffer
    table = buffer_table(model)
    print("repeaters: %s wires at %.4g kohm/um and %.4g pF/um, slew bound %.2f ns at the slow corner, "
          "pitch %.2f of the reach" % (layer, resistance, capacitance, SLEW_BOUND, PITCH_SHARE))
    print("repeaters: %-24s %-6s %8s %9s %9s %8s %9s %10s" % (
        "buffer", "use", "in (fF)", "reach(um)", "pitch(um)", "slew(ns)", "ns per mm", "um2 per mm"))
    for master, figures in table.items():
        print("repeaters: %-24s %-6s %8.1f %9.0f %9.0f %8.3f %9.3f %10.1f" % (
            master, "chain" if master in BUFFERS else "lead", 1000 * figures["input_pf"], figures["reach_um"],
            figures["pitch_um"], figures["slew_ns"], figures["delay_ns_per_mm"], figures["area_um2_per_mm"]))
    masters = {}
    criteria = {name: criterion for name, criterion, share in CLASSES}
    shares = {name: share for name, criterion, share in CLASSES}
    for name, criterion, share in CLASSES:
        masters[name] = choose(table, criterion)
        if name in selected:
            print("repeaters: class %-6s %s (%s)" % (name, masters[name], CHOICE_TEXT[criterion]))
        else:
            print("repeaters: class %-6s left to the repair" % name)

    # Candidates
    shortest = min(table[master]["pitch_um"] for master in BUFFERS)
    planned = []
    left = []
    for name in sorted(design.nets):
        parts = design.nets[name]["pins"]
        drivers = [part for part in parts if design.is_driver(*part)]
        if len(drivers) != 1:
            continue
        driver = drivers[0]
        loads = [part for part in parts if part != driver]
        if not loads:
            continue
        root = design.position(*driver)
        manhattan = max(distance(root, design.position(*part)) for part in loads)
        if manhattan < 0.4 * shortest:
            continue
        kind = classify(driver, loads)
        reason = excluded(design, driver, loads)
        if reason is None and kind not in selected:
            reason = "class left to the repair"
        if reason is None and kind == "other" and len(loads) > FANOUT_LIMIT:
            reason = "more than %d loads, a tree for the repair" % FANOUT_LIMIT
        if reason:
            left.append({"net": name, "class": kind, "span_um": round(manhattan, 1), "reason": reason})
            continue
        master = masters[kind]
        result = plan_net(design, model, router, floor, driver, loads, master, table, criteria[kind] == "delay")
        if result is None:
            left.append({"net": name, "class": kind, "span_um": round(manhattan, 1), "reason": "no route"})
            continue
        chain, span = result
        share = shares[kind]
        limit = table[master]["reach_um"] if share is None else share * table[master]["pitch_um"]
        if span < limit:
            left.append({"net": name, "class": kind, "span_um": round(span, 1),
                         "reason": "spans less than %.0f um" % limit})
            continue
        if not chain.repeaters:
            left.append({"net": name, "class": kind, "span_um": round(span, 1),
                         "reason": "the driver reaches every load"})
            continue
        planned.append((kind, name, driver, chain, span))

    # Names, stages and loads
    counters = defaultdict(int)
    plans = []
    for kind, name, driver, chain, span in planned:
        for node in chain.repeaters:
            node["name"] = "repeater_%s_%d" % (kind, counters[kind])
            counters[kind] += 1
        for node in chain.repeaters:
            node["from"] = "driver" if node["from"].parent is None else node["from"].driver["name"]
        loads = []
        for stage in chain.stages:
            owner = "driver" if stage.parent is None else stage.driver["name"]
            for entry in stage.loads:
                if "pin" in entry:
                    loads.append({"pin": entry["pin"], "port": entry["port"], "from": owner})
        driver_master, driver_pin = driver_cell(design, driver)
        stages, arrival = estimate(model, chain, driver_master, driver_pin)
        plans.append({
            "net": name, "class": kind, "driver": pin_name(driver), "span_um": round(span, 1),
            "repeaters": [{key: node[key] for key in ("name", "master", "x", "y", "from")} for node in chain.repeaters],
            "loads": loads, "stages": stages,
            "worst_slew_ns": max(stage["slew_ns"] for stage in stages),
            "latest_ns": round(max(arrival.values()), 3)})

    # Cells of the planned nets that global placement left over a block
    moves = {}
    for entry in plans:
        for pin in [entry["driver"]] + [load["pin"] for load in entry["loads"]]:
            cell = pin.rsplit("/", 1)[0] if "/" in pin else None
            if cell in design.moved:
                moves[cell] = design.moved[cell]

    # Summary
    print("repeaters: %-6s %6s %9s %8s %10s  %s" % ("class", "nets", "repeaters", "left", "span (um)", "nets"))
    for kind, criterion, share in CLASSES:
        members = [entry for entry in plans if entry["class"] == kind]
        others = [entry for entry in left if entry["class"] == kind]
        spans = [entry["span_um"] for entry in members]
        print("repeaters: %-6s %6d %9d %8d %10s  %s" % (
            kind, len(members), sum(len(entry["repeaters"]) for entry in members), len(others),
            "%.0f-%.0f" % (min(spans), max(spans)) if spans else "-", CLASS_TEXT[kind]))
    reasons = defaultdict(list)
    for entry in left:
        reasons[(entry["class"], entry["reason"])].append(entry)
    for (kind, reason), entries in sorted(reasons.items()):
        print("repeaters: left to the repair, %-6s %4d nets: %s" % (kind, len(entries), reason))
    print("repeaters: %d cells of planned nets set out of the blocks that global placement left them over"
          % len(moves))
    for entry in plans:
        if entry["class"] == "scan":
            print("repeaters: %s %s, %.0f um, pin slew %.3f ns, worst slew %.3f ns, partition %.3f ns, "
                  "pin to port %.3f ns" % (
                      entry["net"], " ".join(node["master"].replace("sky130_fd_sc_hd__", "")
                                             for node in entry["repeaters"]),
                      entry["span_um"], entry["stages"][0]["slew_ns"], entry["worst_slew_ns"],
                      entry["stages"][0]["cell_ns"], entry["latest_ns"] - entry["stages"][0]["cell_ns"]))

    summary = {
        "wire": {"layer": layer, "resistance_kohm_per_um": resistance, "capacitance_pf_per_um": capacitance},
        "slew_bound_ns": SLEW_BOUND, "pitch_share": PITCH_SHARE, "buffers": table,
        "classes": {kind: {"master": masters[kind], "text": CLASS_TEXT[kind],
                           "nets": sum(1 for entry in plans if entry["class"] == kind),
                           "repeaters": sum(len(entry["repeaters"]) for entry in plans if entry["class"] == kind)}
                    for kind, criterion, share in CLASSES},
        "moves": {name: {"x": x, "y": y} for name, (x, y) in sorted(moves.items())},
        "nets": plans, "left": left}
    Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")
    write_tcl(args.tcl, moves, plans)
    print("repeaters: %d repeaters on %d nets, written to %s and %s" % (
        sum(len(entry["repeaters"]) for entry in plans), len(plans), args.json, args.tcl))


if __name__ == "__main__":
    main()
