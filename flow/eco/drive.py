# ============================================================================
# drive.py
# Drive of cells and load of nets, for the placement of an ECO
# ============================================================================
"""Estimates that let the planner keep changed nets within the slew limit
before any timing session runs.

A driver's reach is the load at which its output transition, read from the
slow corner's tables at a fixed input slew, reaches the planner's slew
target. A changed net's load is the Manhattan tree of its pins lengthened by
DETOUR, at WIRE_CAP times WIRE_RATIO, and the input capacitance of its pins.
The plan refuses a change that leaves a net beyond its driver's reach. The
ECO stage's timing after extraction stays the last judge."""

import bisect
import re

# Capacitance of one um of routed signal wire, pF. The spare o21ai_1 of the
# first top trial drove 254 um of half-perimeter to 1.43 ns at ss, and a
# sdfrtp_1 with 268 um reached 0.80 ns: both fit 0.17 to 0.19 fF/um.
WIRE_CAP = 0.0002
# Extracted over estimated capacitance of a routed um of ECO wire. The
# stage's extraction of the 1.4 top gives 0.250 fF a routed um to the 912
# nets of the spine at the count control spares, against WIRE_CAP.
WIRE_RATIO = 1.25
# Routed over Manhattan tree length of a changed net among held wires. The
# count change's nets, routed on the 1.4 top with the walls round them
# freed, ran 1.33 times their tree in sum (median 1.16, 90% within 1.79).
DETOUR = 1.33
# Input slew at which a driver's table is read, ns
INPUT_SLEW = 0.3
# Pin capacitance taken where the library gives none, pF
DEFAULT_PIN_CAP = 0.0025

_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
_PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
_TABLE = re.compile(r'(rise_transition|fall_transition)\s*\(\s*"?[^")]*"?\s*\)\s*\{(.*?)\}', re.S)
_INDEX = re.compile(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)')
_VALUES = re.compile(r'values\s*\((.*?)\)\s*;', re.S)


def _block(text, start):
    """Text of the brace block that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError("liberty: unbalanced braces")


def _numbers(text):
    return [float(word) for word in text.replace("\\", " ").replace('"', " ").replace(",", " ").split()]


def _interpolate(points, values, x):
    """Piecewise linear, extended beyond the ends."""
    if len(points) == 1:
        return values[0]
    k = min(max(bisect.bisect_left(points, x), 1), len(points) - 1)
    x0, x1 = points[k - 1], points[k]
    y0, y1 = values[k - 1], values[k]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class Drive:
    """Reach and pin capacitance of the library cells that an ECO touches."""

    def __init__(self, liberty_paths, target):
        self.target = target
        self.text = ""
        for path in liberty_paths:
            with open(path) as stream:
                self.text += stream.read()
        self.starts = {match.group(1): match.start() for match in _CELL.finditer(self.text)}
        self.cells = {}

    def _cell(self, name):
        if name in self.cells:
            return self.cells[name]
        entry = {"inputs": {}, "outputs": {}}
        start = self.starts.get(name)
        if start is not None:
            body = _block(self.text, start)
            for match in _PIN.finditer(body):
                pin = match.group(1)
                # A flop's test_cell repeats its pins without timing.
                if pin in entry["inputs"] or pin in entry["outputs"]:
                    continue
                pin_body = _block(body, match.start())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                if direction == "input":
                    cap = re.search(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)", pin_body, re.M)
                    entry["inputs"][pin] = float(cap.group(1)) if cap else DEFAULT_PIN_CAP
                elif direction == "output":
                    entry["outputs"][pin] = self._reach(pin_body)
        self.cells[name] = entry
        return entry

    def _reach(self, body):
        """Largest load at which every transition table stays at the target."""
        best = None
        for match in _TABLE.finditer(body):
            table = match.group(2)
            indices = {int(k): _numbers(v) for k, v in _INDEX.findall(table)}
            values = _VALUES.search(table)
            if 1 not in indices or 2 not in indices or values is None:
                continue
            slews, loads = indices[1], indices[2]
            numbers = _numbers(values.group(1))
            if len(numbers) != len(slews) * len(loads):
                continue
            rows = [numbers[k * len(loads):(k + 1) * len(loads)] for k in range(len(slews))]
            column = [_interpolate(slews, [row[j] for row in rows], INPUT_SLEW) for j in range(len(loads))]
            # Load at which this table reaches the target
            if column[0] >= self.target:
                reach = 0.0
            else:
                reach = loads[-1]
                for j in range(1, len(loads)):
                    if column[j] >= self.target:
                        reach = loads[j - 1] + (loads[j] - loads[j - 1]) * \
                            (self.target - column[j - 1]) / (column[j] - column[j - 1])
                        break
            best = reach if best is None else min(best, reach)
        return best

    def reach(self, cell, pin):
        """Load in pF that the output drives at the target slew, or None
        when the library has no table (a macro or a port)."""
        return self._cell(cell)["outputs"].get(pin)

    def pin_cap(self, cell, pin):
        return self._cell(cell)["inputs"].get(pin, DEFAULT_PIN_CAP)


def half_perimeter(points):
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def tree_length(points):
    """Rectilinear spanning tree of the pins' places in um, which is their
    Manhattan distance for two pins."""
    if len(points) < 2:
        return 0.0
    left = list(points[1:])
    gaps = [abs(point[0] - points[0][0]) + abs(point[1] - points[0][1]) for point in left]
    total = 0.0
    while left:
        nearest = min(range(len(left)), key=gaps.__getitem__)
        total += gaps[nearest]
        joined = left.pop(nearest)
        gaps.pop(nearest)
        gaps = [min(gap, abs(point[0] - joined[0]) + abs(point[1] - joined[1])) for gap, point in zip(gaps, left)]
    return total


def routed_load(points, pin_caps, ratio=WIRE_RATIO, detour=DETOUR):
    """Load of an ECO net in pF: its Manhattan tree lengthened by the detour,
    at the wire capacitance that extraction gives, and its pins."""
    return tree_length(points) * detour * WIRE_CAP * ratio + sum(pin_caps)


def allowance(room, ratio=WIRE_RATIO):
    """Routed length in um that a load of room pF leaves to a net's wire."""
    return max(room, 0.0) / (WIRE_CAP * ratio)


def net_load(points, pin_caps):
    """Estimated load of a net in pF: its wire from the pins' places and the
    input capacitance of its loads."""
    return half_perimeter(points) * WIRE_CAP + sum(pin_caps)
