#!/usr/bin/env python3
# ============================================================================
# spare_room.py
# Routing track usage around the top's spare clusters
# ============================================================================

import argparse
import json
import re
import statistics
import sys

LAYERS = ("met1", "met2", "met3")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class RoomError(Exception):
    pass


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def orient_point(x, y, width, height, orient):
    """A point of a cell's own frame in the placed frame, whose lower left
    corner is the placement point."""
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "E":
        return y, width - x
    if orient == "W":
        return height - y, x
    if orient == "FE":
        return y, x
    if orient == "FW":
        return height - y, width - x
    raise RoomError(f"unknown orientation {orient}")


def orient_rect(rect, width, height, orient):
    x1, y1 = orient_point(rect[0], rect[1], width, height, orient)
    x2, y2 = orient_point(rect[2], rect[3], width, height, orient)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def grow(rect, margin):
    return rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
BLOCKS = ("MACRO", "END", "PIN", "OBS", "PORT", "LAYER", "VIA", "VIARULE", "SITE", "UNITS",
          "PROPERTYDEFINITIONS", "NONDEFAULTRULE")


def lef_statements(path):
    """Statements of a LEF file without comments, as word lists. A line
    without a semicolon is a statement of its own when it opens or closes a
    block, else it continues on the next line."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise RoomError(f"cannot read {path}: {error.strerror}")
    statements = []
    pending = []
    for line in re.sub(r"#[^\n]*", "", text).split("\n"):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if ";" not in words and not pending and words[0] in BLOCKS:
            statements.append(words)
            continue
        for word in words:
            if word == ";":
                statements.append(pending)
                pending = []
            else:
                pending.append(word)
    if pending:
        raise RoomError(f"{path} ends inside a statement")
    return statements


class Lef:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        block = None
        name = None
        layer = None
        pin = None
        for words in lef_statements(path):
            key = words[0]
            if key == "END" and len(words) == 2 and words[1] == name and block:
                block, name, layer, pin = None, None, None, None
                continue
            if block is None:
                if key in ("LAYER", "VIA", "MACRO") and len(words) >= 2:
                    block, name = key, words[1]
                    if key == "LAYER":
                        self.layers[name] = {"type": None}
                    elif key == "VIA":
                        self.vias[name] = []
                    else:
                        self.macros[name] = {"size": None, "shapes": [], "pins": {}}
                elif key in ("VIARULE", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                    block, name = "other", words[1]
                elif key in ("UNITS", "PROPERTYDEFINITIONS") and len(words) == 1:
                    block, name = "other", key
                continue
            if block == "other":
                continue
            if block == "LAYER":
                entry = self.layers[name]
                if key == "TYPE":
                    entry["type"] = words[1]
                elif key in ("DIRECTION", "WIDTH", "PITCH") and key.lower() not in entry:
                    entry[key.lower()] = words[1] if key == "DIRECTION" else float(words[1])
                elif key == "SPACING" and "spacing" not in entry:
                    entry["spacing"] = float(words[1])
                elif key == "SPACINGTABLE" and "spacing" not in entry and "WIDTH" in words:
                    entry["spacing"] = float(words[words.index("WIDTH") + 2])
            elif block == "VIA":
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    self.vias[name].append((layer, tuple(float(word) for word in words[1:5])))
            elif block == "MACRO":
                macro = self.macros[name]
                if key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    macro["pins"].setdefault(pin, [])
                elif key == "OBS":
                    pin = None
                elif key == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif key == "LAYER":
                    layer = words[1]
                elif key in ("RECT", "POLYGON"):
                    numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                    if key == "RECT":
                        rect = tuple(numbers[:4])
                    else:
                        xs, ys = numbers[0::2], numbers[1::2]
                        rect = (min(xs), min(ys), max(xs), max(ys))
                    macro["shapes"].append((layer, rect))
                    if pin is not None:
                        macro["pins"][pin].append((layer, rect))

    def routing(self, name):
        entry = self.layers.get(name)
        if not entry or entry["type"] != "ROUTING":
            raise RoomError(f"the technology LEF has no routing layer {name}")
        for field in ("direction", "width", "spacing"):
            if field not in entry:
                raise RoomError(f"layer {name} has no {field} in the technology LEF")
        return entry


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def def_sections(path):
    """Header lines and the text of each section of interest."""
    wanted = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS")
    header = []
    sections = {}
    current = None
    try:
        stream = open(path)
    except OSError as error:
        raise RoomError(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in wanted:
                    current = words[0]
                    sections[current] = []
                else:
                    header.append(line)
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            else:
                sections[current].append(line)
    if current is not None:
        raise RoomError(f"{path} ends inside its {current} section")
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            raise RoomError(f"{path} has no {name} section")
    return header, sections


def statements(lines):
    """Statements of a DEF section as word lists, split at the semicolons."""
    words = " ".join(lines).replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    current = []
    for word in words:
        if word == ";":
            yield current
            current = []
        else:
            current.append(word)
    if current:
        raise RoomError("a DEF statement has no closing semicolon")


class Layout:
    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        header, sections = def_sections(path)
        self.units = None
        self.tracks = {}
        for line in header:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
            elif words[0] == "TRACKS" and len(words) >= 9:
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                self.tracks.setdefault(layer, {})[axis] = (start, count, step)
        if not self.units:
            raise RoomError(f"{path} has no UNITS DISTANCE MICRONS")
        self.vias = {name: [(layer, tuple(round(value * self.units) for value in rect)) for layer, rect in shapes]
                     for name, shapes in lef.vias.items()}
        self.rules = {}
        self.read_vias(sections.get("VIAS", []))
        self.read_rules(sections.get("NONDEFAULTRULES", []))
        self.components = {}
        self.read_components(sections["COMPONENTS"])
        self.special_lines = sections.get("SPECIALNETS", [])
        self.net_lines = sections["NETS"]

    def micron(self, value):
        return value / self.units

    def read_vias(self, lines):
        for words in statements(lines):
            if not words or words[0] != "-":
                continue
            name = words[1]
            shapes = []
            options = {}
            index = 2
            while index < len(words):
                if words[index] == "+":
                    key = words[index + 1]
                    if key == "RECT":
                        layer = words[index + 2]
                        x1, y1, x2, y2 = (int(words[k]) for k in (index + 4, index + 5, index + 8, index + 9))
                        shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                        index += 11
                        continue
                    if key in ("POLYGON", "MASK"):
                        raise RoomError(f"via {name}: + {key} is not read")
                    values = []
                    index += 2
                    while index < len(words) and words[index] != "+":
                        values.append(words[index])
                        index += 1
                    options[key] = values
                    continue
                raise RoomError(f"via {name}: unexpected word {words[index]}")
            if "VIARULE" in options:
                shapes = self.generated_via(name, options)
            self.vias[name] = shapes

    @staticmethod
    def generated_via(name, options):
        try:
            cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
            bottom, _, top = options["LAYERS"]
            space_x, space_y = (int(value) for value in options["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
        except (KeyError, ValueError):
            raise RoomError(f"via {name}: its rule is not complete")
        rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
        offset = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
        origin = [int(value) for value in options.get("ORIGIN", ["0", "0"])]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        shapes = []
        for layer, enclosure_x, enclosure_y, dx, dy in ((bottom, bottom_x, bottom_y, offset[0], offset[1]),
                                                        (top, top_x, top_y, offset[2], offset[3])):
            half_x = width // 2 + enclosure_x
            half_y = height // 2 + enclosure_y
            x = origin[0] + dx
            y = origin[1] + dy
            shapes.append((layer, (x - half_x, y - half_y, x + half_x, y + half_y)))
        return shapes

    def read_rules(self, lines):
        for words in statements(lines):
            if not words or words[0] != "-":
                continue
            rule = {}
            for index, word in enumerate(words):
                if word == "LAYER":
                    layer = words[index + 1]
                    entry = {}
                    for key in ("WIDTH", "SPACING"):
                        for position in range(index + 2, min(index + 8, len(words) - 1)):
                            if words[position] == key:
                                entry[key.lower()] = int(words[position + 1])
                    rule[layer] = entry
            self.rules[words[1]] = rule

    def read_components(self, lines):
        for words in statements(lines):
            if not words or words[0] != "-":
                continue
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            self.components[name] = (master, place)

    # ------------------------------------------------------------------------
    # Cells
    # ------------------------------------------------------------------------
    def cell_frame(self, name):
        """Placement, orientation and LEF macro of a placed component."""
        found = self.components.get(name)
        if found is None:
            raise RoomError(f"{name} is not in {self.path}")
        master, place = found
        if place is None:
            raise RoomError(f"{name} is not placed in {self.path}")
        macro = self.lef.macros.get(master)
        if macro is None or macro["size"] is None:
            raise RoomError(f"no LEF macro with a size for {master} ({name})")
        return place, macro

    def cell_rect(self, name):
        (x, y, orient), macro = self.cell_frame(name)
        width, height = (round(value * self.units) for value in macro["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    def cell_shapes(self, name):
        (x, y, orient), macro = self.cell_frame(name)
        width, height = (round(value * self.units) for value in macro["size"])
        for layer, rect in macro["shapes"]:
            if layer not in LAYERS:
                continue
            rect = orient_rect(tuple(round(value * self.units) for value in rect), width, height, orient)
            yield layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)

    def pin_centre(self, name, pin):
        (x, y, orient), macro = self.cell_frame(name)
        shapes = macro["pins"].get(pin)
        if not shapes:
            raise RoomError(f"{name} ({self.components[name][0]}) has no pin {pin} in its LEF")
        width, height = (round(value * self.units) for value in macro["size"])
        rects = [orient_rect(tuple(round(value * self.units) for value in rect), width, height, orient)
                 for _, rect in shapes]
        return (x + (min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                y + (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)

    # ------------------------------------------------------------------------
    # Wiring
    # ------------------------------------------------------------------------
    def wiring(self, special):
        """Shapes on LAYERS of every routed net, as (layer, rect)."""
        for _, layer, rect, _ in self.routes(special, LAYERS):
            yield layer, rect

    def net_pins(self):
        """Pins (instance, pin) and use of every regular net; a port is
        (PIN, name)."""
        nets = {}
        for words in statements(self.net_lines):
            if not words or words[0] != "-":
                continue
            pins = []
            index = 2
            while index < len(words) and words[index] != "+":
                if words[index] == "(":
                    pins.append((words[index + 1], words[index + 2]))
                    index = words.index(")", index) + 1
                else:
                    index += 1
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            nets[words[1]] = (pins, use)
        return nets

    def routes(self, special, layers):
        """Shapes on the given layers of every routed net, as (net, layer,
        rect, length), where length is that of a wire's centre line and 0
        for vias and patches."""
        lines = self.special_lines if special else self.net_lines
        for words in statements(lines):
            if not words or words[0] != "-":
                continue
            net = words[1]
            rule = {}
            if "NONDEFAULTRULE" in words:
                rule_name = words[words.index("NONDEFAULTRULE") + 1]
                if rule_name not in self.rules:
                    raise RoomError(f"net {net} names an unknown rule {rule_name}")
                rule = self.rules[rule_name]
            index = 0
            while index < len(words):
                if words[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                    index = yield from self.path_shapes(net, words, index + 1, special, rule, layers)
                else:
                    index += 1

    def default_width(self, layer, rule):
        if layer in rule and "width" in rule[layer]:
            return rule[layer]["width"]
        entry = self.lef.layers.get(layer, {})
        if "width" not in entry:
            raise RoomError(f"no width for layer {layer}")
        return round(entry["width"] * self.units)

    def path_shapes(self, net, words, index, special, rule, layers):
        """Shapes of one routing path from words[index], its layer name.
        Returns the index of the word after the path."""
        layer = words[index]
        index += 1
        if special:
            width = int(words[index])
            index += 1
        else:
            width = self.default_width(layer, rule)
        previous = None
        while index < len(words):
            word = words[index]
            if word in ("NEW", ";") or (word == "+" and words[index + 1] not in ("SHAPE", "MASK", "STYLE")):
                break
            if word == "+":
                index += 3
                continue
            if word in ("TAPER",):
                width = self.default_width(layer, {}) if not special else width
                index += 1
                continue
            if word == "TAPERRULE":
                index += 2
                continue
            if word == "MASK":
                index += 2
                continue
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3):
                    raise RoomError(f"net {net}: point ( {' '.join(values)} ) not read")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = width // 2 if len(values) == 2 else int(values[2])
                point = (x, y, extension)
                if previous is not None and layer in layers:
                    length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    yield net, layer, self.segment(previous, point, width), length
                previous = point
                index = close + 1
                continue
            if word == "RECT":
                if previous is None:
                    raise RoomError(f"net {net}: RECT before any point")
                dx1, dy1, dx2, dy2 = (int(words[index + k]) for k in (2, 3, 4, 5))
                if layer in layers:
                    yield net, layer, (previous[0] + min(dx1, dx2), previous[1] + min(dy1, dy2),
                                       previous[0] + max(dx1, dx2), previous[1] + max(dy1, dy2)), 0
                index += 7
                continue
            if word == "VIRTUAL":
                close = words.index(")", index)
                values = words[index + 2:close]
                previous = (previous[0] if values[0] == "*" else int(values[0]),
                            previous[1] if values[1] == "*" else int(values[1]), 0)
                index = close + 1
                continue
            if word in self.vias:
                if previous is None:
                    raise RoomError(f"net {net}: via {word} before any point")
                orient = "N"
                index += 1
                if index < len(words) and words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                repeat = (1, 1, 0, 0)
                if index < len(words) and words[index] == "DO":
                    repeat = (int(words[index + 1]), int(words[index + 3]), int(words[index + 5]), int(words[index + 6]))
                    index += 7
                for column in range(repeat[0]):
                    for row in range(repeat[1]):
                        x = previous[0] + column * repeat[2]
                        y = previous[1] + row * repeat[3]
                        for via_layer, rect in self.vias[word]:
                            if via_layer not in layers:
                                continue
                            if orient != "N":
                                rect = orient_rect(rect, 0, 0, orient)
                            yield net, via_layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3]), 0
                continue
            raise RoomError(f"net {net}: word {word} of its routing not read")
        return index

    @staticmethod
    def segment(first, second, width):
        half = width // 2
        if first[1] == second[1]:
            low, high = sorted((first, second), key=lambda point: point[0])
            return low[0] - low[2], first[1] - half, high[0] + high[2], first[1] + half
        if first[0] == second[0]:
            low, high = sorted((first, second), key=lambda point: point[1])
            return first[0] - half, low[1] - low[2], first[0] + half, high[1] + high[2]
        raise RoomError(f"diagonal wire from {first[:2]} to {second[:2]}")


# ----------------------------------------------------------------------------
# Track usage
# ----------------------------------------------------------------------------
class Window:
    def __init__(self, name, kind, rect):
        self.name = name
        self.kind = kind
        self.rect = rect
        self.shapes = {layer: [] for layer in LAYERS}
        self.share = {}


def track_usage(layout, windows):
    """Share of each layer's track length in each window that lies within a
    wire's reach of a shape: closer to the centre line than half a wire
    width and the spacing across the track, or within the spacing along it."""
    reach = {}
    for layer in LAYERS:
        entry = layout.lef.routing(layer)
        reach[layer] = (round((entry["width"] / 2 + entry["spacing"]) * layout.units),
                        round(entry["spacing"] * layout.units))
    widest = max(max(values) for values in reach.values())
    bounds = [grow(window.rect, widest) for window in windows]

    def collect(shapes):
        for layer, rect in shapes:
            for window, bound in zip(windows, bounds):
                if overlaps(rect, bound):
                    window.shapes[layer].append(rect)

    collect(layout.wiring(special=True))
    collect(layout.wiring(special=False))
    for name, (master, place) in layout.components.items():
        if place is None:
            continue
        if master not in layout.lef.macros:
            raise RoomError(f"no LEF macro {master} ({name})")
        rect = layout.cell_rect(name)
        if any(overlaps(rect, bound) for bound in bounds):
            collect(layout.cell_shapes(name))

    for window in windows:
        for layer in LAYERS:
            entry = layout.lef.routing(layer)
            horizontal = entry["direction"] == "HORIZONTAL"
            axis = "Y" if horizontal else "X"
            if axis not in layout.tracks.get(layer, {}):
                raise RoomError(f"{layout.path} has no TRACKS {axis} on {layer}")
            start, count, step = layout.tracks[layer][axis]
            x1, y1, x2, y2 = window.rect
            across_low, across_high, along_low, along_high = (y1, y2, x1, x2) if horizontal else (x1, x2, y1, y2)
            first = max(0, -((start - across_low) // step))
            last = min(count - 1, (across_high - start) // step)
            positions = [start + k * step for k in range(first, last + 1)]
            if not positions:
                raise RoomError(f"window {window.name} holds no {layer} track")
            across_reach, along_reach = reach[layer]
            covered = [[] for _ in positions]
            for rect in window.shapes[layer]:
                a1, a2, b1, b2 = (rect[1], rect[3], rect[0], rect[2]) if horizontal else (rect[0], rect[2], rect[1], rect[3])
                low = max(b1 - along_reach, along_low)
                high = min(b2 + along_reach, along_high)
                if low >= high:
                    continue
                # Tracks strictly inside the shape grown by the reach across
                k_low = (a1 - across_reach - start) // step + 1
                k_high = -((start - a2 - across_reach) // step) - 1
                for k in range(max(k_low, first), min(k_high, last) + 1):
                    covered[k - first].append((low, high))
            used = 0
            for intervals in covered:
                end = None
                for low, high in sorted(intervals):
                    if end is None or low > end:
                        used += high - low
                        end = high
                    elif high > end:
                        used += high - end
                        end = high
            window.share[layer] = 100.0 * used / (len(positions) * (along_high - along_low))
        window.share["mean"] = sum(window.share[layer] for layer in LAYERS) / len(LAYERS)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed top DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--plan", required=True, help="spares_plan.json of the placement stage")
    parser.add_argument("--margin", type=float, default=10.0, help="growth of each cluster's box, um")
    parser.add_argument("--pin", action="append", default=[], help="INSTANCE/PIN walled in by held wires")
    parser.add_argument("--shift", type=float, default=0.0,
                        help="also read each pin's window moved by this much, um, in x and y")
    parser.add_argument("--cap", type=float, required=True, help="highest mean usage of a cluster window, %%")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--json", help="figures to write")
    args = parser.parse_args()

    try:
        if not args.lef:
            raise RoomError("no LEF given")
        lef = Lef()
        for path in args.lef:
            lef.read(path)
        for layer in LAYERS:
            lef.routing(layer)
        layout = Layout(args.def_path, lef)
        margin = round(args.margin * layout.units)

        try:
            with open(args.plan) as stream:
                plan = json.load(stream)
        except (OSError, ValueError) as error:
            raise RoomError(f"cannot read the spare plan {args.plan}: {error}")
        clusters = {}
        for entry in plan:
            clusters.setdefault(entry["cluster"], []).append(entry["name"])
        if not clusters:
            raise RoomError(f"no spare clusters in {args.plan}")

        # Windows of the clusters
        windows = []
        for cluster, names in sorted(clusters.items()):
            rects = [layout.cell_rect(name) for name in names]
            box = (min(r[0] for r in rects), min(r[1] for r in rects),
                   max(r[2] for r in rects), max(r[3] for r in rects))
            windows.append(Window(cluster, "cluster", grow(box, margin)))

        # Windows of the walled pins, each as large as the median cluster window
        width = statistics.median(w.rect[2] - w.rect[0] for w in windows)
        height = statistics.median(w.rect[3] - w.rect[1] for w in windows)
        for item in args.pin:
            instance, _, pin = item.rpartition("/")
            if not instance:
                raise RoomError(f"--pin {item}: give INSTANCE/PIN")
            x, y = layout.pin_centre(instance, pin)
            shift = round(args.shift * layout.units)
            for dx in sorted({-shift, 0, shift}):
                for dy in sorted({-shift, 0, shift}):
                    name = item if dx == dy == 0 else f"{item} {layout.micron(dx):+g},{layout.micron(dy):+g}"
                    windows.append(Window(name, "pin" if dx == dy == 0 else "moved",
                                          (round(x + dx - width / 2), round(y + dy - height / 2),
                                           round(x + dx + width / 2), round(y + dy + height / 2))))

        track_usage(layout, windows)
    except RoomError as error:
        print(f"FAIL spare room: {error}")
        return 1

    # Report
    over = [w for w in windows if w.kind == "cluster" and w.share["mean"] > args.cap]
    pins = [w for w in windows if w.kind == "pin"]
    lines = [f"# Track usage of {args.def_path}, %: shapes within a wire's reach of a track, power and cells included",
             f"# cluster window: its cells' box grown by {args.margin:g} um; pin window: "
             f"{layout.micron(width):.1f} x {layout.micron(height):.1f} um about the pin (median cluster window)",
             f"{'window':<28} {'x1':>8} {'y1':>8} {'x2':>8} {'y2':>8} {'met1':>6} {'met2':>6} {'met3':>6} {'mean':>6}  over"]
    for window in windows:
        x1, y1, x2, y2 = (layout.micron(value) for value in window.rect)
        flag = "yes" if window in over else ("-" if window.kind == "cluster" else window.kind)
        lines.append(f"{window.name:<28} {x1:8.1f} {y1:8.1f} {x2:8.1f} {y2:8.1f} "
                     + " ".join(f"{window.share[key]:6.1f}" for key in LAYERS + ("mean",)) + f"  {flag}")
    lines.append(f"# cap {args.cap:g} % on the mean of a cluster window")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if args.json:
        with open(args.json, "w") as stream:
            json.dump({"def": args.def_path, "margin_um": args.margin, "cap_percent": args.cap,
                       "windows": [{"name": w.name, "kind": w.kind,
                                    "rect_um": [layout.micron(value) for value in w.rect],
                                    "share_percent": {key: round(value, 2) for key, value in w.share.items()}}
                                   for w in windows]}, stream, indent=1)
    print("\n".join(lines))

    clusters_only = [w for w in windows if w.kind == "cluster"]
    busiest = max(clusters_only, key=lambda w: w.share["mean"])
    for window in pins:
        moved = [w.share["mean"] for w in windows if w.kind == "moved" and w.name.split()[0] == window.name]
        print(f"INFO spare room: walled pin {window.name} reads {window.share['mean']:.1f} % "
              f"(met1 {window.share['met1']:.1f}, met2 {window.share['met2']:.1f}, met3 {window.share['met3']:.1f})"
              + (f", {min(moved):.1f} to {max(moved):.1f} % with its window moved by {args.shift:g} um" if moved else ""))
    status = 0
    if pins and min(w.share["mean"] for w in pins) <= args.cap:
        print(f"FAIL spare room: the cap of {args.cap:g} % is not below every walled pin's figure")
        status = 1
    verdict = "FAIL" if over else "PASS"
    print(f"{verdict} spare room: {len(over)} of {len(clusters_only)} clusters over {args.cap:g} %, "
          f"busiest {busiest.name} at {busiest.share['mean']:.1f} %"
          + (f" ({', '.join(w.name for w in over)})" if over else ""))
    return 1 if over or status else 0


if __name__ == "__main__":
    sys.exit(main())
