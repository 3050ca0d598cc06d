#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill.py  Activ, poly and metal fill of a level's GDS
# ----------------------------------------------------------------------------
# The kit's filler.py fills only the holes of a seal ring (EdgeSeal), which a
# block has not, so its patterns and keep-out rules are applied here to the
# block's outline. Sizes, spaces and keep-outs are read from the kit's rule
# values, and the fill is drawn flat in the level's top cell.
import argparse
import json
import os
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--layers", default="Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1")
parser.add_argument("--keep-out", default="", help="cells whose instances take no fill")
parser.add_argument("--outline", help="block outline as x,y points in um, when it is no rectangle")
parser.add_argument("--lane-fill", help="filled GDS of a hardened child, whose fill the merged copy takes")
parser.add_argument("--abstract", help="the level's LEF abstract, whose obstructions bound its metal fill")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Kit rules
# ----------------------------------------------------------------------------
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
with open(kit) as handle:
    rule = json.load(handle)["drc_rules"]

LAYER = {
    "Activ":      (1, 0),   "Activ_nofill":   (1, 23),
    "GatPoly":    (5, 0),   "GatPoly_nofill": (5, 23),
    "Cont":       (6, 0),   "nSD_block":      (7, 21),
    "pSD":        (14, 0),  "TRANS":          (26, 0),
    "SalBlock":   (28, 0),  "NWell":          (31, 0),
    "PWell_block": (46, 21), "NoMetFiller":   (160, 0),
    "Metal1":     (8, 0),   "Metal2":         (10, 0),
    "Metal3":     (30, 0),  "Metal4":         (50, 0),
    "Metal5":     (67, 0),  "TopMetal1":      (126, 0),
    "TopMetal2":  (134, 0), "prBoundary":     (189, 0),
}
FILL_DATATYPE = 22

# Metal filler width and space of the kit's full deck (rules MnFil.a1 and
# MnFil.b), which its rule values file does not carry
FILL_WIDTH = 1.0
FILL_SPACE = 0.42

# Fill box, space, and keep-out from other layers (um)
def metal(name):
    return {"box": (rule["MFil_size_x"], rule["MFil_size_y"]), "space": rule["MFil_space"],
            "away": {name: rule["MFil_c"], "TRANS": rule["MFil_d"]},
            "nofill": [(LAYER[name][0], 23), (LAYER[name][0], 24), LAYER["NoMetFiller"]]}

# TopMetal fill stands 3.05 um apart, as in the kit's own filler, since 3.00
# gave random TM1Fil.b markers there.
def top_metal(name, prefix):
    return {"box": (rule[prefix + "Fil_size_x"], rule[prefix + "Fil_size_y"]),
            "space": rule[prefix + "Fil_space"] + 0.05,
            "away": {name: rule[prefix + "Fil_c"], "TRANS": rule[prefix + "Fil_d"]},
            "nofill": [(LAYER[name][0], 23), (LAYER[name][0], 24), LAYER["NoMetFiller"]]}

PATTERN = {
    "Activ": {"box": (rule["AFil_size_x"], rule["AFil_size_y"]), "space": rule["AFil_space"],
              "away": {"Activ": rule["AFil_c1"], "GatPoly": rule["AFil_c"], "Cont": rule["AFil_c"],
                       "NWell": rule["AFil_d"], "TRANS": rule["AFil_e"], "PWell_block": rule["AFil_i"]},
              "nofill": [LAYER["Activ_nofill"]], "devices": True},
    "GatPoly": {"box": (rule["GFil_size_x"], rule["GFil_size_y"]), "space": rule["GFil_space"],
                "away": {"Activ": rule["GFil_d"], "GatPoly": rule["GFil_d"], "Cont": rule["GFil_d"],
                         "pSD": rule["GFil_d"], "nSD_block": rule["GFil_d"], "SalBlock": rule["GFil_d"],
                         "NWell": rule["GFil_e"], "TRANS": rule["GFil_f"]},
                "nofill": [LAYER["GatPoly_nofill"]], "devices": True},
    "Metal1": metal("Metal1"), "Metal2": metal("Metal2"), "Metal3": metal("Metal3"),
    "Metal4": metal("Metal4"), "Metal5": metal("Metal5"),
    "TopMetal1": top_metal("TopMetal1", "TM1"), "TopMetal2": top_metal("TopMetal2", "TM2"),
}

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

