# ============================================================
# gds.py   routed DEF and cell layouts merged into GDS
# ============================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# ------------------------------------------------------------
# Routed DEF
# ------------------------------------------------------------

# The LEFs are named in full, since the technology file's own paths count
# from the DEF's folder and a missing LEF loses the vias without an error.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options.dup()
config = options.lefdef_config.dup()
config.lef_files = arguments.lefs
config.read_lef_with_def = False
options.lefdef_config = config
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# ------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------

library = db.Layout()
for cells in arguments.cells:
    library.read(cells)

# Cells of the LEFs take their layouts from the library; the DEF's own via
# cells keep the shapes that it gave them.
macros = set()
for lef in arguments.lefs:
    with open(lef) as text:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.MULTILINE))

empty = re.compile(arguments.allow_empty) if arguments.allow_empty else None
missing = []
merged = 0
emptied = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    name = cell.name
    if name not in macros:
        continue
    if library.has_cell(name):
        cell.clear()
        cell.copy_tree(library.cell(name))
        merged += 1
    elif empty is not None and empty.fullmatch(name):
        cell.clear()
        emptied.append(name)
    else:
        missing.append(name)

if missing:
    for name in missing[:20]:
        print(f"gds: no layout for cell {name}")
    sys.exit(f"gds: {len(missing)} cells have no layout")

# ------------------------------------------------------------
# Port shapes
# ------------------------------------------------------------

# The DEF's port shapes land on the pin layers of the technology file's
# map alone, which the decks do not read as metal. They are copied to the
# drawing layer of their metal, so the wires that end on them join there.
layers = dict(re.findall(r"^(\S+) : (\d+/\d+)$", config.layer_map.to_string(), re.MULTILINE))
copied = 0
for name, pin_layer in layers.items():
    metal = name.removesuffix(".PIN")
    if metal == name or metal not in layers:
        continue
    pins = layout.find_layer(db.LayerInfo.from_string(pin_layer))
    if pins is None:
        continue
    drawing = layout.layer(db.LayerInfo.from_string(layers[metal]))
    for shape in top.shapes(pins).each():
        top.shapes(drawing).insert(shape)
        copied += 1

# ------------------------------------------------------------
# Output
# ------------------------------------------------------------

layout.write(arguments.out)
print(f"gds: {merged} cell layouts merged, {len(emptied)} empty ({' '.join(sorted(set(emptied)))}), "
      f"{copied} port shapes copied to drawing")
