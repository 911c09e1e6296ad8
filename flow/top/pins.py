#!/usr/bin/env python3
# ============================================================================
# pins.py
# Top pin sides, regions and layers from the netlist's ports and the plan
# ============================================================================

import argparse
import json
import math
import re
import sys

HOR_LAYER        = "met3"
VER_LAYER        = "met4"
CORNER_AVOIDANCE = 30

# Clock pin at the south center, on a met4 track, with its center 1 um in
CLOCK            = "clk"
CLOCK_LAYER      = "met4"
CLOCK_SIZE       = (0.3, 2.0)
CLOCK_INSET      = 1.0
CLOCK_CLEARANCE  = 10.0

# The grid lays its first met4 strap, VGND, at the offset and VPWR half a
# pitch on. pdn.tcl runs on to the die edge the straps that start within two
# rows of the core's foot, and the south pins keep 1 um clear of them. The
# database keeps the exclusions as given, so they go in the order that the
# grid holds the strap ends in: VPWR, then VGND, each from east to west.
# Single pins that the chip floorplan holds where release 1.0 put them, as
# centres along the south edge in um. Left to the pin placer, they followed
# the loads of each new netlist and moved by up to 35 um.
RELEASED_SOUTH   = {"rst_n": 1014.30, "scan_en": 1181.74}
RELEASED_SIZE    = (0.3, 0.8)

STRAP_NETS       = ("VGND", "VPWR")
STRAP_ORDER      = ("VPWR", "VGND")
STRAP_REACH_ROWS = 2
STRAP_CLEARANCE  = 1.0


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_ports(netlist, top):
    """Ports in the order that get_ports gives them: scalars by name, then
    buses by name, each from its left index to its right one."""
    text = open(netlist).read()
    found = re.search(r"\bmodule\s+\\?%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not found:
        sys.exit(f"pins.py: module {top} not found in {netlist}")
    scalars = {}
    buses = {}
    for _, left, right, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+?);", found.group(1)):
        for name in re.sub(r"\s", "", names).split(","):
            if left:
                step = 1 if int(right) >= int(left) else -1
                buses[name] = [f"{name}[{i}]" for i in range(int(left), int(right) + step, step)]
            else:
                scalars[name] = [name]
    return [(name, scalars[name]) for name in sorted(scalars)] + [(name, buses[name]) for name in sorted(buses)]


def read_lef(paths):
    """Database units per micron and the first pitch of each routing layer."""
    units = None
    pitches = {}
    for path in paths:
        layer = None
        for line in open(path):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "DATABASE" and len(words) >= 3 and words[1] == "MICRONS":
                units = int(float(words[2]))
            elif words[0] == "LAYER" and len(words) == 2 and ";" not in line:
                layer = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "PITCH" and layer is not None:
                pitches[layer] = float(words[1])
    if units is None:
        sys.exit("pins.py: no DATABASE MICRONS in the LEFs")
    return units, pitches


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
def tcl_round(value):
    # Halves away from zero, as Tcl's round()
    fraction, whole = math.modf(value)
    if fraction >= 0.5:
        return int(whole) + 1
    if fraction <= -0.5:
        return int(whole) - 1
    return int(whole)


def span(low, high):
    return "%.2f-%.2f" % (low, high)


def middle(box, axis, share):
    x1, y1, x2, y2 = box
    low, high = (x1, x2) if axis == "x" else (y1, y2)
    margin = (high - low) * (1.0 - share) / 2.0
    return span(low + margin, high - margin)


