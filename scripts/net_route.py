import re
import sys
from collections import Counter

if len(sys.argv) < 3:
    sys.exit("usage: net_route.py DEF NET...")

text = open(sys.argv[1]).read()
nets_start = text.find("\nNETS ")
if nets_start < 0:
    sys.exit(f"FAIL net route: no NETS section in {sys.argv[1]}")

# ROUTES BY NET
for name in sys.argv[2:]:
    start = text.find(f"\n    - {name} ", nets_start)
    if start < 0:
        sys.exit(f"FAIL net route: {name} is not in {sys.argv[1]}")
    route = text[start:text.index(";\n", start)]
    if "+ ROUTED" not in route:
        sys.exit(f"FAIL net route: {name} has no routed wires")

    vias = Counter(re.findall(r"\) (\w+_PR\w*|via\w*)", route))
    lengths = Counter()
    rows = Counter()
    for layer, x0, y0, x1, y1 in re.findall(r"(li1|met\d)(?: \d+)? \( (\d+) (\d+) \) \( (\S+) (\S+) \)", route):
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        lengths[layer] += abs(x1 - x0) + abs(y1 - y0)
        if layer == "met3" and y0 == y1:
            rows[y0] += abs(x1 - x0)

    rule = re.search(r"NONDEFAULTRULE (\S+)", route)
    print(f"{name}: rule {rule.group(1) if rule else 'default'}")
    print("  vias: " + ", ".join(f"{via} {count}" for via, count in sorted(vias.items())))
    print("  length: " + ", ".join(f"{layer} {length / 1000:.1f} um" for layer, length in sorted(lengths.items()))
          + f", total {sum(lengths.values()) / 1000:.1f} um")
    print("  met3 tracks with over 40 um: " + ", ".join(f"y {y / 1000:.2f} um {length / 1000:.1f} um"
                                                for y, length in sorted(rows.items()) if length > 40000))
