#!/usr/bin/env python3
# ============================================================================
# spare_list.py
# Spare cell list and reach of a final layout
# ============================================================================

import argparse
import fnmatch
import json
import math
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
REGISTER  = re.compile(r"^sky130_fd_sc_hd__s?df[a-z]+_\d+$")
NET       = re.compile(r"^\s*-\s+(\S+)")
PREFIX    = "sky130_fd_sc_hd__"

# Spare groups of the top's registers off C1, first match first. These must
# stay those of spare_units in flow/top/global_place.tcl, which places the
# clusters; a register that matches none has no cluster of its own.
TOP_GROUPS = (
    ("stream_in",     ("u_stream_in.*",)),
    ("stream_out",    ("u_stream_out.*",)),
    ("sequencer",     ("u_sequencer.*",)),
    ("config",        ("u_config.*",)),
    ("count_control", ("u_count_sum.iteration_*", "u_count_sum.changed_q*", "u_count_sum.valid_q*",
                       "u_count_sum.first_q*", "u_count_sum.last_q*", "u_count_sum.entry_q*",
                       "u_count_sum.entry_last_q*")),
    ("count_sum",     ("u_count_sum.*",)),
) + tuple((f"bank_{bank}", (f"u_bank_{bank}.*",)) for bank in range(8))


def read_def(path):
    """Components with master, status and location, and the net names."""
    components = {}
    nets = set()
    units = None
    section = None
    pending = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    pending = [match.group(1), match.group(2), match.group(3)]
                elif pending:
                    pending[2] += line
                if pending and pending[2].rstrip().endswith(";"):
                    name, master, rest = pending
                    place = PLACEMENT.search(rest)
                    if place:
                        components[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)))
                    else:
                        components[name] = (master, "UNPLACED", 0, 0)
                    pending = None
            elif section == "nets":
                match = NET.match(line)
                if match:
                    nets.add(match.group(1))
    if units is None or not components:
        sys.exit(f"spare_list: {path} has no units or no components")
    return units, components, nets


def top_group(name, centre_y, channel_y):
    """Spare group of a top register as the placement stage forms them."""
    if centre_y >= channel_y:
        return "port_channel"
    plain = re.sub(r"\\(.)", r"\1", name)
    for label, patterns in TOP_GROUPS:
        if any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns):
            return label
    return "none"


