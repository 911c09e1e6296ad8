#!/usr/bin/env python3
# ============================================================================
# pin_driver_summary.py
# Clock pin driver pairs within the pin bounds
# ============================================================================
"""Reads the tables of pin_driver_table.tcl for ss, tt and ff and prints each
pair's worst slew and its delay range, marking those within the bounds at
every corner, every load and every input slew up to the given one."""

import argparse
import collections
import sys

BOUNDS = {"ss_100C_1v60": 0.060, "tt_025C_1v80": 0.040, "ff_n40C_1v95": 0.040}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--input-slew", type=float, default=0.15)
    args = parser.parse_args()

    rows = collections.defaultdict(list)
    for path in args.tables:
        with open(path) as stream:
            lines = [line.split() for line in stream if line.strip()]
        table = [line for line in lines if len(line) == 7 and line[0] in BOUNDS]
        if not table:
            sys.exit(f"pin drivers: no table rows in {path}")
        for corner, first, final, load, slew_in, slew, delay in table:
            if float(slew_in) <= args.input_slew + 1e-9:
                rows[(first, final)].append((corner, float(slew), float(delay)))

    corners = sorted({corner for entries in rows.values() for corner, _, _ in entries})
    if corners != sorted(BOUNDS):
        sys.exit(f"pin drivers: corners {corners}, expected {sorted(BOUNDS)}")
    print(f"Pairs at inputs up to {args.input_slew:.2f} ns; worst slew / delay range (ns) by corner")
    print(f"{'first':10s} {'final':10s} " + " ".join(f"{c[:2]:>17s}" for c in BOUNDS) + "  within bounds")
    for (first, final), entries in sorted(rows.items(), key=lambda item: max(e[2] for e in item[1] if e[0].startswith("ss"))):
        cells = []
        within = True
        for corner, bound in BOUNDS.items():
            mine = [entry for entry in entries if entry[0] == corner]
            worst = max(slew for _, slew, _ in mine)
            within &= worst <= bound
            cells.append(f"{worst:.3f} {min(d for _, _, d in mine):.3f}-{max(d for _, _, d in mine):.3f}")
        print(f"{first:10s} {final:10s} " + " ".join(f"{c:>17s}" for c in cells) + ("  yes" if within else "  no"))


if __name__ == "__main__":
    main()
