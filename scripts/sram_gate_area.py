import re
import sys

import klayout.db as db

# SKY130 LAYERS
# GDS layer and datatype of each drawing layer in the conducting stack from poly to met4, with the
# label layers that carry the pin names at the top of the macro.
DRAWN = {
    "diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
    "via3": (70, 44), "met4": (71, 20),
}
LABELS = {"met3": (70, 5), "met4": (71, 5)}
STACK = ["poly", "licon", "li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"]
METALS = ["met1", "met2", "met3", "met4"]


def input_pins(lef_path):
    pins = []
    name = None
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
        elif words[:2] == ["DIRECTION", "INPUT"] and name:
            pins.append(name)
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            name = None
    return pins


# Thickness and side-area ratio without a diode, for each metal of the technology LEF.
def metal_rules(tech_lef):
    rules = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif layer in METALS and words[:1] == ["THICKNESS"]:
            rules.setdefault(layer, {})["thickness"] = float(words[1])
        elif layer in METALS and words[:1] == ["ANTENNADIFFSIDEAREARATIO"]:
            rules.setdefault(layer, {})["ratio"] = float(re.search(r"\(\s*\(\s*0\s+([0-9.]+)", line).group(1))
    for metal in METALS:
        if set(rules.get(metal, {})) != {"thickness", "ratio"}:
            sys.exit(f"FAIL sram gate area: no thickness or side-area ratio for {metal} in {tech_lef}")
    return rules


# Gate area and metal side area of every named net at the top of the macro.
def measure(gds_path, rules):
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    layers = {}
    for name, (layer, datatype) in DRAWN.items():
        layers[name] = l2n.make_layer(layout.layer(layer, datatype), name)
    for name, (layer, datatype) in LABELS.items():
        layers[name + "_label"] = l2n.make_text_layer(layout.layer(layer, datatype), name + "_label")

    # Gates are poly over diffusion. Contacts on diffusion are left out of the stack, so that a
    # net ends at the gates it drives and never runs on through a source or drain.
    gate = layers["poly"] & layers["diff"]
    l2n.register(gate, "gate")
    for name in STACK:
        l2n.connect(layers[name])
    for lower, upper in zip(STACK, STACK[1:]):
        l2n.connect(layers[lower], layers[upper])
    l2n.connect(layers["poly"], gate)
    for name in LABELS:
        l2n.connect(layers[name], layers[name + "_label"])
    l2n.extract_netlist()

    circuit = l2n.netlist().circuit_by_name(top.name)
    dbu = layout.dbu
    nets = {}
    for net in circuit.each_net():
        if not net.name:
            continue
        gates = l2n.shapes_of_net(net, gate, True)
        sides = {}
        for metal in METALS:
            perimeter = l2n.shapes_of_net(net, layers[metal], True).merged().perimeter() * dbu
            sides[metal] = perimeter * rules[metal]["thickness"]
        nets[net.name] = {"area": gates.area() * dbu * dbu, "gates": gates.count(), "sides": sides}
    return nets


def main():
    if len(sys.argv) < 5 or len(sys.argv) % 2 == 0:
        sys.exit("usage: sram_gate_area.py TECH_LEF GATE_AREA GDS LEF [GDS LEF ...]")
    rules = metal_rules(sys.argv[1])
    assumed = float(sys.argv[2])

    # The router checks the block's own metal on a pin against the assumed gate area, so on each
    # layer that metal may reach ratio x assumed. With the macro's own metal on the same net, the
    # real ratio is at most (ratio x assumed + macro side area) / real gate area.
    smallest = None
    worst = None
    for gds_path, lef_path in zip(sys.argv[3::2], sys.argv[4::2]):
        macro = re.sub(r"\.gds$", "", gds_path.split("/")[-1])
        nets = measure(gds_path, rules)
        pins = input_pins(lef_path)
        if not pins:
            sys.exit(f"FAIL sram gate area: no input pins in {lef_path}")
        missing = [pin for pin in pins if pin not in nets or nets[pin]["gates"] == 0]
        if missing:
            sys.exit(f"FAIL sram gate area: {macro} pins {' '.join(missing)} reach no gate in {gds_path}")
        for pin in pins:
            net = nets[pin]
            ratios = {metal: (rules[metal]["ratio"] * assumed + net["sides"][metal]) / net["area"] for metal in METALS}
            metal = max(ratios, key=lambda name: ratios[name] / rules[name]["ratio"])
            share = ratios[metal] / rules[metal]["ratio"]
            sides = " ".join(f"{name} {net['sides'][name]:.2f}" for name in METALS)
            print(f"pin: {macro} {pin}, gate area {net['area']:.4f} um2 over {net['gates']} gates, "
                  f"macro side area (um2) {sides}, worst ratio {ratios[metal]:.0f} of {rules[metal]['ratio']:.0f} on {metal}")
            if worst is None or share > worst[0]:
                worst = (share, macro, pin, metal, ratios[metal], rules[metal]["ratio"])
        low = min(pins, key=lambda pin: nets[pin]["area"])
        print(f"macro: {macro}, {len(pins)} input pins, gate area {nets[low]['area']:.4f} to "
              f"{max(nets[pin]['area'] for pin in pins):.4f} um2, least at {low}")
        if smallest is None or nets[low]["area"] < smallest[0]:
            smallest = (nets[low]["area"], macro, low)

    print(f"sram gate area: least {smallest[0]:.4f} um2 at {smallest[1]} {smallest[2]}, assumed {assumed} um2")
    share, macro, pin, metal, ratio, limit = worst
    print(f"sram antenna bound: worst {macro} {pin} on {metal}, ratio at most {ratio:.0f} of {limit:.0f}")
    if smallest[0] < assumed:
        sys.exit(f"FAIL sram gate area: {smallest[0]:.4f} um2 at {smallest[1]} {smallest[2]} is under the assumed {assumed} um2")
    if share > 1.0:
        sys.exit(f"FAIL sram gate area: the assumed {assumed} um2 does not bound the ratio of {macro} {pin} on {metal}")


main()
