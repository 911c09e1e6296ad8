#!/usr/bin/env python3
# ============================================================================
# sites.py
# Clear cell sites for new cells on a routed top
# ============================================================================

import argparse
import bisect
import math
import re
import sys
import time
from array import array
from collections import namedtuple
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from reroute import (EcoError, Design, Tech, Terminals, parse_rules, parse_vias,  # noqa: E402
                     parse_wiring, split_options, transform)

SITE         = "unithd"
CLEARANCE    = 0.14
GRID         = 10.0
POWER_PINS   = {"VPWR", "VGND", "VPB", "VNB"}
FILL_MASTERS = ["sky130_fd_sc_hd__fill_8", "sky130_fd_sc_hd__fill_4",
                "sky130_fd_sc_hd__fill_2", "sky130_fd_sc_hd__fill_1"]
FILL_PREFIX  = "eco_fill_"

# Layers that a new cell's own li1 and met1 draw on, and those that the
# router needs free to reach its pins from met2
FOOTPRINT_LAYERS = ("li1", "mcon", "met1", "via")
ACCESS_LAYERS    = ("met2", "via2", "via")
ACCESS_TRACKS    = "met2"

FILLER = re.compile(r"__(fill|decap)_\d+$")
TAP    = re.compile(r"__tapvpwrvgnd_\d+$")

Place = namedtuple("Place", "master x y orient row width_sites removed distance site")
Instance = namedtuple("Instance", "name master kind box")
Taken = namedtuple("Taken", "name master row site width")
Cell = namedtuple("Cell", "master width height sites pins")


