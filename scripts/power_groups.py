import argparse
import ast
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path


def fail(message):
    print(f"FAIL power groups: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--power", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--limits", required=True)
parser.add_argument("--picture", required=True)
args = parser.parse_args()

power_dir = Path(args.power)
signoff_dir = power_dir.parent
table_file = power_dir / "instances.tsv"
mode_file = power_dir / "mode.sdc"
report_file = signoff_dir / "report.json"
activity_file = signoff_dir / "activity" / "activity.tcl"
run_file = signoff_dir / "activity" / "run.log"
for path in (table_file, mode_file, report_file, activity_file, run_file, Path(args.netlist), Path(args.limits),
             Path(args.picture)):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no input at {path}")

# SIGN-OFF FIGURES
try:
    report = json.loads(report_file.read_text())
    figures = report["figures"]
    signoff_mw = {group: float(figures[f"{group}_power_mw"])
                  for group in ("clock", "sequential", "combinational", "macro")}
    signoff_mw["total"] = float(figures["power_mw"])
    period_ns = float(figures["period_core_clk_ns"])
    power_text = next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total")
except (ValueError, KeyError, TypeError, StopIteration) as error:
    fail(f"{report_file} has no power figures ({error!r})")

try:
    macro_mw = tomllib.loads(Path(args.limits).read_text())["power"]["macro_mw"]
except (tomllib.TOMLDecodeError, KeyError) as error:
    fail(f"{args.limits} has no [power.macro_mw] table ({error!r})")

run_cycles = None
for line in run_file.read_text().splitlines():
    words = line.split()
    if words[:3] == ["SIGNOFF", "clock", "core_clk"] and len(words) == 5:
        run_cycles = int(words[4])
if run_cycles is None:
    fail(f"no core_clk cycle count in {run_file}")

# POWER TABLE
# Every line must carry six fields and four numbers, so a cut table fails here or at the netlist match.
power = {}
masters = {}
lines = table_file.read_text().split("\n")
if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail(f"{table_file} does not begin with the table's header")
if lines[-1] != "":
    fail(f"{table_file} ends without a newline, so its last line may be cut")
for number, line in enumerate(lines[1:-1], start=2):
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"{table_file} line {number} has {len(fields)} fields: {line[:80]}")
    try:
        values = [float(field) for field in fields[2:]]
    except ValueError:
        fail(f"{table_file} line {number} has a field that is not a number: {line[:80]}")
    if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-12):
        fail(f"{table_file} line {number}: the parts do not add up to the total")
    power[fields[0]] = values
    masters[fields[0]] = fields[1]
if not power:
    fail(f"{table_file} has no rows")

