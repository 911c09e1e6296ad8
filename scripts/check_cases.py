#!/usr/bin/env python3
# ============================================================================
# check_cases.py
# Fails when the committed cases differ from the generator's
# ============================================================================

import filecmp
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT  = Path(__file__).resolve().parent.parent
SIZES = ("c96", "c128", "c160")

# Generate into a copy of the repository's model and compare folder by folder
with tempfile.TemporaryDirectory() as scratch:
    copy = Path(scratch)
    shutil.copytree(ROOT / "model", copy / "model")
    (copy / "tests" / "cases").mkdir(parents=True)
    for size in SIZES:
        (copy / "tests" / "cases" / size).mkdir()
    subprocess.run([sys.executable, "model/gen_cases.py"], cwd=copy, check=True, stdout=subprocess.DEVNULL)

    stale = []
    for size in SIZES:
        fresh = copy / "tests" / "cases" / size
        kept = ROOT / "tests" / "cases" / size
        names = sorted({path.name for path in fresh.glob("*.hex")} | {path.name for path in kept.glob("*.hex")})
        for name in names:
            if not ((fresh / name).exists() and (kept / name).exists()
                    and filecmp.cmp(fresh / name, kept / name, shallow=False)):
                stale.append(f"{size}/{name}")

if stale:
    print("cases differ from the generator:", " ".join(stale))
    sys.exit(1)
print("cases match the generator")
