#!/usr/bin/env python3
# ============================================================================
# equiv.py
# eqcheck of a netlist against the RTL
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys


def without_ports(source, target, ports):
    # The netlist copy loses the outputs that the reference lacks.
    text = open(source).read()
    for port in ports:
        text = re.sub(r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % port, r"wire\1 %s;" % port, text, count=1)
        text = re.sub(r"(\bmodule\s+\S+\s*\([^;]*?)\s*,?\s*\b%s\b" % port, r"\1", text, count=1)
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="stages of the synthesis run that wrote the netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--scan", action="store_true", help="the netlist holds stitched scan chains")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder.
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(inputs)

    reference = os.path.join(inputs, "reference.v")
    command = ["gatesyn", "ref", "--top", args.top, "--lib", args.liberty, "--threads", str(args.threads),
               "--ignore-assertions", "-o", reference, "--findings", reference + ".found"]
    if args.scan:
        command += ["--remove-port", "scan_out"]
    result = subprocess.run(command + [os.path.abspath(path) for path in args.rtl])
    if result.returncode != 0:
        sys.exit(f"equiv.py: the reference was not written ({result.returncode})")

    netlist = os.path.join(inputs, "netlist.v")
    if args.scan:
        without_ports(args.netlist, netlist, ["scan_out"])
    else:
        shutil.copy(args.netlist, netlist)

    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: ['{os.path.realpath(args.liberty)}']",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        job.append("hints: ['in/stages']")
    if args.scan:
        job.append("constants: {scan_en: 0}")
    with open(os.path.join(folder, "job.yaml"), "w") as stream:
        stream.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    print(f"equiv.py: eqcheck ended with {result.returncode} (only 0 passes)")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