layers = args.layers.split()
unknown = [name for name in layers if name not in PATTERN]
if unknown:
    sys.exit(f"fill.py: no fill pattern for {unknown}")

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
start = time.time()
layout = db.Layout()
layout.read(args.input)
top = layout.top_cell()
dbu = layout.dbu

def um(value):
    return int(round(value / dbu))

if args.outline:
    points = [db.Point(um(float(x)), um(float(y))) for x, y in (p.split(",") for p in args.outline.split())]
    outline = db.Region(db.Polygon(points))
else:
    outline = db.Region(top.bbox())

kept_out = set(args.keep_out.split())
kept_cells = [layout.cell(name).cell_index() for name in kept_out if layout.cell(name)]
if len(kept_cells) != len(kept_out):
    sys.exit(f"fill.py: no cell among {sorted(kept_out)} in {args.input}")
macros = db.Region()
instances = db.Region()
for instance in top.each_inst():
    instances.insert(instance.bbox())
    if instance.cell_index in kept_cells:
        macros.insert(instance.bbox())
print(f"fill.py: {top.name}, {instances.count()} instances, {macros.count()} kept out, read in {time.time() - start:.0f} s")

# Shapes of the top cell and its cells, without the kept-out macros. Device
# layers keep out of every cell's box with the largest keep-out, so only the
# top cell's own shapes count there.
def drawn(spec, own_only=False):
    index = layout.find_layer(*spec)
    if index is None:
        return db.Region()
    if own_only:
        return db.Region(top.shapes(index))
    shapes = top.begin_shapes_rec(index)
    if kept_cells:
        shapes.unselect_cells(kept_cells)
    return db.Region(shapes)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill boxes sit on one grid from the origin, in tiles split by one database
# unit so that no polygon of the free area grows too large.
TILE = 100.0

