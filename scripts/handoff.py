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

# A hand-off SDC must read alone, so it may neither source a file nor call the
# sign-off kit's procedures.
SOURCE = re.compile(r"^\s*source\b")
KIT    = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b")

# The sign-off configurations name the flow's files under build/, the default
# build folder.
RECORDED_BUILD = "build"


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
def check_standalone(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    for number, line in enumerate(open(path), 1):
        if SOURCE.match(line) or KIT.search(line.split("#")[0]):
            fail(f"{path}:{number}: a hand-off SDC must stand alone, not {line.strip()}")


# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
def recorded_name(path, build):
    """The name by which a sign-off report gives a file"""
    inside = os.path.relpath(os.path.abspath(path), os.path.abspath(build))
    if inside.startswith(os.pardir):
        return os.path.relpath(path)
    return os.path.join(RECORDED_BUILD, inside)


def check_signoff(folder, layout, copies, build):
    """A finished run on the flow's layout, and no file written after it."""
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        fail(f"no finished sign-off run in {folder}: {report} is missing")
    # The run exports its own DEF, so the layout is matched by the digest
    # that the report gives for its input.
    with open(report) as stream:
        inputs = json.load(stream).get("inputs", {})
    if inputs.get(recorded_name(layout, build)) != sha256(layout):
        fail(f"the sign-off run in {folder} was not made on {layout}")
    # A file of the set that the run read, such as a GDS or a partition view,
    # must be the one that it checked.
    for name, path in sorted(copies.items()):
        recorded = inputs.get(recorded_name(path, build))
        if recorded and recorded != sha256(path):
            fail(f"{path} ({name}) is not the file that the sign-off run in {folder} read")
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
    parser.add_argument("--build", default=RECORDED_BUILD, help="build folder of the flow")
    parser.add_argument("--kit", action="append", default=[], help="folder of a kit that no file may come from")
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
        check_standalone(sdc)
        add(os.path.basename(sdc), sdc)
    for kit in args.kit:
        inside = [path for path in copies.values() if os.path.realpath(path).startswith(os.path.realpath(kit) + os.sep)]
        if inside:
            fail(f"{inside[0]} belongs to the kit in {kit}")

    # Inputs
    missing = [path for path in copies.values() if not os.path.isfile(path)]
    missing += [layout for _, layout in args.signoff if not os.path.isfile(layout)]
    if missing:
        fail("missing" + "".join(f"\n    {path}" for path in missing))
    for folder, layout in args.signoff:
        check_signoff(folder, layout, copies, args.build)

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
