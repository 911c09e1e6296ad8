#!/usr/bin/env python3
# ============================================================================
# patched.py
# Released sources with a change's patch set applied
# ============================================================================

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

COPIED = ("rtl", "model", "tests/cases", "tb", "design.json", "designs")
MOVED  = ("rtl", "tb", "tests", "model")


def step(tag, name, command, log):
    """Runs one command with its output in a log, and stops on a failure."""
    started = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT)
    print(f"{tag}: {name} {'done' if result.returncode == 0 else 'FAILED'} in {time.time() - started:.0f} s (log {log})")
    if result.returncode:
        with open(log) as stream:
            lines = [line.rstrip() for line in stream if line.strip()]
        for line in lines[-12:]:
            print(f"    {line}")
        sys.exit(f"{tag}: {name} failed")


def moved(value, source):
    """Paths of the released sources in a design file, turned into the copy's."""
    if isinstance(value, str) and value.split("/")[0] in MOVED:
        return f"{source}/{value}"
    if isinstance(value, list):
        return [moved(item, source) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, source) for key, item in value.items()}
    return value


def patched_copy(patch_folder, out, tag="copy"):
    """Writes the patched copy to OUT/src, with logs in OUT/logs, and returns its folder."""
    source = os.path.join(out, "src")
    logs = os.path.join(out, "logs")
    os.makedirs(logs, exist_ok=True)

    # Released sources
    shutil.rmtree(source, ignore_errors=True)
    for item in COPIED:
        target = os.path.join(source, item)
        if os.path.isdir(item):
            shutil.copytree(item, target)
        else:
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(item, target)

    # Patch set
    patches = sorted(name for name in os.listdir(patch_folder) if name.endswith(".patch"))
    if not patches:
        sys.exit(f"{tag}: no patch in {patch_folder}")
    for name in patches:
        step(tag, f"patch {name}", f"patch -p1 --forward --no-backup-if-mismatch -d {shlex.quote(source)} "
                                   f"< {shlex.quote(os.path.join(patch_folder, name))}",
             os.path.join(logs, f"patch_{name}.log"))

    # The design files of the copy name its own sources, so that the
    # change's sign-off runs the bench and the checks on the patched copy.
    relative = os.path.relpath(source)
    with open(os.path.join(source, "rtl", "cla_pkg.sv")) as stream:
        columns = re.search(r"localparam\s+int\s+COLUMNS\s*=\s*(\d+)", stream.read()).group(1)
    for name in ("design.json", os.path.join("designs", "cla_partition.json")):
        path = os.path.join(source, name)
        with open(path) as stream:
            design = moved(json.load(stream), relative)
        design["bench"]["plusargs"] = [f"{run} +cases={relative}/tests/cases/c{columns}"
                                       for run in design["bench"]["plusargs"]]
        with open(path, "w") as stream:
            json.dump(design, stream, indent=2)
            stream.write("\n")

    # The patch set carries the cases of its model: generated again, they
    # must come out the same.
    cases = os.path.join(source, "tests", "cases")
    kept = os.path.join(out, "cases_patched")
    shutil.rmtree(kept, ignore_errors=True)
    shutil.copytree(cases, kept)
    step(tag, "cases", f"python3 {shlex.quote(os.path.join(source, 'model', 'gen_cases.py'))} "
                       f"&& diff -r {shlex.quote(kept)} {shlex.quote(cases)}",
         os.path.join(logs, "cases.log"))
    return source


def main():
    parser = argparse.ArgumentParser(description="Copies the released sources, run from the project's root, "
                                                 "and applies a patch set to the copy.")
    parser.add_argument("--patch", required=True, help="patch set folder (eco/NAME)")
    parser.add_argument("--out", required=True, help="output folder; the copy goes to OUT/src")
    args = parser.parse_args()

    source = patched_copy(args.patch, os.path.abspath(args.out))
    print(f"copy: {args.patch} applied in {os.path.relpath(source)}")


if __name__ == "__main__":
    main()
