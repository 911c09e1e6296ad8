#!/usr/bin/env python3
# ============================================================================
# antenna_pins.py
# Partition pins of the nets that an antenna report fails
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Lists the partition pins of violating nets.")
    parser.add_argument("--report", required=True, help="OpenROAD check_antennas report")
    parser.add_argument("--pins", help="file for the partition pins, one a line")
    parser.add_argument("--block", default="cla_partition", help="master of the partitions")
    parser.add_argument("--none", action="store_true", help="fail if any net is listed")
    args = parser.parse_args()

    text = open(args.report).read()
    pins, others = [], []
    for block in re.split(r"\n(?=Net: )", "\n" + text):
        if not block.strip().startswith("Net:") or "VIOLATED" not in block:
            continue
        net = block.split()[1]
        found = [pin for pin, master in re.findall(r"Pin:\s+(\S+)\s+\((\S+)\)", block) if master == args.block]
        if found:
            pins.extend(found)
        else:
            others.append(net)
    for net in others:
        print(f"antenna: {net} breaks a rule away from any {args.block} pin")
    print(f"antenna: {len(pins)} {args.block} pins on nets over a rule, {len(others)} other nets")
    if args.pins:
        with open(args.pins, "w") as stream:
            stream.write("".join(f"{pin}\n" for pin in pins))
    if others or (args.none and pins):
        sys.exit(1)


if __name__ == "__main__":
    main()
