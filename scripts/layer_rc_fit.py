#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layer_rc_fit.py  Wire capacitance per layer, fitted to extracted nets
# ----------------------------------------------------------------------------
import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SEGMENT = re.compile(r"(?:ROUTED|NEW) (Metal\d) (?:\d+ )?\( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)")


def plain(name):
    return name.replace("\\", "").replace("|", "/")


# Routed length per layer of every regular net in a DEF
def routed_lengths(path):
    lengths = {}
    net = None
    in_nets = False
    units = 1000.0
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        text = line.strip()
        if text.startswith("- "):
            net = plain(text.split()[1])
            lengths[net] = dict.fromkeys(LAYERS, 0.0)
        for match in SEGMENT.finditer(text):
            layer, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            lengths[net][layer] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / units
    return lengths


# Total capacitance of every net in a SPEF, in pF
def extracted_caps(path):
    names = {}
    caps = {}
    scale = None
    for line in open(path):
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
        elif line.startswith("*D_NET"):
            _, name, cap = line.split()
            caps[plain(names.get(name, name))] = float(cap) * scale
        elif re.match(r"^\*\d+ ", line):
            key, name = line.split(None, 1)
            names[key] = name.strip()
    if scale is None:
        sys.exit(f"layer_rc_fit: no *C_UNIT in {path}")
    return caps


parser = argparse.ArgumentParser(description="Fit wire capacitance per layer to extracted nets")
parser.add_argument("def_file")
parser.add_argument("spef_file")
parser.add_argument("--min-length", type=float, default=20.0, help="shortest routed net taken, um")
args = parser.parse_args()

lengths = routed_lengths(args.def_file)
caps = extracted_caps(args.spef_file)
nets = [net for net in lengths if net in caps and sum(lengths[net].values()) >= args.min_length]
if len(nets) < 100:
    sys.exit(f"layer_rc_fit: only {len(nets)} nets found in both files")

matrix = numpy.array([[lengths[net][layer] for layer in LAYERS] for net in nets])
total = numpy.array([caps[net] for net in nets])
fit, *_ = numpy.linalg.lstsq(matrix, total, rcond=None)
residual = total / (matrix @ fit)

print(f"nets fitted          {len(nets)} of {len(lengths)} routed")
for layer, value, length in zip(LAYERS, fit, matrix.sum(axis=0)):
    print(f"{layer:<20} {value * 1e3:7.4f} fF/um over {length:10.0f} um")
print(f"median extracted/fit {numpy.median(residual):7.3f}")