# NETLIST
token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bodhBODH][0-9a-fA-FxzXZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
tokens = [token for token in token_pattern.findall(Path(args.netlist).read_text())
          if not token.startswith(("//", "/*"))]


def plain(token):
    return token[1:] if token.startswith("\\") else token


widths = {}
directions = {}
instances = {}
position = 0


def take(expected=None):
    global position
    if position >= len(tokens):
        fail(f"{args.netlist} ends inside a statement")
    token = tokens[position]
    position += 1
    if expected is not None and token != expected:
        fail(f"{args.netlist}: '{expected}' expected, '{token}' found (token {position})")
    return token


def bits(expression):
    if expression[0] == "{":
        inner, depth, part = [], 0, []
        for token in expression[1:-1]:
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if token == "," and depth == 0:
                inner.append(part)
                part = []
            else:
                part.append(token)
        inner.append(part)
        return [net for part in inner for net in bits(part)]
    if re.match(r"\d+'", expression[0]) or expression[0].isdigit():
        return [None]
    name = plain(expression[0])
    if len(expression) == 1:
        if name not in widths:
            fail(f"{args.netlist}: net {name} is used but not declared")
        msb, lsb = widths[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    if expression[1] == "[" and expression[-1] == "]":
        inside = expression[2:-1]
        if len(inside) == 1:
            return [f"{name}[{inside[0]}]"]
        if len(inside) == 3 and inside[1] == ":":
            msb, lsb = int(inside[0]), int(inside[2])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    fail(f"{args.netlist}: cannot read the connection {' '.join(expression)}")


take("module")
take()
while take() != ";":
    pass
while True:
    word = take()
    if word == "endmodule":
        break
    if word in ("input", "output", "inout", "wire"):
        span = (None, None)
        if tokens[position] == "[":
            take("[")
            msb = int(take())
            take(":")
            lsb = int(take())
            take("]")
            span = (msb, lsb)
        while True:
            name = plain(take())
            widths[name] = span
            if word != "wire":
                directions[name] = word
            if take() == ";":
                break
        continue
    if word == "assign":
        fail(f"{args.netlist} has assign statements, which this script does not read")
    cell, name = word, plain(take())
    take("(")
    pins = []
    while tokens[position] != ")":
        take(".")
        pin = take()
        take("(")
        expression, depth = [], 0
        while depth or tokens[position] != ")":
            token = take()
            depth += {"{": 1, "}": -1}.get(token, 0)
            expression.append(token)
        take(")")
        if expression:
            pins.append((pin, bits(expression)))
        if tokens[position] == ",":
            take(",")
    take(")")
    take(";")
    instances[name] = (cell, pins)
if not instances:
    fail(f"{args.netlist} has no instances")

# CELL KINDS
output_pins = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "Z", "dout0", "dout1"}
clock_pins = {"CLK", "CLK_N", "GATE", "GATE_N"}
gate_master = re.compile(r"__s?dlclkp_")
register_master = re.compile(r"__(s?e?df|dl[rx])")


def is_macro(cell):
    return not cell.startswith("sky130_fd_sc_")


def kind(name):
    cell = instances[name][0]
    if is_macro(cell):
        return "macro"
    if gate_master.search(cell):
        return "gate"
    if register_master.search(cell):
        return "register"
    return "logic"


drivers = {}
loads = defaultdict(list)
for name, (cell, pins) in instances.items():
    for pin, nets in pins:
        output = pin in output_pins
        for net in nets:
            if net is None:
                continue
            if output:
                drivers[net] = name
            else:
                loads[net].append((name, pin))

# An output pin of an unknown name would leave its net without a driver.
undriven = [net for net in loads if net not in drivers and directions.get(net.split("[")[0]) != "input"]
if undriven:
    fail(f"{len(undriven)} nets of {args.netlist} have loads and no driver, the first {undriven[0]}")

# TABLE AGAINST NETLIST
missing = [name for name in instances if name not in power]
if missing:
    fail(f"{len(missing)} netlist instances are not in {table_file}, the first {missing[0]}")
moved = [name for name in instances if masters[name] != instances[name][0]]
if moved:
    fail(f"{len(moved)} instances have another cell in the table, the first {moved[0]}")
physical_only = [name for name in power if name not in instances]

# CLOCK NETWORK
# Clocks start at the ports that the mode's constraints name, pass every combinational cell and the
# clock gates' CLK to GCLK arc, and stop at register and SRAM pins, as the timer propagates them.
clock_ports = re.findall(r"create_clock\s.*\[get_ports\s+\{?([^\s}\]]+)\}?\]", mode_file.read_text())
if not clock_ports:
    fail(f"no create_clock on a port in {mode_file}")
outputs_of = {name: [net for pin, nets in pins if pin in output_pins for net in nets if net is not None]
              for name, (cell, pins) in instances.items()}
gated_net = {}
queue = []
for port in clock_ports:
    if port not in loads:
        fail(f"clock port {port} reaches no cell in {args.netlist}")
    gated_net[port] = False
    queue.append(port)
register_clock = {}
while queue:
    net = queue.pop()
    for name, pin in loads[net]:
        sort = kind(name)
        if sort == "macro":
            continue
        if sort == "register":
            if pin in clock_pins:
                register_clock[name] = register_clock.get(name, False) or gated_net[net]
            continue
        if sort == "gate" and pin != "CLK":
            continue
        gated = gated_net[net] or sort == "gate"
        for out in outputs_of[name]:
            if out not in gated_net or (gated and not gated_net[out]):
                gated_net[out] = gated
                queue.append(out)
clock_nets = set(gated_net)
clock_cells = {name for name in instances if any(net in clock_nets for net in outputs_of[name])}

# TEST CONTROL TREES
# Buffer and inverter trees from scan_en and test_mode, found by connection as the flow finds them.
test_cells = set()
buffer_master = re.compile(r"__(clk)?(buf|inv)_\d+$")
for port in ("scan_en", "test_mode"):
    queue = [port] if port in loads else []
    seen = set(queue)
    while queue:
        net = queue.pop()
        for name, pin in loads[net]:
            if buffer_master.search(instances[name][0]) and name not in test_cells:
                test_cells.add(name)
                for out in outputs_of[name]:
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)

