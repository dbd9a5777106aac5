#!/usr/bin/env python3
# ==============================================================
# gds_layers.py   layers whose shapes differ between two GDS
# ==============================================================
"""Compares two GDS files of one top cell layer by layer, with every cell
flattened into the top, and prints the area and shape count of the XOR
on each layer. It exits 1 when a layer outside --allowed differs."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--lyp", help="the kit's layer properties, for layer names")
parser.add_argument("--allowed", nargs="*", default=[], help="layer names that may differ")
arguments = parser.parse_args()

# Names from entries such as "19 / 0 M1 drawing"
names = {}
if arguments.lyp:
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", open(arguments.lyp).read()):
        layer, datatype, name, purpose = match.groups()
        names[f"{layer}/{datatype}"] = name if purpose == "drawing" else f"{name}.{purpose}"

layouts = []
for path in (arguments.base, arguments.changed):
    layout = db.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        sys.exit(f"gds_layers: no top cell in {path}")
    layouts.append(layout)
base, changed = layouts
if base.top_cell().name != changed.top_cell().name:
    sys.exit(f"gds_layers: top cells {base.top_cell().name} and {changed.top_cell().name} differ")


def layer_key(info):
    return f"{info.layer}/{info.datatype}"


keys = sorted({layer_key(info) for layout in layouts for info in layout.layer_infos()},
              key=lambda key: tuple(int(part) for part in key.split("/")))

store = db.DeepShapeStore()
differing = []
print(f"{'layer':<12}{'name':<10}{'base shapes':>14}{'changed shapes':>16}{'XOR area um2':>14}")
for key in keys:
    layer, datatype = (int(part) for part in key.split("/"))
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    xor = regions[0] ^ regions[1]
    area = xor.area() * base.dbu * base.dbu
    name = names.get(key, "")
    print(f"{key:<12}{name:<10}{regions[0].count():>14}{regions[1].count():>16}{area:>14.4f}")
    if not xor.is_empty():
        differing.append(name or key)

print("gds_layers: layers that differ: " + (", ".join(differing) if differing else "none"))
outside = [layer for layer in differing if layer not in arguments.allowed]
if outside:
    print("gds_layers: FAIL, differing outside the allowed layers: " + ", ".join(outside))
    sys.exit(1)
print("gds_layers: PASS")
