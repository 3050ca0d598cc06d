#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lane_outline.py  Lane outline from the synthesized cell area
# ----------------------------------------------------------------------------
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.52
COLUMN_CHANNEL = 60.0
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X, MARGIN_Y = SITE_WIDTH, ROW_HEIGHT

root = Path(__file__).resolve().parent.parent
counts_file, outline_file = Path(sys.argv[1]), Path(sys.argv[2])

counts = {}
for line in counts_file.read_text().splitlines():
    words = line.split()
    if len(words) == 2:
        counts[words[0]] = words[1]
cell_area = float(counts["floorplan_area_um2"])

lef = (root / "build/kit/sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef").read_text()
bank_width, bank_height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef).groups())
config = (root / "flow/swt_lane/config.mk").read_text()
halo = float(re.search(r"LANE_BANK_HALO\s*=\s*([\d.]+)", config).group(1))

# Core width from two bank columns and the channel between them
core_width = math.ceil((2 * bank_width + COLUMN_CHANNEL) / SITE_WIDTH) * SITE_WIDTH

# Core height from the free area at the target utilization
blocked = 4 * (bank_width + halo) * (bank_height + halo)
free = cell_area / UTILIZATION
rows = round((free + blocked) / core_width / ROW_HEIGHT)
core_height = rows * ROW_HEIGHT
achieved = cell_area / (core_width * core_height - blocked)
band = core_height - 2 * bank_height

# The die keeps the edge rails inside it
width = core_width + 2 * MARGIN_X
height = core_height + 2 * MARGIN_Y

derivation = f"""\
cell area at the floorplan   {cell_area:.1f} um2 (scan flops, one tie cell a load, no ABC buffers)
bank                         {bank_width:.2f} x {bank_height:.2f} um, keep-out {halo:g} um on the core side
core width                   2 x {bank_width:.2f} + {COLUMN_CHANNEL:g} channel, on the {SITE_WIDTH} um site = {core_width:.2f} um
banks and keep-outs          4 x {bank_width + halo:.2f} x {bank_height + halo:.2f} = {blocked:.1f} um2
free area for {UTILIZATION:.0%}            {free:.1f} um2
core height                  ({free:.1f} + {blocked:.1f}) / {core_width:.2f}, nearest {rows} rows of {ROW_HEIGHT} = {core_height:.2f} um
datapath band                {band:.2f} um between the bank rows
utilization                  {achieved:.4f}
outline                      {width:.2f} x {height:.2f} um, core inset {MARGIN_X:g} x {MARGIN_Y:g} um
"""
print(derivation, end="")
(counts_file.parent / "outline.txt").write_text(derivation)

text = f"""\
# ----------------------------------------------------------------------------
# outline.mk  Derived outline of swt_lane (make lane-outline)
# ----------------------------------------------------------------------------
LANE_WIDTH  = {width:.2f}
LANE_HEIGHT = {height:.2f}
LANE_CORE   = {MARGIN_X:.2f} {MARGIN_Y:.2f} {width - MARGIN_X:.2f} {height - MARGIN_Y:.2f}
"""
if not outline_file.exists() or outline_file.read_text() != text:
    outline_file.write_text(text)
    print(f"wrote {outline_file}")
