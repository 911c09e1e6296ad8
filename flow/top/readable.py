#!/usr/bin/env python3
# ============================================================================
# readable.py
# Driver sizes for the nets a fix is likely to read
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import drive  # noqa: E402
from repeaters import read_def, read_lef, section, statements, transform, unescape  # noqa: E402

# Nets that a late fix is likely to read, by the driver that must carry a
# spare's input and the wire to the nearest cluster.
NAMED = (
    ("count control", ("u_count_sum.iteration_*", "u_count_sum.changed_q*", "u_count_sum.valid_q*",
                       "u_count_sum.first_q*", "u_count_sum.last_q*", "u_count_sum.entry_q*",
                       "u_count_sum.entry_last_q*"), "Q"),
    ("sequencer entries", ("u_sequencer.entry_*",), "Q"),
    ("stream-in header", ("u_stream_in.header_*",), "Q"),
)

# Gates by cell and input nets, since synthesis renumbers its instances at
# every change of the RTL. The nor4b of entry_q, valid_q and first_q is what
# the count_status rehearsal reads besides changed_q, entry_last_q,
# iteration_changed and a buffered valid_q (a nand3 in 1.4 and 1.5).
GATES = (
    ("count_status reads", "nor4b", ("u_count_sum.entry_q[0]", "u_count_sum.entry_q[1]", "u_count_sum.valid_q"), "Y"),
)

SLEW_LIMIT = 0.5
# Routed wire against the Manhattan distance or the half-perimeter of a net
DETOUR = 1.25
# The plan holds each load to this share of the driver's reach, for the
# legalization, repair and routing that follow global placement, and takes
# no size-1 driver: a sdfxtp_1 planned to 26 fF of its 33.1 fF read 35.5 fF
# once routed.
PLAN_SHARE = 0.75
PREFIX = "sky130_fd_sc_hd__"
# Buffers at an output, which stand beside the driver and carry its old
# loads. No repair sizes them, so they are held to a share of their reach
# at the flow's slew bound: a buf_4 planned to 58 fF of its 114 fF at the
# limit drove 262 um of routed wire to 0.51 ns. Loads beyond the strongest
# buffer's share are left to the repair, which buffers that net further.
# The repair bars the weaker buffers.
BUFFERS = tuple(PREFIX + name for name in ("buf_4", "buf_6", "buf_8", "buf_12", "buf_16"))
BUFFER_BOUND = 0.45
BUFFER_SHARE = 0.6
BUFFER_GAP = 10.0


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
def named_drivers(design, macros):
    """(group, instance, output pin) of every named driver, in NAMED order."""
    found = []
    for group, patterns, pin in NAMED:
        names = sorted(name for name, entry in design["components"].items()
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)
                       and pin in macros.get(entry["master"], {}).get("pins", {}))
        if not names:
            sys.exit(f"readable: no {group} driver matches {', '.join(patterns)}")
        found += [(group, name, pin) for name in names]

    inputs = {}
    for net, entry in design["nets"].items():
        for component, pin in entry["pins"]:
            inputs.setdefault(component, set()).add(net)
    for group, cell, nets, pin in GATES:
        names = sorted(name for name, entry in design["components"].items()
                       if entry["master"].endswith(f"__{cell}_" + entry["master"].rsplit("_", 1)[-1])
                       and set(nets) <= inputs.get(name, set()))
        if len(names) != 1:
            sys.exit(f"readable: {len(names)} {cell} gates read {', '.join(nets)}, where {group} needs one")
        found.append((group, names[0], pin))
    return found


def pin_nets(design):
    return {pin: name for name, net in design["nets"].items() for pin in net["pins"]}


def centre(design, macros, name):
    entry = design["components"][name]
    macro = macros[entry["master"]]
    return entry["x"] + macro["width"] / 2, entry["y"] + macro["height"] / 2


def pin_place(design, macros, component, pin):
    if component == "PIN":
        port = design["ports"][pin]
        return port["x"], port["y"]
    entry = design["components"][component]
    macro = macros[entry["master"]]
    point = macro["pins"][pin]["center"] or (macro["width"] / 2, macro["height"] / 2)
    x, y = transform(point[0], point[1], macro["width"], macro["height"], entry["orient"])
    return entry["x"] + x, entry["y"] + y


def cluster_centres(path):
    places = {}
    for entry in json.loads(Path(path).read_text()):
        places.setdefault(entry["cluster"], []).append((entry["x"], entry["y"]))
    if not places:
        sys.exit(f"readable: {path} lists no spare cells")
    return {name: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for name, points in places.items()}


def spare_reader(path, macros, model):
    """The spare input of largest capacitance, clock and scan pins aside."""
    best = None
    for master in sorted({entry["master"] for entry in json.loads(Path(path).read_text())}):
        for pin, shape in macros.get(master, {}).get("pins", {}).items():
            if shape["direction"] != "INPUT" or shape["use"] not in ("SIGNAL", "ANALOG") \
                    or pin in ("CLK", "SCD", "SCE", "RESET_B", "SET_B"):
                continue
            cap = model.pin_cap(master, pin)
            if best is None or cap > best[2]:
                best = (master, pin, cap)
    if best is None:
        sys.exit(f"readable: no spare input in {path}")
    return best


