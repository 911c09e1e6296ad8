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


def run(name, command, log, env=None):
    """Runs one command with its output in a log; gives its exit code."""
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
    return result.returncode


def step(name, command, log, env=None):
    """Runs one command, and stops the ECO on a failure."""
    if run(name, command, log, env):
        sys.exit(f"eco: {name} failed")


def lines_of(path):
    if not os.path.exists(path):
        return []
    with open(path) as stream:
        return [line.strip() for line in stream if line.strip()]


def write_walls(out, planned, rounds):
    """The held nets freed, buffered and refused, in eco.json's words."""
    walls = planned.get("walls", {})
    lines = ["Held nets round the changed pins", ""]
    if not walls.get("pins"):
        lines.append("walled in   no pin of a changed net")
    for entry in walls.get("pins", []):
        lines.append(f"walled in   {entry['pin']} ({entry['rule']} rule): {' '.join(entry['walls']) or 'cell shapes'}")
    for entry in walls.get("freed", []):
        lines.append(f"freed       {entry['net']} for {entry['pin']}: {entry['expected_um']} um expected, "
                     f"{entry['allowance_um']} um allowed")
    for entry in walls.get("buffered", []):
        lines.append(f"buffered    {entry['net']} for {entry['pin']} through {entry['buffer']}")
    for entry in walls.get("refused", []):
        lines.append(f"refused     {entry['net']} for {entry['pin']}: {entry.get('reason')}")
    for reason in planned.get("refused", []):
        lines.append(f"change      refused: {reason}")
    lines.append(f"rounds      {rounds}")
    with open(os.path.join(out, "walls.rpt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return walls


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
    # Plan, edits and route, in rounds
    # ------------------------------------------------------------------------
    # A route that overflows or leaves violations names held nets round the
    # changed pins, and the next round's plan judges them: freed within their
    # driver's room, buffered, or the change refused.
    plan = os.path.join(out, "plan.json")
    edits = os.path.join(out, "edits.tcl")
    nets = os.path.join(out, "changed_nets.txt")
    endpoints = os.path.join(out, "endpoints.txt")
    final_def = os.path.join(out, "final.def")
    route_walls = os.path.join(out, "walls_route.txt")
    allowances = os.path.join(out, "allowances.txt")
    antennas = os.path.join(out, "antenna_nets.txt")
    diodes = []
    for stale in (route_walls, antennas, os.path.join(out, "diodes.tcl"), os.path.join(out, "diodes.json")):
        if os.path.exists(stale):
            os.remove(stale)
    for attempt in range(1, 4):
        # A fixed hash seed keeps the prover's order, and so the plan, the same
        # from run to run.
        walls_option = f"--walls {route_walls}" if os.path.exists(route_walls) else ""
        code = run(f"plan {attempt}", f"python3 flow/eco/plan.py --name {args.name} --base {base}/final.v "
                                      f"--def {base}/final.def --new {netlist} --spares {base}/spares.json "
                                      f"--out {plan} --tcl {edits} --work {out}/remap {walls_option} "
                                      f"{setting('ECO_PLAN_ARGS')}",
                   os.path.join(logs, f"plan_{attempt}.log"), {"PYTHONHASHSEED": "0"})
        planned = None
        if os.path.exists(plan):
            with open(plan) as stream:
                planned = json.load(stream)
        if code and planned and planned.get("refused"):
            # A refused change leaves no layout of an earlier run behind.
            for name in ("final.def", "final.gds", "final.odb", "final.v", "patched.def", "patched.odb"):
                if os.path.exists(os.path.join(out, name)):
                    os.remove(os.path.join(out, name))
            write_walls(out, planned, attempt)
            with open(f"{out}/eco.json", "w") as stream:
                json.dump({"name": args.name, "level": level, "refused": planned["refused"],
                           "walls": planned.get("walls"), "plan": planned["summary"]}, stream, indent=1)
            sys.exit(f"eco: the plan refuses the change ({len(planned['refused'])} reasons, {out}/walls.rpt)")
        if code:
            sys.exit(f"eco: plan {attempt} failed")
        spare_of = {entry["name"]: entry["spare"] for entry in planned["new_registers"]}
        with open(endpoints, "w") as stream:
            for endpoint in planned["endpoints"]:
                instance, _, pin = endpoint["pin"].rpartition("/")
                stream.write(f"{spare_of.get(instance, instance)}/{pin}\n" if instance else f"{pin}\n")
        with open(allowances, "w") as stream:
            stream.write("".join(f"{net} {length}\n" for net, length in planned["allowances_um"].items()))

        # Edits on the released database
        step("edits", f"{router} flow/eco/apply.tcl", os.path.join(logs, "apply.log"),
             {**router_env, "STAGE_DB": f"{base}/final.odb", "SDC": modes["func"],
              "CLOCK_TREE_BUILT": "1", "ECO_EDITS": edits, "ECO_NETS": nets, "ECO_OUT": out})

        # Timing on placement estimates
        for mode, sdc in modes.items():
            step(f"timing {mode} on estimates", f"{router} flow/eco/timing.tcl",
                 os.path.join(logs, f"timing_{mode}_estimates.log"),
                 {**router_env, "ECO_DEF": f"{out}/patched.def", "SDC": sdc, "ECO_MODE": mode, "ECO_NETS": nets,
                  "ECO_ENDPOINTS": endpoints, "ECO_REPORT": f"{out}/timing_{mode}_estimates"})

        # Metal-only route of the changed and freed nets
        reroute = (f"python3 flow/eco/reroute.py --def {out}/patched.def --nets {nets} --out {final_def} "
                   f"--work {out}/reroute --antenna-nets {antennas} --allowances {allowances} "
                   f"{setting('ECO_REROUTE_ARGS')}")
        if not run(f"reroute {attempt}", reroute, os.path.join(logs, f"reroute_{attempt}.log")):
            break
        if attempt == 3:
            sys.exit("eco: reroute failed in its last round")
        planned_nets = os.path.join(out, "reroute", "walls_nets.txt")
        with open(planned_nets, "w") as stream:
            stream.write("".join(f"{net}\n" for net in planned["nets_changed"] if net not in planned["allowances_um"]))
        before = set(lines_of(route_walls))
        found = os.path.join(out, "reroute", "walls_found.txt")
        step(f"walls {attempt}", f"python3 flow/eco/walls.py --def {out}/patched.def --nets {planned_nets} "
                                 f"--congestion {out}/reroute/congestion.rpt --blocking {out}/reroute/blocking_nets.txt "
                                 f"--out {found} {setting('ECO_WALLS_ARGS')}",
             os.path.join(logs, f"walls_{attempt}.log"))
        new = [line for line in lines_of(found) if line not in before]
        if not new:
            sys.exit("eco: reroute failed, and it names no held net round a changed pin")
        with open(route_walls, "a") as stream:
            stream.write("".join(line + "\n" for line in new))
        print(f"eco: the route names {len(new)} pairs of a changed pin and a held net for round {attempt + 1}")

    # ------------------------------------------------------------------------
    # Antennas
    # ------------------------------------------------------------------------
    # A changed net over a rule takes the spare diode of the cluster at its
    # failing gate, and the route and the check run once more.
    if lines_of(antennas):
        for line in lines_of(antennas):
            print(f"eco: antenna {line}")
        step("diodes", f"python3 flow/eco/diodes.py --antennas {antennas} --nets {nets} "
                       f"--spares {base}/spares.json --def {out}/patched.def --tcl {out}/diodes.tcl "
                       f"--out {out}/diodes.json {setting('ECO_DIODE_ARGS')}",
             os.path.join(logs, "diodes.log"))
        with open(f"{out}/diodes.json") as stream:
            diodes = json.load(stream)
        step("edits with diodes", f"{router} flow/eco/apply.tcl", os.path.join(logs, "apply_diodes.log"),
             {**router_env, "STAGE_DB": f"{base}/final.odb", "SDC": modes["func"], "CLOCK_TREE_BUILT": "1",
              "ECO_EDITS": f"{edits} {out}/diodes.tcl", "ECO_NETS": nets, "ECO_OUT": out})
        step("reroute with diodes", reroute, os.path.join(logs, "reroute_diodes.log"))
        if lines_of(antennas):
            sys.exit(f"eco: nets break an antenna rule with their diodes: {' '.join(lines_of(antennas))}")
    rounds = attempt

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
               "spares_used": planned["spares_used"] + [{"spare": entry["diode"], "for": f"diode on {entry['net']}"}
                                                        for entry in diodes],
               "dead_gates": planned["dead_gates"],
               "nets_rerouted": routed.get("nets", []), "layers_changed": routed.get("layers", []),
               "walls": write_walls(out, planned, rounds), "allowances_um": planned["allowances_um"],
               "diodes": diodes, "timing": timing}
    with open(f"{out}/eco.json", "w") as stream:
        json.dump(summary, stream, indent=1)
    print(f"eco: {args.name} applied on {len(summary['spares_used'])} spares, "
          f"{len(summary['nets_rerouted'])} nets rerouted on {', '.join(summary['layers_changed']) or 'no layer'}")


if __name__ == "__main__":
    main()
