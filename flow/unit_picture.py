import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["PICTURE_DEF"]
lef_files = os.environ["PICTURE_LEFS"].split()
png_file = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1200"))

# UNITS
# The first matching pattern names the unit of a register or macro. Colours are RGB.
units = [
    ("lane receive (u_lane0 to 3)", r"u_lane[0-3]\.", 0x1F77B4),
    ("deskew", r"u_deskew\.", 0x17BECF),
    ("CIC decimators", r"u_cic_[iq]\.", 0x8C564B),
    ("matched filters", r"u_mf_[iq]\.", 0xFF7F0E),
    ("timing loop and interpolators", r"u_(timing|gardner_[iq]|farrow_[iq])\.", 0xBCBD22),
    ("carrier loop", r"u_carrier\.", 0xD62728),
    ("despreader", r"u_despread\.", 0xE377C2),
    ("measurement", r"u_measure(\.|_clock_gate)", 0x2CA02C),
    ("capture", r"u_capture(\.|_clock_gate)", 0x9467BD),
    ("symbol store", r"u_symbols\.", 0x7F7FFF),
    ("readout", r"u_readout\.", 0xFFBB78),
    ("register ring and file", r"u_(ring|regs)\.", 0x98DF8A),
]
other_name = "clock trees, resets, other"
other_colour = 0xB0B0B0
unit_patterns = [re.compile(pattern) for _, pattern, _ in units]
physical = re.compile(r"^(FILLER_|TAP_|PHY_|ANTENNA_)")


def unit_of(name):
    for index, pattern in enumerate(unit_patterns):
        if pattern.match(name):
            return index
    return None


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

# DEF
# Only placements, pins and the connection lists of signal nets are read. Routing is skipped.
microns = 1000.0
die = None
instances = {}
pins = []
nets = []
section = None
statement = []
with open(def_file) as layout_file:
    for line in layout_file:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                microns = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(words[i]) / microns for i in (2, 3, 6, 7)]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if words[0] == "-" and statement:
            statement = []
        statement.extend(words)
        if statement[-1] != ";":
            continue
        if section == "COMPONENTS":
            name, cell = statement[1], statement[2]
            if "PLACED" in statement or "FIXED" in statement:
                at = statement.index("(")
                x, y = float(statement[at + 1]) / microns, float(statement[at + 2]) / microns
                orient = statement[at + 4]
                instances[name] = (cell, x, y, orient)
        elif section == "PINS":
            if "SPECIAL" not in statement and ("PLACED" in statement or "FIXED" in statement):
                at = len(statement) - 1 - statement[::-1].index("(")
                pins.append((statement[1], float(statement[at + 1]) / microns, float(statement[at + 2]) / microns))
        elif section == "NETS":
            use_at = statement.index("USE") if "USE" in statement else None
            if use_at is None or statement[use_at + 1] == "SIGNAL":
                members = []
                position = 2
                while position + 3 < len(statement) and statement[position] == "(":
                    if statement[position + 1] != "PIN":
                        members.append(statement[position + 1])
                    position += 4
                nets.append(members)
        statement = []

if die is None or not instances or not nets:
    sys.exit(f"unit picture: no die area, placed instances or signal nets in {def_file}")

# UNIT OF EVERY CELL
# Synthesis keeps hierarchical names on registers and macros only. Every other cell takes the unit
# that most of its labelled neighbours have, over nets of up to 16 pins, spreading outwards from
# the registers. Clock nets are not signal nets and take no part, so clock buffers stay grey.
labels = {}
for name in instances:
    if not physical.match(name):
        unit = unit_of(name.lstrip("\\"))
        if unit is not None:
            labels[name] = unit
registers = len(labels)
if not registers:
    sys.exit(f"unit picture: no instance of {def_file} matches a unit")

neighbours = defaultdict(set)
for members in nets:
    members = [member for member in members if member in instances and not physical.match(member)]
    if 2 <= len(members) <= 16:
        for member in members:
            neighbours[member].update(members)

frontier = set(labels)
while frontier:
    votes = defaultdict(Counter)
    for name in frontier:
        for other in neighbours[name]:
            if other not in labels:
                votes[other][labels[name]] += 1
    for name, count in votes.items():
        labels[name] = max(count.items(), key=lambda item: (item[1], -item[0]))[0]
    frontier = set(votes)

# LAYOUT
# One layer per unit, drawn in microns with a database unit of 1 nm.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
unit_layers = [layout.layer(index + 1, 0) for index in range(len(units))]
other_layer = layout.layer(50, 0)
sram_layer = layout.layer(60, 0)
outline_layer = layout.layer(61, 0)
pin_layer = layout.layer(62, 0)
text_layer = layout.layer(63, 0)


def box(x1, y1, x2, y2):
    return db.DBox(x1, y1, x2, y2)


srams = []
drawn = Counter()
for name, (cell, x, y, orient) in instances.items():
    if physical.match(name) or cell not in sizes:
        continue
    cell_width, cell_height = sizes[cell]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    shape = box(x, y, x + cell_width, y + cell_height)
    if cell.startswith("sky130_sram"):
        srams.append((name, shape))
        top.shapes(sram_layer).insert(shape)
        continue
    unit = labels.get(name)
    top.shapes(other_layer if unit is None else unit_layers[unit]).insert(shape)
    drawn[unit] += 1

