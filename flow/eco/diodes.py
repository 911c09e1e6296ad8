#!/usr/bin/env python3
# ============================================================================
# diodes.py
# Spare diodes on changed nets over an antenna rule
# ============================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

DIODE_KIND = "diode_2"
DIODE_PIN = "DIODE"


def connections(def_path, instances):
    """Net of each pin (instance, pin) asked for, read from the DEF's NETS."""
    wanted = {netlist._def_name(name) for name, _ in instances}
    found = {}
    inside = False
    name = None
    with open(def_path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            entry = re.match(r"\s*- (\S+)", line)
            if entry:
                name = netlist._def_name(entry.group(1))
            for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                owner = netlist._def_name(owner)
                if owner in wanted:
                    found[(owner, pin)] = name
    return found


def main():
    parser = argparse.ArgumentParser(description="Connects each changed net that breaks an antenna rule to the "
                                                 "spare diode of the cluster nearest its failing gate.")
    parser.add_argument("--antennas", required=True, help="'NET PIN...' lines of the antenna check")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--spares", required=True, help="spare list (JSON)")
    parser.add_argument("--def", dest="defn", required=True, help="patched DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF for cell sizes")
    parser.add_argument("--tcl", required=True, help="edits to source after the plan's")
    parser.add_argument("--out", required=True, help="diodes taken (JSON)")
    args = parser.parse_args()

    changed = {line.strip().replace("\\", "") for line in Path(args.nets).read_text().splitlines() if line.strip()}
    violations = [line.split() for line in Path(args.antennas).read_text().splitlines() if line.strip()]
    held = [words[0] for words in violations if words[0].replace("\\", "") not in changed]
    if held:
        sys.exit(f"diodes: held nets break an antenna rule, which no ECO edit made: {' '.join(held)}")
    spares = json.loads(Path(args.spares).read_text())
    diodes = {spare["cluster"]: spare for spare in spares["spares"] if spare["kind"] == DIODE_KIND}
    places = netlist.read_places(args.defn, netlist.read_sizes(args.lef))
    centres = {}
    for cluster, tie in spares["ties"].items():
        if tie["instance"] in places:
            centres[cluster] = places[tie["instance"]][1:]
    if not diodes or not centres:
        sys.exit("diodes: the spare list gives no diode or no placed tie")
    current = connections(args.defn, [(spare["name"], DIODE_PIN) for spare in diodes.values()])

    lines = ["# " + "=" * 76, "# diodes.tcl", "# Spare diodes on changed nets, written by flow/eco/diodes.py", "# " + "=" * 76,
             "", "set block [ord::get_db_block]", ""]
    taken = []
    for words in violations:
        net = words[0].replace("\\", "")
        gates = [pin.rpartition("/")[0] for pin in words[1:]]
        points = [places[gate][1:] for gate in gates if gate in places]
        if not points:
            sys.exit(f"diodes: {net} breaks an antenna rule at no placed gate ({' '.join(words[1:]) or 'none named'})")
        point = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        cluster = min((name for name in centres if name in diodes),
                      key=lambda name: (math.dist(centres[name], point), name))
        diode = diodes[cluster]
        tie = spares["ties"][cluster]["low"]
        now = current.get((diode["name"], DIODE_PIN))
        if now != tie or any(entry["diode"] == diode["name"] for entry in taken):
            sys.exit(f"diodes: {net} needs the diode of {cluster}, {diode['name']}, which is on {now} and not free")
        taken.append({"net": net, "pins": words[1:], "cluster": cluster, "diode": diode["name"],
                      "distance_um": round(math.dist((diode["x"], diode["y"]), point), 1), "tie": tie})
        lines += [f"# {diode['name']}/{DIODE_PIN}: {tie} to {net}",
                  f"set iterm [[$block findInst {diode['name']}] findITerm {DIODE_PIN}]",
                  "$iterm disconnect",
                  f"$iterm connect [$block findNet {{{net}}}]",
                  f"lappend eco_nets {{{net}}} {tie}", ""]
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    Path(args.out).write_text(json.dumps(taken, indent=1) + "\n")
    for entry in taken:
        print(f"diodes: {entry['diode']} of {entry['cluster']} on {entry['net']}, {entry['distance_um']} um "
              f"from its failing gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