class Row:
    def __init__(self, name, x, y, orient, count, step):
        self.name = name
        self.x = x
        self.y = y
        self.orient = orient
        self.count = count
        self.step = step
        self.right = x + count * step
        self.owner = array("i", [-1]) * count
        self.blocker = array("i", [-1]) * count
        self.free = bytearray(b"\x01") * count

    def span(self, left, right):
        """Sites that the x range [left, right) touches."""
        first = max(0, (left - self.x) // self.step)
        last = min(self.count, -((self.x - right) // self.step))
        return first, last


def lef_extras(paths):
    """Site sizes and preferred layer directions, which the Tech reader skips."""
    sites = {}
    directions = {}
    for path in paths:
        text = Path(path).read_text()
        for found in re.finditer(r"^SITE (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
            if size:
                sites[found.group(1)] = (float(size.group(1)), float(size.group(2)))
        for found in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            direction = re.search(r"^\s*DIRECTION\s+(\w+)", found.group(2), re.M)
            if direction:
                directions[found.group(1)] = direction.group(1)
    return sites, directions


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def short(master):
    return master.split("__", 1)[-1]


# ----------------------------------------------------------------------------
# Site map and wiring of the routed design
# ----------------------------------------------------------------------------
class Sites:
    def __init__(self, def_path, lef_paths):
        clock = time.time()
        design = Design(def_path)
        self.dbu = design.dbu
        self.tech = Tech(self.dbu)
        for path in lef_paths:
            self.tech.read(path)
        parse_vias(design, self.tech)
        parse_rules(design, self.tech)
        sites, self.directions = lef_extras(lef_paths)
        if SITE not in sites:
            raise EcoError(f"no LEF defines site {SITE}")
        self.site_width, self.site_height = (self.tech.units(value) for value in sites[SITE])
        self.clearance = self.tech.units(CLEARANCE)
        self.grid = self.tech.units(GRID)

        self.instances = []
        self.names = {}
        self.blockers = []
        self.taken = []
        self.removed = set()
        self.cells = {}
        self.nets = []
        self.buckets = {}
        self.shape_count = 0

        self.read_rows(design)
        self.read_components(design)
        self.read_blockages(design)
        self.read_wiring(design)
        self.read_ports(design)
        self.read_tracks(design)
        self.seconds = time.time() - clock

    # Rows
    def read_rows(self, design):
        head = design.text[:design.header("COMPONENTS")]
        self.rows = []
        pattern = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", re.M)
        for found in pattern.finditer(head):
            name, site, x, y, orient, count, rows, step, _ = found.groups()
            if site != SITE:
                continue
            if int(rows) != 1:
                raise EcoError(f"row {name} is {rows} rows high, which is not supported")
            if int(step) != self.site_width:
                raise EcoError(f"row {name} steps {step}, not the {SITE} width {self.site_width}")
            self.rows.append(Row(name, int(x), int(y), orient, int(count), int(step)))
        if not self.rows:
            raise EcoError(f"{design.path} has no {SITE} rows")
        self.rows.sort(key=lambda row: (row.y, row.x))
        self.row_names = {row.name: row for row in self.rows}
        self.row_ys = sorted({row.y for row in self.rows})
        self.rows_at = {}
        for row in self.rows:
            self.rows_at.setdefault(row.y, []).append(row)

    def spans(self, box):
        """(row, first site, end site) of every row that a box overlaps."""
        x1, y1, x2, y2 = box
        first = bisect.bisect_right(self.row_ys, y1 - self.site_height)
        last = bisect.bisect_left(self.row_ys, y2)
        for y in self.row_ys[first:last]:
            for row in self.rows_at[y]:
                if row.x < x2 and x1 < row.right:
                    start, end = row.span(x1, x2)
                    if start < end:
                        yield row, start, end

    # Components
    def read_components(self, design):
        start, end, count = design.sections["COMPONENTS"]
        entry = re.compile(r"-\s+(\S+)\s+(\S+)([^;]*);")
        placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
        halo = re.compile(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)")
        kinds = {}
        halos = []
        entries = 0
        text = design.text[start:end]
        for found in entry.finditer(text):
            entries += 1
            name, master, options = found.groups()
            placed = placement.search(options)
            if placed is None:
                self.names[name] = None
                continue
            macro = self.tech.macros.get(master)
            if macro is None:
                raise EcoError(f"no LEF macro {master} for component {name}")
            x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            width, height = macro.size
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if master not in kinds:
                if FILLER.search(master):
                    kinds[master] = "filler"
                elif TAP.search(master):
                    kinds[master] = "tap"
                elif macro.size[1] > self.site_height:
                    kinds[master] = "macro"
                else:
                    kinds[master] = "cell"
            kind = "spare" if name.startswith("spare_") else kinds[master]
            self.names[name] = len(self.instances)
            self.instances.append(Instance(name, master, kind, (x, y, x + width, y + height)))
            margins = halo.search(options)
            if margins:
                left, bottom, right, top = (int(value) for value in margins.groups())
                halos.append((name, (x - left, y - bottom, x + width + right, y + height + top)))
        if entries != count or text.count(";") != count:
            raise EcoError(f"{design.path}: COMPONENTS gives {count} entries and holds {entries}")

        # Fillers go in first, so a site that a filler shares with any other
        # instance ends up owned by that instance.
        for pass_fillers in (True, False):
            for number, instance in enumerate(self.instances):
                if (instance.kind == "filler") != pass_fillers:
                    continue
                for row, first, last in self.spans(instance.box):
                    row.owner[first:last] = array("i", [number]) * (last - first)
                    if not pass_fillers:
                        row.free[first:last] = bytes(last - first)

        for name, box in halos:
            self.block(box, f"inside the halo of macro {name}")

    def block(self, box, reason):
        number = len(self.blockers)
        self.blockers.append(reason)
        for row, first, last in self.spans(box):
            for site in range(first, last):
                if row.blocker[site] < 0:
                    row.blocker[site] = number
            row.free[first:last] = bytes(last - first)
        return number

    # Placement blockages
    def read_blockages(self, design):
        if "BLOCKAGES" not in design.sections:
            return
        for item in design.section_text("BLOCKAGES").split(";"):
            words = item.split()
            if len(words) < 2 or words[1] != "PLACEMENT":
                continue
            points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)]
            if "POLYGON" in words:
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                boxes = [(min(xs), min(ys), max(xs), max(ys))]
            else:
                boxes = [points[index] + points[index + 1] for index in range(0, len(points) - 1, 2)]
            for x1, y1, x2, y2 in boxes:
                box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                self.block(box, f"inside the placement blockage ({self.box_text(box)}) um")

    # Regular wiring
    def add_shape(self, layer, rect, net):
        x1, y1, x2, y2 = (math.floor(rect[0]), math.floor(rect[1]), math.ceil(rect[2]), math.ceil(rect[3]))
        shape = (x1, y1, x2, y2, layer, net)
        grid = self.grid
        for gx in range(x1 // grid, x2 // grid + 1):
            for gy in range(y1 // grid, y2 // grid + 1):
                self.buckets.setdefault((gx, gy), []).append(shape)
        self.shape_count += 1

    def read_wiring(self, design):
        wanted = set(FOOTPRINT_LAYERS) | set(ACCESS_LAYERS)
        for name, start, end in design.nets:
            _, options, _ = split_options(design.text[start:end])
            wiring = parse_wiring(name, options, self.tech)
            if wiring.empty():
                continue
            net = len(self.nets)
            self.nets.append(name)
            for layer, rect in wiring.rects():
                if layer in wanted:
                    self.add_shape(layer, rect, net)
            for via in wiring.vias:
                for layer, rects in self.tech.vias[via.name].items():
                    if layer in wanted:
                        for x1, y1, x2, y2 in rects:
                            self.add_shape(layer, (x1 + via.x, y1 + via.y, x2 + via.x, y2 + via.y), net)

    def read_ports(self, design):
        if "PINS" not in design.sections:
            return
        wanted = set(FOOTPRINT_LAYERS) | set(ACCESS_LAYERS)
        special = set()
        if "SPECIALNETS" in design.sections:
            special = set(re.findall(r"^\s*- (\S+)", design.section_text("SPECIALNETS"), re.M))
        nets = dict(re.findall(r"^\s*- (\S+) \+ NET (\S+)", design.section_text("PINS"), re.M))
        for pin, shapes in Terminals(design, self.tech, set()).ports.items():
            if nets.get(pin, pin) in special:
                continue
            net = len(self.nets)
            self.nets.append(f"{nets.get(pin, pin)} (port)")
            for layer, rect in shapes:
                if layer in wanted:
                    self.add_shape(layer, rect, net)

    # Routing tracks
    def read_tracks(self, design):
        direction = self.directions.get(ACCESS_TRACKS)
        if direction not in ("VERTICAL", "HORIZONTAL"):
            raise EcoError(f"no preferred direction for {ACCESS_TRACKS} in the LEF")
        self.track_axis = "X" if direction == "VERTICAL" else "Y"
        self.tracks = []
        head = design.text[:design.header("COMPONENTS")]
        pattern = re.compile(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \S+(?: SAMEMASK)?)? LAYER ([^;]+);",
                             re.M)
        for axis, start, count, step, layers in pattern.findall(head):
            if axis == self.track_axis and ACCESS_TRACKS in layers.split():
                self.tracks.append((int(start), int(count), int(step)))
        if not self.tracks:
            raise EcoError(f"{design.path} has no {ACCESS_TRACKS} tracks along {direction.lower()}")

    # ------------------------------------------------------------------------
    # Masters
    # ------------------------------------------------------------------------
    def cell(self, master):
        if master in self.cells:
            return self.cells[master]
        macro = self.tech.macros.get(master)
        if macro is None:
            raise EcoError(f"no LEF macro {master}")
        width, height = macro.size
        if height != self.site_height or width % self.site_width:
            raise EcoError(f"{master} is {width} by {height}, not a one-row cell on the {SITE} grid")
        pins = {pin: shapes for pin, shapes in macro.pins.items() if pin not in POWER_PINS and shapes}
        cell = Cell(master, width, height, width // self.site_width, pins)
        self.cells[master] = cell
        return cell

    def pin_shapes(self, cell, x, y, orient):
        macro = self.tech.macros[cell.master]
        ox, oy = macro.origin
        placed = {}
        for pin, shapes in cell.pins.items():
            placed[pin] = []
            for layer, (x1, y1, x2, y2) in shapes:
                first = transform(orient, macro.size, x1 + ox, y1 + oy)
                second = transform(orient, macro.size, x2 + ox, y2 + oy)
                placed[pin].append((min(first[0], second[0]) + x, min(first[1], second[1]) + y,
                                    max(first[0], second[0]) + x, max(first[1], second[1]) + y))
        return placed

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------
    def shapes_in(self, box, layers):
        grid = self.grid
        seen = set()
        for gx in range(box[0] // grid, box[2] // grid + 1):
            for gy in range(box[1] // grid, box[3] // grid + 1):
                for shape in self.buckets.get((gx, gy), ()):
                    if shape[4] in layers and shape not in seen and overlaps(shape, box):
                        seen.add(shape)
        return sorted(seen)

    def site_problems(self, row, site, width):
        reasons = []
        owners = []
        blockers = []
        for number in range(site, site + width):
            owner = row.owner[number]
            if owner >= 0 and self.instances[owner].kind != "filler" and owner not in owners:
                owners.append(owner)
            blocker = row.blocker[number]
            if blocker >= 0 and blocker not in blockers:
                blockers.append(blocker)
        for owner in owners:
            instance = self.instances[owner]
            label = {"tap": "tap", "spare": "spare cell", "macro": "macro"}.get(instance.kind, "cell")
            reasons.append(f"its sites hold {label} {instance.name} ({short(instance.master)})")
        for blocker in blockers:
            reasons.append(f"its sites are {self.blockers[blocker]}")
        return reasons

    def footprint_problems(self, box, quick, ignore=frozenset()):
        reasons = []
        found = {}
        for x1, y1, x2, y2, layer, net in self.shapes_in(grow(box, self.clearance), FOOTPRINT_LAYERS):
            if net in ignore:
                continue
            found.setdefault((layer, net), (x1, y1, x2, y2))
            if quick:
                break
        for (layer, net), rect in found.items():
            reasons.append(f"{layer} of net {self.nets[net]} at ({self.box_text(rect)}) um lies within "
                           f"{CLEARANCE} um of the outline")
        return reasons

    def access_problems(self, cell, x, y, orient, quick, ignore=frozenset()):
        reasons = []
        for pin, rects in self.pin_shapes(cell, x, y, orient).items():
            crossed, blocking = self.pin_access(rects, ignore)
            if crossed is None:
                continue
            if not crossed:
                reasons.append(f"no {ACCESS_TRACKS} track crosses pin {pin} or passes within a pitch of it")
            else:
                reasons.append(f"every {ACCESS_TRACKS} track across pin {pin} is covered by "
                               f"{'/'.join(ACCESS_LAYERS)} of {', '.join(sorted(blocking))}")
            if quick:
                break
        return reasons

    def pin_access(self, rects, ignore=frozenset()):
        """None once a track crosses the pin clear, else (crossed, blocking nets).

        A track one pitch beside the pin serves too, since the router steps
        over to it on the cell's own clear met1 (inv_1 has no track over
        either pin)."""
        margin = self.clearance
        vertical = self.track_axis == "X"
        pitch = min(step for _, _, step in self.tracks)
        crossed = False
        blocking = set()
        for rect in rects:
            if vertical:
                rect = (rect[0] - pitch, rect[1], rect[2] + pitch, rect[3]) + tuple(rect[4:])
            else:
                rect = (rect[0], rect[1] - pitch, rect[2], rect[3] + pitch) + tuple(rect[4:])
            across = (rect[0], rect[2]) if vertical else (rect[1], rect[3])
            along = (rect[1], rect[3]) if vertical else (rect[0], rect[2])
            obstacles = [shape for shape in self.shapes_in(grow(rect, margin), ACCESS_LAYERS)
                         if shape[5] not in ignore]
            for track in self.track_positions(*across):
                crossed = True
                covered = []
                for shape in obstacles:
                    low, high = (shape[0], shape[2]) if vertical else (shape[1], shape[3])
                    if low - margin <= track <= high + margin:
                        start, end = (shape[1], shape[3]) if vertical else (shape[0], shape[2])
                        covered.append((start - margin, end + margin, shape[5]))
                if clear_stretch(along, covered):
                    return None, None
                blocking.update(self.nets[net] for start, end, net in covered
                                if start < along[1] and along[0] < end)
        return crossed, blocking

    def track_positions(self, low, high):
        for start, count, step in self.tracks:
            first = max(0, -((start - low) // step))
            last = min(count - 1, (high - start) // step)
            for number in range(first, last + 1):
                yield start + number * step

    def problems(self, cell, row, site, quick=False, ignore=frozenset()):
        reasons = []
        if site < 0 or site + cell.sites > row.count:
            return [f"it runs past the ends of row {row.name}"]
        if row.free.find(0, site, site + cell.sites) >= 0:
            reasons += self.site_problems(row, site, cell.sites)
            if quick:
                return reasons
        x = row.x + site * row.step
        box = (x, row.y, x + cell.width, row.y + cell.height)
        reasons += self.footprint_problems(box, quick, ignore)
        if quick and reasons:
            return reasons
        reasons += self.access_problems(cell, x, row.y, row.orient, quick, ignore)
        return reasons

    # ------------------------------------------------------------------------
    # Queries
    # ------------------------------------------------------------------------
    def place(self, cell, row, site, point):
        x = row.x + site * row.step
        distance = abs(x + cell.width / 2 - point[0]) + abs(row.y + cell.height / 2 - point[1])
        removed = []
        for number in range(site, site + cell.sites):
            owner = row.owner[number]
            if owner >= 0 and self.instances[owner].name not in removed:
                removed.append(self.instances[owner].name)
        return Place(cell.master, x / self.dbu, row.y / self.dbu, row.orient, row.name, cell.sites, removed,
                     distance / self.dbu, site)

    def nearest(self, master, point, count=1, limit_um=None, exclude=None):
        """Up to count usable positions for a master, nearest first."""
        cell = self.cell(master)
        px, py = (value * self.dbu for value in point)
        limit = math.inf if limit_um is None else limit_um * self.dbu
        excluded = [tuple(round(value * self.dbu) for value in box) for box in (exclude or ())]
        found = []

        def beyond(distance):
            if distance > limit:
                return True
            return len(found) >= count and distance >= found[-1][0]

        half_width = cell.width / 2
        half_height = cell.height / 2
        for row in sorted(self.rows, key=lambda row: (abs(row.y + half_height - py), row.y, row.x)):
            dy = abs(row.y + half_height - py)
            if beyond(dy):
                break

            # Sites whose centre lies within the distance still open
            reach = min(limit, found[-1][0] if len(found) >= count else math.inf) - dy
            low, high = 0, row.count - cell.sites
            if reach < math.inf:
                low = max(low, math.ceil((px - half_width - reach - row.x) / row.step))
                high = min(high, math.floor((px - half_width + reach - row.x) / row.step))
            candidates = []
            for run in re.finditer(b"\x01+", row.free):
                for site in range(max(low, run.start()), min(high, run.end() - cell.sites) + 1):
                    candidates.append((abs(row.x + site * row.step + half_width - px), site))
            candidates.sort()

            for dx, site in candidates:
                if beyond(dx + dy):
                    break
                x = row.x + site * row.step
                box = (x, row.y, x + cell.width, row.y + cell.height)
                if any(overlaps(box, other) for other in excluded):
                    continue
                if self.problems(cell, row, site, quick=True):
                    continue
                found.append((dx + dy, row.y, x, self.place(cell, row, site, (px, py))))
                found.sort(key=lambda item: item[:3])
                del found[count:]
        return [item[3] for item in found]

    def crossed(self, master, point, limit_um, most_nets, refused=()):
        """Nearest position within limit_um whose sites are free and whose
        footprint and pin access are clear once at most most_nets signal
        nets, none of them in refused, are routed again: (place, nets) or
        None. Each such net counts as 10 um of distance."""
        cell = self.cell(master)
        px, py = (value * self.dbu for value in point)
        limit = limit_um * self.dbu
        refused = set(refused)
        best = None
        for row in self.rows:
            dy = abs(row.y + cell.height / 2 - py)
            if dy > limit:
                continue
            low = max(0, math.ceil((px - cell.width / 2 - (limit - dy) - row.x) / row.step))
            high = min(row.count - cell.sites, math.floor((px - cell.width / 2 + (limit - dy) - row.x) / row.step))
            for site in range(low, high + 1):
                if row.free.find(0, site, site + cell.sites) >= 0:
                    continue
                x = row.x + site * row.step
                box = (x, row.y, x + cell.width, row.y + cell.height)
                distance = abs(x + cell.width / 2 - px) + dy
                nets = {shape[5] for shape in self.shapes_in(grow(box, self.clearance),
                                                             FOOTPRINT_LAYERS + ACCESS_LAYERS)}
                names = sorted(self.nets[net] for net in nets)
                if len(names) > most_nets or refused & set(names) or any(name.endswith(" (port)") for name in names):
                    continue
                key = (distance + 10 * self.dbu * len(names), row.y, x)
                if best is not None and key >= best[0]:
                    continue
                if self.problems(cell, row, site, ignore=frozenset(nets)):
                    continue
                best = (key, self.place(cell, row, site, (px, py)), names)
        return None if best is None else (best[1], best[2])

    def find(self, master, point, limit_um=None, exclude=None):
        """Nearest usable position for a master, or None.

        The distance runs from the cell's centre to the point, and exclude
        holds (x1, y1, x2, y2) boxes in um that the cell must stay out of.
        """
        found = self.nearest(master, point, 1, limit_um, exclude)
        return found[0] if found else None

    def locate(self, x, y):
        """Row and site of a lower-left corner in DEF units, or a reason."""
        rows = self.rows_at.get(y, [])
        if not rows:
            return None, None, f"no {SITE} row starts at y = {y / self.dbu:.3f} um"
        row = next((row for row in rows if row.x <= x < row.right), None)
        if row is None:
            return None, None, f"x = {x / self.dbu:.3f} um lies outside the rows at y = {y / self.dbu:.3f} um"
        if (x - row.x) % row.step:
            return row, None, f"x = {x / self.dbu:.3f} um is off the site grid of row {row.name}"
        return row, (x - row.x) // row.step, None

    def why(self, master, corner):
        """Reasons that a lower-left corner in um is not usable for a master."""
        cell = self.cell(master)
        x, y = (round(value * self.dbu) for value in corner)
        row, site, reason = self.locate(x, y)
        if reason:
            return [reason]
        return self.problems(cell, row, site)

    # ------------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------------
    def take(self, place, name, crossing=()):
        """Reserves a position for a new instance; the nets in crossing are
        routed again, so their wires do not count."""
        if name in self.names:
            raise EcoError(f"instance {name} exists already")
        cell = self.cell(place.master)
        row = self.row_names[place.row]
        ids = {name: number for number, name in enumerate(self.nets)}
        ignore = frozenset(ids[net] for net in crossing)
        reasons = self.problems(cell, row, place.site, ignore=ignore)
        if reasons:
            raise EcoError(f"{name} cannot go at ({place.x:.3f}, {place.y:.3f}) um: {reasons[0]}")
        for number in range(place.site, place.site + cell.sites):
            owner = row.owner[number]
            if owner >= 0:
                self.removed.add(owner)
        number = len(self.blockers)
        self.blockers.append(f"taken by new cell {name}")
        row.blocker[place.site:place.site + cell.sites] = array("i", [number]) * cell.sites
        row.free[place.site:place.site + cell.sites] = bytes(cell.sites)
        self.names[name] = None
        self.taken.append(Taken(name, place.master, row, place.site, cell.sites))
        return place

    def refill(self):
        """Fillers for the sites of removed fillers that no new cell covers."""
        fills = []
        for master in FILL_MASTERS:
            self.cell(master)
        widths = [(self.cells[master].sites, master) for master in FILL_MASTERS]

        empty = {}
        for owner in sorted(self.removed):
            for row, first, last in self.spans(self.instances[owner].box):
                marks = empty.setdefault(row.name, bytearray(row.count))
                marks[first:last] = b"\x01" * (last - first)
        for taken in self.taken:
            if taken.row.name in empty:
                empty[taken.row.name][taken.site:taken.site + taken.width] = bytes(taken.width)

        serial = 0
        for row in self.rows:
            if row.name not in empty:
                continue
            for run in re.finditer(b"\x01+", empty[row.name]):
                site = run.start()
                while site < run.end():
                    width, master = next((width, master) for width, master in widths if site + width <= run.end())
                    while f"{FILL_PREFIX}{serial}" in self.names:
                        serial += 1
                    fills.append((f"{FILL_PREFIX}{serial}", master, (row.x + site * row.step) / self.dbu,
                                  row.y / self.dbu, row.orient))
                    serial += 1
                    site += width
        return fills

    def box_text(self, box):
        return " ".join(f"{value / self.dbu:.3f}" for value in box)


def clear_stretch(along, covered):
    """Whether a piece of [low, high] of positive length escapes every covered interval."""
    position, high = along
    for start, end, _ in sorted(covered):
        if start > position:
            return True
        position = max(position, end)
        if position >= high:
            return False
    return position < high


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def point_of(text):
    try:
        x, y = (float(value) for value in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not X,Y in um")
    return x, y


def main():
    parser = argparse.ArgumentParser(description="Finds clear cell sites for new cells on a routed DEF.")
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF")
    parser.add_argument("--master", required=True, help="LEF macro of the new cell")
    parser.add_argument("--near", type=point_of, help="X,Y in um that the cell's centre should be near")
    parser.add_argument("--count", type=int, default=1, help="positions to list with --near")
    parser.add_argument("--limit", type=float, help="largest distance in um with --near")
    parser.add_argument("--probe", type=point_of, help="X,Y in um of a lower-left corner to check")
    args = parser.parse_args()
    if (args.near is None) == (args.probe is None):
        parser.error("give exactly one of --near and --probe")
    try:
        sites = Sites(args.design, args.lef)
        print(f"read {args.design}: {len(sites.rows)} rows, {len(sites.instances)} placed instances, "
              f"{sites.shape_count} wire shapes in {sites.seconds:.1f} s")
        if args.probe:
            reasons = sites.why(args.master, args.probe)
            for reason in reasons:
                print(f"refused: {reason}")
            if not reasons:
                print("usable")
            return 1 if reasons else 0
        found = sites.nearest(args.master, args.near, args.count, args.limit)
    except (EcoError, OSError) as error:
        print(f"sites: failed, {error}", file=sys.stderr)
        return 2

    print(f"{args.master} near ({args.near[0]:.3f}, {args.near[1]:.3f}) um")
    if not found:
        print("no usable position")
        return 1
    print(f"{'x':>10} {'y':>10} {'orient':<6} {'row':<10} {'sites':>5} {'distance':>9}  removed")
    for place in found:
        print(f"{place.x:>10.3f} {place.y:>10.3f} {place.orient:<6} {place.row:<10} {place.width_sites:>5} "
              f"{place.distance:>9.3f}  {' '.join(place.removed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
