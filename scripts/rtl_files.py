#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rtl_files.py  RTL file list of a level, as absolute paths
# ----------------------------------------------------------------------------
import json
import os
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
level = sys.argv[1]
replaced = dict(pair.split("=", 1) for pair in sys.argv[2:])
design = root / ("design.json" if level == "swt_top" else f"designs/{level}.json")

scratch = root / "build/flow-scratch/rtl"

if os.environ.get("SWT_SCRATCH_RTL") == "1":
    files = sorted(scratch.glob("*.sv"))
elif design.exists():
    files = [root / name for name in json.loads(design.read_text())["files"]]
elif (root / "rtl" / f"{level}.sv").exists():
    files = sorted((root / "rtl").glob("*.sv"))
else:
    sys.exit(f"rtl_files.py: no RTL for {level}")

files = [Path(replaced.get(str(name.relative_to(root)), name)) for name in files]
missing = [str(name) for name in files if not name.exists()]
if missing or not files:
    sys.exit(f"rtl_files.py: missing RTL files {missing}")
print(" ".join(str(name) for name in files))
