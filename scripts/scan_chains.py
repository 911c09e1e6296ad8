#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain order and length from the netlists
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

CHAINS = 4
LOCKUP = re.compile(r"(^|/)g_chain\[\d+\]\.u_lockup\.")

# The layout puts a multiplexer on scan_en in front of each chain's entry
# into partition 0. Its A1 input carries the top's part of the chain in shift
# mode, and its A0 input, the scan_in port, is the functional path.
SCAN_MUX = re.compile(r"^scan_entry_mux_\d+$")


def level(name):
    return name.split("/")[0] if "/" in name else "top"


def next_elements(design, net):
    """Scan elements fed by a net, through buffers and inverters."""
    found = []
    stack = [(net, 0)]
    seen = {net}
    while stack:
        current, inversions = stack.pop()
        for instance, pin in design.loads.get(current, ()):
            if instance is None:
                found.append((None, pin, inversions))
                continue
            cell = instance.cell
            if cell.kind == "flop" and pin == "SCD":
                found.append((instance, pin, inversions))
            elif cell.kind == "latch" and LOCKUP.search(instance.name) and pin in cell.data_pins:
                found.append((instance, pin, inversions))
            elif SCAN_MUX.match(instance.name):
                if pin == "A1":
                    for out in [n for p, n in instance.pins.items() if p in cell.outputs]:
                        if out not in seen:
                            seen.add(out)
                            stack.append((out, inversions))
            elif cell.is_follower:
                # Dummy clock loads are buffers with no output net
                for out in [n for p, n in instance.pins.items() if p in cell.outputs]:
                    if out not in seen:
                        seen.add(out)
                        stack.append((out, inversions + cell.is_inverter))
    return [item for item in found if item[0] is not None or re.fullmatch(r"scan_out\[\d+\]", item[1])]


def trace(design, chain):
    """Flops of one chain in shift order, lockup latches and inversions."""
    flops = []
    latches = []
    inversions = 0
    net = design.find(f"scan_in[{chain}]")
    visited = set()
    while True:
        elements = next_elements(design, net)
        if len(elements) != 1:
            names = ", ".join(e[0].name if e[0] else e[1] for e in elements) or "nothing"
            raise ValueError(f"chain {chain}: after {len(flops)} flops the chain reaches {names}")
        instance, pin, inverted = elements[0]
        inversions += inverted
        if instance is None:
            if pin != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends at {pin}")
            return flops, latches, inversions
        if instance.name in visited:
            raise ValueError(f"chain {chain} loops at {instance.name}")
        visited.add(instance.name)
        (flops if instance.cell.kind == "flop" else latches).append(instance.name)
        outputs = [n for p, n in instance.pins.items() if p in ("Q", "Q_N")]
        if len(outputs) != 1:
            raise ValueError(f"chain {chain}: {instance.name} has no single output")
        inversions += "Q_N" in instance.pins
        net = outputs[0]


def trace_all(netlists, liberties, top):
    """Flops of every chain in shift order; raises ValueError on a broken chain"""
    library = netlist.read_liberty(liberties)
    design = netlist.Design(netlist.read_verilog(netlists), library, top)
    return [trace(design, chain)[0] for chain in range(CHAINS)]


# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
# The hand-off list gives each chain's length, then its flops from scan_in to
# scan_out, one a line.
LIST_HEADER = re.compile(r"^chain (\d+) length (\d+)$")
LIST_FLOP   = re.compile(r"^(\d+) (\S+)$")


def write_list(path, top, chains):
    lines = [f"# {top} scan chains, flops from scan_in to scan_out"]
    for chain, flops in enumerate(chains):
        lines.append(f"chain {chain} length {len(flops)}")
        lines += [f"{chain} {name}" for name in flops]
    Path(path).write_text("\n".join(lines) + "\n")


def read_list(path):
    """Stated length and flops of every chain; raises ValueError on a bad line"""
    lengths = {}
    flops = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        header = LIST_HEADER.match(line)
        flop = LIST_FLOP.match(line)
        if header:
            chain = int(header.group(1))
            if chain in lengths:
                raise ValueError(f"{path}:{number}: chain {chain} is listed twice")
            lengths[chain] = int(header.group(2))
            flops[chain] = []
        elif flop and int(flop.group(1)) in flops:
            flops[int(flop.group(1))].append(flop.group(2))
        else:
            raise ValueError(f"{path}:{number}: cannot read {line.strip()}")
    return lengths, flops


def compare_list(path, traced):
    """Problems of a chain list against the chains traced in the netlists"""
    try:
        lengths, listed = read_list(path)
    except (OSError, ValueError) as error:
        return [str(error)]
    problems = []
    for chain in sorted(set(lengths) - set(range(len(traced)))):
        problems.append(f"chain {chain} is listed but not in the netlists")
    for chain, flops in enumerate(traced):
        if chain not in lengths:
            problems.append(f"chain {chain} is not listed")
            continue
        if lengths[chain] != len(flops) or len(listed[chain]) != len(flops):
            problems.append(f"chain {chain}: the list states {lengths[chain]} flops and names "
                            f"{len(listed[chain])}, the netlists have {len(flops)}")
        position = next((index for index, (mine, theirs) in enumerate(zip(listed[chain], flops))
                         if mine != theirs), None)
        if position is not None:
            problems.append(f"chain {chain}: flop {position} is {listed[chain][position]} in the list "
                            f"and {flops[position]} in the netlists")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="gate-level netlist, top last")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="cla_top")
    parser.add_argument("--plusargs", help="file for the bench: +chain_length_N and +chain_invert_N")
    parser.add_argument("--order", help="file with the flops of every chain in shift order")
    parser.add_argument("--list", help="hand-off list: each chain's length and its flops in shift order")
    args = parser.parse_args()

    failed = False
    plusargs = []
    order = []
    chains = []
    try:
        for path in args.netlist:
            if not Path(path).is_file():
                raise FileNotFoundError(f"no netlist {path}")
        library = netlist.read_liberty(args.liberty)
        design = netlist.Design(netlist.read_verilog(args.netlist), library, args.top)
        flops_all = sum(1 for i in design.instances.values() if i.cell.kind == "flop")
    except (OSError, ValueError) as error:
        print(f"FAIL scan chains: cannot run: {error}")
        return 1

    stitched = 0
    for chain in range(CHAINS):
        try:
            flops, latches, inversions = trace(design, chain)
        except ValueError as error:
            print(f"FAIL scan chain {chain}: {error}")
            failed = True
            continue
        stitched += len(flops)
        counts = Counter(level(name) for name in flops)
        parts = ", ".join(f"{name} {counts[name]}" for name in sorted(counts, key=lambda n: (n != "top", n)))
        print(f"PASS scan chain {chain}: {len(flops)} flops ({parts}), {len(latches)} lockup latches, "
              f"{'inverted' if inversions % 2 else 'not inverted'}")
        plusargs += [f"+chain_length_{chain}={len(flops)}", f"+chain_invert_{chain}={inversions % 2}"]
        order += [f"{chain} {name}" for name in flops]
        chains.append(flops)

    if stitched != flops_all:
        print(f"FAIL scan chains: {stitched} of {flops_all} flops are on a chain")
        failed = True
    else:
        print(f"PASS scan chains: all {flops_all} flops are on the {CHAINS} chains")

    if args.plusargs and not failed:
        Path(args.plusargs).write_text("\n".join(plusargs) + "\n")
    if args.order and not failed:
        Path(args.order).write_text("\n".join(order) + "\n")
    if args.list and not failed:
        write_list(args.list, args.top, chains)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
