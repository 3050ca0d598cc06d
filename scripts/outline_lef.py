#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# outline_lef.py  Rectilinear outline into a level's abstract
# ----------------------------------------------------------------------------
# Usage: outline_lef.py LEF X,Y X,Y ...   (outline points in um, as outline.tcl prints them)
import sys

lef_file, points = sys.argv[1], sys.argv[2:]
lines = open(lef_file).read().split("\n")


def fail(message):
    sys.exit(f"outline_lef.py: {lef_file}: {message}")


if any(line.split()[:2] == ["LAYER", "OVERLAP"] for line in lines):
    fail("already carries an OVERLAP outline")

# Grid of the abstract
units = [line.split() for line in lines if line.split()[:2] == ["DATABASE", "MICRONS"]]
if len(units) != 1:
    fail("no single DATABASE MICRONS statement")
scale = int(units[0][2])


def dbu(word):
    value = float(word) * scale
    if abs(value - round(value)) > 1e-6:
        fail(f"{word} um is off the {1 / scale:g} um grid")
    return round(value)


def um(value):
    return f"{value / scale:.6f}".rstrip("0").rstrip(".")


# Outline as rectangles, one horizontal band between each pair of corner ys
corners = [tuple(dbu(word) for word in point.split(",")) for point in points]
if len(corners) < 4 or any(len(corner) != 2 for corner in corners):
    fail(f"no outline in {' '.join(points)}")
edges = [(corners[i], corners[(i + 1) % len(corners)]) for i in range(len(corners))]
if any(a[0] != b[0] and a[1] != b[1] for a, b in edges):
    fail("the outline is not rectilinear")
ys = sorted({y for _, y in corners})
rects = []
for y0, y1 in zip(ys, ys[1:]):
    middle = (y0 + y1) / 2
    crossings = sorted(a[0] for a, b in edges if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
    for x0, x1 in zip(crossings[::2], crossings[1::2]):
        rects.append((x0, y0, x1, y1))

# Merge each band with the one below where their edges line up
merged = []
for rect in rects:
    below = [other for other in merged if other[3] == rect[1] and other[0] == rect[0] and other[2] == rect[2]]
    if below:
        merged.remove(below[0])
        rect = (rect[0], below[0][1], rect[2], rect[3])
    merged.append(rect)
outline = sorted(merged, key=lambda rect: (rect[1], rect[0]))
box = (min(x for x, _ in corners), min(y for _, y in corners), max(x for x, _ in corners), max(y for _, y in corners))


def clip(rect):
    pieces = []
    for area in outline:
        x0, y0 = max(rect[0], area[0]), max(rect[1], area[1])
        x1, y1 = min(rect[2], area[2]), min(rect[3], area[3])
        if x1 > x0 and y1 > y0:
            pieces.append((x0, y0, x1, y1))
    return pieces


def inside(rect):
    covered = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in clip(rect))
    return covered == (rect[2] - rect[0]) * (rect[3] - rect[1])


# The macro must span exactly the outline's bounding box
size = [line.split() for line in lines if line.split()[:1] == ["SIZE"]]
if len(size) != 1:
    fail("no single SIZE statement")
if box[:2] != (0, 0) or (dbu(size[0][1]), dbu(size[0][3])) != box[2:]:
    fail(f"SIZE {size[0][1]} BY {size[0][3]} is not the outline's box {um(box[2])} BY {um(box[3])}")

# Pins stay as written, obstructions are cut to the outline
written = []
section = None
layer = None
pending = []
clipped = dropped = 0


def flush():
    if layer and pending:
        written.append(layer)
        written.extend(pending)


for number, line in enumerate(lines, 1):
    words = line.split()
    if words[:1] == ["PIN"]:
        section = "PIN " + words[1]
    elif words[:1] == ["OBS"]:
        section = "OBS"
        written.append(line)
        written.append("    LAYER OVERLAP ;")
        written.extend(f"     RECT  {' '.join(um(value) for value in rect)} ;" for rect in outline)
        continue
    elif words[:1] == ["END"] and section and (section == "OBS" or words[1:] == section.split()[1:]):
        if section == "OBS":
            flush()
            layer = None
            pending = []
        section = None
    elif words[:1] in (["POLYGON"], ["VIA"]) or (words[:1] == ["RECT"] and len(words) != 6):
        fail(f"line {number} is not a plain RECT, which this script does not cut: {line.strip()}")
    elif words[:1] == ["RECT"] and section and section.startswith("PIN"):
        rect = tuple(dbu(word) for word in words[1:5])
        if not inside(rect):
            fail(f"{section} has a shape outside the outline, {' '.join(words[1:5])}")
    elif section == "OBS" and words[:1] == ["LAYER"]:
        flush()
        layer = line
        pending = []
        continue
    elif section == "OBS" and words[:1] == ["RECT"]:
        rect = tuple(dbu(word) for word in words[1:5])
        if inside(rect):
            pending.append(line)
            continue
        pieces = clip(rect)
        clipped += 1
        dropped += not pieces
        indent = line[: len(line) - len(line.lstrip())]
        pending.extend(f"{indent}RECT  {' '.join(um(value) for value in piece)} ;" for piece in pieces)
        continue
    if section == "OBS" and line.strip():
        fail(f"line {number} in OBS is not handled: {line.strip()}")
    written.append(line)

if "OBS" not in {line.strip() for line in written}:
    fail("no OBS section to take the outline")
open(lef_file, "w").write("\n".join(written))
print(f"outline of {len(outline)} rectangles ({' '.join(points)}), "
      f"{clipped} obstructions cut to it, {dropped} of them outside it")
