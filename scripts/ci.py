#!/usr/bin/env python3
# ============================================================================
# ci.py
# Runs the integration checks and counts the outcome
# ============================================================================

import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

PARTITION = "signoff/cla_partition.toml"
TOP       = "signoff/cla_top.toml"
CORES     = "8"

# ----------------------------------------------------------------------------
# Checks in order
# ----------------------------------------------------------------------------
CHECKS = [
    ("model",               ["python3", "-m", "pytest", "-q", "model/test_cla_model.py"]),
    ("cases",               ["python3", "scripts/check_cases.py"]),
    ("partition_function",  ["signoff", "run", PARTITION, "--only", "lock,design,bench,coverage,mutants",
                             "--out", "build/signoff/ci_partition", "-j", CORES]),
    ("top_function",        ["signoff", "run", TOP, "--only", "lock,design,bench,coverage,mutants",
                             "--out", "build/signoff/ci_top", "-j", CORES]),
    ("bench_sizes",         ["make", "bench-sizes"]),
    ("partition_flow",      ["make", "place-partition"]),
    ("partition_equiv",     ["make", "equiv-partition", "EQUIV_FROM=place"]),
    ("partition_early",     ["signoff", "run", PARTITION, "--early", "build/cla_partition/3_place.def",
                             "--out", "build/signoff/ci_partition_early", "-j", CORES]),
    ("partition_floorplan", ["make", "check-floorplan-partition", "FLOORPLAN_FLAGS=--require-scan"]),
    ("top_flow",            ["make", "place-top"]),
    ("top_early",           ["signoff", "run", TOP, "--early", "build/cla_top/3_place.def",
                             "--out", "build/signoff/ci_top_early", "-j", CORES]),
    ("top_floorplan",       ["make", "check-floorplan-top", "FLOORPLAN_FLAGS=--require-scan"]),
]


def verdict(command, log):
    """A sign-off run passes only with its own verdict line and exit 0."""
    text = log.read_text(errors="replace")
    if command[0] != "signoff":
        return True, ""
    lines = [line for line in text.splitlines() if line.startswith("SIGNOFF ")]
    if not lines:
        return False, "no verdict line"
    if not lines[-1].startswith(("SIGNOFF PASS", "SIGNOFF PARTIAL", "SIGNOFF OPEN")):
        return False, lines[-1]
    return True, lines[-1]


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    only = set(sys.argv[1:])
    passed, failed = 0, 0
    for name, command in CHECKS:
        if only and name not in only:
            continue
        log = LOGS / f"{name}.log"
        start = time.time()
        with open(log, "w") as handle:
            done = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        good, line = verdict(command, log)
        good = good and done.returncode == 0
        passed += good
        failed += not good
        state = "PASS" if good else "FAIL"
        print(f"{state}  {name:20s} {seconds:7.1f} s  {line}", flush=True)
        if not good:
            print("".join(log.read_text(errors="replace").splitlines(True)[-25:]), flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
