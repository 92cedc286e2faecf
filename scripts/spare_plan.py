import argparse
import bisect
import re
import sys
from collections import defaultdict

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--clusters", type=int, required=True)
parser.add_argument("--reach", type=float, required=True)
parser.add_argument("--layout", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# CLUSTER CONTENTS
# Function, cell and the tie net of every input, in placement order (widest first).
contents = [
    ("flop", "sdfrtp_1", "lo"), ("flop", "sdfrtp_1", "lo"),
    ("fa", "fa_1", "lo"),
    ("mux2", "mux2_1", "lo"),
    ("xor2", "xor2_1", "lo"), ("xnor2", "xnor2_1", "lo"),
    ("a22oi", "a22oi_1", "lo"),
    ("a21oi", "a21oi_1", "hi"), ("o21ai", "o21ai_1", "lo"),
    ("buf", "buf_2", "lo"),
    ("nand2", "nand2_1", "lo"), ("nand2", "nand2_1", "lo"),
    ("nor2", "nor2_1", "hi"), ("nor2", "nor2_1", "hi"),
    ("inv", "inv_2", "lo"), ("inv", "inv_2", "lo"),
    ("tie", "conb_1", "lo"), ("tie", "conb_1", "hi"),
]
cell_prefix = "sky130_fd_sc_hd__"
register_master = re.compile(r"__s?e?df")
site_padding = 1


def fail(message):
    sys.exit(f"spare plan: {message}")


# LEF SIZES
sizes = {}
for lef in args.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))

# PLACED LAYOUT
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
if units != 1000:
    fail(f"{args.def_file} has {units} units per micron")
rows = []
for name, site, x, y, orient, count, step in re.findall(
        r"^ROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
    rows.append((int(y), int(x), int(count), int(step), orient))
if not rows:
    fail(f"no rows in {args.def_file}")
site_width = rows[0][3]
row_height = sizes[cell_prefix + "inv_2"][1]

section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
registers = []
obstacles = []
for entry in section.split(";"):
    found = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
    if not found:
        continue
    name, master, rest = found.groups()
    name = name.replace("\\", "")
    if name.startswith("spare_c"):
        continue
    where = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
    if not where:
        continue
    status, x, y, orient = where.group(1), int(where.group(2)), int(where.group(3)), where.group(4)
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if register_master.search(master):
        unit = name.split(".")[0] if "." in name else "top level"
        registers.append((x + width / 2, y + height / 2, unit))
    if status == "FIXED":
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        left, bottom, right, top = (int(value) for value in halo.groups()) if halo else (0, 0, 0, 0)
        pad = 0 if halo else site_padding * site_width
        obstacles.append((x - left - pad, y - bottom, x + width + right + pad, y + height + top))
if not registers:
    fail(f"no registers in {args.def_file}")

# Soft blockages and the lane regions keep spares out as they keep the placer's logic out.
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
for box in re.findall(r"PLACEMENT.*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages.group(1) if blockages else ""):
    obstacles.append(tuple(int(value) for value in box))
regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
for box in re.findall(r"\( (\d+) (\d+) \) \( (\d+) (\d+) \)", regions.group(1) if regions else ""):
    obstacles.append(tuple(int(value) for value in box))

# Taken spans of each row in dbu, kept sorted and apart.
row_at = defaultdict(list)
for y, x, count, step, orient in rows:
    row_at[y].append((x, x + count * step, orient))
taken = defaultdict(list)


def take(y, left, right):
    spans = taken[y]
    index = bisect.bisect_left(spans, [left, right])
    spans.insert(index, [left, right])
    merged = []
    for span in spans:
        if merged and span[0] <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], span[1])
        else:
            merged.append(list(span))
    taken[y] = merged


for left, bottom, right, top in obstacles:
    for y in row_at:
        if y < top and y + row_height > bottom:
            take(y, left, right)


# CLUSTER CENTRES
# k-medians over the register positions, seeded by farthest points, so that the clusters follow the
# registers. A cluster is added at the farthest register while any lies beyond the reach.
def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


points = numpy.array([register[:2] for register in registers], dtype=float)


def spans_to(centres):
    return numpy.abs(points[:, None, :] - numpy.array(centres, dtype=float)[None, :, :]).sum(axis=2)


def k_medians(centres):
    for _ in range(100):
        owner = spans_to(centres).argmin(axis=1)
        moved = []
        for index, centre in enumerate(centres):
            members = points[owner == index]
            moved.append(tuple(numpy.median(members, axis=0)) if len(members) else centre)
        if numpy.allclose(moved, centres):
            break
        centres = moved
    return centres


