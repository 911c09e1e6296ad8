#!/usr/bin/env python3
# ============================================================================
# stage.py
# Flow stage that reruns on new input content
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time


def file_hash(path):
    digest = hashlib.sha256()
    if os.path.isdir(path):
        for root, folders, files in sorted(os.walk(path)):
            folders.sort()
            for name in sorted(files):
                member = os.path.join(root, name)
                digest.update(os.path.relpath(member, path).encode())
                digest.update(file_hash(member).encode())
        return digest.hexdigest()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="stage name")
    parser.add_argument("--folder", required=True, help="output folder of the level")
    parser.add_argument("--input", action="append", default=[], help="file or folder read by the stage")
    parser.add_argument("--set", action="append", default=[], help="NAME=VALUE, exported to the commands")
    parser.add_argument("--output", action="append", default=[], help="file that the stage must leave")
    parser.add_argument("--run", action="append", default=[], help="shell command, run in order")
    parser.add_argument("--fail-on", action="append", default=[], help="pattern whose presence in the log fails")
    parser.add_argument("--force", action="store_true", help="run even if nothing changed")
    args = parser.parse_args()

    missing = [path for path in args.input if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage {args.name}: missing input {', '.join(missing)}")

    settings = dict(item.split("=", 1) for item in args.set)
    inputs = {path: file_hash(path) for path in args.input}
    record = {"settings": settings, "inputs": inputs, "commands": args.run, "outputs": args.output,
              "fail_on": args.fail_on}
    key = hashlib.sha256(json.dumps(record, sort_keys=True).encode()).hexdigest()

    stamps = os.path.join(args.folder, "stamps")
    logs = os.path.join(args.folder, "logs")
    os.makedirs(stamps, exist_ok=True)
    os.makedirs(logs, exist_ok=True)
    stamp = os.path.join(stamps, args.name + ".json")
    log = os.path.join(logs, args.name + ".log")

    if not args.force and os.path.exists(stamp) and all(os.path.exists(path) for path in args.output):
        with open(stamp) as stream:
            if json.load(stream).get("key") == key:
                print(f"stage {args.name}: up to date")
                return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    environment = dict(os.environ, **settings)
    start = time.time()
    print(f"stage {args.name}: running, log in {log}")
    with open(log, "w") as stream:
        for command in args.run:
            stream.write(f"$ {command}\n")
            stream.flush()
            result = subprocess.run(["bash", "-o", "pipefail", "-c", command], env=environment,
                                    stdout=stream, stderr=subprocess.STDOUT)
            if result.returncode != 0:
                print(f"stage {args.name}: failed with exit code {result.returncode} after "
                      f"{time.time() - start:.0f} s; the end of {log}:")
                stream.flush()
                subprocess.run(["tail", "-n", "25", log])
                return result.returncode

    with open(log, errors="replace") as stream:
        text = stream.read()
    for pattern in args.fail_on:
        found = re.search(pattern, text, re.M)
        if found:
            line = text[text.rfind("\n", 0, found.start()) + 1:text.find("\n", found.end())]
            print(f"stage {args.name}: failed, the log holds: {line}")
            return 1

    absent = [path for path in args.output if not os.path.exists(path)]
    if absent:
        print(f"stage {args.name}: failed, it left no {', '.join(absent)}")
        return 1

    record["key"] = key
    record["outputs"] = {path: file_hash(path) for path in args.output}
    record["seconds"] = round(time.time() - start, 1)
    with open(stamp, "w") as stream:
        json.dump(record, stream, indent=1, sort_keys=True)
        stream.write("\n")
    print(f"stage {args.name}: done in {record['seconds']:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