def routed_lengths(path, names):
    """Routed length in um of each of the named nets of a DEF."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lengths = {}
    for words in statements(section(text, "NETS")):
        if words[0] != "-" or unescape(words[1]) not in names:
            continue
        total = 0.0
        last = None
        k = next((k for k in range(2, len(words) - 1)
                  if words[k] == "+" and words[k + 1] in ("ROUTED", "FIXED", "COVER")), len(words))
        while k < len(words):
            word = words[k]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                last = None
            elif word == "(" and k + 3 < len(words):
                end = words.index(")", k)
                if end - k in (3, 4):
                    x = last[0] if words[k + 1] == "*" else float(words[k + 1])
                    y = last[1] if words[k + 2] == "*" else float(words[k + 2])
                    if last is not None:
                        total += abs(x - last[0]) + abs(y - last[1])
                    last = (x, y)
                k = end
            elif word == "RECT":
                k = words.index(")", k)
            k += 1
        lengths[unescape(words[1])] = total / units
    return lengths


# ----------------------------------------------------------------------------
# Drive
# ----------------------------------------------------------------------------
def slew_at(model, cell, pin, load):
    """Output slew at ss, at the model's input slew, into a load in pF."""
    saved = model.target
    low, high = 0.005, 5.0
    for _ in range(24):
        model.target = (low + high) / 2
        model.cells.pop(cell, None)
        if model.reach(cell, pin) >= load:
            high = model.target
        else:
            low = model.target
    model.target = saved
    model.cells.pop(cell, None)
    return high


def sizes_of(model, master):
    """The cells of the master's family in the library, smallest first."""
    match = re.match(r"^(.*)_(\d+)$", master)
    if not match:
        return [master]
    family = match.group(1)
    found = [(int(size.group(1)), name) for name in model.starts
             if (size := re.match(r"^%s_(\d+)$" % re.escape(family), name))]
    return [name for _, name in sorted(found)]


def figures(model, master, pin, net_load, reader_cap, distance):
    wire = DETOUR * distance * drive.WIRE_CAP
    return {"net_fF": round(1000 * net_load, 1), "spare_fF": round(1000 * reader_cap, 2),
            "wire_fF": round(1000 * wire, 1), "load": net_load + reader_cap + wire,
            "reach": model.reach(master, pin)}


def fits(result):
    return result["reach"] is not None and result["load"] <= PLAN_SHARE * result["reach"]


def finish(model, master, pin, result):
    """The figures as the plan and the report give them."""
    load = result.pop("load")
    reach = result.pop("reach")
    result["load_fF"] = round(1000 * load, 1)
    result["reach_fF"] = round(1000 * reach, 1) if reach is not None else None
    result["slew_ns"] = round(slew_at(model, master, pin, load), 3)
    return result


def nearest_cluster(place, clusters):
    return min(((abs(place[0] - x) + abs(place[1] - y), name) for name, (x, y) in clusters.items()))


