#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan targets of a placed level
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION          = {"partition": 0.50, "top": 0.45}
UTILIZATION_SLACK    = 0.02

# A routed utilization of 68% on met1 to met4 is the densest seen to route
# clean, and sets the partition's placed ceiling. The top's placed figure
# stays within the target band (floorplan document, section 3).
PLACED_CEILING       = {"partition": 0.68, "top": None}
ASPECT               = 1.5
ASPECT_SLACK         = 0.02
MAX_CHANNEL          = 30.0
CLOCK_CENTER         = 20.0
TOP_LAYER            = {"partition": "met4", "top": "met5"}
PARTITION_PIN_LAYERS = ("met2", "met3", "met4")
SRAM_MASTER          = "sky130_sram_2kbyte_1rw1r_32x512_8"
PARTITION_MASTER     = "cla_partition"

# Banks 0 to 3 west and 4 to 7 east, north to south, in DEF orientations
BANK_ORIENT = ["FS", "N", "FS", "N", "S", "FN", "S", "FN"]
PLAN_NAME   = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270"}

# Pin groups of the macro, by name
SRAM_READ    = re.compile(r"^dout1\[")
SRAM_ADDRESS = re.compile(r"^(addr1\[[2-6]\]|csb1)$")
SRAM_WRITE   = re.compile(r"^din0\[")

PHYSICAL      = re.compile(r"WELLTAP|SPACER|ANTENNACELL|ENDCAP")
PHYSICAL_NAME = re.compile(r"__(decap|fill|tap)")
FOLLOWERS     = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)")
SCAN_MUX      = re.compile(r"^scan_entry_mux_\d+$")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
OPENERS = {"LAYER", "SITE", "MACRO", "VIA", "VIARULE", "PIN", "NONDEFAULTRULE"}


def read_lef(paths):
    """Routing layers in order, and macros with class, size and pins."""
    layers = []
    macros = {}
    for path in paths:
        block = []
        macro = pin = None
        layer_type = None
        for line in Path(path).read_text().splitlines():
            line = line.split("#")[0]
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "END" and len(words) > 1 and block and words[1] == block[-1][1]:
                kind, name = block.pop()
                if kind == "LAYER" and not block and layer_type == "ROUTING":
                    layers.append(name)
                elif kind == "PIN":
                    pin = None
                elif kind == "MACRO":
                    macro = None
                continue
            if ";" not in line and len(words) >= 2 and key in OPENERS:
                block.append((key, words[1]))
                if len(block) == 1 and key == "LAYER":
                    layer_type = None
                elif len(block) == 1 and key == "MACRO":
                    macro = macros[words[1]] = {"class": "CORE", "size": (0.0, 0.0), "pins": {}}
                elif key == "PIN" and macro is not None and len(block) == 2:
                    pin = macro["pins"][words[1]] = {"use": "SIGNAL", "direction": "INPUT", "rect": None}
                continue
            if not block:
                continue
            kind = block[0][0]
            if kind == "LAYER" and len(block) == 1 and key == "TYPE":
                layer_type = words[1]
            elif kind == "MACRO":
                if key == "SIZE" and len(block) == 1:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "CLASS" and len(block) == 1:
                    macro["class"] = " ".join(words[1:])
                elif pin is not None and key in ("USE", "DIRECTION"):
                    pin[key.lower()] = words[1]
                elif pin is not None and key == "RECT" and pin["rect"] is None:
                    pin["rect"] = [float(v) for v in words[1:5]]
    return layers, macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def statements(text):
    """Yields (section, words) for each statement of a DEF file."""
    section = None
    for raw in re.split(r";\s*\n|;\s*$", text):
        words = raw.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            if words[1] == section:
                section = None
            words = words[2:]
            if not words:
                continue
        if section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            section = words[0]
            continue
        yield section, words


def point_after(words, keys):
    for k, word in enumerate(words):
        if word in keys:
            return k, int(words[k + 2]), int(words[k + 3]), words[k + 5]
    return None


