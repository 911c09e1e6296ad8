#!/usr/bin/env python3
# ============================================================================
# readable_nets.py
# Named nets that a spare can read on a routed top
# ============================================================================

import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "top"))
import readable  # noqa: E402
from readable import drive  # noqa: E402


def size(master):
    match = re.search(r"_(\d+)$", master)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description="Lists the named nets of a routed top as readable or not.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="standard cell Liberty of the slow corner")
    parser.add_argument("--spares", required=True, help="spares_plan.json of the layout")
    parser.add_argument("--plan", help="readable_plan.json of the layout; without it the named nets come from their patterns")
    parser.add_argument("--json", help="the table as JSON")
    args = parser.parse_args()

    macros = readable.read_lef(args.lef)
    design = readable.read_def(args.def_path)
    model = drive.Drive([args.liberty], readable.SLEW_LIMIT)
    clusters = readable.cluster_centres(args.spares)
    reader = readable.spare_reader(args.spares, macros, model)
    nets = readable.pin_nets(design)

    faults = []
    if args.plan:
        plan = json.loads(Path(args.plan).read_text())
        named = [(entry["group"], entry["instance"], entry["pin"], entry) for entry in plan["drivers"]]
        if not named:
            sys.exit(f"readable_nets: {args.plan} names no driver")
    else:
        named = [(group, name, pin, None) for group, name, pin in readable.named_drivers(design, macros)]

    # A net planned to be read through the buffer at its driver's output is
    # judged at that buffer's output
    driven = {}
    readers = {}
    for group, name, pin, planned in named:
        if name not in design["components"]:
            faults.append(f"{name} is not in the layout")
            continue
        net = nets.get((name, pin))
        if net is None:
            faults.append(f"{name}/{pin} drives no net")
            continue
        driven[name] = net
        readers[name] = (name, pin, net)
        if planned and planned.get("buffer") and planned["buffer"].get("read"):
            buffer = planned["buffer"]["instance"]
            read_net = nets.get((buffer, "X")) if buffer in design["components"] else None
            if read_net is None:
                faults.append(f"{buffer}, which carries the read of {net}, drives no net")
                continue
            readers[name] = (buffer, "X", read_net)
    lengths = readable.routed_lengths(args.def_path, set(driven.values()) | {read_net for _, _, read_net in readers.values()})

    rows = []
    for group, name, pin, planned in named:
        if name not in readers:
            continue
        net = driven[name]
        read_name, read_pin, read_net = readers[name]
        if read_net not in lengths or lengths[read_net] == 0.0:
            faults.append(f"{read_net} has no routed wire in {args.def_path}")
            continue
        master = design["components"][name]["master"]
        read_master = design["components"][read_name]["master"]
        net_load = lengths[read_net] * drive.WIRE_CAP \
            + readable.net_pin_load(design, macros, model, read_net, (read_name, read_pin))
        distance, cluster = readable.nearest_cluster(readable.centre(design, macros, read_name), clusters)
        result = readable.finish(model, read_master, read_pin,
                                 readable.figures(model, read_master, read_pin, net_load, reader[2], distance))
        ok = result["reach_fF"] is not None and result["load_fF"] <= result["reach_fF"]
        note = ""
        if planned:
            if size(master) < size(planned["master"]) or re.sub(r"_\d+$", "", master) != re.sub(r"_\d+$", "", planned["master"]):
                faults.append(f"{name} is {master}, planned {planned['master']}")
                note = "undone"
            buffer = planned.get("buffer")
            if buffer:
                loads = [component for component, _ in design["nets"][net]["pins"]]
                if buffer["instance"] not in loads:
                    faults.append(f"{buffer['instance']} no longer reads {net}")
                    note = "buffer lost"
        rows.append({"group": group, "net": read_net, "driver": f"{read_name}/{read_pin}", "master": read_master,
                     "buffer": planned["buffer"]["instance"] if planned and planned.get("buffer") else None,
                     "routed_um": round(lengths[read_net], 1), "cluster": cluster, "distance_um": round(distance, 1),
                     **result, "readable": ok, "note": note})

    prefix = readable.PREFIX
    print(f"# Named nets of {args.def_path}, written by scripts/readable_nets.py")
    print(f"# A net is readable when its routed load, one {reader[0][len(prefix):]} input ({1000 * reader[2]:.2f} fF) and "
          f"{readable.DETOUR} times the Manhattan distance to the nearest cluster at {1000 * drive.WIRE_CAP:.2f} fF/um")
    print(f"# stay within the reach of its driver at {readable.SLEW_LIMIT} ns at ss (input slew {drive.INPUT_SLEW} ns).")
    print(f"# {'net':<34} {'driver':<10} {'buffer':<18} {'routed':>7} {'nearest cluster':<26} {'distance':>8} "
          f"{'load':>7} {'reach':>7} {'slew':>6}  readable")
    for row in rows:
        print(f"  {row['net']:<34} {row['master'][len(prefix):]:<10} {row['buffer'] or '-':<18} {row['routed_um']:>7.1f} "
              f"{row['cluster']:<26} {row['distance_um']:>8.1f} {row['load_fF']:>7.1f} {row['reach_fF'] or 0:>7.1f} "
              f"{row['slew_ns']:>6.3f}  {'yes' if row['readable'] else 'NO'}{' ' + row['note'] if row['note'] else ''}")
    groups = {}
    for row in rows:
        entry = groups.setdefault(row["group"], [0, 0])
        entry[0] += 1
        entry[1] += row["readable"]
    for group, (count, good) in groups.items():
        print(f"  {group:<34} {good} of {count} readable")
    if args.json:
        Path(args.json).write_text(json.dumps({"def": args.def_path, "rows": rows, "faults": faults}, indent=1) + "\n")

    unreadable = [row["net"] for row in rows if not row["readable"]]
    for fault in faults:
        print(f"FAIL {fault}")
    if unreadable or faults:
        print(f"FAIL {len(unreadable)} of {len(rows)} named nets cannot be read within {readable.SLEW_LIMIT} ns"
              + (f", {len(faults)} faults" if faults else ""))
        sys.exit(1)
    print(f"PASS all {len(rows)} named nets can be read within {readable.SLEW_LIMIT} ns")


if __name__ == "__main__":
    main()
