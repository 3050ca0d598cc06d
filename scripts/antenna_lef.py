# ----------------------------------------------------------------------------
# antenna_lef.py  Antenna figures of a level's pins into its abstract
# ----------------------------------------------------------------------------
# Usage: openroad -python -no_init -exit -threads 1 antenna_lef.py DESIGN_ODB LEF
import sys

import odb

design_odb, lef_file = sys.argv[1], sys.argv[2]

db = odb.dbDatabase.create()
odb.read_db(db, design_odb)
block = db.getChip().getBlock()
lines = open(lef_file).read().split("\n")
if any("ANTENNA" in line for line in lines):
    sys.exit(f"{lef_file} already carries antenna figures")


def figure(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


# Layer and die edge of each pin, from the abstract
width = height = None
shapes = {}
pin = None
for line in lines:
    words = line.split()
    if words[:1] == ["SIZE"]:
        width, height = float(words[1]), float(words[3])
    elif words[:1] == ["PIN"]:
        pin = words[1]
    elif pin and words[:1] == ["LAYER"] and pin not in shapes:
        shapes[pin] = [words[1]]
    elif pin and words[:1] == ["RECT"] and len(shapes.get(pin, [])) == 1:
        shapes[pin].append([float(word) for word in words[1:5]])
    elif pin and words == ["END", pin]:
        pin = None
if width is None:
    sys.exit(f"no SIZE in {lef_file}")


def edge(rect):
    x_min, y_min, x_max, y_max = rect
    gaps = {"W": x_min, "E": width - x_max, "S": y_min, "N": height - y_max}
    return min(gaps, key=gaps.get)


# Gate and diffusion area behind each signal pin
figures = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName().replace("\\", "")
    net = bterm.getNet()
    if net is None:
        sys.exit(f"pin {name} has no net")
    if len(shapes.get(name, [])) != 2:
        sys.exit(f"pin {name} has no shape in {lef_file}")
    gate = diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        diff += sum(area for area, _ in mterm.getDiffArea())
        model = mterm.getDefaultAntennaModel()
        gates = model.getGateArea() if model else []
        gate += sum(area for area, _ in gates)
        # A hardened block without antenna data would hide its gates
        if mterm.getMaster().isBlock() and not gates and not mterm.getDiffArea():
            sys.exit(f"pin {name} reaches {iterm.getInst().getName()}/{mterm.getName()}, "
                     f"whose master {mterm.getMaster().getName()} carries no antenna figures")
    layer, rect = shapes[name]
    figures[name] = (gate, diff, layer, edge(rect))

# Insert into the PIN sections, ahead of PORT
# The kit states each cell's figures on that cell's pin layer (Metal1 for the
# standard cells, Metal2 or Metal3 for the banks). A sum over gates of several
# cells therefore goes on the abstract pin's own layer, where the SoC router
# meets the net.
written = []
pin = None
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words == ["PORT"] and pin in figures:
        gate, diff, layer, _ = figures[pin]
        if diff > 0:
            written.append(f"    ANTENNADIFFAREA {figure(diff)} LAYER {layer} ;")
        if gate > 0:
            written.append("    ANTENNAMODEL OXIDE1 ;")
            written.append(f"      ANTENNAGATEAREA {figure(gate)} LAYER {layer} ;")
        pin = None
    written.append(line)
open(lef_file, "w").write("\n".join(written))

# Summary for the log
gated = sum(1 for gate, _, _, _ in figures.values() if gate > 0)
diffused = sum(1 for _, diff, _, _ in figures.values() if diff > 0)
print(f"antenna figures on {len(figures)} signal pins: "
      f"{gated} with gate area, {diffused} with diffusion area")
print(f"{'edge':<6}{'pins':>6}  {'largest gate area':<36}largest diffusion area")
for side in "NSEW":
    pins = {name: values for name, values in figures.items() if values[3] == side}
    if not pins:
        print(f"{side:<6}{0:>6}")
        continue
    top_gate = max(pins, key=lambda name: pins[name][0])
    top_diff = max(pins, key=lambda name: pins[name][1])
    print(f"{side:<6}{len(pins):>6}  "
          f"{figure(pins[top_gate][0]) + ' um2 ' + top_gate:<36}"
          f"{figure(pins[top_diff][1]) + ' um2 ' + top_diff}")
