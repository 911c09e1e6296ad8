# ============================================================================
# walls.py
# Held wires that close the pins of changed nets
# ============================================================================
"""Two rules name the held nets that wall in a pin of a changed net.

Access, before the route. An access point is a place of the pin's li1 where
an mcon cut fits, on a 0.01 um grid and on the centre lines of its shapes.
It is open when an mcon variant's met1 pad keeps its spacing from every held
shape, and the route can leave it, up through a via1 variant whose pads keep
their spacing or along met1 for one track pitch in any direction. Held
shapes are the wires and vias of every net that the change does not route
again (a non-default rule's spacing where it has one), and the met1 of cells:
rails, pins and obstructions. A pin without an open access point is walled
in, and its walls are the nets that close its cheapest point, the one that
needs fewest nets freed and no cell shape moved.

Congestion, after a global route that overflows. A pin of a changed net
that lies in a gcell the router names as congested is walled in, and its
walls are the held signal nets with met1 or met2 within NEAR of its li1."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
import reroute  # noqa: E402

# Reach of a met1 run out of an access point, in met1 pitches
ESCAPE_PITCHES = 1
# Margin around a pin for the held shapes read, um
WINDOW = 1.5
# Cells read around a pin for their met1, um from the pin to their centre
CELL_WINDOW = 12.0
# Step of the access point grid, DEF units
STEP = 10
# Reach of a congested pin's walls, um
NEAR = 1.0
# Buckets of the held shapes, DEF units
GRID = 5000
FIXED = ("rail", "cell")


def gap(first, second):
    """Distance between two rectangles, 0 where they touch or overlap."""
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    return (dx * dx + dy * dy) ** 0.5


def moved(rect, x, y):
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


class Pin:
    __slots__ = ("instance", "pin", "net", "points", "walled", "walls", "fixed", "reason")

    def __init__(self, instance, pin, net):
        self.instance = instance
        self.pin = pin
        self.net = net
        self.points = []
        self.walled = False
        self.walls = []
        self.fixed = False
        self.reason = ""

    def name(self):
        return f"{self.instance}/{self.pin}"


class Walls:
    """Held met1 and met2 of a routed DEF around chosen pins."""

    def __init__(self, def_path, tech_lef, lefs):
        self.design = reroute.Design(def_path)
        self.tech = reroute.Tech(self.design.dbu)
        for path in [tech_lef] + list(lefs):
            self.tech.read(path)
        self.contacts = self.vias_between("li1", "met1")
        self.ups = self.vias_between("met1", "met2")
        reroute.parse_vias(self.design, self.tech)
        reroute.parse_rules(self.design, self.tech)
        tech = self.tech
        for name in ("li1", "met1", "met2"):
            if name not in tech.layers or tech.layers[name].width is None:
                raise reroute.EcoError(f"walls: the technology has no layer {name} with a width")
        self.spacing = {name: tech.layers[name].spacing for name in ("met1", "met2")}
        if None in self.spacing.values():
            raise reroute.EcoError("walls: met1 or met2 has no spacing in the technology LEF")
        self.tracks = self.read_tracks("met1")
        self.plain = {name.replace("\\", ""): name for name, _, _ in self.design.nets}
        if self.design.dbu != 1000:
            raise reroute.EcoError(f"walls: the DEF has {self.design.dbu} units a micron, 1000 are expected")

    def vias_between(self, lower, upper):
        """Every via of the technology LEF from one layer to the next."""
        found = [shapes for name, shapes in self.tech.vias.items() if self.tech.via_layers(name) == [lower, upper]]
        if not found:
            raise reroute.EcoError(f"walls: no via from {lower} to {upper} in the technology LEF")
        return found

    def read_tracks(self, layer):
        found = {}
        for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)",
                                         self.design.text[:self.design.sections["NETS"][0]], re.M):
            axis, start, count, step, name = match.groups()
            if name == layer:
                found[axis] = (int(start), int(count), int(step))
        if set(found) != {"X", "Y"}:
            raise reroute.EcoError(f"walls: the DEF gives no TRACKS X and Y for {layer}")
        return found

    def on_tracks(self, axis, low, high):
        start, count, step = self.tracks[axis]
        first = max(0, -(-(low - start) // step))
        last = min(count - 1, (high - start) // step)
        return [start + index * step for index in range(first, last + 1)]

    # ------------------------------------------------------------------------
    # Held shapes
    # ------------------------------------------------------------------------
    def read_held(self, pins, changed, places):
        """Held met1 and met2 within the window of each pin, with their owner:
        a net's name, or 'rail' or 'cell'."""
        components = {instance for instance, _, _ in pins}
        by_square = defaultdict(list)
        for name, (_, x, y) in places.items():
            by_square[(int(x // CELL_WINDOW), int(y // CELL_WINDOW))].append((name, x, y))
        for instance, _, _ in pins:
            if instance not in places:
                continue
            _, x, y = places[instance]
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for name, other_x, other_y in by_square.get((int(x // CELL_WINDOW) + dx,
                                                                 int(y // CELL_WINDOW) + dy), []):
                        if abs(other_x - x) + abs(other_y - y) < CELL_WINDOW:
                            components.add(name)
        self.raw = {}
        for match in re.finditer(r"^[ \t]*- (\S+)", self.design.section_text("COMPONENTS"), re.M):
            self.raw[re.sub(r"\\(.)", r"\1", match.group(1))] = match.group(1)
        self.terminals = reroute.Terminals(self.design, self.tech,
                                           {self.raw[name] for name in components if name in self.raw})
        margin = round(WINDOW * self.design.dbu)
        windows = []
        for instance, pin, _ in pins:
            for layer, rect in self.terminals.shapes(self.raw.get(instance, instance), pin):
                windows.append((rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin))
        buckets = defaultdict(list)
        for number, box in enumerate(windows):
            for key in cells_of(box):
                buckets[key].append(number)
        self.buckets = defaultdict(list)

        def keep(layer, rect, owner, spacing=0):
            if layer not in ("met1", "met2"):
                return
            for key in cells_of(rect):
                if any(gap(rect, windows[number]) == 0 for number in buckets.get(key, [])):
                    for cell in cells_of(rect):
                        self.buckets[cell].append((layer, rect, owner, spacing))
                    return

        plain_changed = {name.replace("\\", "") for name in changed}
        for name, start, end in self.design.nets:
            if name.replace("\\", "") in plain_changed:
                continue
            head, options, _ = reroute.split_options(self.design.text[start:end])
            wiring = reroute.parse_wiring(name, options, self.tech)
            owner = name.replace("\\", "")
            spaced = {(layer, rect): spacing for layer, spacing, rect in reroute.rule_shapes(wiring, self.tech)}
            for layer, rect in wiring.metal(self.tech):
                keep(layer, rect, owner, spaced.get((layer, rect), 0))

        # Cells: rails run on along the row, other met1 stays as drawn
        reach = round(CELL_WINDOW * self.design.dbu)
        for component in sorted(self.terminals.components):
            master, x, y, orient = self.terminals.components[component]
            macro = self.tech.macros.get(master)
            if macro is None:
                continue
            for pin_name in macro.pins:
                for layer, rect in self.terminals.shapes(component, pin_name):
                    if layer != "met1":
                        continue
                    if pin_name in ("VPWR", "VGND"):
                        keep(layer, (rect[0] - reach, rect[1], rect[2] + reach, rect[3]), "rail")
                    else:
                        keep(layer, rect, "cell")
            for layer, (x1, y1, x2, y2) in macro.obstructions:
                if layer != "met1":
                    continue
                ox, oy = macro.origin
                left, bottom, right, top = reroute.bounds(reroute.transform(orient, macro.size, x1 + ox, y1 + oy),
                                                          reroute.transform(orient, macro.size, x2 + ox, y2 + oy))
                keep(layer, (left + x, bottom + y, right + x, top + y), "cell")

    def local(self, box):
        """Held shapes within a box, each once."""
        found = {}
        for key in cells_of(box):
            for item in self.buckets.get(key, []):
                if gap(item[1], box) == 0:
                    found[id(item)] = item
        return list(found.values())

    # ------------------------------------------------------------------------
    # Access points
    # ------------------------------------------------------------------------
    def access_points(self, shapes):
        """Places on a fine grid where the mcon cut lies within the pin's li1."""
        cut = next(rect for layer, rects in self.contacts[0].items() if not self.tech.routing(layer) for rect in rects)
        rects = [rect for layer, rect in shapes if layer == "li1"]
        if not rects:
            return []

        def inside(x, y):
            return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in rects)

        # The grid runs on whole steps, and the centre lines of each shape are
        # added, since a shape as narrow as the cut takes it only there.
        samples = [(dx, dy) for dx in (cut[0], 0, cut[2]) for dy in (cut[1], 0, cut[3])]
        low_x = min(rect[0] for rect in rects) - cut[0]
        high_x = max(rect[2] for rect in rects) - cut[2]
        low_y = min(rect[1] for rect in rects) - cut[1]
        high_y = max(rect[3] for rect in rects) - cut[3]
        xs = set(range(-(-low_x // STEP) * STEP, high_x + 1, STEP)) | {(rect[0] + rect[2]) // 2 for rect in rects}
        ys = set(range(-(-low_y // STEP) * STEP, high_y + 1, STEP)) | {(rect[1] + rect[3]) // 2 for rect in rects}
        return [(x, y) for x in sorted(xs) for y in sorted(ys)
                if all(inside(x + dx, y + dy) for dx, dy in samples)]

    def closers(self, point, shapes):
        """Owners that close an access point: those at its mcon pad in its
        best variant, and for each way out (up through one via variant, or
        along met1 in one of four directions) those in that way."""
        x, y = point
        met1 = self.spacing["met1"]
        met2 = self.spacing["met2"]

        def near(layer, rect, spacing):
            return {owner for other_layer, other, owner, rule in shapes
                    if other_layer == layer and gap(rect, other) < max(spacing, rule)}

        pads = [near("met1", moved(via["met1"][0], x, y), met1) for via in self.contacts]
        pad = min(pads, key=lambda owners: (len(owners), sorted(owners)))
        ways = [near("met1", moved(via["met1"][0], x, y), met1) | near("met2", moved(via["met2"][0], x, y), met2)
                for via in self.ups]
        half = self.tech.layers["met1"].width // 2
        run = ESCAPE_PITCHES * self.tracks["X"][2]
        for rect in ((x - run, y - half, x, y + half), (x, y - half, x + run, y + half),
                     (x - half, y - run, x + half, y), (x - half, y, x + half, y + run)):
            ways.append(near("met1", rect, met1))
        return pad, ways

    def routed_length(self, net):
        """Wire of a net in the DEF, um."""
        name = self.plain.get(net)
        if name is None:
            return 0.0
        _, options, _ = reroute.split_options(self.design.net_text(name))
        return sum(reroute.wire_length(reroute.parse_wiring(name, options, self.tech)).values()) / self.design.dbu

    def use(self, net):
        name = self.plain.get(net)
        if name is None:
            return None
        _, options, _ = reroute.split_options(self.design.net_text(name))
        return next((words[2] for words, _, _ in options if words[1] == "USE"), "SIGNAL")

    def nearby(self, instance, pin, distance=NEAR):
        """Held signal nets with met1 or met2 within distance um of a pin."""
        reach = distance * self.design.dbu
        owners = set()
        for _, rect in self.terminals.shapes(self.raw.get(instance, instance), pin):
            box = (rect[0] - reach, rect[1] - reach, rect[2] + reach, rect[3] + reach)
            owners |= {owner for _, other, owner, _ in self.local(box) if gap(rect, other) <= reach}
        return sorted(owners - set(FIXED))

    def judge(self, pins, changed, places):
        """Pin records of (instance, pin, net), each with its walls by the
        access rule."""
        self.read_held(pins, changed, places)
        margin = round(WINDOW * self.design.dbu)
        records = []
        for instance, pin, net in pins:
            record = Pin(instance, pin, net)
            shapes = self.terminals.shapes(self.raw.get(instance, instance), pin)
            if not shapes or any(layer != "li1" for layer, _ in shapes):
                record.reason = "not a cell pin on li1"
                records.append(record)
                continue
            box = (min(rect[0] for _, rect in shapes) - margin, min(rect[1] for _, rect in shapes) - margin,
                   max(rect[2] for _, rect in shapes) + margin, max(rect[3] for _, rect in shapes) + margin)
            held = self.local(box)
            record.points = self.access_points(shapes)
            if not record.points:
                record.walled = record.fixed = True
                record.reason = "no place of its li1 takes an mcon cut"
                records.append(record)
                continue
            best = None
            for point in record.points:
                pad, ways = self.closers(point, held)
                if not pad and any(not way for way in ways):
                    best = None
                    break
                if pad & set(FIXED):
                    continue
                options = [way for way in ways if not way & set(FIXED)]
                if not options:
                    continue
                needed = pad | min(options, key=lambda way: (len(way), sorted(way)))
                if best is None or (len(needed), sorted(needed)) < (len(best), sorted(best)):
                    best = needed
            else:
                record.walled = True
                if best is None:
                    record.fixed = True
                    record.reason = "every access point is closed by a rail or a cell's own met1"
                else:
                    record.walls = sorted(best)
            records.append(record)
        return records


def cells_of(rect):
    for gx in range(int(rect[0] // GRID), int(rect[2] // GRID) + 1):
        for gy in range(int(rect[1] // GRID), int(rect[3] // GRID) + 1):
            yield (gx, gy)



# ----------------------------------------------------------------------------
# Walls of a route that overflowed
# ----------------------------------------------------------------------------
def congested(path):
    """(nets, box in um) of each gcell of a global route's congestion report."""
    entries = []
    nets = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line.startswith("srcs:"):
            nets = [word[4:] for word in line.split()[1:] if word.startswith("net:")]
        elif line.startswith("bbox"):
            values = [float(value) for value in re.findall(r"-?\d+\.?\d*", line.split("on Layer")[0])]
            if len(values) != 4:
                raise reroute.EcoError(f"walls: cannot read '{line}' in {path}")
            entries.append((nets, tuple(values)))
            nets = []
    return entries


def main():
    parser = argparse.ArgumentParser(description="Writes the held nets that wall in the pins of changed nets "
                                                 "where a route overflowed or left violations.")
    parser.add_argument("--def", dest="defn", required=True, help="patched DEF, changed nets without wires")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--congestion", help="congestion report of the global route")
    parser.add_argument("--blocking", help="pairs of a changed net and a held net in one router violation")
    parser.add_argument("--out", required=True, help="file for 'PIN-OR-NET HELD-NET' lines")
    args = parser.parse_args()

    changed = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    lines = []
    if args.blocking and Path(args.blocking).exists():
        lines += [line.strip() for line in Path(args.blocking).read_text().splitlines() if line.strip()]
    gcells = congested(args.congestion) if args.congestion and Path(args.congestion).exists() else []
    if gcells:
        walls = Walls(args.defn, args.tech_lef, args.lef)
        plain = walls.plain
        pins = []
        for name in changed:
            if name not in plain:
                raise reroute.EcoError(f"walls: changed net {name} is not in {args.defn}")
            head, _, _ = reroute.split_options(walls.design.net_text(plain[name]))
            pins += [(owner.replace("\\", ""), pin, name) for owner, pin in reroute.connections(head) if owner != "PIN"]
        places = netlist.read_places(args.defn, netlist.read_sizes(args.lef))
        walls.read_held(pins, changed, places)
        dbu = walls.design.dbu
        for nets, (x1, y1, x2, y2) in gcells:
            for instance, pin, net in pins:
                if net not in nets:
                    continue
                shapes = walls.terminals.shapes(walls.raw.get(instance, instance), pin)
                if not shapes:
                    continue
                x = sum((rect[0] + rect[2]) / 2 for _, rect in shapes) / len(shapes) / dbu
                y = sum((rect[1] + rect[3]) / 2 for _, rect in shapes) / len(shapes) / dbu
                if x1 <= x <= x2 and y1 <= y <= y2:
                    lines += [f"{instance}/{pin} {held}" for held in walls.nearby(instance, pin)]
    found = list(dict.fromkeys(lines))
    Path(args.out).write_text("".join(line + "\n" for line in found))
    print(f"walls: {len(gcells)} congested gcells, {len(found)} pairs of a walled pin or net and a held net")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (reroute.EcoError, OSError, ValueError) as error:
        sys.exit(f"walls: {error}")