def write_farthest(args, distances, reach):
    """The registers farthest from their nearest cluster, with their groups.
    The channel test takes the final place, where the placement stage took
    the global placement."""
    with open(args.floorplan) as stream:
        floorplan = json.load(stream)
    try:
        channel_y = floorplan["regions"]["c1"][1]
        half_row = floorplan["row_height"] / 2
    except (KeyError, IndexError, TypeError):
        sys.exit(f"spare_list: {args.floorplan} gives no region c1 or row height")
    lines = [f"# {args.farthest} registers of {args.def_path} farthest from the centre of their nearest cluster",
             f"# reach {reach:.1f} um; places are the registers' lower left corners, as the reach takes them",
             f"{'rank':>4} {'um':>7}  {'register':<48} {'master':<12} {'x':>8} {'y':>8}  {'group':<14} nearest"]
    for rank, (distance, name, master, x, y, nearest) in enumerate(sorted(distances, reverse=True)[:args.farthest], 1):
        lines.append(f"{rank:>4} {distance:7.1f}  {name:<48} {master[len(PREFIX):]:<12} {x:8.1f} {y:8.1f}  "
                     f"{top_group(name, y + half_row, channel_y):<14} {nearest}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="spares_plan.json of the placement stage")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--json", help="spare list to write")
    parser.add_argument("--csv", help="spare list as a table")
    parser.add_argument("--farthest", type=int, default=0, help="list this many registers farthest from a cluster")
    parser.add_argument("--floorplan", help="floorplan.json of the top, for the port channel C1 of --farthest")
    parser.add_argument("--report", help="report of --farthest")
    args = parser.parse_args()
    if args.farthest and not (args.floorplan and args.report):
        sys.exit("spare_list: --farthest needs --floorplan and --report")

    with open(args.plan) as stream:
        plan = json.load(stream)
    units, components, nets = read_def(args.def_path)

    # Every planned spare in place, unsized and fixed
    faults = []
    spares = []
    ties = {}
    clusters = {}
    for entry in plan:
        name = entry["name"]
        found = components.get(name)
        if found is None:
            faults.append(f"{name} was removed")
            continue
        master, status, x, y = found
        if master != entry["master"]:
            faults.append(f"{name} became {master} (planned {entry['master']})")
        if status != "FIXED":
            faults.append(f"{name} is {status}, not FIXED")
        if [x, y] != entry["location"]:
            faults.append(f"{name} moved from {entry['location']} to {[x, y]}")
        cluster = entry["cluster"]
        clusters.setdefault(cluster, []).append((entry["x"], entry["y"]))
        kind = master[len(PREFIX):] if master.startswith(PREFIX) else master
        if kind.startswith("conb_"):
            low, high = f"{cluster}_low", f"{cluster}_high"
            for net in (low, high):
                if net not in nets:
                    faults.append(f"tie net {net} is missing")
            ties[cluster] = {"instance": name, "low": low, "high": high}
            continue
        spares.append({"name": name, "master": master, "kind": kind, "cluster": cluster,
                       "x": entry["x"], "y": entry["y"]})
    for name in components:
        if name.startswith("spare_") and name not in {entry["name"] for entry in plan}:
            faults.append(f"{name} is not in the plan")
    if not spares:
        faults.append("no spare cells in the plan")
    if faults:
        for fault in faults:
            print(f"spare_list: {fault}")
        sys.exit(f"spare_list: {len(faults)} faults in {args.def_path}")

    # Reach: farthest register from its nearest cluster
    centres = {name: (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
               for name, places in clusters.items()}
    reach = 0.0
    farthest = None
    registers = 0
    distances = []
    for name, (master, status, x, y) in components.items():
        if not REGISTER.match(master) or name.startswith("spare_"):
            continue
        registers += 1
        px, py = x / units, y / units
        distance, nearest = min((math.hypot(px - cx, py - cy), cluster) for cluster, (cx, cy) in centres.items())
        distances.append((distance, name, master, px, py, nearest))
        if distance > reach:
            reach, farthest = distance, name
    if registers == 0:
        sys.exit("spare_list: no registers in the layout")
    if args.farthest:
        write_farthest(args, distances, reach)

    kinds = {}
    for spare in spares:
        kinds[spare["kind"]] = kinds.get(spare["kind"], 0) + 1
    summary = {"pattern": "spare_*", "clusters": len(clusters), "cells": len(spares) + len(ties),
               "reach_um": round(reach, 1), "farthest_register": farthest, "kinds": kinds,
               "spares": spares, "ties": ties}
    if args.json:
        with open(args.json, "w") as stream:
            json.dump(summary, stream, indent=1)
    if args.csv:
        with open(args.csv, "w") as stream:
            stream.write(f"# generated by scripts/spare_list.py (make spare-lists) from {args.def_path}\n")
            stream.write("name,master,cluster,x_um,y_um\n")
            for spare in spares:
                stream.write(f"{spare['name']},{spare['master']},{spare['cluster']},{spare['x']:.3f},{spare['y']:.3f}\n")
            for cluster, tie in sorted(ties.items()):
                stream.write(f"{tie['instance']},{PREFIX}conb_1,{cluster},,\n")

    print(f"spare_list: {len(spares)} spares and {len(ties)} ties in {len(clusters)} clusters, all fixed and unsized")
    print(f"spare_list: reach {reach:.1f} um ({farthest} to its nearest cluster) over {registers} registers")
    for kind, number in sorted(kinds.items()):
        print(f"  {kind:<20}{number:>5}")


if __name__ == "__main__":
    main()