# CELL CLASSES
# The flow's own names for the cells that each step adds, in the order of the cell class check.
classes = [
    ("spares", "name", r"^spare_c\d+_"),
    ("diodes", "master", r"__diode_"),
    ("antenna", "name", r"^(antbuf|antload)\d+$"),
    ("ties", "master", r"__conb_1$"),
    ("trunk", "name", r"_clk_(trunk_\d+_\d+|trunk_gate_\d+_\d+|gate_trunk_\d+_\d+|(gate_)?tap_\d+(_\d+)?_(pad|lead)\d+)$"),
    ("tree", "name", r"^clkbuf_"),
    ("repeaters", "name", r"_clock_repeater\d+$"),
    ("gate_leads", "name", r"_gate_lead\d+$"),
    ("gate_leaves", "name", r"\.u_gate(_\w+)?_leaf\d+$"),
    ("balance", "name", r"^clock_balance_\d+$"),
    ("ports", "name", r"^(input|output)\d+$"),
    ("hold", "name", r"^hold\d+$"),
    ("test", "name", r"_scan_enable\d+$"),
    ("repair", "name", r"^(rebuffer|load_slew|max_cap|max_length|split|clone)\d+$"),
    ("remapped", "name", r"^remap\d+$"),
    ("synthesized", "name", r"^_\d+_$|\$|^u_"),
]
class_labels = {
    "spares": "spare cells", "diodes": "antenna diodes", "antenna": "antenna repeaters and loads", "ties": "tie cells",
    "trunk": "clock trunk and tap cells", "tree": "clock tree builder", "repeaters": "clock branch repeaters",
    "gates": "clock gates", "gate_copies": "clock gate copies",
    "gate_leads": "clock gate delay buffers", "gate_leaves": "clock gate leaves", "balance": "clock balance buffers",
    "ports": "port buffers", "hold": "hold buffers", "test": "scan_en and test_mode buffers",
    "repair": "setup and electrical repair", "remapped": "restructured logic",
    "synthesized": "synthesized cells", "other": "other cells", "physical": "fill, tap and decap",
}
gate_names = {name for name in instances if kind(name) == "gate"}


# A copy of a clock gate carries the gate's name and a numbered suffix.
def original_gate(name):
    stem = re.match(r"^(.*)_[A-Za-z]+\d+$", name)
    return stem.group(1) if stem and stem.group(1) in gate_names else None


def cell_class(name):
    cell = instances[name][0]
    if kind(name) == "gate":
        return "gate_copies" if original_gate(name) else "gates"
    for label, field, pattern in classes:
        if label == "repair" and name in test_cells:
            return "test"
        if re.search(pattern, cell if field == "master" else name):
            return label
    return "other"


class_of = {name: cell_class(name) for name in instances}
repair_classes = {"repair", "hold", "test", "ports", "antenna"}


