#!/usr/bin/env python3
# ============================================================================
# all_layer.py
# All-layer ECO of the top on new library cells
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco import setting, step  # noqa: E402


ROUNDS = 4
MISSED = re.compile(r"^timing: FAIL \S+ limit on extracted at \S+ on net \{(.*)\}")


def layout_round(name, out, base, router, router_env, modes, logs, refuse, tap, number):
    """One round of plan, edits, route and extracted timing; returns the
    plan and the nets that miss the slew bound."""
    netlist = os.path.join(out, "synth.v")
    plan = os.path.join(out, "plan.json")
    edits = os.path.join(out, "edits.tcl")
    step(f"plan {number}", f"python3 flow/eco/cells.py --name {name} --base {base}/final.v --def {base}/final.def "
                           f"--new {netlist} --spares {base}/spares.json --out {plan} --tcl {edits} "
                           f"--work {out}/remap --refuse {refuse} --tap {tap} {setting('ECO_PLAN_ARGS')}",
         os.path.join(logs, f"plan_{number}.log"), {"PYTHONHASHSEED": "0"})
    with open(plan) as stream:
        planned = json.load(stream)
    endpoints = os.path.join(out, "endpoints.txt")
    with open(endpoints, "w") as stream:
        for endpoint in planned["endpoints"]:
            stream.write(endpoint["pin"] + "\n")
        for register in planned["new_registers"]:
            stream.write(f"{register['name']}/D\n")

    # Edits on the released database
    nets = os.path.join(out, "changed_nets.txt")
    cells = os.path.join(out, "new_cells.txt")
    step(f"edits {number}", f"{router} flow/eco/cells.tcl", os.path.join(logs, f"apply_{number}.log"),
         {**router_env, "STAGE_DB": f"{base}/final.odb", "SDC": modes["func"],
          "CLOCK_TREE_BUILT": "1", "ECO_EDITS": edits, "ECO_NETS": nets, "ECO_CELLS": cells, "ECO_OUT": out})

    # Route of the new and changed nets
    final_def = os.path.join(out, "final.def")
    command = (f"python3 flow/eco/reroute.py --def {out}/patched.def --nets {nets} --out {final_def} "
               f"--work {out}/reroute --antenna-nets {out}/antenna_nets.txt --cells {cells} "
               f"{setting('ECO_REROUTE_ARGS')}")
    step(f"reroute {number}", command, os.path.join(logs, f"reroute_{number}.log"))
    with open(f"{out}/antenna_nets.txt") as stream:
        antenna = [line.strip() for line in stream if line.strip()]
    if antenna:
        sys.exit(f"eco: routed nets break an antenna rule: {' '.join(antenna)}")

    # Timing on extracted wires. Slews are held to 0.45 ns, as in the top's
    # repair stage, because sign-off's extraction reads 5 to 9% higher.
    missed = set()
    for mode, sdc in modes.items():
        log = os.path.join(logs, f"timing_{mode}_extracted_{number}.log")
        environment = {**os.environ, **router_env, "ECO_DEF": final_def, "SDC": sdc, "ECO_MODE": mode,
                       "ECO_NETS": nets, "ECO_MAX_SLEW": "0.45", "ECO_ENDPOINTS": endpoints,
                       "ECO_REPORT": f"{out}/timing_{mode}_extracted", "ECO_RULES_MAX": setting("RCX_RULES_MAX"),
                       "ECO_RULES_MIN": setting("RCX_RULES_MIN")}
        with open(log, "w") as stream:
            code = subprocess.run(f"{router} flow/eco/timing.tcl", shell=True, stdout=stream,
                                  stderr=subprocess.STDOUT, env=environment).returncode
        with open(log) as stream:
            lines = stream.read().splitlines()
        failures = [line for line in lines if line.startswith("timing: FAIL")]
        found = {match.group(1) for match in map(MISSED.match, failures) if match}
        other = [line for line in failures if not MISSED.match(line)]
        print(f"eco: timing {mode} {number}: {len(failures)} failures, {len(found)} nets over the slew bound "
              f"(log {log})")
        if other or (code and not found) or any(not net for net in found):
            for line in (other or lines[-12:]):
                print(f"    {line}")
            sys.exit(f"eco: timing {mode} of round {number} failed")
        missed |= found
    return planned, sorted(missed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    copy = setting("ECO_COPY")
    out = os.path.abspath(setting("ECO_OUT"))
    base = setting("ECO_BASE")
    router = setting("ECO_ROUTER")
    modes = dict(pair.split("=", 1) for pair in setting("ECO_MODES").split())
    logs = os.path.join(out, "logs")
    os.makedirs(logs, exist_ok=True)
    router_env = {"FLOW_OUT": out}

    # ------------------------------------------------------------------------
    # Reference netlist
    # ------------------------------------------------------------------------
    # The patched copy synthesized with the top's script and settings
    netlist = os.path.join(out, "synth.v")
    synth_env = {
        "SYNTH_FILES": " ".join(os.path.join(copy, path) for path in setting("ECO_RTL").split()),
        "SYNTH_OUT": os.path.join(out, "synth"),
        "SYNTH_NETLIST": netlist,
    }
    step("synthesis", setting("ECO_SYNTH"), os.path.join(logs, "synth.log"), synth_env)

    # ------------------------------------------------------------------------
    # Rounds of plan, edits, route and timing
    # ------------------------------------------------------------------------
    # A round whose extracted slews miss on a 1.2 net is planned again: a net
    # that a new cell's site crossed is refused to sites, and a net that new
    # pins read goes behind a tap. Nothing else is retried.
    refuse = os.path.join(out, "refused_nets.txt")
    tap = os.path.join(out, "tapped_nets.txt")
    for path in (refuse, tap):
        open(path, "w").close()
    for round_number in range(1, ROUNDS + 1):
        planned, missed = layout_round(args.name, out, base, router, router_env, modes, logs, refuse, tap,
                                       round_number)
        if not missed:
            break
        crossing = set(planned["crossing_nets"])
        created = set(planned["nets_created"])
        refused, tapped, other = [], [], []
        for net in missed:
            if net in crossing:
                refused.append(net)
            elif net not in created:
                tapped.append(net)
            else:
                other.append(net)
        if other or round_number == ROUNDS:
            sys.exit(f"eco: round {round_number} misses the slew bound on {' '.join(sorted(missed))}")
        with open(refuse, "a") as stream:
            stream.write("".join(net + "\n" for net in sorted(refused)))
        with open(tap, "a") as stream:
            stream.write("".join(net + "\n" for net in sorted(tapped)))
        print(f"eco: round {round_number} misses the slew bound: refused to sites {' '.join(refused) or 'none'}, "
              f"tapped {' '.join(tapped) or 'none'}")
    final_def = os.path.join(out, "final.def")

    # ------------------------------------------------------------------------
    # Database, netlist and GDS
    # ------------------------------------------------------------------------
    step("database", f"{router} flow/eco/database.tcl", os.path.join(logs, "database.log"),
         {**router_env, "ECO_DEF": final_def, "ECO_OUT": out})
    step("gds", setting("ECO_GDS").format(def_path=final_def, gds=f"{out}/final.gds"), os.path.join(logs, "gds.log"))

    # Clock windows and read register margins, as the top's last stage
    # reports them for 1.2
    step("clock report", f"{router} flow/eco/clock.tcl", os.path.join(logs, "clock.log"),
         {**router_env, "STAGE_DB": f"{out}/final.odb", "SDC": modes["func"], "CLOCK_TREE_BUILT": "1"})

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    with open(f"{out}/reroute/summary.json") as stream:
        routed = json.load(stream)
    timing = {}
    for name in sorted(os.listdir(logs)):
        if name.startswith("timing_"):
            with open(os.path.join(logs, name)) as stream:
                timing[name[len("timing_"):-len(".log")]] = [line.strip() for line in stream
                                                             if line.startswith("timing: ") and " on " in line]
    summary = {"name": args.name, "plan": planned["summary"], "cells_by_kind": planned["cells_by_kind"],
               "cells": planned["cells"], "fills_removed": planned["fills_removed"],
               "fills_added": planned["fills_added"], "new_registers": planned["new_registers"],
               "stitched": planned["stitched"], "nets_rerouted": routed.get("nets", []),
               "route": {key: routed.get(key) for key in ("violations", "check_violations", "antenna",
                                                          "contact_repaired", "contact_clashes")},
               "timing": timing}
    with open(f"{out}/eco.json", "w") as stream:
        json.dump(summary, stream, indent=1)
    print(f"eco: {args.name} added {len(planned['cells'])} cells and {len(planned['fills_added'])} fillers, "
          f"removed {len(planned['fills_removed'])} fillers, {len(summary['nets_rerouted'])} nets routed")


if __name__ == "__main__":
    main()
