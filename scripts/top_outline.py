#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top_outline.py  Top outline from the lane outline and the merge area
# ----------------------------------------------------------------------------
import math
import re
import sys
from pathlib import Path

# The strip is sized for half the region, so that the clock tree, hold buffers
# and repairs still place under the 0.60 of DR-6
MERGE_DENSITY = 0.50
ROW_HEIGHT = 3.78
MARGIN_X, MARGIN_Y = 0.48, ROW_HEIGHT

root = Path(__file__).resolve().parent.parent
lane_file, counts_file, outline_file = map(Path, sys.argv[1:4])
config = dict(re.findall(r"^export (TOP_\w+)\s*=\s*([\d.]+)", (root / "flow/swt_top/config.mk").read_text(), re.M))
COLUMN, CHANNEL, MARGIN, MERGE_WIDTH = (float(config[f"TOP_{name}"]) for name in ("COLUMN", "CHANNEL", "MARGIN", "MERGE_WIDTH"))

lane = dict(re.findall(r"^(\w+)\s*=\s*([\d.]+)", lane_file.read_text(), re.M))
lane_width, lane_height = float(lane["LANE_WIDTH"]), float(lane["LANE_HEIGHT"])

merge_area = 0.0
groups = []
for line in counts_file.read_text().splitlines():
    words = line.split()
    if words and words[0] == "group_area_um2":
        merge_area += float(words[2])
        groups.append(f"{words[1]} {float(words[2]):.0f}")
if not groups:
    sys.exit("top_outline.py: the cell count names no merge and ring groups")

# Strip height for the merge region's density, plus the core margin and one
# row left empty under the lanes
rows = math.ceil(merge_area / MERGE_DENSITY / MERGE_WIDTH / ROW_HEIGHT)
strip = MARGIN_Y + (rows + 1) * ROW_HEIGHT
width = COLUMN + 3 * lane_width + 2 * CHANNEL + MARGIN
height = strip + 2 * lane_height + CHANNEL + MARGIN

derivation = f"""\
merge and ring cells         {merge_area:.1f} um2 ({', '.join(groups)})
strip height                 {merge_area:.1f} / {MERGE_DENSITY} / {MERGE_WIDTH:g}, up to {rows} rows of {ROW_HEIGHT}, one clear row and {MARGIN_Y} margin = {strip:.2f} um
merge region density         {merge_area / (MERGE_WIDTH * rows * ROW_HEIGHT):.4f}
lane                         {lane_width:.2f} x {lane_height:.2f} um
width                        {COLUMN:g} + 3 x {lane_width:.2f} + 2 x {CHANNEL:g} + {MARGIN:g} = {width:.2f} um
height                       {strip:.2f} + 2 x {lane_height:.2f} + {CHANNEL:g} + {MARGIN:g} = {height:.2f} um
keep-out                     x {COLUMN + lane_width + MARGIN:.2f} to {width:.2f}, y {strip + lane_height + MARGIN:.2f} to {height:.2f}
"""
print(derivation, end="")
(counts_file.parent / "outline.txt").write_text(derivation)

text = f"""\
# ----------------------------------------------------------------------------
# outline.mk  Derived outline of swt_top (make top-outline)
# ----------------------------------------------------------------------------
TOP_STRIP_HEIGHT = {strip:.2f}
TOP_WIDTH        = {width:.2f}
TOP_HEIGHT       = {height:.2f}
TOP_CORE         = {MARGIN_X:.2f} {MARGIN_Y:.2f} {width - MARGIN_X:.2f} {height - MARGIN_Y:.2f}
"""
if not outline_file.exists() or outline_file.read_text() != text:
    outline_file.write_text(text)
    print(f"wrote {outline_file}")
