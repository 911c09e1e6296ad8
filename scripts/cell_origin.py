#!/usr/bin/env python3
# ============================================================================
# cell_origin.py
# Placed cells of a routed DEF, by where they came from
# ============================================================================
"""Counts the standard cells of a routed DEF by their origin.

A cell whose name is in the synthesized netlist is synthesized (its scan
twin keeps the name). Every other cell is told by the name that the step
which made it gives it. The stage DEFs, when given, show at which stage each
kind first appears. Fill, tap and decap cells are counted apart, and so are
the blocks. A cell that no rule names fails the script, so that a new kind
of cell cannot go uncounted."""

import argparse
import collections
import json
import re
import sys

# (origin, pattern on the instance name), the first match wins
RULES = [
    ("SRAM clock pin drivers", r"^sram_(drv|pre)_u_bank_[0-9]+_clk[01]$"),
    ("SRAM pin drivers", r"^sram_(drv|pre)_"),
    ("buffers at likely reads", r"^readable_buffer_\d+$"),
    ("planned repeaters", r"^repeater_"),
    ("spares and their ties", r"^spare_"),
    ("port buffers", r"^(input|output)\d+$"),
    ("slew and load repair buffers", r"^(load_slew|max_cap|max_length|wire)\d+$"),
    ("timing repair buffers", r"^(rebuffer|split)\d+$"),
    ("hold buffers", r"^hold\d+$"),
    ("last fix buffers", r"^fix_(slew|hold)"),
    ("tree buffers, the tool's", r"^(clkbuf_|clkload)"),
    ("tree buffers, the flow's taps, chains and spine", r"^clk_"),
    ("antenna repair buffers", r"^(antbuf|antload)\d+$|^antenna_buffer"),
    ("antenna diodes", r"^(antenna_|ANTENNA_)"),
    ("scan multiplexers", r"^scan_"),
    ("clock gate copies", r"_clone\d*$|^clone"),
    ("cells of an all-layer change", r"^eco_[a-z_]+_[bg]\d+$"),
]
APART = [
    ("fill", r"__fill_"),
    ("tap", r"__tapvpwrvgnd_"),
    ("decap", r"__decap_"),
]


def components(path):
    """(name, master) of every component of a DEF."""
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS", start)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        yield match.group(1).replace("\\", ""), match.group(2)


def synthesized(path):
    """Instance names of a synthesized netlist."""
    names = set()
    for match in re.finditer(r"^\s*(sky130_fd_sc_hd__\S+)\s+(\\\S+|\S+)\s*\(", open(path).read(), re.M):
        names.add(match.group(2).lstrip("\\"))
    return names


def classify(name, master, synth, blocks, sized=frozenset()):
    if master in blocks:
        return "blocks", True
    for origin, pattern in APART:
        if re.search(pattern, master):
            return origin, True
    if name in sized:
        return "drivers sized for likely reads", False
    if name in synth:
        kind = "synthesized flops (scan twins)" if re.search(r"__s?df|__sdf", master) else "synthesized gates"
        if "__conb_" in master:
            kind = "synthesized ties"
        return kind, False
    for origin, pattern in RULES:
        if re.search(pattern, name):
            return origin, False
    # Placement repair gives each tied pin a tie cell of its own, named after
    # the pin's cell.
    if "__conb_" in master and re.search(r"_\d+$", name):
        return "tie cells, one for each tied pin", False
    return None, False


def lef_areas(paths):
    """Area of every macro of the LEF files, in um2."""
    areas = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return areas


