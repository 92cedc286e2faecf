import os
import sys

import klayout.db as db

design = os.environ["DESIGN"]
def_file = os.path.abspath(os.environ["GDS_DEF"])
out_file = os.environ["GDS_OUT"]
lef_files = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
cell_gds = [os.path.abspath(path) for path in os.environ["GDS_CELLS"].split()]

# LAYOUT FROM THE DEF
# The technology's LEF list counts from the DEF's folder, so the LEFs are named here in full.
technology = db.Technology()
technology.load(os.environ["GDS_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# CELL LAYOUTS
# Each cell that the DEF places is still empty and takes its shapes from the kit's GDS.
for path in cell_gds:
    layout.read(path)

used = set()
for index in top.each_child_cell():
    used.add(index)
empty = [layout.cell(index).name for index in used if layout.cell(index).is_empty()]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")

# PIN SHAPES
# The reader puts the block's pins on datatype 16 alone. A copy on 20, the drawing datatype, lets
# the wires of the level above end on them.
copied = 0
for layer in range(68, 73):
    pin = layout.find_layer(layer, 16)
    if pin is None:
        continue
    drawing = layout.layer(layer, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1

# OUTPUT
# Only the top cell and what it places are written.
keep = db.SaveLayoutOptions()
keep.select_cell(top.cell_index())
keep.write_context_info = False
layout.write(out_file, keep)
print(f"gds: {out_file}, {len(used)} cell kinds placed, {copied} pin shapes copied to datatype 20")
