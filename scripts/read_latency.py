#!/usr/bin/env python3
# ============================================================================
# read_latency.py
# Register stages from each bank to the windows
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
BANK_MACRO  = re.compile(r"^u_bank_(\d+)\.u_sram\.u_macro$")
SOUTH       = re.compile(r"^u_partition_(\d+)/g_column\[(\d+)\]\.u_column\.south(\$|$)")
WORD_BITS   = 32

# Stages searched beyond the expected count before a word is given up
SEARCH_MARGIN = 4


def package_value(path, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", Path(path).read_text())
    if not match:
        raise ValueError(f"{path}: no {name}")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
def output_nets(instance, pins=None):
    return [net for pin, net in instance.pins.items()
            if pin in instance.cell.outputs and (pins is None or pins.match(pin))]


def forward(design, source, limit, stop):
    """Fewest register stages from the source's outputs to each register.

    Logic cells are followed from input to output, a register is entered only
    through its functional data pins, and clock gates end a path."""
    depth = {source.name: 0}
    parent = {}
    frontier = [(source, output_nets(source, re.compile(r"^dout1\[")))]
    seen = set()
    for stage in range(1, limit + 1):
        reached = []
        for register, nets in frontier:
            stack = [net for net in nets if net not in seen]
            seen.update(stack)
            while stack:
                net = stack.pop()
                for instance, pin in design.loads.get(net, ()):
                    if instance is None:
                        continue
                    kind = instance.cell.kind
                    if kind == "comb":
                        for out in output_nets(instance):
                            if out not in seen:
                                seen.add(out)
                                stack.append(out)
                    elif kind in ("flop", "latch", "macro") and pin in instance.cell.data_pins:
                        if instance.name not in depth:
                            depth[instance.name] = stage
                            parent[instance.name] = register.name
                            reached.append(instance)
        frontier = [(instance, output_nets(instance)) for instance in reached if not stop(instance.name)]
        if not frontier:
            break
    return depth, parent


def backward_registers(design, net):
    """Registers and ports in the logic cone that drives a net."""
    found = set()
    stack = [net]
    seen = {net}
    while stack:
        current = stack.pop()
        for instance, pin in design.drivers.get(current, ()):
            if instance is None:
                found.add(f"port {pin}")
            elif instance.cell.kind == "comb":
                for inpin in instance.cell.inputs:
                    upstream = instance.pins.get(inpin)
                    if upstream is not None and upstream not in seen:
                        seen.add(upstream)
                        stack.append(upstream)
            else:
                found.add(instance.name)
    return found


def group_name(name):
    return re.sub(r"\[\d+\]|\$.*$", "", name)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="gate-level netlist, top last")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="cla_top")
    parser.add_argument("--package", default="rtl/cla_pkg.sv")
    parser.add_argument("--report", help="copy of the printed lines")
    args = parser.parse_args()

    lines = []
    failed = False

    def say(verdict, text):
        nonlocal failed
        failed |= verdict == "FAIL"
        line = f"{verdict} {text}"
        lines.append(line)
        print(line, flush=True)

    try:
        columns = package_value(args.package, "COLUMNS")
        expected = package_value(args.package, "READ_LATENCY")
        for path in args.netlist:
            if not Path(path).is_file():
                raise FileNotFoundError(f"no netlist {path}")
        library = netlist.read_liberty(args.liberty)
        modules = netlist.read_verilog(args.netlist)
        if args.top not in modules:
            raise ValueError(f"no module {args.top} in {', '.join(args.netlist)}")
        design = netlist.Design(modules, library, args.top)
    except (OSError, ValueError) as error:
        say("FAIL", f"read latency: cannot run: {error}")
        return finish(args, lines, True)

    lines.append("netlists: " + " ".join(args.netlist))
    words = columns // WORD_BITS

    # Banks and south registers
    banks = {}
    south = {}
    for name, instance in design.instances.items():
        match = BANK_MACRO.match(name)
        if match and instance.cell.name == SRAM_MASTER:
            banks[int(match.group(1))] = instance
        match = SOUTH.match(name)
        if match:
            south[name] = (int(match.group(1)), int(match.group(2)))
    partitions = sorted({p for p, _ in south.values()})
    if len(banks) != 8 or len(partitions) != 4:
        say("FAIL", f"read latency: found {len(banks)} banks and {len(partitions)} partitions, expected 8 and 4")
        return finish(args, lines, True)
    for p in partitions:
        found = sorted(j for q, j in south.values() if q == p)
        if found != list(range(columns)):
            say("FAIL", f"u_partition_{p}: {len(found)} south registers, expected {columns} (COLUMNS)")

    # Edge 0 at the port-1 address and select registers
    for b, macro in sorted(banks.items()):
        sources = set()
        for pin, net in macro.pins.items():
            if re.match(r"^(addr1\[\d+\]|csb1)$", pin):
                sources |= backward_registers(design, net)
        ports = sorted(s for s in sources if s.startswith("port "))
        groups = sorted({group_name(s) for s in sources})
        if ports or not sources:
            say("FAIL", f"bank {b} address: addr1 and csb1 reach {', '.join(ports) or 'no register'}")
        else:
            say("PASS", f"bank {b} address: addr1 and csb1 from {len(sources)} registers ({', '.join(groups)}) at edge 0")

    # Edges from each bank to every south register
    limit = expected - 1 + SEARCH_MARGIN
    edges = {}
    paths = {}
    for b, macro in sorted(banks.items()):
        depth, parent = forward(design, macro, limit, lambda name: name in south)
        for name in south:
            edges[b, name] = depth[name] + 1 if name in depth else None
        paths[b] = parent

    # One line for each partition word, from its bank in a pass
    for p in partitions:
        for w in range(words):
            b = 2 * p + w % 2
            names = [n for n, (q, j) in south.items() if q == p and j // WORD_BITS == w]
            counts = sorted({edges[b, n] for n in names}, key=lambda c: (c is None, c))
            first = min(names, key=lambda n: south[n][1])
            chain = []
            step = first
            while step in paths[b]:
                chain.append(re.sub(r"\$.*$", "", step))
                step = paths[b][step]
            chain = " > ".join(reversed(chain))
            text = (f"bank {b} to u_partition_{p} word {w} (columns {w * WORD_BITS}-{(w + 1) * WORD_BITS - 1}): "
                    f"{', '.join('none' if c is None else str(c) for c in counts)} edges on {len(names)} bits")
            verdict = "PASS" if counts == [expected] else "FAIL"
            say(verdict, f"{text}, {chain}")

    # Any other word that a bank reaches through the crossbar
    for b in sorted(banks):
        counts = defaultdict(int)
        for name in south:
            if edges[b, name] is not None:
                counts[edges[b, name]] += 1
        summary = ", ".join(f"{c} edges on {n}" for c, n in sorted(counts.items()))
        verdict = "PASS" if list(counts) == [expected] else "FAIL"
        say(verdict, f"bank {b} to every south register that it reaches: {summary or 'none'}")

    say("FAIL" if failed else "PASS",
        f"read latency: {'not ' if failed else ''}{expected} edges from address issue for every bank and partition word")
    return finish(args, lines, failed)


def finish(args, lines, failed):
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