def net_pin_load(design, macros, model, net, driver):
    caps = []
    for component, pin in design["nets"][net]["pins"]:
        if (component, pin) == driver:
            continue
        if component == "PIN":
            caps.append(drive.DEFAULT_PIN_CAP)
        else:
            caps.append(model.pin_cap(design["components"][component]["master"], pin))
    return sum(caps)


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Sizes the drivers of the nets that a fix is likely to read.")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF after global placement")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="standard cell Liberty of the slow corner")
    parser.add_argument("--spares", required=True, help="spares_plan.json of the global placement stage")
    parser.add_argument("--json", required=True, help="plan to write")
    parser.add_argument("--tcl", required=True, help="the plan's masters for the layout stages")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    design = read_def(args.def_path)
    model = drive.Drive([args.liberty], SLEW_LIMIT)
    bound = drive.Drive([args.liberty], BUFFER_BOUND)
    clusters = cluster_centres(args.spares)
    reader = spare_reader(args.spares, macros, model)
    nets = pin_nets(design)

    entries = []
    faults = []
    for group, name, pin in named_drivers(design, macros):
        net = nets.get((name, pin))
        if net is None:
            faults.append(f"{name}/{pin} drives no net")
            continue
        points = [pin_place(design, macros, component, other) for component, other in design["nets"][net]["pins"]]
        net_load = DETOUR * drive.net_load(points, []) + net_pin_load(design, macros, model, net, (name, pin))
        distance, cluster = nearest_cluster(centre(design, macros, name), clusters)
        before = design["components"][name]["master"]
        ladder = sizes_of(model, before)
        ladder = ladder[ladder.index(before) if before in ladder else 0:]
        ladder = [master for master in ladder if not master.endswith("_1")] or ladder

        # The driver alone, or a buffer at its output that takes the old loads
        chosen = None
        for master in ladder:
            result = figures(model, master, pin, net_load, reader[2], distance)
            if fits(result):
                chosen = (master, None, result)
                break
        if chosen is None:
            buffer = next((candidate for candidate in BUFFERS
                           if net_load <= BUFFER_SHARE * bound.reach(candidate, "X")), BUFFERS[-1])
            if buffer is not None:
                stub = model.pin_cap(buffer, "A") + BUFFER_GAP * drive.WIRE_CAP
                for master in ladder:
                    result = figures(model, master, pin, stub, reader[2], distance)
                    if fits(result):
                        chosen = (master, buffer, result)
                        break
        # A driver too weak for the read even alone, such as a nor4b: the
        # buffer beside it takes every load, and the read is planned on the
        # buffer's output.
        through = False
        if chosen is None:
            stub = BUFFER_GAP * drive.WIRE_CAP
            for buffer in BUFFERS:
                result = figures(model, buffer, "X", net_load, reader[2], distance)
                master = next((candidate for candidate in ladder
                               if fits(figures(model, candidate, pin, stub + model.pin_cap(buffer, "A"), 0.0, 0.0))),
                              None)
                if fits(result) and master is not None:
                    chosen = (master, buffer, result)
                    through = True
                    break
        if chosen is None:
            largest = figures(model, ladder[-1], pin, net_load, reader[2], distance)
            faults.append(f"{net}: {ladder[-1][len(PREFIX):]} reaches {1000 * largest['reach']:.1f} fF, "
                          f"{1000 * largest['load']:.1f} fF needed with {cluster} {distance:.1f} um away, "
                          f"and no buffer at its output serves; a cluster must stand nearer")
            continue
        master, buffer, result = chosen
        entry = {"group": group, "instance": name, "pin": pin, "net": net, "master_before": before,
                 "master": master, "buffer": None, "cluster": cluster, "distance_um": round(distance, 1),
                 **finish(model, buffer if through else master, "X" if through else pin, result)}
        if buffer is not None:
            entry["buffer"] = {"instance": f"readable_buffer_{sum(1 for e in entries if e['buffer'])}",
                               "master": buffer, "net": f"readable_net_{sum(1 for e in entries if e['buffer'])}",
                               "load_fF": round(1000 * net_load, 1),
                               "reach_fF": round(1000 * bound.reach(buffer, "X"), 1), "bound_ns": BUFFER_BOUND,
                               "read": through}
        entries.append(entry)
    if faults:
        for fault in faults:
            print(f"readable: {fault}")
        sys.exit(f"readable: {len(faults)} named nets cannot be read within {SLEW_LIMIT} ns")

    def area(master):
        return macros[master]["width"] * macros[master]["height"]

    sized = [entry for entry in entries if entry["master"] != entry["master_before"]]
    buffered = [entry for entry in entries if entry["buffer"]]
    added = sum(area(entry["master"]) - area(entry["master_before"]) for entry in sized) \
        + sum(area(entry["buffer"]["master"]) for entry in buffered)
    plan = {"slew_limit_ns": SLEW_LIMIT, "detour": DETOUR, "plan_share": PLAN_SHARE,
            "wire_fF_per_um": 1000 * drive.WIRE_CAP, "input_slew_ns": drive.INPUT_SLEW,
            "spare_reader": {"master": reader[0], "pin": reader[1], "fF": round(1000 * reader[2], 2)},
            "drivers": entries, "sized": [entry["instance"] for entry in sized],
            "buffers": [entry["buffer"]["instance"] for entry in buffered], "area_added_um2": round(added, 1)}
    Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")
    lines = ["# " + "=" * 76, "# readable_plan.tcl", "# Masters of the readable drivers, generated by flow/top/readable.py",
             "# " + "=" * 76, "", "set readable_masters {"]
    lines += [f"    {{{entry['instance']}}} {entry['master']}" for entry in sized]
    lines += ["}", "", "set readable_buffers {"]
    lines += [f"    {{{entry['instance']}}} {entry['pin']} {entry['buffer']['master']} {entry['buffer']['instance']} "
              f"{entry['buffer']['net']}" for entry in buffered]
    lines += ["}", ""]
    Path(args.tcl).write_text("\n".join(lines))

    for entry in entries:
        buffer = entry["buffer"]["master"][len(PREFIX):] if entry["buffer"] else "-"
        print(f"readable: {entry['net']:<40} {entry['master_before'][len(PREFIX):]:>9} -> {entry['master'][len(PREFIX):]:<9} "
              f"buffer {buffer:<7} {entry['cluster']:<26} {entry['distance_um']:>6.1f} um {entry['load_fF']:>6.1f} fF "
              f"of {entry['reach_fF']:>6.1f} fF, {entry['slew_ns']:.3f} ns")
    print(f"readable: {len(entries)} named nets, {len(sized)} drivers sized, {len(buffered)} buffers at an output, "
          f"{added:+.1f} um2")


if __name__ == "__main__":
    main()
