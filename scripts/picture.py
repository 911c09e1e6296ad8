#!/usr/bin/env python3
# ============================================================================
# picture.py
# PNG of a level's layout from its DEF
# ============================================================================

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = """\
foreach lef {{{lefs}}} {{
    read_lef $lef
}}
read_def {def_file}
save_image {area} -width {width} {options} {png}
"""

# Cells and wires, without taps and fill
OPTIONS = [
    ("Instances/StdCells/*", "true"),
    ("Instances/Physical/*", "false"),
    ("Misc/Detailed view", "true"),
    ("Misc/Scale bar", "true"),
]


def main():
    parser = argparse.ArgumentParser(description="Layout picture of a level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--area", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--supplies", action="store_true", help="draw the power grid")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD_EXE", "openroad"))
    args = parser.parse_args()

    Path(args.png).parent.mkdir(parents=True, exist_ok=True)
    Path(args.png).unlink(missing_ok=True)
    area = "-area {%s}" % " ".join("%.3f" % v for v in args.area) if args.area else ""
    supplies = "true" if args.supplies else "false"
    options = OPTIONS + [("Nets/Power", supplies), ("Nets/Ground", supplies)]
    options = " ".join("-display_option {{%s} %s}" % option for option in options)
    script = SCRIPT.format(lefs=" ".join(args.lef), def_file=args.def_file, width=args.width,
                           png=args.png, area=area, options=options)

    # The viewer draws without a display
    env = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run([args.openroad, "-no_init", "-exit", handle.name], env=env,
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(handle.name)
    if result.returncode != 0 or not Path(args.png).is_file():
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit("picture: no image written to %s" % args.png)
    print("picture: %s" % args.png)


if __name__ == "__main__":
    main()
