#!/usr/bin/env python3
# ============================================================================
# handoff.py
# Hand-off set of the top with its checksums
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import sys

SOURCE        = re.compile(r"^\s*source\b")
SOURCE_BESIDE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$")
SOURCE_PATH   = re.compile(r"^\s*source\s+([^\s\[\]$]+)\s*$")


def fail(message):
    sys.exit(f"handoff.py: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
def sourced(path, found):
    """The SDC and every file it sources, in order."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    found.append(path)
    for number, line in enumerate(open(path), 1):
        if not SOURCE.match(line):
            continue
        beside = SOURCE_BESIDE.match(line)
        direct = SOURCE_PATH.match(line)
        if beside:
            sourced(os.path.join(os.path.dirname(path), beside.group(1)), found)
        elif direct:
            sourced(direct.group(1), found)
        else:
            fail(f"{path}:{number}: cannot follow {line.strip()}")
    return found


# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
def check_signoff(folder, layout, copies):
    """A finished run on the flow's layout, and no file written after it."""
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        fail(f"no finished sign-off run in {folder}: {report} is missing")
    # The run exports its own DEF, so the layout is matched by the digest
    # that the report gives for its input.
    with open(report) as stream:
        inputs = json.load(stream).get("inputs", {})
    if inputs.get(os.path.relpath(layout)) != sha256(layout):
        fail(f"the sign-off run in {folder} was not made on {layout}")
    inside = os.path.abspath(folder) + os.sep
    for path in copies.values():
        if os.path.abspath(path).startswith(inside) and os.path.getmtime(path) > os.path.getmtime(report):
            fail(f"{path} is newer than the sign-off run that holds it")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--file", action="append", default=[], metavar="NAME=PATH")
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--signoff", action="append", default=[], nargs=2, metavar=("FOLDER", "DEF"))
    args = parser.parse_args()

    # Files to copy
    copies = {}

    def add(name, path):
        if name in copies and os.path.realpath(copies[name]) != os.path.realpath(path):
            fail(f"two files for {name}: {copies[name]} and {path}")
        copies[name] = path

    for item in args.file:
        name, _, path = item.partition("=")
        if not name or not path:
            fail(f"--file {item} is not NAME=PATH")
        add(name, path)
    for sdc in args.sdc:
        for path in sourced(sdc, []):
            add(os.path.basename(path), path)

    # Inputs
    missing = [path for path in copies.values() if not os.path.isfile(path)]
    missing += [layout for _, layout in args.signoff if not os.path.isfile(layout)]
    if missing:
        fail("missing" + "".join(f"\n    {path}" for path in missing))
    for folder, layout in args.signoff:
        check_signoff(folder, layout, copies)

    # Copies and checksums
    # The folder is emptied first, so that it holds nothing from an earlier set.
    if os.path.isdir(args.folder):
        shutil.rmtree(args.folder)
    os.makedirs(args.folder)
    lines = []
    for name, path in sorted(copies.items()):
        shutil.copyfile(path, os.path.join(args.folder, name))
        lines.append(f"{sha256(os.path.join(args.folder, name))}  {name}\n")
    with open(os.path.join(args.folder, "MANIFEST.sha256"), "w") as stream:
        stream.writelines(lines)
    print(f"handoff.py: {len(lines)} files in {args.folder}")


if __name__ == "__main__":
    main()