def glob(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def tcl_list(names):
    return "{" + " ".join("{%s}" % n if re.search(r"[\[\]{}$\\\s;\"]", n) else n for n in names) + "}"


# ----------------------------------------------------------------------------
# South straps
# ----------------------------------------------------------------------------
def south_straps(plan, units):
    """x ranges of the met4 straps that pdn.tcl runs on to the south edge."""
    def dbu(value):
        return round(value * units)

    straps = plan["met4_straps"]
    core_x1, core_y1, core_x2, _ = plan["core"]
    width = dbu(straps["width"])
    pitch = dbu(straps["pitch"])
    if pitch % len(STRAP_NETS) or width % 2:
        sys.exit("pins.py: half the met4 pitch or width is no whole number of database units")
    reach = core_y1 + STRAP_REACH_ROWS * plan["row_height"]

    # Macros with their halos, where the core grid stops
    blocks = []
    sizes = {"bank": plan["sram_size"], "partition": plan["partition_size"]}
    for slot in plan["slots"].values():
        w, h = sizes[slot["kind"]]
        if slot["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        halo_x, halo_y = plan["halos"][slot["kind"]]
        blocks.append((dbu(slot["x"] - halo_x), dbu(slot["y"] - halo_y),
                       dbu(slot["x"] + w + halo_x), dbu(slot["y"] + h + halo_y)))

    found = []
    for index, net in enumerate(STRAP_NETS):
        center = dbu(core_x1) + dbu(straps["offset"]) + index * pitch // len(STRAP_NETS)
        while center + width // 2 <= dbu(core_x2):
            x_min, x_max = center - width // 2, center + width // 2
            if not any(b[0] < x_max and x_min < b[2] and b[1] <= dbu(reach) for b in blocks):
                found.append((x_min, x_max, net))
            center += pitch
    return sorted(found, key=lambda strap: (STRAP_ORDER.index(strap[2]), -strap[0]))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Top pin placement commands")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json of flow/top/floorplan.py")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    units, pitches = read_lef(args.lef)
    plan = json.load(open(args.plan))
    regions = plan["regions"]
    die_x1, die_y1, die_x2, die_y2 = plan["die"]
    if CLOCK_LAYER not in pitches:
        sys.exit(f"pins.py: no pitch for {CLOCK_LAYER} in the LEFs")

    def port_names(*patterns):
        names = []
        for pattern in patterns:
            match = glob(pattern)
            hits = [bit for name, bits in ports if match.match(name) for bit in bits]
            hits += [bit for name, bits in ports if not match.match(name) for bit in bits
                     if bit != name and match.match(bit)]
            if not hits:
                sys.exit(f"pins.py: no port matches {pattern}")
            names += [n for n in hits if n not in names]
        return names

    commands = []
    summary = {"layers": {"horizontal": HOR_LAYER, "vertical": VER_LAYER},
               "corner_avoidance": CORNER_AVOIDANCE, "constraints": [], "excludes": []}

    def constrain(names, edge, region, group=False, reason=""):
        commands.append(f"set_io_pin_constraint -pin_names {tcl_list(names)} -region {edge}:{region}")
        if group:
            commands.append(f"set_io_pin_constraint -pin_names {tcl_list(names)} -group -order")
        low, high = (float(v) for v in region.split("-"))
        summary["constraints"].append({"edge": edge, "from": low, "to": high, "group": group,
                                       "reason": reason, "pins": names})

    # Clock at the south center
    pitch = pitches[CLOCK_LAYER]
    clk_x = (tcl_round((die_x1 + die_x2) / 2.0 / pitch - 0.5) + 0.5) * pitch
    clk_y = die_y1 + CLOCK_INSET
    commands.append(f"place_pin -pin_name {CLOCK} -layer {CLOCK_LAYER} -location {{{clk_x!r} {clk_y!r}}} "
                    f"-pin_size {{{CLOCK_SIZE[0]!r} {CLOCK_SIZE[1]!r}}}")
    summary["clock"] = {"name": CLOCK, "layer": CLOCK_LAYER, "x": clk_x, "y": clk_y, "size": list(CLOCK_SIZE)}

    # Camera stream at the west write channel, result stream at the east one
    constrain(port_names("s_axis_*"), "left", middle(regions["write_middle"], "y", 0.5), group=True,
              reason="camera stream, middle half of the write channel")
    constrain(port_names("m_axis_*"), "right", middle(regions["write_middle"], "y", 0.5), group=True,
              reason="result stream, middle half of the write channel")

    # Reset and scan inputs below the spine
    for name, x in RELEASED_SOUTH.items():
        commands.append(f"place_pin -pin_name {name} -layer {VER_LAYER} -location {{{x!r} {die_y1 + RELEASED_SIZE[1] / 2.0!r}}} "
                        f"-pin_size {{{RELEASED_SIZE[0]!r} {RELEASED_SIZE[1]!r}}}")
        summary.setdefault("released", []).append({"name": name, "layer": VER_LAYER, "x": x})
    constrain(port_names("scan_in*"), "bottom", middle(regions["spine"], "x", 0.6),
              reason="scan inputs, middle 60% of the spine")

    # The chains leave the east partition at the north-east corner on the
    # falling edge, so their outputs take the east end of the south edge,
    # below the east port-0 channel, to keep that half cycle across the die
    # short.
    east_x1, _, east_x2, _ = regions["port0_east"]
    constrain(port_names("scan_out*"), "bottom", span(east_x1, east_x2),
              reason="scan outputs, below the east port-0 channel")

    # South pins keep clear of the clk pin and of the met4 strap ends that the
    # grid runs on to the die edge, so that the router can reach every pin.
    excludes = [(clk_x - CLOCK_CLEARANCE, clk_x + CLOCK_CLEARANCE, CLOCK)]
    for x_min, x_max, net in south_straps(plan, units):
        excludes.append((x_min / float(units) - STRAP_CLEARANCE, x_max / float(units) + STRAP_CLEARANCE, net))
    words = []
    for low, high, reason in excludes:
        words.append(f"-exclude bottom:{span(low, high)}")
        summary["excludes"].append({"edge": "bottom", "from": float("%.2f" % low), "to": float("%.2f" % high),
                                    "reason": reason})
    commands.append(f"place_pins -hor_layers {HOR_LAYER} -ver_layers {VER_LAYER} "
                    f"-corner_avoidance {CORNER_AVOIDANCE} \\\n    " + " \\\n    ".join(words))

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------
    placed = {CLOCK} | set(RELEASED_SOUTH) | {n for c in summary["constraints"] for n in c["pins"]}
    summary["free"] = [bit for _, bits in ports for bit in bits if bit not in placed]
    with open(args.tcl, "w") as stream:
        stream.write("# Generated by flow/top/pins.py from the netlist's ports and the floorplan plan.\n")
        for command in commands:
            stream.write(command + "\n")
    with open(args.json, "w") as stream:
        json.dump(summary, stream, indent=1)
        stream.write("\n")
    print(f"pins: {len(placed)} of {sum(len(bits) for _, bits in ports)} ports constrained, "
          f"{len(excludes)} south exclusions")


if __name__ == "__main__":
    main()