generator = db.TextGenerator.default_generator()


def text(string, x, y, height, anchor="left", fit=None):
    glyphs = generator.text(string, layout.dbu, height / generator.dheight())
    if fit is not None and glyphs.bbox().width() * layout.dbu > fit:
        glyphs = generator.text(string, layout.dbu, height / generator.dheight() * fit / (glyphs.bbox().width() * layout.dbu))
    bounds = glyphs.bbox()
    shift_x = round(x / layout.dbu) - {"left": bounds.left, "centre": bounds.center().x, "right": bounds.right}[anchor]
    shift_y = round(y / layout.dbu) - bounds.center().y
    top.shapes(text_layer).insert(glyphs.moved(shift_x, shift_y))


# OUTLINE AND SRAMS
die_left, die_bottom, die_right, die_top = die
line = 3.0
for edge in (box(die_left - line, die_bottom - line, die_right + line, die_bottom),
             box(die_left - line, die_top, die_right + line, die_top + line),
             box(die_left - line, die_bottom, die_left, die_top),
             box(die_right, die_bottom, die_right + line, die_top)):
    top.shapes(outline_layer).insert(edge)

text_height = 40.0
for name, shape in srams:
    label = name.lstrip("\\").replace(".macro", "")
    text(label, shape.center().x, shape.center().y, text_height, "centre", 0.9 * shape.width())

# PINS
# Pins are far smaller than a pixel, so each is drawn as a tick across the edge, and each group
# of neighbouring pins is named once beside its edge.
tick = 40.0
groups = defaultdict(list)
for name, x, y in pins:
    if abs(y - die_top) < 1.0:
        side = "north"
        top.shapes(pin_layer).insert(box(x - 2.0, die_top - tick / 2, x + 2.0, die_top + tick))
    elif abs(y - die_bottom) < 1.0:
        side = "south"
        top.shapes(pin_layer).insert(box(x - 2.0, die_bottom - tick, x + 2.0, die_bottom + tick / 2))
    elif abs(x - die_left) < 1.0:
        side = "west"
        top.shapes(pin_layer).insert(box(die_left - tick, y - 2.0, die_left + tick / 2, y + 2.0))
    else:
        side = "east"
        top.shapes(pin_layer).insert(box(die_right - tick / 2, y - 2.0, die_right + tick, y + 2.0))
    group = name.split("_")[0]
    if name in ("test_mode", "scan_en", "core_rst_n"):
        group = "test, core_rst_n"
    elif group in ("result", "trigger"):
        group = "result, trigger"
    elif name == "core_clk":
        group = name
    groups[(side, group)].append((x, y))

label_gap = 30.0
for (side, group), points in groups.items():
    centre_x = sum(x for x, _ in points) / len(points)
    centre_y = sum(y for _, y in points) / len(points)
    if side == "north":
        text(group, centre_x, die_top + tick + label_gap, text_height, "centre")
    elif side == "south":
        text(group, centre_x, die_bottom - tick - label_gap, text_height, "centre")
    elif side == "west":
        text(group, die_left - tick - 10.0, centre_y, text_height, "right")
    else:
        text(group, die_right + tick + 10.0, centre_y, text_height, "left")

text("north: PHY", die_right, die_top + tick + label_gap, text_height, "right")
text("south: measurement processor", die_right, die_bottom - tick - label_gap, text_height, "right")

# LEGEND
legend_top = die_bottom - tick - 2 * label_gap - text_height
columns = 4
column_width = (die_right - die_left) / columns
row_height = 1.6 * text_height
entries = [(name, unit_layers[index]) for index, (name, _, _) in enumerate(units)]
entries += [(other_name, other_layer), ("SRAM", sram_layer)]
for index, (name, layer) in enumerate(entries):
    x = die_left + (index % columns) * column_width
    y = legend_top - (index // columns + 1) * row_height
    top.shapes(layer).insert(box(x, y - text_height / 2, x + 2 * text_height, y + text_height / 2))
    text(name, x + 2.6 * text_height, y, text_height)

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "units"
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


show(other_layer, other_colour)
for layer, (_, _, colour) in zip(unit_layers, units):
    show(layer, colour)
show(sram_layer, 0xE8E8E8, 0x606060)
show(outline_layer, 0x000000)
show(pin_layer, 0x000000)
show(text_layer, 0x000000)
view.max_hier()

bounds = top.dbbox().enlarged(20.0, 20.0)
height = round(width * bounds.height() / bounds.width())
view.save_image_with_options(png_file, width, height, 0, 2, 0, bounds, False)

print(f"unit picture: {png_file}, {width} x {height} px, {len(instances)} instances, {registers} named by "
      f"hierarchy, {sum(drawn.values())} cells drawn, {drawn[None]} without a unit, {len(srams)} SRAMs, "
      f"{len(pins)} pins")
