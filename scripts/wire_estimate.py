#!/usr/bin/env python3
# ============================================================================
# wire_estimate.py
# ECO planner's wire estimate against extraction and route
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

from spare_room import Layout, Lef, RoomError

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "eco"))
import drive  # noqa: E402

ROUTING = ("li1", "met1", "met2", "met3", "met4", "met5")
BANDS = (0, 25, 50, 100, 200, 400, 800)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
def read_spef(path):
    """Total capacitance of every net in pF, by plain name."""
    names = {}
    caps = {}
    unit = None
    section = None
    try:
        stream = open(path)
    except OSError as error:
        raise RoomError(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                factor = {"PF": 1.0, "FF": 1e-3}.get(scale.upper())
                if factor is None:
                    raise RoomError(f"{path}: capacitance unit {scale} not read")
                unit = float(value) * factor
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                words = line.split()
                name = names.get(words[1], words[1])
                caps[plain(name)] = float(words[2])
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if unit is None or not caps:
        raise RoomError(f"{path} has no capacitance unit or no nets")
    return {name: cap * unit for name, cap in caps.items()}


def made_from(report, layout):
    """True when a sign-off report names this layout's digest as its input."""
    with open(report) as stream:
        inputs = json.load(stream)["inputs"]
    with open(layout, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    return inputs.get(os.path.relpath(layout)) == digest


# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
def manhattan_tree(points):
    """Length of the shortest spanning tree on Manhattan distance."""
    if len(points) < 2:
        return 0.0
    inside = [points[0]]
    outside = list(points[1:])
    total = 0.0
    while outside:
        best = min(((abs(a[0] - b[0]) + abs(a[1] - b[1]), b) for a in inside for b in outside),
                   key=lambda pair: pair[0])
        total += best[0]
        inside.append(best[1])
        outside.remove(best[1])
    return total


def describe(layout, liberty, name, pins, places, lengths, caps):
    """Figures of one net, or a reason why it cannot be measured."""
    if len(pins) < 2:
        return None, f"{len(pins)} pins, left open by the change"
    if name not in caps:
        return None, "no extracted capacitance"
    cells = [(instance, pin) for instance, pin in pins if instance != "PIN"]
    if len(cells) != len(pins):
        return None, "has a port"
    points = []
    pin_caps = []
    pin_points = []
    driver = None
    for instance, pin in cells:
        master = layout.components[instance][0]
        macro = layout.lef.macros[master]
        if not master.startswith("sky130_fd_sc_hd__"):
            return None, f"has a block pin ({instance}/{pin})"
        if master.startswith("sky130_fd_sc_hd__conb_"):
            return None, "tie net"
        if pin in liberty.cell_outputs(master):
            driver = (instance, pin)
        else:
            pin_caps.append(liberty.pin_cap(master, pin))
        if pin not in macro["pins"]:
            return None, f"{master} has no pin {pin}"
        points.append(places[plain(instance)][1:])
        pin_points.append(tuple(value / layout.units for value in layout.pin_centre(instance, pin)))
    if driver is None or len(cells) < 2:
        return None, "no driver or no load"
    half = drive.half_perimeter(points)
    routed = sum(lengths.get(name, {}).values()) / layout.units
    if routed == 0:
        return None, "not routed"
    return {
        "net": name,
        "pins": len(cells),
        "half_perimeter_um": half,
        "manhattan_um": manhattan_tree(pin_points),
        "routed_um": routed,
        "estimate_wire_fF": half * drive.WIRE_CAP * 1000,
        "pin_fF": sum(pin_caps) * 1000,
        "extracted_wire_fF": caps[name] * 1000,
    }, None


class Liberty(drive.Drive):
    """The planner's own tables, with the outputs of a cell."""

    def cell_outputs(self, cell):
        return self._cell(cell)["outputs"]


def band_of(length):
    for low, high in zip(BANDS, BANDS[1:]):
        if low <= length < high:
            return f"{low}-{high}"
    return f"{BANDS[-1]}+"


def statistics_of(rows, key):
    values = [row[key] for row in rows]
    if not values:
        return None
    return {"nets": len(values), "mean": sum(values) / len(values), "min": min(values), "max": max(values)}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--liberty", required=True, help="slow corner Liberty of the cells")
    parser.add_argument("--spef", required=True, help="parasitics extracted from the same layout")
    parser.add_argument("--signoff-report", help="sign-off report.json that must name the layout's digest")
    parser.add_argument("--nets", required=True, help="JSON:KEY, the list of nets of a rehearsal")
    parser.add_argument("--sample", action="store_true", help="add every other signal net of similar length")
    parser.add_argument("--label", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--json")
    args = parser.parse_args()

    try:
        lef = Lef()
        for path in args.lef:
            lef.read(path)
        layout = Layout(args.def_path, lef)
        if args.signoff_report and not made_from(args.signoff_report, args.def_path):
            raise RoomError(f"{args.signoff_report} was not made from {args.def_path}")
        caps = read_spef(args.spef)
        source, _, key = args.nets.rpartition(":")
        try:
            with open(source) as stream:
                wanted = json.load(stream)[key]
        except (OSError, ValueError, KeyError) as error:
            raise RoomError(f"cannot read the nets {args.nets}: {error}")

        nets = layout.net_pins()
        lengths = {}
        for net, layer, _, length in layout.routes(False, ROUTING):
            if length:
                per_layer = lengths.setdefault(plain(net), {})
                per_layer[layer] = per_layer.get(layer, 0) + length
        routed = {plain(name) for name in lengths}
        plain_nets = {plain(name): value for name, value in nets.items()}

        # Parasitics of another layout show as nets on one side only
        strangers = sorted(routed ^ set(caps))
        if strangers:
            raise RoomError(f"{args.spef} and {args.def_path} differ in {len(strangers)} routed nets "
                            f"(first {', '.join(strangers[:3])})")

        # The planner's places: cell centres from the LEF sizes
        sizes = {name: macro["size"] for name, macro in lef.macros.items() if macro["size"]}
        places = {}
        for name, (master, place) in layout.components.items():
            if place is None:
                continue
            width, height = sizes[master]
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            places[plain(name)] = (master, place[0] / layout.units + width / 2, place[1] / layout.units + height / 2)
        liberty = Liberty([args.liberty], 0.45)

        rows = []
        skipped = []
        for name in wanted:
            if name not in plain_nets:
                skipped.append((name, "not in the layout"))
                continue
            pins, _ = plain_nets[name]
            row, reason = describe(layout, liberty, name, pins, places, lengths, caps)
            if row is None:
                skipped.append((name, reason))
            else:
                row["kind"] = "rehearsal"
                rows.append(row)
        if not rows:
            raise RoomError("no net of the rehearsal can be measured")

        if args.sample:
            low = min(row["half_perimeter_um"] for row in rows)
            high = max(row["half_perimeter_um"] for row in rows)
            taken = {row["net"] for row in rows}
            for name, (pins, use) in sorted(plain_nets.items()):
                if name in taken or use != "SIGNAL" or name.startswith(("clknet", "spare_")):
                    continue
                row, _ = describe(layout, liberty, name, pins, places, lengths, caps)
                if row and low <= row["half_perimeter_um"] <= high:
                    row["kind"] = "sample"
                    rows.append(row)
    except RoomError as error:
        print(f"FAIL wire estimate {args.label}: {error}")
        return 1

    # Ratios
    for row in rows:
        row["wire_ratio"] = row["extracted_wire_fF"] / row["estimate_wire_fF"] if row["estimate_wire_fF"] else None
        row["load_ratio"] = (row["extracted_wire_fF"] + row["pin_fF"]) / (row["estimate_wire_fF"] + row["pin_fF"])
        row["detour"] = row["routed_um"] / row["manhattan_um"] if row["manhattan_um"] else None
        row["band"] = band_of(row["half_perimeter_um"])
        row["fF_per_um"] = row["extracted_wire_fF"] / row["routed_um"]

    lines = [f"# {args.label}: planner's wire estimate ({drive.WIRE_CAP * 1e3:.2f} fF/um of half perimeter "
             f"between cell centres) against {args.spef}",
             f"# routed length from {args.def_path}; Manhattan is the shortest spanning tree of the pins",
             f"{'net':<34} {'kind':<9} {'pins':>4} {'hpwl':>7} {'manh':>7} {'routed':>7} {'detour':>6} "
             f"{'est fF':>7} {'ext fF':>7} {'pin fF':>7} {'wire x':>6} {'load x':>6}"]
    for row in [r for r in rows if r["kind"] == "rehearsal"]:
        lines.append(f"{row['net']:<34} {row['kind']:<9} {row['pins']:>4} {row['half_perimeter_um']:7.1f} "
                     f"{row['manhattan_um']:7.1f} {row['routed_um']:7.1f} "
                     f"{row['detour'] if row['detour'] else 0:6.2f} {row['estimate_wire_fF']:7.2f} "
                     f"{row['extracted_wire_fF']:7.2f} {row['pin_fF']:7.2f} "
                     f"{row['wire_ratio'] if row['wire_ratio'] else 0:6.2f} {row['load_ratio']:6.2f}")
    for name, reason in skipped:
        lines.append(f"{name:<34} not measured: {reason}")

    summary = {}
    lines.append("")
    lines.append(f"{'set':<10} {'band (um)':<10} {'nets':>5} {'wire x mean':>11} {'max':>6} {'min':>6} "
                 f"{'load x mean':>11} {'max':>6} {'detour mean':>11} {'max':>6} {'fF/um':>6}")
    for kind in ("rehearsal", "sample"):
        chosen = [row for row in rows if row["kind"] == kind and row["wire_ratio"]]
        if not chosen:
            continue
        bands = sorted({row["band"] for row in chosen}, key=lambda text: int(text.split("-")[0].rstrip("+")))
        for band in ["all"] + bands:
            members = chosen if band == "all" else [row for row in chosen if row["band"] == band]
            wire = statistics_of(members, "wire_ratio")
            load = statistics_of(members, "load_ratio")
            detour = statistics_of([row for row in members if row["detour"]], "detour")
            per_um = sum(row["extracted_wire_fF"] for row in members) / sum(row["routed_um"] for row in members)
            summary[f"{kind} {band}"] = {"wire": wire, "load": load, "detour": detour, "fF_per_um": per_um}
            lines.append(f"{kind:<10} {band:<10} {wire['nets']:>5} {wire['mean']:11.2f} {wire['max']:6.2f} "
                         f"{wire['min']:6.2f} {load['mean']:11.2f} {load['max']:6.2f} "
                         f"{detour['mean'] if detour else 0:11.2f} {detour['max'] if detour else 0:6.2f} "
                         f"{per_um:6.3f}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if args.json:
        with open(args.json, "w") as stream:
            json.dump({"label": args.label, "def": args.def_path, "spef": args.spef, "rows": rows,
                       "skipped": skipped, "summary": summary}, stream, indent=1)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
