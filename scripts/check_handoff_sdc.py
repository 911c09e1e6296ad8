#!/usr/bin/env python3
# ============================================================================
# check_handoff_sdc.py
# Hand-off SDCs timed against the flow's own
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

SESSION_SECONDS = 1800
# Figures of the flow's SDC that the hand-off SDC must carry unchanged
REQUIRED_LIMITS = ("sram_pin_slew", "sram_pins")


def session(args, mode, corner, role, sdc):
    """Results of one timer session as {name: (setup, hold)}, or an error text"""
    name = f"{role}_{mode}_{corner}"
    log = os.path.join(args.out, name + ".log")
    result = os.path.join(args.out, name + ".slack")
    if os.path.exists(result):
        os.remove(result)
    if not os.path.isfile(sdc):
        return None, f"no SDC {sdc}"
    environment = dict(os.environ,
                       HANDOFF_LIBERTY=args.liberty.format(corner=corner),
                       HANDOFF_NETLIST=args.netlist,
                       HANDOFF_SPEF=args.spef.format(corner=corner),
                       HANDOFF_SDC=sdc,
                       HANDOFF_RESULT=result)
    command = shlex.split(args.timer) + [args.script]
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return None, f"timed out after {SESSION_SECONDS} s (see {log})"
    text = open(log, errors="replace").read()
    if code != 0 or re.search(r"^Error", text, re.M):
        return None, f"the timer stopped (see {log})"
    if not os.path.isfile(result):
        return None, f"no result (see {log})"

    found = {}
    limits = {}
    for line in open(result):
        worst = re.match(r"^worst setup (\S+) hold (\S+)$", line)
        port = re.match(r"^port (\S+) setup (\S+) hold (\S+)$", line)
        limit = re.match(r"^limit (\S+) (.+)$", line)
        if worst:
            found["worst"] = worst.groups()
        elif port:
            found[port.group(1)] = port.groups()[1:]
        elif limit:
            limits[limit.group(1)] = limit.group(2).strip()
        else:
            return None, f"cannot read {result}: {line.strip()}"
    if "worst" not in found:
        return None, f"no worst slack in {result}"

    # The hand-off session may give no warning that the flow's does not.
    warnings = {re.sub(r"\s+", " ", line.strip()) for line in text.splitlines() if line.startswith("Warning")}
    return (found, warnings, limits), None


def gap(first, second):
    """Difference in ns, 0 for equal words such as inf, None where only one is a figure"""
    if first == second:
        return 0.0
    try:
        return abs(float(first) - float(second))
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", required=True, help="timer command without the script")
    parser.add_argument("--script", default="scripts/handoff_slack.tcl")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty files, {corner} in place")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="parasitics, {corner} in place")
    parser.add_argument("--flow-sdc", required=True, help="flow's SDC, {mode} in place")
    parser.add_argument("--handoff-sdc", required=True, help="hand-off SDC, {mode} and {corner} in place")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    tolerance = args.tolerance_ps / 1000

    rows = []
    failures = []
    for mode in args.mode:
        for corner in args.corner:
            flow_sdc = args.flow_sdc.format(mode=mode)
            handoff_sdc = args.handoff_sdc.format(mode=mode, corner=corner)
            flow, error = session(args, mode, corner, "flow", flow_sdc)
            if error:
                failures.append(f"{mode} {corner} with {flow_sdc}: {error}")
                continue
            handoff, error = session(args, mode, corner, "handoff", handoff_sdc)
            if error:
                failures.append(f"{mode} {corner} with {handoff_sdc}: {error}")
                continue
            (flow, flow_warnings, flow_limits), (handoff, handoff_warnings, handoff_limits) = flow, handoff

            problems = [f"{handoff_sdc} gives the warning: {line}"
                        for line in sorted(handoff_warnings - flow_warnings)]
            # The SRAM pin limits, which no timer holds on a pin, must stand in
            # both files with equal figures.
            for name in REQUIRED_LIMITS:
                if name not in flow_limits:
                    problems.append(f"{flow_sdc} sets no {name}")
                elif flow_limits[name] != handoff_limits.get(name):
                    problems.append(f"{name} is {handoff_limits.get(name, 'not set')} in {handoff_sdc}, "
                                    f"{flow_limits[name]} in {flow_sdc}")
            if set(flow) != set(handoff):
                problems.append(f"the ports differ: {sorted(set(flow) ^ set(handoff))[:5]}")

            # Largest difference over the worst slacks and every port
            largest = (0.0, "")
            for name in sorted(set(flow) & set(handoff)):
                for side, first, second in zip(("setup", "hold"), flow[name], handoff[name]):
                    difference = gap(first, second)
                    if difference is None:
                        problems.append(f"{name} {side}: {first} against {second}")
                    elif difference > largest[0]:
                        largest = (difference, f"{name} {side}")
            if largest[0] > tolerance:
                problems.append(f"{largest[1]} differs by {largest[0] * 1000:.1f} ps")

            setup = [flow["worst"][0], handoff["worst"][0]]
            hold = [flow["worst"][1], handoff["worst"][1]]
            rows.append([mode, corner, *setup, *hold, str(len(flow) - 1),
                         f"{largest[0] * 1000:.1f} ({largest[1] or 'none'})",
                         "FAIL" if problems else "PASS"])
            failures += [f"{mode} {corner}: {problem}" for problem in problems]

    header = ["mode", "corner", "setup, flow", "setup, hand-off", "hold, flow", "hold, hand-off",
              "ports", "largest difference (ps)", "verdict"]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    lines = ["Worst slacks (ns) of the routed top under the flow's SDC and the hand-off SDC", ""]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines += [""] + [f"FAIL {failure}" for failure in failures]
    verdict = "FAIL" if failures or not rows else "PASS"
    lines.append(f"{verdict} hand-off SDC: {len(rows)} of {len(args.mode) * len(args.corner)} "
                 f"modes and corners timed, tolerance {args.tolerance_ps:g} ps")
    with open(os.path.join(args.out, "summary.rpt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