def group(name):
    if name not in instances:
        return "combinational"
    if class_of[name] == "spares":
        return "spares"
    if kind(name) == "macro":
        return "srams"
    if name in clock_cells:
        return "clock"
    if kind(name) == "register":
        return "registers"
    if class_of[name] in repair_classes:
        return "repair"
    return "combinational"


def total(names, part=3):
    return sum(power[name][part] for name in names) * 1e3


def share(value, whole):
    return f"{100.0 * value / whole:5.1f}%" if whole else "    -"


# UNITS
# A register, gate or SRAM takes the first part of its hierarchical name, less a _clock_gate or
# _clock_mux suffix. Top-level registers form their own row.
def unit_of(name):
    if "." in name:
        return re.sub(r"_clock_(gate|mux)$", "", name.split(".")[0])
    if kind(name) == "register":
        return "top level"
    return None


# The rest spread from those by the unit picture's rule: over signal nets of 2 to 16 cell pins,
# each cell takes the unit of most of its labelled neighbours, the first unit in the list on a tie.
physical = re.compile(r"^(FILLER_|TAP_|PHY_|ANTENNA_)")
neighbours = defaultdict(set)
for net in set(drivers) | set(loads):
    if net in clock_nets:
        continue
    members = [name for name, pin in loads[net]]
    if net in drivers:
        members.append(drivers[net])
    members = [name for name in members if not physical.match(name)]
    if 2 <= len(members) <= 16:
        for name in members:
            neighbours[name].update(members)


def spread(labels, allowed=lambda name, label: True):
    labels = dict(labels)
    frontier = set(labels)
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for other in neighbours[name]:
                if other not in labels and allowed(other, labels[name]):
                    votes[other][labels[name]] += 1
        for name, count in votes.items():
            labels[name] = max(count.items(), key=lambda item: (item[1], -item[0]))[0]
        frontier = set(votes)
    return labels


# The picture's groups come first, read from its own unit list, and each group is then split among
# its units by the same vote, so that the two agree.
try:
    picture_tree = ast.parse(Path(args.picture).read_text())
    picture_units = next(ast.literal_eval(node.value) for node in picture_tree.body
                         if isinstance(node, ast.Assign) and getattr(node.targets[0], "id", "") == "units")
    picture_patterns = [re.compile(pattern) for _, pattern, _ in picture_units]
except (SyntaxError, ValueError, StopIteration, TypeError) as error:
    fail(f"no unit list in {args.picture} ({error!r})")


def picture_group(name):
    for index, pattern in enumerate(picture_patterns):
        if pattern.match(name):
            return index
    return None


picture_labels = spread({name: picture_group(name) for name in instances
                         if not physical.match(name) and picture_group(name) is not None})
seed_units = {name: unit_of(name) for name in instances if not physical.match(name) and unit_of(name)}
unit_names = sorted(set(seed_units.values()), key=lambda unit: (unit == "top level", unit))
unit_group = [picture_group(unit + ".") for unit in unit_names]
seeds = {name: unit_names.index(unit) for name, unit in seed_units.items()
         if unit_group[unit_names.index(unit)] == picture_labels.get(name)}
cell_unit = {name: unit_names[index] for name, index in
             spread(seeds, lambda name, index: unit_group[index] == picture_labels.get(name)).items()}
compared = [name for name in instances
            if name not in clock_cells and (name in picture_labels or name in cell_unit)]
differ = [name for name in compared
          if name not in cell_unit or picture_labels.get(name) != unit_group[unit_names.index(cell_unit[name])]]