reach = args.reach * units
centres = [tuple(points[0])]
while len(centres) < args.clusters:
    centres.append(tuple(points[spans_to(centres).min(axis=1).argmax()]))
centres = k_medians(centres)
while True:
    gaps = spans_to(centres).min(axis=1)
    if gaps.max() <= reach:
        break
    centres = k_medians(centres + [tuple(points[gaps.argmax()])])
centres.sort()


# CELL PLACEMENT
# The first flop takes the free legal site nearest the centre, and every other cell the one nearest
# that flop, so that a cluster stays in one piece beside a blockage. Each cell keeps a padding site
# on each side, as the placer does.
def free(y, left, right):
    spans = taken[y]
    index = bisect.bisect_right(spans, [left, float("inf")]) - 1
    if index >= 0 and spans[index][1] > left:
        return False
    return index + 1 >= len(spans) or spans[index + 1][0] >= right


def place(cx, cy, width):
    best = None
    pad = site_padding * site_width
    for y in sorted(row_at, key=lambda y: abs(y + row_height / 2 - cy)):
        dy = abs(y + row_height / 2 - cy)
        if best and dy >= best[0]:
            break
        for x0, x1, orient in row_at[y]:
            start = x0 + max(0, round((cx - width / 2 - x0) / site_width)) * site_width
            for shift in range(x1 // site_width):
                if best and dy + shift * site_width - site_width >= best[0]:
                    break
                for x in (start + shift * site_width, start - shift * site_width):
                    if x < x0 or x + width > x1:
                        continue
                    cost = dy + abs(x + width / 2 - cx)
                    if (not best or cost < best[0]) and free(y, x - pad, x + width + pad):
                        best = (cost, x, y, orient)
    if not best:
        fail(f"no free site near ({cx / units:.1f}, {cy / units:.1f})")
    return best[1:]


lines = []
placed_centres = []
extents = []
for number, (cx, cy) in enumerate(centres):
    counts = defaultdict(int)
    cells = []
    for function, cell, tie in contents:
        master = cell_prefix + cell
        width = sizes[master][0]
        x, y, orient = place(cx, cy, width)
        if not cells:
            cx, cy = x + width / 2, y + row_height / 2
        take(y, x - site_padding * site_width, x + width + site_padding * site_width)
        name = f"spare_c{number:02d}_{function}_{counts[function]}"
        counts[function] += 1
        cells.append((name, master, x, y, orient, width))
    left = min(c[2] for c in cells)
    right = max(c[2] + c[5] for c in cells)
    bottom = min(c[3] for c in cells)
    top = max(c[3] for c in cells) + row_height
    placed_centres.append(((left + right) / 2, (bottom + top) / 2))
    extents.append((left, bottom, right, top))
    lines.append(f"cluster {number:02d} {(left + right) / 2 / units:.3f} {(bottom + top) / 2 / units:.3f}")
    for name, master, x, y, orient, width in cells:
        lines.append(f"  {name:22s} {master:28s} {x / units:9.3f} {y / units:9.3f} {orient}")

# COVERAGE
worst = defaultdict(float)
widest = max(right - left + top - bottom for left, bottom, right, top in extents) / units
for register in registers:
    gap = min(distance(register, c) for c in placed_centres) / units
    worst[register[2]] = max(worst[register[2]], gap)
cell_count = len(centres) * len(contents)
area = len(centres) * sum(sizes[cell_prefix + cell][0] * sizes[cell_prefix + cell][1] for _, cell, _ in contents) / units ** 2
with open(args.out, "w") as out:
    out.write(f"# Generated by make spare-plan (scripts/spare_plan.py) from the registers of {args.layout}; do not edit\n")
    out.write(f"# {len(centres)} clusters of {len(contents)} cells, {cell_count} cells, {area:.1f} um2\n")
    out.write("# cluster NN centre_x_um centre_y_um, then each cell: name, master, x_um, y_um, orientation\n")
    out.write("\n".join(lines) + "\n")
print(f"spare plan: {len(centres)} clusters, {cell_count} cells, {area:.1f} um2, {len(registers)} registers, "
      f"widest cluster {widest:.1f} um in width and height")
for unit in sorted(worst, key=lambda u: -worst[u]):
    print(f"spare plan: {unit:20s} worst register {worst[unit]:6.1f} um from a cluster centre")