def fill(name, free):
    pattern = PATTERN[name]
    width, height = pattern["box"]
    step_x = um(width + pattern["space"])
    step_y = um(height + pattern["space"])
    target = layout.layer(LAYER[name][0], FILL_DATATYPE)
    box = db.Box(0, 0, um(width), um(height))
    cell = layout.create_cell(f"{top.name}_FILL_{name}")
    cell.shapes(target).insert(box)
    pattern_index = cell.cell_index()
    tiles = db.Region()
    bound = free.bbox()
    tile_x = step_x * max(1, int(um(TILE) / step_x))
    tile_y = step_y * max(1, int(um(TILE) / step_y))
    for x in range(bound.left // tile_x * tile_x, bound.right, tile_x):
        for y in range(bound.bottom // tile_y * tile_y, bound.top, tile_y):
            tiles.insert(db.Box(x, y, x + tile_x - 1, y + tile_y - 1))
    holder = layout.create_cell(f"{top.name}_FILL_{name}_ARRAY")
    holder.fill_region(free & tiles, pattern_index, box, db.Vector(step_x, 0), db.Vector(0, step_y),
                       db.Point(0, 0), None, db.Vector(0, 0), None)
    holder.flatten(True)
    top.shapes(target).insert(holder.shapes(target))

    # Routed metal leaves too few gaps for the pattern, so what is left of the
    # free area is cut into pieces of at most the largest fill width, and
    # those of at least the smallest fill width are drawn as fill.
    if name.startswith("Metal"):
        space = um(rule["MFil_b"])
        piece = um(rule["MFil_a2"]) - space
        rest = free - db.Region(holder.shapes(target)).sized(space)
        grid = db.Region()
        for x in range(bound.left // (piece + space) * (piece + space), bound.right, piece + space):
            for y in range(bound.bottom // (piece + space) * (piece + space), bound.top, piece + space):
                grid.insert(db.Box(x, y, x + piece, y + piece))
        half_width = um(FILL_WIDTH) // 2
        pieces = (rest & grid).sized(-half_width).sized(half_width) & rest

        # Clipping to the free area leaves slivers and notches, so every piece
        # that breaks the filler width or space rule is dropped again
        kept = pieces.merged()
        for _ in range(5):
            markers = kept.width_check(um(FILL_WIDTH)).polygons(1) + kept.space_check(um(FILL_SPACE)).polygons(1)
            if markers.is_empty():
                break
            kept -= kept.interacting(markers)
        else:
            sys.exit(f"fill.py: {markers.count()} {name} fill pieces still break the filler width or space rule")
        print(f"fill.py: {name:10s} {pieces.merged().count() - kept.count():9d} pieces dropped for width or space")
        top.shapes(target).insert(kept)
    spent = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(f"{top.name}_FILL_")]
    layout.delete_cells(spent)
    return db.Region(top.shapes(target))

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The parent routes wherever the abstract has no obstruction (a band of
# 3.15 um along the lane's south and north edges), so a hardened level's
# metal fill stays inside its obstructions by the fill's space to metal.
def obstructions(path):
    regions = {}
    layer = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["ORIGIN"] and words[1:3] != ["0", "0"]:
                sys.exit(f"fill.py: {path} line {number}: origin {words[1:3]} is not the GDS origin")
            if words[:1] == ["OBS"]:
                inside = True
            elif inside and words[:1] == ["END"]:
                inside = False
            elif inside and words[:1] == ["LAYER"]:
                layer = words[1]
                regions.setdefault(layer, db.Region())
            elif inside and words[:1] == ["RECT"] and len(words) == 6:
                x1, y1, x2, y2 = (um(float(value)) for value in words[1:5])
                regions[layer].insert(db.Box(x1, y1, x2, y2))
            elif inside and words:
                sys.exit(f"fill.py: {path} line {number}: unread obstruction statement {line.strip()!r}")
    return regions

obstructed = obstructions(args.abstract) if args.abstract else {}
if args.abstract and not obstructed:
    sys.exit(f"fill.py: no obstruction in {args.abstract}")

activ_fill = db.Region()
for name in layers:
    pattern = PATTERN[name]
    step = time.time()
    margin = max(max(pattern["away"].values()), pattern["space"] / 2)
    blocked = macros.sized(um(margin))
    if pattern.get("devices"):
        blocked += instances.sized(um(margin))
    for other, distance in pattern["away"].items():
        blocked += drawn(LAYER[other], pattern.get("devices")).sized(um(distance))
    for spec in pattern["nofill"]:
        blocked += drawn(spec, pattern.get("devices"))
    if name == "GatPoly":
        blocked += activ_fill.sized(um(rule["GFil_d"]))
    free = outline.sized(-um(margin)) - blocked
    if args.abstract and name in METALS:
        free &= obstructed.get(name, db.Region()).sized(-um(pattern["away"][name]))
    filled = fill(name, free)
    if name == "Activ":
        activ_fill = filled
    print(f"fill.py: {name:10s} {filled.count():9d} boxes in {time.time() - step:5.0f} s")

# ----------------------------------------------------------------------------
# Hardened child and outline
# ----------------------------------------------------------------------------
# The top's GDS holds the lane as merged before fill, so its copy takes the
# fill boxes of the filled lane's top cell.
if args.lane_fill:
    lane_layout = db.Layout()
    lane_layout.read(args.lane_fill)
    lane_top = lane_layout.top_cell()
    merged = layout.cell(lane_top.name)
    if merged is None or merged.bbox() != lane_top.bbox():
        sys.exit(f"fill.py: {lane_top.name} of {args.lane_fill} differs from its copy in {args.input}")
    for index in lane_layout.layer_indexes():
        info = lane_layout.get_info(index)
        if info.datatype != FILL_DATATYPE:
            continue
        target = layout.layer(info.layer, info.datatype)
        if not merged.shapes(target).is_empty():
            sys.exit(f"fill.py: {lane_top.name} in {args.input} holds fill already")
        merged.shapes(target).insert(lane_top.shapes(index))
        print(f"fill.py: {lane_top.name} copy takes {lane_top.shapes(index).size()} boxes on {info}")

# The kit's density deck measures a block by its prBoundary, else by its
# bounding box, which would count the keep-out of an L-shaped outline.
if args.outline:
    top.shapes(layout.layer(*LAYER["prBoundary"])).insert(outline)

layout.write(args.output)
print(f"fill.py: wrote {args.output} in {time.time() - start:.0f} s")
