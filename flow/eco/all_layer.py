#!/usr/bin/env python3
# ============================================================================
# all_layer.py
# All-layer ECO of the top on new library cells
# ============================================================================

import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco import setting, step  # noqa: E402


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
    # Plan on new cells
    # ------------------------------------------------------------------------
    plan = os.path.join(out, "plan.json")
    edits = os.path.join(out, "edits.tcl")
    step("plan", f"python3 flow/eco/cells.py --name {args.name} --base {base}/final.v --def {base}/final.def "
                 f"--new {netlist} --spares {base}/spares.json --out {plan} --tcl {edits} "
                 f"--work {out}/remap {setting('ECO_PLAN_ARGS')}",
         os.path.join(logs, "plan.log"), {"PYTHONHASHSEED": "0"})
    with open(plan) as stream:
        planned = json.load(stream)
    endpoints = os.path.join(out, "endpoints.txt")
    with open(endpoints, "w") as stream:
        for endpoint in planned["endpoints"]:
            stream.write(endpoint["pin"] + "\n")
        for register in planned["new_registers"]:
            stream.write(f"{register['name']}/D\n")

    # ------------------------------------------------------------------------
    # Edits on the released database
    # ------------------------------------------------------------------------
    nets = os.path.join(out, "changed_nets.txt")
    cells = os.path.join(out, "new_cells.txt")
    step("edits", f"{router} flow/eco/cells.tcl", os.path.join(logs, "apply.log"),
         {**router_env, "STAGE_DB": f"{base}/final.odb", "SDC": modes["func"],
          "CLOCK_TREE_BUILT": "1", "ECO_EDITS": edits, "ECO_NETS": nets, "ECO_CELLS": cells, "ECO_OUT": out})

    # ------------------------------------------------------------------------
    # Route of the new and changed nets
    # ------------------------------------------------------------------------
    # A held signal net that walls in a changed one is routed again with it,
    # up to twice, and timed with the rest.
    final_def = os.path.join(out, "final.def")
    blocking = os.path.join(out, "reroute", "blocking_nets.txt")
    for attempt in range(3):
        if os.path.exists(blocking):
            os.remove(blocking)
        command = (f"python3 flow/eco/reroute.py --def {out}/patched.def --nets {nets} --out {final_def} "
                   f"--work {out}/reroute --antenna-nets {out}/antenna_nets.txt --cells {cells} "
                   f"{setting('ECO_REROUTE_ARGS')}")
        log = os.path.join(logs, f"reroute_{attempt + 1}.log")
        with open(log, "w") as stream:
            result = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT)
        print(f"eco: reroute {attempt + 1} {'done' if result.returncode == 0 else 'FAILED'} (log {log})")
        if result.returncode == 0:
            break
        walls = []
        if os.path.exists(blocking):
            with open(blocking) as stream:
                walls = [line.strip() for line in stream if line.strip()]
        if not walls or attempt == 2:
            step("reroute", f"tail -20 {shlex.quote(log)}; exit 1", os.path.join(logs, "reroute_failed.log"))
        with open(nets, "a") as stream:
            for net in walls:
                stream.write(net + "\n")
        print(f"eco: held nets {' '.join(walls)} are routed again with the changed nets")
    with open(f"{out}/antenna_nets.txt") as stream:
        antenna = [line.strip() for line in stream if line.strip()]
    if antenna:
        sys.exit(f"eco: routed nets break an antenna rule: {' '.join(antenna)}")

    # Timing on extracted wires. Slews are held to 0.45 ns, as in the top's
    # repair stage, because sign-off's extraction reads 5 to 9% higher.
    for mode, sdc in modes.items():
        step(f"timing {mode} extracted", f"{router} flow/eco/timing.tcl",
             os.path.join(logs, f"timing_{mode}_extracted.log"),
             {**router_env, "ECO_DEF": final_def, "SDC": sdc, "ECO_MODE": mode, "ECO_NETS": nets, "ECO_MAX_SLEW": "0.45",
              "ECO_ENDPOINTS": endpoints, "ECO_REPORT": f"{out}/timing_{mode}_extracted",
              "ECO_RULES_MAX": setting("RCX_RULES_MAX"), "ECO_RULES_MIN": setting("RCX_RULES_MIN")})

    # ------------------------------------------------------------------------
    # Database, netlist and GDS
    # ------------------------------------------------------------------------
    step("database", f"{router} flow/eco/database.tcl", os.path.join(logs, "database.log"),
         {**router_env, "ECO_DEF": final_def, "ECO_OUT": out})
    step("gds", setting("ECO_GDS").format(def_path=final_def, gds=f"{out}/final.gds"), os.path.join(logs, "gds.log"))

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
