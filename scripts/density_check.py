#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# density_check.py  Layer density of a filled level inside its outline
# ----------------------------------------------------------------------------
# Usage: density_check.py GDS [--parent-layers LAYER...] [--footprints CELL]
#
# Global density is taken over the level's prBoundary (its box when there is
# none). Window density is taken in 800 um windows on a 400 um grid from the
# outline's lower-left corner, with the top and right rows ending on the
# outline's box, each window clipped to the outline, as the kit's deck
# reports a window. A partition leaves its parent layers (TopMetal2 of the
# lane) to the parent, so they are not measured in the partition. The parent
# names the partition's cell with --footprints, and those layers are then
# measured over each of its instances against the global limits.
import argparse
import json
import os
import sys

import functools

import klayout.db as db

print = functools.partial(print, flush=True)

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--footprints", help="cell whose instances are measured for the parent layers")
parser.add_argument("--parent-layers", nargs="*", default=[])
args = parser.parse_args()

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
with open(kit) as handle:
    rule = json.load(handle)["drc_rules"]

# ----------------------------------------------------------------------------
# Layers and limits
# ----------------------------------------------------------------------------
# Drawn (x/0) and fill (x/22) shapes count together. Limits are fractions.
LAYER = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
         "TopMetal1": 126, "TopMetal2": 134}

GLOBAL = {
    "Activ":     (rule["AFil_g"], rule["AFil_g1"]),
    "GatPoly":   (rule["GFil_g"], None),
    "Metal1":    (rule["M1_j"], rule["M1_k"]),
    "TopMetal1": (rule["TM1_c"], rule["TM1_d"]),
    "TopMetal2": (rule["TM2_c"], rule["TM2_d"]),
}
for name in ("Metal2", "Metal3", "Metal4", "Metal5"):
    GLOBAL[name] = (rule["Mn_j"], rule["Mn_k"])

WINDOW = {"Activ": (rule["AFil_g2"], rule["AFil_g3"])}
for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    WINDOW[name] = (rule["MFil_h"], rule["MFil_k"])
WINDOW_SIZE = rule["AFil_g_w"]
if rule["MFil_h_w"] != WINDOW_SIZE:
    sys.exit(f"density_check.py: Activ and metal windows differ ({WINDOW_SIZE}, {rule['MFil_h_w']} um)")
WINDOW_STEP = WINDOW_SIZE / 2

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu

# Shapes stay in their cells, so the top's four lanes are merged once
store = db.DeepShapeStore()
store.threads = 4

def region(number):
    parts = []
    for datatype in (0, 22):
        index = layout.find_layer(number, datatype)
        if index is not None:
            parts.append(db.Region(top.begin_shapes_rec(index), store))
    if not parts:
        return db.Region()
    shapes = parts[0]
    for part in parts[1:]:
        shapes += part
    return shapes.merged()

boundary_index = layout.find_layer(189, 0)
outline = db.Region(top.begin_shapes_rec(boundary_index)).merged() if boundary_index is not None else db.Region()
if outline.is_empty():
    outline = db.Region(top.bbox())
outline_area = outline.area()
print(f"density_check.py: {top.name}, outline {outline_area * dbu * dbu:.0f} um2")

misses = 0

def judge(label, fraction, limits):
    global misses
    low, high = limits
    verdict = "PASS"
    if fraction < low or (high is not None and fraction > high):
        verdict = "FAIL"
        misses += 1
    bound = f"{100 * low:.0f} to {100 * high:.0f} %" if high is not None else f"at least {100 * low:.0f} %"
    print(f"{verdict}  {label:<40} {100 * fraction:6.2f} %   ({bound})")

unknown = [name for name in args.parent_layers if name not in LAYER]
if unknown:
    sys.exit(f"density_check.py: unknown layers {unknown}")

# ----------------------------------------------------------------------------
# Global and window density
# ----------------------------------------------------------------------------
bound = outline.bbox()
size = int(round(WINDOW_SIZE / dbu))
step = int(round(WINDOW_STEP / dbu))

def starts(low, high):
    values = list(range(low, max(low, high - size) + 1, step))
    if values[-1] + size < high:
        values.append(high - size)
    return values

# Shapes are first cut to the outline, so a window's material is their area
# inside its box
windows = []
for x in starts(bound.left, bound.right):
    for y in starts(bound.bottom, bound.top):
        box = db.Box(x, y, x + size, y + size)
        area = outline.area(box)
        if area > 0:
            windows.append((x, y, box, area))

for name, number in LAYER.items():
    if name in args.parent_layers and not args.footprints:
        print(f"      {name} left to the parent level, measured there")
        continue
    shapes = region(number) & outline
    judge(f"{name} global", shapes.area() / outline_area, GLOBAL[name])
    if name not in WINDOW:
        continue
    low, high = WINDOW[name]
    worst = None
    for x, y, box, area in windows:
        fraction = shapes.area(box) / area
        if fraction < low or fraction > high:
            judge(f"{name} window at ({x * dbu:.0f}, {y * dbu:.0f})", fraction, WINDOW[name])
        if worst is None or fraction < worst[0]:
            worst = (fraction, x, y)
    print(f"      {name} lowest of {len(windows)} windows {100 * worst[0]:.2f} % at "
          f"({worst[1] * dbu:.0f}, {worst[2] * dbu:.0f})")

# ----------------------------------------------------------------------------
# Parent layers over the partition's footprints
# ----------------------------------------------------------------------------
if args.footprints:
    instances = [instance for instance in top.each_inst() if instance.cell.name == args.footprints]
    if not instances:
        sys.exit(f"density_check.py: no instance of {args.footprints} in {args.gds}")
    for name in args.parent_layers:
        shapes = region(LAYER[name])
        for instance in instances:
            box = instance.bbox()
            judge(f"{name} over {args.footprints} at ({box.left * dbu:.0f}, {box.bottom * dbu:.0f})",
                  (shapes & db.Region(box)).area() / box.area(), GLOBAL[name])

print(f"{misses} misses")
sys.exit(1 if misses else 0)
