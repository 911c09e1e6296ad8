#!/usr/bin/env python3
# ============================================================================
# placed_cells.py
# Placed standard cells of the final layouts
# ============================================================================

import argparse
import re
import sys

LIBRARY   = "sky130_fd_sc_hd__"
PHYSICAL  = re.compile(r"^sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode|lpflow_decapkapwr)_\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
SPARE     = "spare_"


def count(def_path):
    logic = spares = physical = macros = 0
    in_components = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            master = match.group(2)
            if match.group(1).startswith(SPARE):
                spares += 1
            elif not master.startswith(LIBRARY):
                macros += 1
            elif PHYSICAL.match(master):
                physical += 1
            else:
                logic += 1
    if not in_components:
        sys.exit(f"placed_cells: no COMPONENTS section in {def_path}")
    return logic, physical, macros, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="partition's final DEF")
    parser.add_argument("--top", required=True, help="top's final DEF")
    parser.add_argument("--copies", type=int, default=4, help="partitions at the top")
    args = parser.parse_args()

    partition = count(args.partition)
    top = count(args.top)
    if partition[0] == 0 or top[0] == 0:
        sys.exit("placed_cells: a layout holds no standard cells")
    total = args.copies * partition[0] + top[0]

    spares = args.copies * partition[3] + top[3]
    print(f"{'level':<16}{'cells':>10}{'spares':>8}{'physical':>10}{'macros':>8}")
    print(f"{'cla_partition':<16}{partition[0]:>10,}{partition[3]:>8,}{partition[1]:>10,}{partition[2]:>8}")
    print(f"{'cla_top':<16}{top[0]:>10,}{top[3]:>8,}{top[1]:>10,}{top[2]:>8}")
    print(f"{'as placed':<16}{total:>10,}{spares:>8,}")
    print("cells: placed standard cells without spares, taps, fill, decaps and antenna diodes")
    print("spares: spare cells and their ties, counted apart")


if __name__ == "__main__":
    main()
