#!/usr/bin/env python3
# ============================================================================
# eco.py
# Metal-only functional ECO of one level on its spares
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import patched  # noqa: E402


def step(name, command, log, env=None):
    """Runs one command with its output in a log, and stops the ECO on a failure."""
    started = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT,
                                env={**os.environ, **(env or {})})
    print(f"eco: {name} {'done' if result.returncode == 0 else 'FAILED'} in {time.time() - started:.0f} s (log {log})")
    if result.returncode:
        with open(log) as stream:
            lines = [line.rstrip() for line in stream if line.strip()]
        for line in lines[-12:]:
            print(f"    {line}")
        sys.exit(f"eco: {name} failed")


def setting(name):
    value = os.environ.get(name)
    if not value:
        sys.exit(f"eco: {name} is not set")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    # Settings come from the stage's environment, as for every layout stage.
    level = setting("ECO_LEVEL")
    patch_folder = setting("ECO_PATCH")
    out = os.path.abspath(setting("ECO_OUT"))
    base = setting("ECO_BASE")
    router = setting("ECO_ROUTER")
    modes = dict(pair.split("=", 1) for pair in setting("ECO_MODES").split())
    logs = os.path.join(out, "logs")
    os.makedirs(logs, exist_ok=True)
    source = os.path.join(out, "src")
    router_env = {"FLOW_OUT": out}

    # ------------------------------------------------------------------------
    # Patched copy
    # ------------------------------------------------------------------------
    patched.patched_copy(patch_folder, out, "eco")

    # ------------------------------------------------------------------------
    # Synthesis of the copy
    # ------------------------------------------------------------------------
    netlist = os.path.join(out, "synth.v")
    synth_env = {
        "SYNTH_FILES": " ".join(os.path.join(source, path) for path in setting("ECO_RTL").split()),
        "SYNTH_OUT": os.path.join(out, "synth"),
        "SYNTH_NETLIST": netlist,
    }
    step("synthesis", setting("ECO_SYNTH"), os.path.join(logs, "synth.log"), synth_env)

    # ------------------------------------------------------------------------
    # Plan on the spares
    # ------------------------------------------------------------------------
    plan = os.path.join(out, "plan.json")
    edits = os.path.join(out, "edits.tcl")
    # A fixed hash seed keeps the prover's order, and so the plan, the same
    # from run to run.
    step("plan", f"python3 flow/eco/plan.py --name {args.name} --base {base}/final.v --def {base}/final.def "
                 f"--new {netlist} --spares {base}/spares.json --out {plan} --tcl {edits} "
                 f"--work {out}/remap {setting('ECO_PLAN_ARGS')}",
         os.path.join(logs, "plan.log"), {"PYTHONHASHSEED": "0"})
    with open(plan) as stream:
        planned = json.load(stream)
    endpoints = os.path.join(out, "endpoints.txt")
    spare_of = {entry["name"]: entry["spare"] for entry in planned["new_registers"]}
    with open(endpoints, "w") as stream:
        for endpoint in planned["endpoints"]:
            instance, _, pin = endpoint["pin"].rpartition("/")
            stream.write(f"{spare_of.get(instance, instance)}/{pin}\n" if instance else f"{pin}\n")

    # ------------------------------------------------------------------------
    # Edits on the released database
    # ------------------------------------------------------------------------
    nets = os.path.join(out, "changed_nets.txt")
    step("edits", f"{router} flow/eco/apply.tcl", os.path.join(logs, "apply.log"),
         {**router_env, "STAGE_DB": f"{base}/final.odb", "SDC": modes["func"],
          "CLOCK_TREE_BUILT": "1", "ECO_EDITS": edits, "ECO_NETS": nets, "ECO_OUT": out})

    # Timing on placement estimates
    for mode, sdc in modes.items():
        step(f"timing {mode} on estimates", f"{router} flow/eco/timing.tcl",
             os.path.join(logs, f"timing_{mode}_estimates.log"),
             {**router_env, "ECO_DEF": f"{out}/patched.def", "SDC": sdc, "ECO_MODE": mode, "ECO_NETS": nets,
              "ECO_ENDPOINTS": endpoints, "ECO_REPORT": f"{out}/timing_{mode}_estimates"})

    # ------------------------------------------------------------------------
    # Metal-only route of the changed nets
    # ------------------------------------------------------------------------
    # A held signal net that walls in a changed one is routed again with it,
    # up to twice. Clock nets stay held, so the tree keeps its wires.
    final_def = os.path.join(out, "final.def")
    blocking = os.path.join(out, "reroute", "blocking_nets.txt")
    for attempt in range(3):
        if os.path.exists(blocking):
            os.remove(blocking)
        command = (f"python3 flow/eco/reroute.py --def {out}/patched.def --nets {nets} --out {final_def} "
                   f"--work {out}/reroute --antenna-nets {out}/antenna_nets.txt {setting('ECO_REROUTE_ARGS')}")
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
        clocks = [net for net in walls if "clk" in net]
        if not walls or clocks or attempt == 2:
            step("reroute", f"tail -20 {log}; exit 1", os.path.join(logs, "reroute_failed.log"))
        with open(nets, "a") as stream:
            for net in walls:
                stream.write(net + "\n")
        print(f"eco: held nets {' '.join(walls)} are routed again with the changed nets")
    with open(f"{out}/antenna_nets.txt") as stream:
        antenna = [line.strip() for line in stream if line.strip()]
    if antenna:
        sys.exit(f"eco: changed nets break an antenna rule: {' '.join(antenna)}")

    # Timing on extracted wires
    for mode, sdc in modes.items():
        step(f"timing {mode} extracted", f"{router} flow/eco/timing.tcl",
             os.path.join(logs, f"timing_{mode}_extracted.log"),
             {**router_env, "ECO_DEF": final_def, "SDC": sdc, "ECO_MODE": mode, "ECO_NETS": nets,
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
    # Every layer that a changed wire or via draws on, the via's enclosures
    # included, is a changed mask.
    layers = sorted({layer for lengths in routed["length_um"].values() for layer, length in lengths.items() if length > 0}
                    | {via for cuts in routed["vias"].values() for via in cuts}
                    | set(routed.get("layers_touched", [])))
    routed["layers"] = layers
    timing = {}
    for name in sorted(os.listdir(logs)):
        if name.startswith("timing_"):
            with open(os.path.join(logs, name)) as stream:
                timing[name[len("timing_"):-len(".log")]] = [line.strip() for line in stream
                                                             if line.startswith("timing: ") and " on " in line]
    summary = {"name": args.name, "level": level, "plan": planned["summary"],
               "endpoints": planned["endpoints"], "new_registers": planned["new_registers"],
               "spares_used": planned["spares_used"], "dead_gates": planned["dead_gates"],
               "nets_rerouted": routed.get("nets", []), "layers_changed": routed.get("layers", []),
               "timing": timing}
    with open(f"{out}/eco.json", "w") as stream:
        json.dump(summary, stream, indent=1)
    print(f"eco: {args.name} applied on {len(summary['spares_used'])} spares, "
          f"{len(summary['nets_rerouted'])} nets rerouted on {', '.join(summary['layers_changed']) or 'no layer'}")


if __name__ == "__main__":
    main()