def read_def(path):
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "wire_layers": set(), "supply_layers": set()}
    text = Path(path).read_text()
    for section, words in statements(text):
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.match(r"^-?\d+$", w)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[11]) if len(words) > 11 else 0
                design["rows"].append((x, y, words[2], count_x * max(step_x, 1), count_y))
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "status": None, "origin": None, "orient": "N", "halo": None}
            placed = point_after(words, ("PLACED", "FIXED", "COVER"))
            if placed:
                k, x, y, orient = placed
                component.update(status=words[k], origin=(x, y), orient=orient)
            if "HALO" in words:
                k = words.index("HALO")
                if words[k + 1] == "SOFT":
                    k += 1
                component["halo"] = tuple(int(v) for v in words[k + 1:k + 5])
            design["components"][words[1]] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
            port = {}
            k = 2
            while k < len(words):
                word = words[k]
                if word == "NET":
                    pin["net"] = words[k + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[k + 1]
                elif word == "USE":
                    pin["use"] = words[k + 1]
                elif word == "PORT" and port:
                    pin["ports"].append(port)
                    port = {}
                elif word == "LAYER":
                    port.setdefault("layers", []).append(words[k + 1])
                    port.setdefault("rects", []).append([int(words[k + j]) for j in (3, 4, 7, 8)])
                elif word in ("PLACED", "FIXED", "COVER"):
                    port["origin"] = (int(words[k + 2]), int(words[k + 3]))
                    port["orient"] = words[k + 5]
                k += 1
            if port:
                pin["ports"].append(port)
            design["pins"][words[1]] = pin
        elif section in ("NETS", "SPECIALNETS") and words[0] == "-":
            name = words[1]
            connections = []
            k = 2
            while k < len(words) and words[k] == "(":
                connections.append((words[k + 1], words[k + 2]))
                k += 4
            target = design["wire_layers"] if section == "NETS" else design["supply_layers"]
            for j, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and j + 1 < len(words):
                    target.add(words[j + 1])
            if section == "NETS":
                design["nets"][name] = connections
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def placed_size(size, orient):
    return (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size


def bbox(component, lef, units):
    width, height = placed_size(lef[component["master"]]["size"], component["orient"])
    x, y = component["origin"]
    return (x, y, x + round(width * units), y + round(height * units))


def placed_edge(edge, orient):
    """Edge of a macro's own outline after the placement orientation."""
    turn = {"N": {}, "S": {"N": "S", "S": "N", "E": "W", "W": "E"},
            "FN": {"E": "W", "W": "E"}, "FS": {"N": "S", "S": "N"}}
    return turn.get(orient, {}).get(edge, edge)


def own_edge(macro, rect):
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    width, height = macro["size"]
    gaps = {"W": x, "E": width - x, "S": y, "N": height - y}
    return min(gaps, key=gaps.get)


def group_edge(macro, pattern):
    edges = {own_edge(macro, p["rect"]) for n, p in macro["pins"].items() if pattern.match(n) and p["rect"]}
    return edges.pop() if len(edges) == 1 else None


def pin_side(pin, die):
    port = pin["ports"][0]
    x1, y1, x2, y2 = port["rects"][0]
    ox, oy = port["origin"]
    cx, cy = ox + (x1 + x2) / 2, oy + (y1 + y2) / 2
    gaps = {"W": cx - die[0], "E": die[2] - cx, "S": cy - die[1], "N": die[3] - cy}
    return min(gaps, key=gaps.get), cx, cy


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def index_of(name, word):
    found = re.search(word + r"\D*?(\d+)", name)
    return int(found.group(1)) if found else None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def line(self, ok, name, detail):
        if not ok:
            self.failed += 1
        print("%s %-16s %s" % ("PASS" if ok else "FAIL", name, detail))

    def note(self, name, detail):
        print("NOTE %-16s %s" % (name, detail))


def check_utilization(report, level, design, lef, units, label="utilization", limit=None):
    """The core is the outline of the rows, which the floorplans never cut at its edges."""
    rows = design["rows"]
    if not rows:
        report.line(False, label, "the DEF has no rows")
        return None
    heights = sorted({r[1] for r in rows})
    site_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    x1 = min(r[0] for r in rows)
    y1 = min(r[1] for r in rows)
    x2 = max(r[0] + r[3] for r in rows)
    y2 = max(r[1] for r in rows) + site_height
    core_area = (x2 - x1) * (y2 - y1) / units ** 2
    cells = macros = 0.0
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master is None:
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif not PHYSICAL.search(master["class"]) and not PHYSICAL_NAME.search(component["master"]):
            cells += area
    value = (cells + macros) / core_area
    if limit is not None:
        report.line(value <= limit + 1e-9, label, "%.1f%% of a %.0f um2 core (cells %.0f um2, macros %.0f um2), "
                    "at most %.0f%%" % (100 * value, core_area, cells, macros, 100 * limit))
        return (x1, y1, x2, y2)
    target = UTILIZATION[level]
    report.line(abs(value - target) <= UTILIZATION_SLACK + 1e-9, label,
                "%.1f%% of a %.0f um2 core (cells %.0f um2, macros %.0f um2), target %.0f%% +-%.0f" % (
                    100 * value, core_area, cells, macros, 100 * target, 100 * UTILIZATION_SLACK))
    return (x1, y1, x2, y2)


def check_layers(report, level, design, layers):
    top = layers.index(TOP_LAYER[level])
    above = set(layers[top + 1:])
    pin_layers = {layer for pin in design["pins"].values() for port in pin["ports"] for layer in port.get("layers", [])}
    bad = sorted((pin_layers | design["wire_layers"] | design["supply_layers"]) & above)
    report.line(not bad, "layers", "nothing above %s%s" % (TOP_LAYER[level], "" if not bad else ", found " + " ".join(bad)))
    if level == "partition":
        signal = {layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                  for port in pin["ports"] for layer in port.get("layers", [])}
        odd = sorted(signal - set(PARTITION_PIN_LAYERS))
        report.line(not odd, "pin_layers", "signal pins on %s%s" % (
            "-".join((PARTITION_PIN_LAYERS[0], PARTITION_PIN_LAYERS[-1])), "" if not odd else ", found " + " ".join(odd)))
        supply = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
                  for port in pin["ports"] for layer in port.get("layers", [])}
        report.line(supply == {TOP_LAYER[level]}, "supply_pins", "on %s" % (" ".join(sorted(supply)) or "no layer"))
    else:
        report.line(TOP_LAYER[level] in design["supply_layers"], "grid_layer",
                    "supply straps on %s" % TOP_LAYER[level])


def check_keepouts(report, design, lef, units):
    blocks = []
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master and master["class"].startswith("BLOCK") and component["origin"]:
            halo = component["halo"] or (0, 0, 0, 0)
            x1, y1, x2, y2 = bbox(component, lef, units)
            blocks.append((name, (x1 - halo[0], y1 - halo[1], x2 + halo[2], y2 + halo[3])))
    if not blocks:
        report.line(True, "keep_outs", "no macros")
        return
    inside = []
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if not master or master["class"].startswith("BLOCK") or not component["origin"]:
            continue
        box = bbox(component, lef, units)
        for block, zone in blocks:
            if overlaps(box, zone):
                inside.append((name, block))
                break
    report.line(not inside, "keep_outs", "%d cells inside a macro halo%s" % (
        len(inside), "" if not inside else ", such as %s in %s" % inside[0]))


def check_scan(report, level, design, lef, require):
    loads = defaultdict(list)
    pin_net = {}
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            loads[net].append((comp, pin))
            pin_net[(comp, pin)] = net
    components = design["components"]
    scan_flops = [n for n, c in components.items() if "SCD" in lef.get(c["master"], {}).get("pins", {})]
    if not scan_flops:
        report.line(not require, "scan_chains", "no scan flops in the netlist")
        return
    own = sum(1 for n in scan_flops if pin_net.get((n, "SCD")) is not None
              and pin_net.get((n, "SCD")) == pin_net.get((n, "Q")))
    chains = sorted(int(m.group(1)) for m in (re.match(r"^scan_in\[(\d+)\]$", p) for p in design["pins"]) if m)
    if own == len(scan_flops):
        detail = "not stitched yet: all %d scan flops take their own output on SCD" % len(scan_flops)
        if require:
            report.line(False, "scan_chains", detail)
        else:
            report.note("scan_chains", detail + " (--require-scan fails this)")
        return

    def direct(net):
        found = []
        for comp, pin in loads.get(net, []):
            if comp == "PIN":
                if re.match(r"^scan_out\[\d+\]$", pin):
                    found.append(("end", pin, None))
                continue
            master = components[comp]["master"]
            if pin == "SCD":
                found.append(("flop", comp, pin_net.get((comp, "Q"))))
            elif pin == "D" and "dlxtn" in master:
                found.append(("latch", comp, pin_net.get((comp, "Q"))))
            elif master == PARTITION_MASTER and re.match(r"^scan_in\[\d+\]$", pin):
                found.append(("block", comp, pin_net.get((comp, pin.replace("scan_in", "scan_out")))))
        return found

    def successors(net):
        """Scan inputs on a net, or behind the repair buffers that it drives."""
        found = direct(net)
        frontier = [net] if not found else []
        seen = {net}
        while frontier and not found:
            following = []
            for current in frontier:
                for comp, pin in loads.get(current, []):
                    if comp == "PIN":
                        continue
                    # The multiplexers on scan_en in front of partition 0
                    # pass A1 in shift mode.
                    through = pin == "A1" and SCAN_MUX.match(comp)
                    if not through and (pin != "A" or not FOLLOWERS.search(components[comp]["master"])):
                        continue
                    out = pin_net.get((comp, "X")) or pin_net.get((comp, "Y"))
                    if out and out not in seen:
                        seen.add(out)
                        following.append(out)
                        found.extend(direct(out))
            frontier = following
        return found

    visited = set()
    ok = True
    lengths = []
    blocks_seen = []
    for i in chains:
        net = design["pins"]["scan_in[%d]" % i]["net"]
        flops = 0
        order = []
        order_names = set()
        end = None
        while net is not None:
            step = [s for s in successors(net) if s[0] != "end" or s[1] == "scan_out[%d]" % i]
            if any(s[0] == "end" for s in step):
                end = "scan_out[%d]" % i
                break
            step = [s for s in step if s[1] not in visited and (s[0] != "block" or s[1] not in order_names)]
            if len(step) != 1:
                break
            kind, comp, net = step[0]
            if kind != "block":
                visited.add(comp)
            if kind == "flop":
                flops += 1
            elif kind == "block":
                order.append(index_of(comp, "partition"))
                order_names.add(comp)
        lengths.append(flops)
        blocks_seen.append(order)
        if end is None:
            ok = False
            report.line(False, "scan_chain_%d" % i, "breaks after %d flops" % flops)
    if not ok:
        return
    missing = len(scan_flops) - len(visited & set(scan_flops))
    detail = "%d chains of %s flops, %d scan flops off every chain" % (
        len(chains), "/".join(str(n) for n in lengths), missing)
    if level == "top":
        detail += ", through partitions %s" % " ".join("".join(str(p) for p in o) for o in blocks_seen)
        ok = all(o == [0, 1, 2, 3] for o in blocks_seen)
    report.line(ok and missing == 0, "scan_chains", detail)


def check_partition(report, design, lef, units):
    die = design["die"]
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    report.line(abs(width / height - ASPECT) <= ASPECT_SLACK * ASPECT, "aspect",
                "%.2f x %.2f um, %.3f (target %.1f)" % (width, height, width / height, ASPECT))

    sides = {}
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["ports"]:
            continue
        side, cx, cy = pin_side(pin, die)
        sides[name] = (side, cx, cy)
        base = name.split("[")[0]
        want = {"west_in": "W", "west_out": "W", "scan_in": "W",
                "east_in": "E", "east_out": "E", "scan_out": "E"}.get(base, "S")
        if side != want:
            wrong.append("%s on %s" % (name, side))
    report.line(not wrong, "pin_sides", "shift bus and scan west/east, the rest south%s" % (
        "" if not wrong else ": " + ", ".join(wrong[:4])))

    # A partition's east pins face the next one's west pins across the channel
    pairs = [("east_out", "west_in"), ("east_in", "west_out"), ("scan_out", "scan_in")]
    apart = []
    for east, west in pairs:
        for name in [n for n in sides if n.startswith(east + "[")]:
            mate = west + name[len(east):]
            if mate not in sides or abs(sides[name][2] - sides[mate][2]) > 1:
                apart.append("%s/%s" % (name, mate))
    report.line(not apart, "pin_offsets", "east and west pins at matching offsets%s" % (
        "" if not apart else ", not " + " ".join(apart[:4])))


def check_top(report, design, lef, units, core):
    die = design["die"]
    components = design["components"]
    parts = sorted(((index_of(n, "partition"), n, c) for n, c in components.items()
                    if c["master"] == PARTITION_MASTER), key=lambda t: (t[0] is None, t[0], t[1]))
    banks = sorted(((index_of(n, "bank"), n, c) for n, c in components.items()
                    if c["master"] == SRAM_MASTER), key=lambda t: (t[0] is None, t[0], t[1]))

    # Partition row
    if len(parts) != 4:
        report.line(False, "partition_row", "%d partitions" % len(parts))
    else:
        boxes = [bbox(c, lef, units) for _, _, c in parts]
        mirrored = [n for _, n, c in parts if c["orient"] != "N"]
        report.line(not mirrored, "partition_orient", "all R0" if not mirrored else "turned: " + " ".join(mirrored))
        in_row = len({b[1] for b in boxes}) == 1 and all(boxes[k][0] < boxes[k + 1][0] for k in range(3))
        north = all(b[3] == core[3] for b in boxes)
        flush = boxes[0][0] == core[0] and abs(boxes[3][2] - core[2]) < 0.5 * units
        report.line(in_row and north and flush, "partition_row",
                    "0-3 west to east, top edges at the core's north edge, row as wide as the core"
                    if in_row and north and flush else "row %s, north %s, core width %s" % (in_row, north, flush))
        gaps = [(boxes[k + 1][0] - boxes[k][2]) / units for k in range(3)]
        report.line(all(0 < g <= MAX_CHANNEL for g in gaps), "channels",
                    "%s um between partitions (at most %.0f)" % (" ".join("%.2f" % g for g in gaps), MAX_CHANNEL))

    # Banks
    sram = lef[SRAM_MASTER]
    if len(banks) != 8:
        report.line(False, "bank_orient", "%d banks" % len(banks))
    else:
        planned = " ".join(PLAN_NAME[o] for o in BANK_ORIENT)
        wrong = ["%s %s" % (n, PLAN_NAME.get(c["orient"], c["orient"])) for b, n, c in banks
                 if c["orient"] != BANK_ORIENT[b]]
        report.line(not wrong, "bank_orient", "banks 0-7 %s" % planned if not wrong else "planned %s, found %s" % (
            planned, ", ".join(wrong)))
        boxes = [bbox(c, lef, units) for _, _, c in banks]
        spine = (boxes[0][2], boxes[4][0])
        columns = all(boxes[b][0] == boxes[0][0] for b in range(4)) and all(boxes[b][0] == boxes[4][0] for b in range(4, 8))
        stacked = all(boxes[b][1] > boxes[b + 1][3] for b in (0, 1, 2, 4, 5, 6))
        report.line(columns and stacked and spine[0] < spine[1], "bank_columns",
                    "two columns of four, north to south, spine %.2f um" % ((spine[1] - spine[0]) / units))
        read = group_edge(sram, SRAM_READ)
        address = group_edge(sram, SRAM_ADDRESS)
        write = group_edge(sram, SRAM_WRITE)
        faults = []
        for b, name, component in banks:
            orient = component["orient"]
            toward = "E" if b < 4 else "W"
            if placed_edge(address, orient) != toward:
                faults.append("%s address edge %s" % (name, placed_edge(address, orient)))
            row = b % 4
            if placed_edge(read, orient) != ("S" if row % 2 == 0 else "N"):
                faults.append("%s read edge %s" % (name, placed_edge(read, orient)))
            if placed_edge(write, orient) != ("N" if row % 2 == 0 else "S"):
                faults.append("%s write edge %s" % (name, placed_edge(write, orient)))
        report.line(not faults, "bank_edges", "port-1 address edges face the spine, read edges face across "
                    "read channels, write edges face C1, the write channel and the south channel" if not faults
                    else ", ".join(faults[:4]))

    # Pins
    faults = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["ports"]:
            continue
        side, cx, cy = pin_side(pin, die)
        want = "W" if name.startswith("s_axis_") else "E" if name.startswith("m_axis_") else "S"
        if side != want:
            faults.append("%s on %s" % (name, side))
        if name == "clk" and abs(cx - (die[0] + die[2]) / 2) > CLOCK_CENTER * units:
            faults.append("clk %.1f um from the center" % (abs(cx - (die[0] + die[2]) / 2) / units))
    if len(banks) == 8:
        west = [pin_side(p, die)[2] for n, p in design["pins"].items() if n.startswith("s_axis_")]
        channel = (bbox(banks[2][2], lef, units)[3], bbox(banks[1][2], lef, units)[1])
        if west and not all(channel[0] <= y <= channel[1] for y in west):
            faults.append("s_axis_* outside the west write channel")
    report.line(not faults, "pin_sides", "s_axis_* west at the write channel, m_axis_* east, clk south center, "
                "the rest south" if not faults else ", ".join(faults[:4]))


def main():
    parser = argparse.ArgumentParser(description="Floorplan checks of a placed level")
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--require-scan", action="store_true", help="fail while the chains are not stitched")
    parser.add_argument("--starting-def", help="floorplan DEF whose synthesized cells give the starting utilization")
    args = parser.parse_args()

    layers, lef = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    report = Report()
    print("check_floorplan: %s level, %s" % (args.level, args.def_file))

    missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in lef})
    report.line(not missing, "masters", "all in the LEFs" if not missing else "no LEF for " + " ".join(missing[:4]))
    unplaced = [n for n, c in design["components"].items() if c["origin"] is None]
    report.line(not unplaced, "placed", "%d components placed%s" % (
        len(design["components"]) - len(unplaced), "" if not unplaced else ", %d not" % len(unplaced)))

    # Repair and buffers add to the placed cells, so the target binds the
    # synthesized cells of the floorplan and the placed design has a ceiling.
    if args.starting_def:
        start = read_def(args.starting_def)
        check_utilization(report, args.level, start, lef, start["units"])
        core = check_utilization(report, args.level, design, lef, units, "placed_util", PLACED_CEILING[args.level])
    else:
        core = check_utilization(report, args.level, design, lef, units)
    if args.level == "partition":
        check_partition(report, design, lef, units)
    elif core:
        check_top(report, design, lef, units, core)
    check_layers(report, args.level, design, layers)
    check_keepouts(report, design, lef, units)
    check_scan(report, args.level, design, lef, args.require_scan)

    print("check_floorplan: %s" % ("%d failed" % report.failed if report.failed else "all passed"))
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
