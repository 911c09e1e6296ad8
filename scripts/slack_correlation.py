#!/usr/bin/env python3
# ============================================================================
# slack_correlation.py
# Flow endpoint slack against the sign-off's
# ============================================================================
"""Sets the flow's slack of every endpoint against the sign-off's.

Each flow table comes from one timing session of the layout tool on the
routed top. Endpoints are grouped by the kind of pin they end at, since the
port budgets and the block views part the two timers in their own ways.
An endpoint that only one side times is counted, and a flow table that
shares no endpoint with the sign-off fails."""

import argparse
import json
import os
import re
import statistics
import sys

GROUPS = [
    ("output ports", r"^[^/]+$"),
    ("partition pins", r"^u_partition_\d+/"),
    ("SRAM pins", r"^u_bank_\d+\.u_sram\.u_macro/"),
    ("scan data pins", r"/SCD$"),
    ("reset pins", r"/(RESET_B|SET_B)$"),
    ("clock gate pins", r"/GATE$"),
    ("register data pins", r"/D$"),
]


def group_of(endpoint):
    for name, pattern in GROUPS:
        if re.search(pattern, endpoint):
            return name
    return "other"


def signoff_table(path, side):
    table = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                value = float(fields[4])
                table[fields[5]] = min(value, table.get(fields[5], value))
    if not table:
        sys.exit(f"FAIL slack correlation: no {side} slack in {path}")
    return table


def flow_table(path, column):
    table = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        at = header.index(column)
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[at]:
                table[fields[0]] = float(fields[at])
    return table


def percentile(values, fraction):
    ranked = sorted(values)
    position = fraction * (len(ranked) - 1)
    low = int(position)
    high = min(low + 1, len(ranked) - 1)
    return ranked[low] + (ranked[high] - ranked[low]) * (position - low)


def compare(flow, signoff, count):
    common = sorted(set(flow) & set(signoff))
    if not common:
        return None
    gaps = [flow[end] - signoff[end] for end in common]
    groups = {}
    for end, gap in zip(common, gaps):
        groups.setdefault(group_of(end), []).append(gap)
    ranked = sorted(common, key=lambda end: -abs(flow[end] - signoff[end]))
    largest = ranked[:count]
    internal = [end for end in ranked if group_of(end) != "output ports"][:count]
    return {
        "endpoints": len(common),
        "flow_only": len(set(flow) - set(signoff)),
        "signoff_only": len(set(signoff) - set(flow)),
        "flow_worst": min(flow[end] for end in common),
        "signoff_worst": min(signoff[end] for end in common),
        "mean": statistics.mean(gaps),
        "deviation": statistics.pstdev(gaps),
        "p5": percentile(gaps, 0.05),
        "p95": percentile(gaps, 0.95),
        "groups": {name: {"endpoints": len(values), "mean": statistics.mean(values),
                          "deviation": statistics.pstdev(values), "low": min(values), "high": max(values)}
                   for name, values in groups.items()},
        "largest": [{"endpoint": end, "flow": flow[end], "signoff": signoff[end],
                     "difference": flow[end] - signoff[end]} for end in largest],
        "largest_inside": [{"endpoint": end, "flow": flow[end], "signoff": signoff[end],
                            "difference": flow[end] - signoff[end]} for end in internal],
    }


def write_tables(result, stream):
    for side, entries in result.items():
        print(f"Flow against sign-off, {side} slack (ns), difference = flow - sign-off", file=stream)
        print(f"  {'parasitics':<11} {'endpoints':>9} {'flow worst':>11} {'sign-off':>9} {'mean':>8} "
              f"{'std dev':>8} {'p5':>8} {'p95':>8}", file=stream)
        for name, entry in entries.items():
            print(f"  {name:<11} {entry['endpoints']:>9} {entry['flow_worst']:>11.3f} {entry['signoff_worst']:>9.3f} "
                  f"{entry['mean']:>8.4f} {entry['deviation']:>8.4f} {entry['p5']:>8.4f} {entry['p95']:>8.4f}",
                  file=stream)
        for name, entry in entries.items():
            if entry["flow_only"] or entry["signoff_only"]:
                print(f"  {name}: {entry['flow_only']} endpoints timed by the flow alone, "
                      f"{entry['signoff_only']} by the sign-off alone", file=stream)
        print(f"\n  By endpoint kind, mean / std dev / range of the difference", file=stream)
        kinds = sorted({kind for entry in entries.values() for kind in entry["groups"]})
        for kind in kinds:
            cells = []
            for name, entry in entries.items():
                group = entry["groups"].get(kind)
                cells.append("-" if group is None else
                             f"{group['mean']:+.3f} / {group['deviation']:.3f} / {group['low']:+.3f}..{group['high']:+.3f}")
            count = max(entry["groups"].get(kind, {}).get("endpoints", 0) for entry in entries.values())
            print(f"  {kind:<20} {count:>5}  " + "   ".join(f"{name}: {cell}" for name, cell in zip(entries, cells)),
                  file=stream)
        for key, title in (("largest", "Largest differences"),
                           ("largest_inside", "Largest differences leaving out the output ports")):
            for name, entry in entries.items():
                print(f"\n  {title}, {name} (flow, sign-off, difference)", file=stream)
                for row in entry[key]:
                    print(f"    {row['endpoint']:<60} {row['flow']:>8.3f} {row['signoff']:>8.3f} "
                          f"{row['difference']:>+8.3f}", file=stream)
        print(file=stream)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--setup", help="sign-off timing table of the slow corner")
    parser.add_argument("--hold", help="sign-off timing table of the fast corner")
    parser.add_argument("--flow-setup", action="append", default=[], metavar="NAME=TSV",
                        help="flow endpoint table of the slow corner, by the parasitics it read")
    parser.add_argument("--flow-hold", action="append", default=[], metavar="NAME=TSV",
                        help="flow endpoint table of the fast corner, by the parasitics it read")
    parser.add_argument("--largest", type=int, default=20, help="endpoints listed by largest difference")
    parser.add_argument("--out", help="folder for correlation.txt and correlation.json")
    args = parser.parse_args()

    result = {}
    failures = []
    for side, signoff_path, entries, column, check in (
            ("setup", args.setup, args.flow_setup, "setup_ns", "max"),
            ("hold", args.hold, args.flow_hold, "hold_ns", "min")):
        if not entries:
            continue
        if not signoff_path:
            sys.exit(f"FAIL slack correlation: flow {side} tables without the sign-off's")
        signoff = signoff_table(signoff_path, check)
        result[side] = {}
        for entry in entries:
            name, path = entry.split("=", 1)
            compared = compare(flow_table(path, column), signoff, args.largest)
            if compared is None:
                failures.append(f"{name} {side} ({path}) shares no endpoint with the sign-off")
                continue
            result[side][name] = compared
    if failures:
        for failure in failures:
            print(f"FAIL slack correlation: {failure}", file=sys.stderr)
        sys.exit(1)
    if not result:
        sys.exit("FAIL slack correlation: no flow table given")

    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "correlation.json"), "w") as stream:
            json.dump(result, stream, indent=1)
            stream.write("\n")
        with open(os.path.join(args.out, "correlation.txt"), "w") as stream:
            write_tables(result, stream)
    write_tables(result, sys.stdout)


if __name__ == "__main__":
    main()
