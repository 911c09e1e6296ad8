#!/usr/bin/env python3
# ============================================================================
# check_handoff.py
# Hand-off set loaded as a chip flow would
# ============================================================================

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys

import scan_chains

SESSION_SECONDS = 1800

# Messages that a chip flow can go on with. Every other warning or error, and
# every line that names one in a form not read here, fails the check.
ACCEPTED = [
    (r"^\[WARNING ORD-2011\] LEF master sky130_fd_sc_hd__(fill|tapvpwrvgnd)_\d+ has no liberty cell\.$",
     "fill and tap cells of the kit are physical only"),
    (r"^Warning: There is 1 input port missing set_input_delay\.\n  rst_n$",
     "mode func bounds the asynchronous reset by set_max_delay -ignore_clock_latency instead",
     "func"),
]

MESSAGE = re.compile(r"^(\[(WARNING|ERROR|CRITICAL) [A-Z]+-\d+\] .*|(Warning|Error)(: | \d+: ).*)$")
NAMES   = re.compile(r"warning|error|critical", re.I)
VERDICT = re.compile(r"^(PASS|FAIL) ")

CHAIN_LIST = "cla_top_scan_chains.txt"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(folder, expected):
    """Problems of the set's files against its manifest and the expected names"""
    manifest = os.path.join(folder, "MANIFEST.sha256")
    if not os.path.isfile(manifest):
        return [f"no {manifest}"]
    problems = []
    listed = {}
    for number, line in enumerate(open(manifest), 1):
        found = re.match(r"^([0-9a-f]{64})  (\S+)$", line.rstrip("\n"))
        if not found:
            problems.append(f"MANIFEST.sha256:{number}: cannot read {line.strip()}")
            continue
        listed[found.group(2)] = found.group(1)
    present = set(os.listdir(folder)) - {"MANIFEST.sha256"}
    problems += [f"{name} is in the manifest but not in the set" for name in sorted(set(listed) - present)]
    problems += [f"{name} is in the set but not in the manifest" for name in sorted(present - set(listed))]
    problems += [f"the set has no {name}" for name in sorted(set(expected) - present)]
    for name in sorted(set(listed) & present):
        if sha256(os.path.join(folder, name)) != listed[name]:
            problems.append(f"{name} does not match its checksum in the manifest")
    return problems


def check_chains(folder, liberties):
    """Verdict text and problems of the set's chain list against its netlists"""
    chain_list = os.path.join(folder, CHAIN_LIST)
    if not os.path.isfile(chain_list):
        return None, [f"no {CHAIN_LIST}"]
    netlists = [os.path.join(folder, f"{level}.v") for level in ("cla_partition", "cla_top")]
    try:
        traced = scan_chains.trace_all(netlists, liberties, "cla_top")
    except (OSError, ValueError) as error:
        return None, [f"cannot trace the chains of {' and '.join(netlists)}: {error}"]
    lengths = "/".join(str(len(flops)) for flops in traced)
    return (f"{CHAIN_LIST}: {len(traced)} chains of {lengths} flops, in the shift order of the set's netlists",
            scan_chains.compare_list(chain_list, traced))


def judge(log, mode):
    """Verdict lines and problems of one session's log"""
    lines = open(log, errors="replace").read().splitlines()
    verdicts, problems = [], []
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if VERDICT.match(line):
            verdicts.append(line)
            continue
        if MESSAGE.match(line):
            # A message goes on over the indented lines below it.
            while index < len(lines) and lines[index].startswith("  ") and not MESSAGE.match(lines[index]):
                line += "\n" + lines[index]
                index += 1
            accepted = [rule for rule in ACCEPTED
                        if re.match(rule[0], line, re.S) and (len(rule) < 3 or rule[2] == mode)]
            if not accepted:
                problems.append(line.replace("\n", " "))
        elif NAMES.search(line):
            problems.append(f"cannot read: {line}")
    return verdicts, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True, help="command of the timing session without the script")
    parser.add_argument("--script", default="scripts/check_handoff.tcl")
    parser.add_argument("--set", required=True, help="folder of the hand-off set")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--kit-lef", required=True, help="LEF files of the kit's cells and macros")
    parser.add_argument("--kit-liberty", required=True, help="Liberty files of the kit, {corner} in place")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    expected = ["cla_top.gds", "cla_top.lef", "cla_top.v", "cla_partition.gds", "cla_partition.lef", "cla_partition.v",
                CHAIN_LIST]
    for corner in args.corner:
        expected += [f"{level}_{corner}.{kind}" for level in ("cla_top", "cla_partition") for kind in ("lib", "spef")]
        expected += [f"cla_top_{mode}_{corner}.sdc" for mode in args.mode]
    failures = [f"set: {problem}" for problem in check_manifest(args.set, expected)]

    # Chain list against the netlists. Cell functions do not change with the
    # corner, so the first corner's libraries serve.
    chains, problems = check_chains(args.set, shlex.split(args.kit_liberty.format(corner=args.corner[0])))
    failures += [f"{CHAIN_LIST}: {problem}" for problem in problems]
    passed = [] if problems else [chains]

    # One session for each corner of the partition and each mode and corner
    # of the top
    sessions = [("cla_partition", "", corner) for corner in args.corner]
    sessions += [("cla_top", mode, corner) for mode in args.mode for corner in args.corner]
    for level, mode, corner in sessions:
        name = "_".join(part for part in (level, mode, corner) if part)
        log = os.path.join(args.out, name + ".log")
        environment = dict(os.environ, HANDOFF_SET=args.set, HANDOFF_LEVEL=level, HANDOFF_MODE=mode,
                           HANDOFF_CORNER=corner, HANDOFF_TECH_LEF=args.tech_lef, HANDOFF_KIT_LEF=args.kit_lef,
                           HANDOFF_KIT_LIBERTY=args.kit_liberty.format(corner=corner))
        with open(log, "w") as stream:
            try:
                code = subprocess.run(shlex.split(args.router) + [args.script], env=environment,
                                      stdout=stream, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
            except subprocess.TimeoutExpired:
                failures.append(f"{name}: timed out after {SESSION_SECONDS} s (see {log})")
                continue
        verdicts, problems = judge(log, mode)
        failures += [f"{name}: {problem}" for problem in problems]
        failures += [f"{name}: {line[5:]}" for line in verdicts if line.startswith("FAIL")]
        if code != 0:
            failures.append(f"{name}: the session ended with exit code {code} (see {log})")
        elif len(verdicts) < (5 if level == "cla_top" else 3):
            failures.append(f"{name}: the session left {len(verdicts)} verdicts (see {log})")
        passed += [line[5:] for line in verdicts if line.startswith("PASS")]

    lines = [f"Hand-off set {args.set} read as a chip flow would", ""]
    lines += [f"PASS {line}" for line in passed]
    lines += [f"FAIL {line}" for line in failures]
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"{verdict} hand-off set: {len(sessions)} sessions, {len(failures)} failures")
    with open(os.path.join(args.out, "summary.rpt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