# ACTIVITY
activity = {}
for line in activity_file.read_text().splitlines():
    found = re.match(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', line)
    if found:
        activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
if not activity:
    fail(f"no pin activity in {activity_file}")


def toggles(name, pins):
    for pin in pins:
        if f"{name}.{pin}" in activity:
            return activity[f"{name}.{pin}"][0] * period_ns * 1e-9
    return None


# REPORT
print(f"power groups: table {table_file}, {len(power)} rows, {len(instances)} netlist instances, "
      f"{len(physical_only)} fill, tap and decap rows")
print(f"power groups: {power_text}, {figures.get('workload_ns', 0):.0f} ns, {run_cycles} core_clk cycles")
print(f"power groups: clocks {' '.join(clock_ports)}, {len(clock_nets)} clock nets, {len(clock_cells)} clock cells")
print()

groups = defaultdict(list)
for name in power:
    groups[group(name)].append(name)
sram_count = Counter(masters[name] for name in groups["srams"])
unknown = [cell for cell in sram_count if cell not in macro_mw]
if unknown:
    fail(f"no per-SRAM power for {unknown[0]} in {args.limits}")
sram_added = sum(macro_mw[cell] * count for cell, count in sram_count.items())
table_total = total(power)

print("power by group (mW), table of the sign-off power run")
print(f"  {'group':34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
group_labels = [("clock", "clock network"), ("registers", "registers"), ("combinational", "combinational"),
                ("repair", "repair, hold, test, port, antenna"), ("spares", "spare cells"), ("srams", "SRAMs (Liberty)")]
for key, label in group_labels:
    names = groups[key]
    values = [total(names, part) for part in range(4)]
    print(f"  {label:34s} {len(names):7d} {values[0]:9.3f} {values[1]:9.3f} {values[2]:8.3f} {values[3]:8.3f} "
          f"{share(values[3], table_total + sram_added)}")
added_text = " + ".join(f"{count} x {macro_mw[cell]:.1f}" for cell, count in sorted(sram_count.items()))
print(f"  {'SRAMs, per-SRAM figure':34s} {'':7s} {'':9s} {'':9s} {'':8s} {sram_added:8.3f} "
      f"{share(sram_added, table_total + sram_added)}   ({added_text})")
print(f"  {'total':34s} {len(power):7d} {total(power, 0):9.3f} {total(power, 1):9.3f} {total(power, 2):8.3f} "
      f"{table_total + sram_added:8.3f}")
print()

# The sign-off folds the repair cells into its combinational group, counts spare flops as registers
# and spare gates as logic, and adds the per-SRAM figure of the limits to the SRAMs' Liberty power.
spare_flops = [name for name in groups["spares"] if kind(name) == "register"]
spare_gates = [name for name in groups["spares"] if kind(name) != "register"]
recomputed = {
    "clock": total(groups["clock"]),
    "sequential": total(groups["registers"]) + total(spare_flops),
    "combinational": total(groups["combinational"]) + total(groups["repair"]) + total(spare_gates),
    "macro": total(groups["srams"]) + sram_added,
    "total": table_total + sram_added,
}
print("against the sign-off's figures (mW)")
mismatch = []
for key in ("clock", "sequential", "combinational", "macro", "total"):
    delta = recomputed[key] - signoff_mw[key]
    print(f"  {key:14s} sign-off {signoff_mw[key]:8.3f}  table {recomputed[key]:8.3f}  difference {delta:+.4f}")
    if abs(delta) > 0.005:
        mismatch.append(key)
print()

print("combinational and repair groups by cell class (mW)")
by_class = defaultdict(list)
for name in groups["combinational"] + groups["repair"]:
    by_class[class_of.get(name, "physical")].append(name)
for label, names in sorted(by_class.items(), key=lambda item: -total(item[1])):
    print(f"  {class_labels[label]:34s} {len(names):7d} {total(names):8.3f}")
print()

print("clock network by cell class (mW)")
print(f"  {'class':34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'total':>8s} {'share':>6s}  cells used")
clock_total = total(groups["clock"])
by_class = defaultdict(list)
for name in groups["clock"]:
    by_class[class_of[name]].append(name)
order = ["trunk", "tree", "gates", "gate_copies", "gate_leads", "gate_leaves", "repeaters", "balance"]
for label in order + sorted(set(by_class) - set(order)):
    names = by_class.get(label, [])
    used = Counter(re.sub(r"^sky130_fd_sc_hd__", "", instances[name][0]) for name in names)
    used_text = ", ".join(f"{count} {cell}" for cell, count in used.most_common(3))
    text = class_labels[label] if label in order else f"{class_labels[label]} on the clock"
    print(f"  {text:34s} {len(names):7d} {total(names, 0):9.3f} {total(names, 1):9.3f} "
          f"{total(names):8.3f} {share(total(names), clock_total)}  {used_text}")
print()

# A clock mux passes two clocks, so every clock cell counts under the clock port fewest cells away.
print("clock network by clock (mW)")
nearest = {}
for port in clock_ports:
    depth = {}
    frontier, level = [port], 0
    while frontier:
        level += 1
        following = []
        for net in frontier:
            for name, pin in loads[net]:
                if name in clock_cells and name not in depth and (kind(name) != "gate" or pin == "CLK"):
                    depth[name] = level
                    following.extend(out for out in outputs_of[name] if out in clock_nets)
        frontier = following
    for name, level in depth.items():
        if name not in nearest or level < nearest[name][1]:
            nearest[name] = (port, level)
for port in clock_ports:
    reached = [name for name in nearest if nearest[name][0] == port]
    gated = [name for name in reached if all(gated_net[out] for out in outputs_of[name] if out in clock_nets)]
    print(f"  {port:12s} {len(reached):5d} cells {total(reached):8.3f}, of which gates and below {len(gated):4d} cells "
          f"{total(gated):7.3f}")
print()

print("power by unit (mW): registers, clock gates and attributed cells")
print(f"  {'unit':20s} {'registers':>9s} {'gates':>7s} {'logic':>7s} {'repair':>7s} {'total':>8s} {'share':>6s}")
rows = defaultdict(lambda: defaultdict(list))
for name in instances:
    key = group(name)
    if key in ("clock", "srams", "spares"):
        if key == "clock" and kind(name) == "gate" and unit_of(name):
            rows[unit_of(name)]["gates"].append(name)
        else:
            rows[key][key].append(name)
    elif key == "registers":
        rows[unit_of(name)]["registers"].append(name)
    else:
        rows[cell_unit.get(name, "not attributed")][key].append(name)
rows["not attributed"]["combinational"] += physical_only
whole = table_total + sram_added
row_order = sorted((unit for unit in rows if unit not in ("clock", "srams", "spares", "not attributed")),
                   key=lambda unit: -sum(total(names) for names in rows[unit].values()))
for unit in row_order + ["not attributed"]:
    parts = [total(rows[unit][part]) for part in ("registers", "gates", "combinational", "repair")]
    print(f"  {unit:20s} {parts[0]:9.3f} {parts[1]:7.3f} {parts[2]:7.3f} {parts[3]:7.3f} {sum(parts):8.3f} "
          f"{share(sum(parts), whole)}")
clock_rest = total(rows["clock"]["clock"])
print(f"  {'clock network':20s} {'':9s} {'':7s} {'':7s} {'':7s} {clock_rest:8.3f} {share(clock_rest, whole)}"
      f"   (without the gates)")
spare_total = total(rows["spares"]["spares"])
print(f"  {'spare cells':20s} {'':9s} {'':7s} {'':7s} {'':7s} {spare_total:8.3f} {share(spare_total, whole)}"
      f"   ({len(rows['spares']['spares'])} cells, tied off)")
sram_total = total(rows["srams"]["srams"]) + sram_added
print(f"  {'SRAMs':20s} {'':9s} {'':7s} {'':7s} {'':7s} {sram_total:8.3f} {share(sram_total, whole)}"
      f"   (with the per-SRAM figure)")
print(f"  {'total':20s} {'':9s} {'':7s} {'':7s} {'':7s} {whole:8.3f}")
print(f"  unit picture rule: {len(compared)} cells labelled outside the clock network, {len(differ)} of them "
      f"in another group than the picture's own")
print()

# Each clock cell's power is shared among the units by the register and SRAM clock pins below it.
below = {}


def units_below(net):
    if net not in below:
        count = Counter()
        for name, pin in loads[net]:
            sort = kind(name)
            if sort in ("register", "macro"):
                if sort == "macro" or pin in clock_pins:
                    count[unit_of(name)] += 1
            elif name in clock_cells and (sort != "gate" or pin == "CLK"):
                for out in outputs_of[name]:
                    if out in clock_nets:
                        count.update(units_below(out))
        below[net] = count
    return below[net]


tree_share = Counter()
for name in groups["clock"]:
    if kind(name) == "gate":
        continue
    count = Counter()
    for out in outputs_of[name]:
        if out in clock_nets:
            count.update(units_below(out))
    sinks = sum(count.values())
    for unit, number in count.items():
        tree_share[unit] += total([name]) * number / sinks
    if not sinks:
        tree_share["no sinks"] += total([name])

print("registers by unit")
print(f"  {'unit':20s} {'count':>6s} {'mean uW':>8s} {'gated':>10s} {'toggles':>8s} {'idle':>6s} {'tree mW':>8s}")
register_units = defaultdict(list)
for name in groups["registers"]:
    register_units[unit_of(name)].append(name)
for unit in sorted(register_units, key=lambda unit: -total(register_units[unit])):
    names = register_units[unit]
    gated = sum(1 for name in names if register_clock.get(name))
    gated_text = "all" if gated == len(names) else "none" if gated == 0 else f"{gated} of {len(names)}"
    rates = [toggles(name, ("Q", "Q_N")) for name in names]
    rates = [rate for rate in rates if rate is not None]
    idle = sum(1 for rate in rates if rate == 0)
    mean_rate = f"{sum(rates) / len(rates):8.4f}" if rates else f"{'-':>8s}"
    print(f"  {unit:20s} {len(names):6d} {1e3 * total(names) / len(names):8.2f} {gated_text:>10s} {mean_rate} "
          f"{idle:6d} {tree_share[unit]:8.3f}")
unclocked = [name for name in groups["registers"] if name not in register_clock]
print(f"  toggles: mean Q transitions per core_clk cycle, idle: registers whose Q never moved, tree: clock")
print(f"  network without the gates, shared by the clock pins below each cell (SRAM pins included, "
      f"{tree_share['no sinks']:.3f} mW with none); {len(unclocked)} registers on no clock")
print()

print("clock gates by gate and its copies: enabled share of cycles (GCLK against CLK transitions)")
families = defaultdict(list)
for name in gate_names:
    families[original_gate(name) or name].append(name)
for family_name in sorted(families):
    shares = []
    for name in families[family_name]:
        clock_rate = toggles(name, ("CLK",))
        gated_rate = toggles(name, ("GCLK",))
        if clock_rate and gated_rate is not None:
            shares.append(100.0 * gated_rate / clock_rate)
    enabled = f"{min(shares):5.1f}% to {max(shares):5.1f}%" if shares else "no activity"
    print(f"  {family_name:40s} {len(families[family_name]):3d} cells  {enabled}  {total(families[family_name]):6.3f} mW")
print()

print("SRAMs (mW, Liberty power of the table)")
for name in sorted(groups["srams"]):
    print(f"  {name:28s} {masters[name]:36s} {total([name]):7.3f}  +{macro_mw[masters[name]]:.1f}")
print()

if mismatch:
    fail(f"the table's groups differ from the sign-off's figures: {', '.join(mismatch)}")
print(f"PASS power groups: {len(instances)} cells, {whole:.2f} mW against the sign-off's {signoff_mw['total']:.2f} mW")
