#!/usr/bin/env python3
# ============================================================================
# wire_model.py
# Extracted against estimated wire of routed nets
# ============================================================================

import argparse
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import drive  # noqa: E402
import netlist  # noqa: E402
import reroute  # noqa: E402


def read_spef(path):
    """Total capacitance in pF of each net of a SPEF, pins left out."""
    names = {}
    caps = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                inside = True
                continue
            if inside and line.startswith("*") and not line.startswith("*D_NET"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                    continue
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                caps[plain(names.get(key, key))] = float(total)
    if not caps:
        raise SystemExit(f"wire_model: {path} holds no D_NET")
    return caps


def plain(name):
    return name.replace("\\", "")


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description="Compares routed length and extracted capacitance of nets "
                                                 "with the planner's estimate from cell places.")
    parser.add_argument("--def", dest="defn", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extraction of the DEF at the slow corner")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--nets", help="nets to measure, one a line (default: every net of cells alone)")
    parser.add_argument("--window", help="x1,y1,x2,y2 in um: only nets whose pins all lie inside")
    parser.add_argument("--list", action="store_true", help="print one line a net")
    args = parser.parse_args()

    design = reroute.Design(args.defn)
    tech = reroute.Tech(design.dbu)
    for path in [args.tech_lef] + args.lef:
        tech.read(path)
    reroute.parse_vias(design, tech)
    reroute.parse_rules(design, tech)
    sizes = netlist.read_sizes(args.lef)
    places = netlist.read_places(args.defn, sizes)
    caps = read_spef(args.spef)
    macros = {name for name, (width, height) in sizes.items() if width * height > 1000}
    window = [float(value) for value in args.window.split(",")] if args.window else None
    wanted = None
    if args.nets:
        wanted = {line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()}

    rows = []
    for name, start, end in design.nets:
        bare = plain(name)
        if wanted is not None and bare not in wanted:
            continue
        head, options, _ = reroute.split_options(design.text[start:end])
        if any(words[1] == "USE" and words[2] != "SIGNAL" for words, _, _ in options):
            continue
        terms = reroute.connections(head)
        if len(terms) < 2 or any(owner == "PIN" for owner, _ in terms):
            continue
        points = []
        for owner, _ in terms:
            place = places.get(netlist._def_name(owner))
            if place is None or place[0] in macros:
                break
            points.append(place[1:])
        else:
            if window and not all(window[0] <= x <= window[2] and window[1] <= y <= window[3] for x, y in points):
                continue
            routed = sum(reroute.wire_length(reroute.parse_wiring(name, options, tech)).values()) / design.dbu
            if routed <= 0 or bare not in caps:
                continue
            rows.append((bare, len(terms), drive.half_perimeter(points), drive.tree_length(points), routed,
                         caps[bare] * 1000))
    if not rows:
        raise SystemExit("wire_model: no net to measure")

    # Per net and in sum
    if args.list:
        print(f"{'net':<40} {'pins':>4} {'hpwl':>8} {'tree':>8} {'routed':>8} {'fF':>7} {'fF/um':>6} {'detour':>6}")
        for name, pins, hpwl, tree, routed, cap in rows:
            print(f"{name:<40} {pins:>4} {hpwl:>8.1f} {tree:>8.1f} {routed:>8.1f} {cap:>7.2f} "
                  f"{cap / routed:>6.3f} {routed / max(tree, 1e-3):>6.2f}")
    estimate = drive.WIRE_CAP * 1000
    per_um = [cap / routed for *_, routed, cap in rows]
    detour = [routed / tree for _, _, _, tree, routed, _ in rows if tree > 1]
    whole = [cap / (hpwl * estimate) for _, _, hpwl, _, _, cap in rows if hpwl > 1]
    total_routed = sum(row[4] for row in rows)
    total_tree = sum(row[3] for row in rows)
    total_cap = sum(row[5] for row in rows)
    print(f"wire_model: {len(rows)} nets, {total_routed:.0f} um routed, {total_cap / 1000:.3f} pF")
    print(f"wire_model: extracted per routed um {total_cap / total_routed:.3f} fF, ratio to "
          f"{estimate:.2f} fF/um {total_cap / total_routed / estimate:.3f} (median {statistics.median(per_um) / estimate:.3f}, "
          f"90% {percentile(per_um, 0.9) / estimate:.3f})")
    print(f"wire_model: routed over Manhattan tree {total_routed / total_tree:.3f} "
          f"(median {statistics.median(detour):.3f}, 90% {percentile(detour, 0.9):.3f})")
    print(f"wire_model: extracted over planner estimate {statistics.median(whole):.3f} median, "
          f"{percentile(whole, 0.9):.3f} at 90%")


if __name__ == "__main__":
    main()
