#!/usr/bin/env python3
# ============================================================================
# seeded.py
# Seeded faults for the metal-only ECO checks
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import reroute  # noqa: E402

# Held nets round the count change's pins, each with what the plan must say
WALLS = [
    ("_06382_/B", "net1808", "refused", "exceeds the"),
    ("_09781_/B", "net3053", "refused", "exceeds the"),
    ("load_slew4580/X", "net1701", "refused", "reaches the partition input"),
    ("_06382_/B", "_01860_", "freed", ""),
]

# A freed net routed again alone, with an allowance below and above its route
FREED_NET = "_01835_"

# A new net from a spare buf_8 to a spare delay gate of the next bank's
# cluster. The router breaks its long runs with vias, so the seeded fault is
# a met1 stub of SPUR_UM on the gate's contact, which the gate alone carries
# until a diode is wired to the same contact.
ANTENNA_NET = "eco_seeded_antenna"
ANTENNA_DRIVER = "spare_bank_4_0_buf_8_0"
ANTENNA_GATE = ("spare_bank_5_0_dlygate4sd3_1_0", "A")
SPUR_UM = 200.0


def setting(name):
    value = os.environ.get(name)
    if not value:
        sys.exit(f"seeded: {name} is not set")
    return value


class Cases:
    def __init__(self, args):
        self.args = args
        self.out = Path(args.out).resolve()
        self.out.mkdir(parents=True, exist_ok=True)
        self.base = setting("ECO_BASE")
        self.router = setting("ECO_ROUTER")
        self.modes = dict(pair.split("=", 1) for pair in setting("ECO_MODES").split())
        self.record = []
        self.failed = []

    def run(self, folder, name, command, env=None):
        """Runs a command with its log in the case's folder; gives the code and
        the lines it printed."""
        log = folder / f"{name}.log"
        started = time.time()
        with open(log, "w") as stream:
            code = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT,
                                  env={**os.environ, **(env or {})}).returncode
        lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
        self.say(f"$ {command if len(command) < 160 else command[:157] + '...'}")
        self.say(f"  exit {code} after {time.time() - started:.0f} s (log {log})")
        return code, lines

    def say(self, text):
        print(text, flush=True)
        self.record.append(text)

    def outcome(self, case, good, detail):
        self.say(f"{case}: {'as expected' if good else 'NOT AS EXPECTED'}, {detail}")
        self.say("")
        if not good:
            self.failed.append(case)

    def plan(self, folder, options):
        command = (f"python3 flow/eco/plan.py --name count_status --base {self.base}/final.v "
                   f"--def {self.base}/final.def --new {self.args.new} --spares {self.base}/spares.json "
                   f"--out {folder}/plan.json --tcl {folder}/edits.tcl --work {folder}/remap "
                   f"{setting('ECO_PLAN_ARGS')} {options}")
        code, lines = self.run(folder, "plan", command, {"PYTHONHASHSEED": "0"})
        planned = json.loads((folder / "plan.json").read_text()) if (folder / "plan.json").exists() else {}
        return code, lines, planned

    def apply(self, folder, edits, nets):
        return self.run(folder, "apply" if len(edits.split()) == 1 else "apply_diodes", f"{self.router} flow/eco/apply.tcl",
                        {"FLOW_OUT": str(folder), "STAGE_DB": f"{self.base}/final.odb", "SDC": self.modes["func"],
                         "CLOCK_TREE_BUILT": "1", "ECO_EDITS": edits, "ECO_NETS": str(nets), "ECO_OUT": str(folder)})

    def route(self, folder, name, design, nets, allowances=None):
        command = (f"python3 flow/eco/reroute.py --def {design} --nets {nets} --out {folder}/{name}.def "
                   f"--work {folder}/{name} --antenna-nets {folder}/{name}_antennas.txt "
                   + (f"--allowances {allowances} " if allowances else "") + setting("ECO_REROUTE_ARGS"))
        return self.run(folder, name, command)

    # ------------------------------------------------------------------------
    # Wire model and walls
    # ------------------------------------------------------------------------
    def walls_and_model(self):
        """The count change planned with the old wire estimate and with the
        wire model; the second run also judges seeded walls."""
        if not Path(self.args.new).exists():
            sys.exit(f"seeded: {self.args.new} is missing, so make eco-count_status must run first")
        flat = self.out / "wire_flat"
        flat.mkdir(exist_ok=True)
        self.say("case wire model: the count change with the old estimate (ratio 1, no detour)")
        _, _, old = self.plan(flat, "--wire-ratio 1 --detour 1")
        model = self.out / "wire_model"
        model.mkdir(exist_ok=True)
        walls = model / "walls.txt"
        walls.write_text("".join(f"{pin} {net}\n" for pin, net, _, _ in WALLS))
        self.say("case wire model: the count change with the wire model, and seeded walls")
        code, lines, new = self.plan(model, f"--walls {walls}")
        for line in lines:
            if "refused" in line or "freed" in line:
                self.say(f"  {line}")

        def nets_of(planned):
            return {reason.split()[0] for reason in planned.get("refused", []) if " carries " in reason}

        added = sorted(nets_of(new) - nets_of(old))
        self.outcome("case wire model", code != 0 and bool(added) and not (nets_of(old) - nets_of(new)),
                     f"the old estimate refuses {' '.join(sorted(nets_of(old))) or 'nothing'}, the wire model "
                     f"also {' '.join(added) or 'nothing'}")

        decided = {}
        for kind in ("freed", "buffered", "refused"):
            for entry in new.get("walls", {}).get(kind, []):
                decided[entry["net"]] = (kind, entry.get("reason", ""))
        for pin, net, kind, words in WALLS:
            found = decided.get(net, ("undecided", ""))
            good = found[0] == kind and words in found[1]
            label = "case walls, no room" if "exceeds" in words else \
                "case walls, partition input" if "partition" in words else "case walls, room"
            self.outcome(label, good, f"{net} round {pin}: {found[0]}{', ' + found[1] if found[1] else ''}")

    # ------------------------------------------------------------------------
    # Allowance of a freed net
    # ------------------------------------------------------------------------
    def allowance(self):
        folder = self.out / "allowance"
        folder.mkdir(exist_ok=True)
        nets = folder / "nets.txt"
        nets.write_text(FREED_NET + "\n")
        design = f"{self.base}/final.def"
        released = self.routed_length(design, FREED_NET)
        for name, share, expected in (("tight", 0.5, 1), ("loose", 3.0, 0)):
            allowances = folder / f"{name}.txt"
            allowances.write_text(f"{FREED_NET} {released * share:.1f}\n")
            self.say(f"case allowance: {FREED_NET} routed again alone on the released top, allowed "
                     f"{released * share:.1f} um ({share} of its released {released:.1f} um)")
            code, lines = self.route(folder, name, design, nets, allowances)
            for line in lines:
                if "allowance" in line:
                    self.say(f"  {line}")
            self.outcome(f"case allowance, {name}", (code != 0) == bool(expected) and
                         (not expected or any("against its allowance" in line for line in lines)),
                         "the stage fails" if code else "the route passes")

    def routed_length(self, design, net):
        """Wire of a net in a DEF, um."""
        found = reroute.Design(design)
        tech = reroute.Tech(found.dbu)
        for path in [setting("TECH_LEF")] + setting("CELL_LEF").split():
            tech.read(path)
        reroute.parse_vias(found, tech)
        reroute.parse_rules(found, tech)
        _, options, _ = reroute.split_options(found.net_text(net))
        return sum(reroute.wire_length(reroute.parse_wiring(net, options, tech)).values()) / found.dbu

    # ------------------------------------------------------------------------
    # Antenna and diode
    # ------------------------------------------------------------------------
    def antenna(self):
        folder = self.out / "antenna"
        folder.mkdir(exist_ok=True)
        spares = json.loads(Path(f"{self.base}/spares.json").read_text())
        cluster = next(spare["cluster"] for spare in spares["spares"] if spare["name"] == ANTENNA_GATE[0])
        tie = spares["ties"][cluster]["low"]
        edits = folder / "edits.tcl"
        edits.write_text("\n".join([
            "set block [ord::get_db_block]",
            f"odb::dbNet_create $block {ANTENNA_NET}",
            f"[[$block findInst {ANTENNA_DRIVER}] findITerm X] connect [$block findNet {ANTENNA_NET}]",
            f"set iterm [[$block findInst {ANTENNA_GATE[0]}] findITerm {ANTENNA_GATE[1]}]",
            "$iterm disconnect",
            f"$iterm connect [$block findNet {ANTENNA_NET}]",
            f"set eco_nets {{{ANTENNA_NET} {tie}}}", ""]))
        nets = folder / "changed_nets.txt"
        self.say(f"case antenna: {ANTENNA_DRIVER}/X drives {ANTENNA_GATE[0]}/{ANTENNA_GATE[1]} on {ANTENNA_NET}")
        code, _ = self.apply(folder, str(edits), nets)
        if code:
            return self.outcome("case antenna", False, "the seeded edits did not apply")
        code, _ = self.route(folder, "route", folder / "patched.def", nets)
        routed = self.antennas(folder / "route_antennas.txt")
        self.say(f"  the route alone: {len(routed)} nets over a rule")
        if code or routed:
            return self.outcome("case antenna", False, "the seeded net did not route clean")

        # The seeded stub on the gate's contact
        design = reroute.Design(str(folder / "route.def"))
        tech = reroute.Tech(design.dbu)
        for path in [setting("TECH_LEF")] + setting("CELL_LEF").split():
            tech.read(path)
        terminals = reroute.Terminals(design, tech, {ANTENNA_GATE[0], ANTENNA_DRIVER})
        gate = self.contact(design, terminals, ANTENNA_GATE[0], ANTENNA_GATE[1])
        spur = f"NEW met1 ( {gate[0]} {gate[1]} ) ( {gate[0] - round(SPUR_UM * design.dbu)} * )"
        seeded = folder / "seeded.def"
        seeded.write_text(self.extended(design, ANTENNA_NET, [spur]))
        check = f"{setting('ECO_ANTENNA_CMD')} flow/eco/antenna.tcl"
        env = {"ECO_DEF": str(seeded), "ECO_ANTENNA_REPORT": str(folder / "seeded_antennas.rpt")}
        code, lines = self.run(folder, "check_seeded", check, env)
        found = [line for line in lines if line.startswith("eco_antenna: nets")]
        failing = reroute.Path(folder / "seeded_antennas.rpt").read_text() if (folder / "seeded_antennas.rpt").exists() else ""
        self.say(f"  {found[0] if found else 'no count'}, {ANTENNA_NET} {'listed' if ANTENNA_NET in failing else 'not listed'}")
        self.outcome("case antenna, no diode", code == 0 and bool(found) and found[0] != "eco_antenna: nets 0"
                     and ANTENNA_NET in failing, f"OpenROAD's check on the seeded {SPUR_UM:.0f} um stub")
        if ANTENNA_NET not in failing:
            return
        (folder / "seeded_antennas.txt").write_text(f"{ANTENNA_NET} {ANTENNA_GATE[0]}/{ANTENNA_GATE[1]}\n")

        # The flow's diode, then wired to the same contact
        code, lines = self.run(folder, "diodes", f"python3 flow/eco/diodes.py --antennas {folder}/seeded_antennas.txt "
                                                 f"--nets {nets} --spares {self.base}/spares.json "
                                                 f"--def {folder}/patched.def --tcl {folder}/diodes.tcl "
                                                 f"--out {folder}/diodes.json {setting('ECO_DIODE_ARGS')}")
        for line in lines:
            self.say(f"  {line}")
        if code:
            return self.outcome("case antenna, diode", False, "no diode was taken")
        diode = json.loads((folder / "diodes.json").read_text())[0]
        terminals = reroute.Terminals(design, tech, {diode["diode"]})
        pad = self.contact(design, terminals, diode["diode"], "DIODE", via=False)
        wires = [spur, f"NEW met1 ( {gate[0]} {gate[1]} ) ( {pad[0]} * )",
                 f"NEW met1 ( {pad[0]} {gate[1]} ) ( * {pad[1]} )", f"NEW li1 ( {pad[0]} {pad[1]} ) L1M1_PR"]
        wired = folder / "seeded_diode.def"
        wired.write_text(self.extended(design, ANTENNA_NET, wires, diode=(diode["diode"], "DIODE", diode["tie"])))
        env = {"ECO_DEF": str(wired), "ECO_ANTENNA_REPORT": str(folder / "seeded_diode_antennas.rpt")}
        code, lines = self.run(folder, "check_seeded_diode", check, env)
        found = [line for line in lines if line.startswith("eco_antenna: nets")]
        self.say(f"  {found[0] if found else 'no count'}")
        self.outcome("case antenna, diode", code == 0 and found == ["eco_antenna: nets 0"],
                     f"OpenROAD's check on the same stub with {diode['diode']} wired to it")

        # The flow's own round: the diode's edits and the route again
        code, _ = self.apply(folder, f"{edits} {folder}/diodes.tcl", nets)
        code, _ = self.route(folder, "route_diode", folder / "patched.def", nets)
        after = self.antennas(folder / "route_diode_antennas.txt")
        self.outcome("case antenna, diode routed", code == 0 and not after,
                     f"the route with {diode['diode']} on {ANTENNA_NET}, {len(after)} nets over a rule")

    @staticmethod
    def antennas(path):
        return [line for line in path.read_text().splitlines() if line.strip()] if path.exists() else ["no report"]

    @staticmethod
    def contact(design, terminals, instance, pin, via=True):
        """The mcon of a routed pin in the DEF, or the centre of its li1."""
        shapes = [rect for layer, rect in terminals.shapes(instance, pin) if layer == "li1"]
        if via:
            for name, start, end in design.nets:
                text = design.text[start:end]
                if f"( {instance} {pin} )" not in text:
                    continue
                for x, y in reroute.re.findall(r"NEW li1 \( (\d+) (\d+) \) L1M1", text) + \
                        reroute.re.findall(r"ROUTED li1 \( (\d+) (\d+) \) L1M1", text):
                    if any(x1 <= int(x) <= x2 and y1 <= int(y) <= y2 for x1, y1, x2, y2 in shapes):
                        return int(x), int(y)
            raise reroute.EcoError(f"no mcon on {instance}/{pin}")
        x1, y1, x2, y2 = max(shapes, key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]))
        return (x1 + x2) // 2 // 5 * 5, (y1 + y2) // 2 // 5 * 5

    @staticmethod
    def extended(design, net, wires, diode=None):
        """The DEF text with wires added to a net, and a pin moved onto it."""
        edits = []
        for name, start, end in design.nets:
            text = design.text[start:end]
            if name == net:
                head = text.rstrip().rstrip(";").rstrip()
                if diode:
                    head = head.replace(" + USE", f" ( {diode[0]} {diode[1]} ) + USE", 1)
                edits.append((start, end, head + "".join(f"\n      {wire}" for wire in wires) + " ;\n"))
            elif diode and name == diode[2]:
                edits.append((start, end, text.replace(f" ( {diode[0]} {diode[1]} )", "", 1)))
        pieces = []
        position = 0
        for start, end, text in sorted(edits):
            pieces += [design.text[position:start], text]
            position = end
        return "".join(pieces) + design.text[position:]


def main():
    parser = argparse.ArgumentParser(description="Runs the seeded cases of the ECO checks on the released top.")
    parser.add_argument("--out", required=True, help="folder of the cases")
    parser.add_argument("--new", required=True, help="netlist of the count change's patched copy")
    parser.add_argument("--case", action="append", choices=("walls", "allowance", "antenna"),
                        help="cases to run (default: every case)")
    args = parser.parse_args()
    cases = Cases(args)
    for name in args.case or ("walls", "allowance", "antenna"):
        {"walls": cases.walls_and_model, "allowance": cases.allowance, "antenna": cases.antenna}[name]()
    (cases.out / "cases.txt").write_text("\n".join(cases.record) + "\n")
    if cases.failed:
        sys.exit(f"seeded: {len(cases.failed)} cases not as expected: {', '.join(cases.failed)}")
    print(f"seeded: every case as expected ({cases.out}/cases.txt)")


if __name__ == "__main__":
    main()
