import os
import re

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["PICTURE_DEF"]
lef_files = os.environ["PICTURE_LEFS"].split()
png_file = os.environ["PICTURE_PNG"]
changed_file = os.environ["PICTURE_NETS"]
map_file = os.environ["PICTURE_MAP"]
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
margin = float(os.environ.get("PICTURE_MARGIN", "80"))

# CELL SIZES
sizes = {}
for path in lef_files:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# CHANGE
with open(changed_file) as changed:
    changed_nets = {line.strip() for line in changed if line.strip()}
used = set()
with open(map_file) as spare_map:
    for line in spare_map:
        words = line.split()
        if words and words[0] == "used":
            used.add(words[1])
if not changed_nets or not used:
    raise SystemExit(f"eco picture: no changed net in {changed_file} or no used spare in {map_file}")

# DEF
# Placements of every cell, and the routing of the changed nets alone.
microns = 1000.0
cells = {}
wires = []
section = None
net_name = None
with open(def_file) as design:
    text = design.read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if units:
    microns = float(units.group(1))
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         components, re.M):
    name, cell, x, y, orient = match.groups()
    cells[name.replace("\\", "")] = (cell, int(x) / microns, int(y) / microns, orient)
nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
for block in nets.split("\n    - ")[1:]:
    name = block.split()[0]
    if name not in changed_nets:
        continue
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x) / microns
            y = last[1] if y == "*" else int(y) / microns
            if last is not None and (x, y) != last:
                wires.append((layer, last, (x, y)))
            last = (x, y)
if not wires:
    raise SystemExit(f"eco picture: no routing of the changed nets in {def_file}")

# WINDOW
# The used spares and the changed wires near them, with a margin. Wires run on beyond it where a
# tapped net is long.
xs = [cells[name][1] for name in used if name in cells]
ys = [cells[name][2] for name in used if name in cells]
if len(xs) != len(used):
    raise SystemExit(f"eco picture: a used spare of {map_file} is not placed in {def_file}")
window = db.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
cell_layer = layout.layer(1, 0)
spare_layer = layout.layer(2, 0)
used_layer = layout.layer(3, 0)
wire_layers = {name: layout.layer(10 + index, 0) for index, name in enumerate(["li1", "met1", "met2", "met3", "met4"])}
frame_layer = layout.layer(30, 0)

for name, (cell, x, y, orient) in cells.items():
    if cell not in sizes or re.match(r"^(FILLER_|TAP_|PHY_)", name):
        continue
    cell_width, cell_height = sizes[cell]
    shape = db.DBox(x, y, x + cell_width, y + cell_height)
    if not shape.overlaps(window):
        continue
    if name in used:
        layer = used_layer
    elif name.startswith("spare_c"):
        layer = spare_layer
    else:
        layer = cell_layer
    top.shapes(layer).insert(shape)

# Wires are drawn wider than they are, so that they show at this scale.
half = 0.4
for layer, (x1, y1), (x2, y2) in wires:
    if layer not in wire_layers:
        continue
    top.shapes(wire_layers[layer]).insert(db.DBox(min(x1, x2) - half, min(y1, y2) - half,
                                                  max(x1, x2) + half, max(y1, y2) + half))
top.shapes(frame_layer).insert(db.DBox(window.left, window.bottom, window.right, window.bottom + 0.5))

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "eco"
view.clear_layers()


def show(layer, fill, frame=None):
    info = layout.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)


show(cell_layer, 0xE4E4E4, 0xC8C8C8)
show(spare_layer, 0x9ECAE1, 0x6BAED6)
for name, colour in zip(["li1", "met1", "met2", "met3", "met4"], [0x7F7F7F, 0x1F77B4, 0x2CA02C, 0xFF7F0E, 0x9467BD]):
    show(wire_layers[name], colour)
show(used_layer, 0xD62728, 0x000000)
show(frame_layer, 0xFFFFFF)
view.max_hier()

height = round(width * window.height() / window.width())
view.save_image_with_options(png_file, width, height, 0, 2, 0, window, False)
print(f"eco picture: {png_file}, {width} x {height} px, window ({window.left:.1f}, {window.bottom:.1f}) to "
      f"({window.right:.1f}, {window.top:.1f}) um, {len(used)} used spares, {len(wires)} wire segments "
      f"of {len(changed_nets)} changed nets")