def compare(tables):
    """Prints the origin tables of several layouts side by side."""
    layouts = []
    for entry in tables:
        label, path = entry.split("=", 1)
        layouts.append((label, json.load(open(path))))
    origins = []
    for _, table in layouts:
        for origin in table["origins"]:
            if origin not in origins:
                origins.append(origin)
    origins.sort(key=lambda origin: -max(table["origins"].get(origin, {"cells": 0})["cells"] for _, table in layouts))
    header = "".join(f" {label + ' cells':>12} {label + ' um2':>12}" for label, _ in layouts)
    print(f"# Placed cells by origin, side by side, written by scripts/cell_origin.py")
    print(f"# {'origin':<48}{header}")
    for origin in origins + ["standard cells placed", "cell area with diodes"]:
        row = ""
        for _, table in layouts:
            if origin == "standard cells placed":
                cells, area = table["placed"], table["placed_area"]
            elif origin == "cell area with diodes":
                cells, area = "", table["cell_area"]
            else:
                entry = table["origins"].get(origin, {"cells": 0, "area": 0.0})
                cells, area = entry["cells"], entry["area"]
            row += f" {cells:>12} {area:>12.0f}" if cells != "" else f" {'':>12} {area:>12.0f}"
        print(f"  {origin:<48}{row}")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--compare":
        compare(sys.argv[2:])
        return
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="a stage DEF, in flow order, to tell where each kind first appears")
    parser.add_argument("--block", action="append", default=[], help="a macro master, counted apart")
    parser.add_argument("--label", default="", help="name of the layout in the table's title")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the area of each origin")
    parser.add_argument("--json", help="writes the counts and areas by origin to this file")
    parser.add_argument("--readable", help="readable_plan.json, whose sized drivers are counted apart")
    args = parser.parse_args()
    areas = lef_areas(args.lef)
    sized = frozenset(json.load(open(args.readable))["sized"]) if args.readable else frozenset()

    synth = synthesized(args.synth)
    blocks = set(args.block)
    counts = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    unknown = collections.Counter()
    names_by_origin = collections.defaultdict(set)
    origin_area = collections.Counter()
    diode_area = 0.0
    for name, master in components(args.def_path):
        origin, apart = classify(name, master, synth, blocks, sized)
        if origin is None:
            unknown[re.sub(r"\d+", "N", name)[:40]] += 1
            continue
        counts[(origin, apart)] += 1
        if not apart:
            origin_area[origin] += areas.get(master, 0.0)
            if "__diode_" in master:
                diode_area += areas.get(master, 0.0)
        masters[origin][master.replace("sky130_fd_sc_hd__", "")] += 1
        names_by_origin[origin].add(name)

    first_stage = {}
    for entry in args.stage:
        stage, path = entry.split("=", 1)
        present = {name for name, _ in components(path)}
        for origin, names in names_by_origin.items():
            if origin not in first_stage and names & present:
                first_stage[origin] = stage

    title = f"Placed cells of {args.label or args.def_path} by origin"
    print(f"# {title}, written by scripts/cell_origin.py")
    print(f"# {'origin':<48} {'cells':>7}  {'first at':<14} masters")
    placed = 0
    for (origin, apart), count in sorted(counts.items(), key=lambda item: (item[0][1], -item[1])):
        if apart:
            continue
        placed += count
        top = ", ".join(f"{master} {number}" for master, number in masters[origin].most_common(4))
        print(f"  {origin:<48} {count:>7}  {first_stage.get(origin, '-'):<14} {top}")
    print(f"  {'standard cells placed':<48} {placed:>7}")
    for (origin, apart), count in sorted(counts.items()):
        if apart:
            print(f"  {origin + ' (apart)':<48} {count:>7}")
    if args.json:
        # The placed count leaves spares and antenna diodes out, as
        # scripts/placed_cells.py does; the cell area keeps every standard
        # cell but fill, taps and decaps, as sign-off's cell_area_um2 does.
        left_out = ("spares and their ties", "antenna diodes")
        table = {
            "label": args.label or args.def_path,
            "origins": {origin: {"cells": count, "area": round(origin_area[origin], 1)}
                        for (origin, apart), count in counts.items() if not apart},
            "placed": sum(count for (origin, apart), count in counts.items()
                          if not apart and origin not in left_out),
            "placed_area": round(sum(origin_area[origin] for (origin, apart) in counts
                                     if not apart and origin not in left_out), 1),
            "cell_area": round(sum(origin_area.values()), 1),
        }
        with open(args.json, "w") as stream:
            json.dump(table, stream, indent=1)
    if unknown:
        for pattern, count in unknown.most_common():
            print(f"FAIL no origin for {count} cells named like {pattern}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
