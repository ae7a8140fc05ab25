# Hand-off pins against the GDS

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--liberty", nargs="*", default=[])
parser.add_argument("--netlist")
parser.add_argument("--edges", required=True, help="die edges that may hold signal pins")
parser.add_argument("--tolerance", type=float, default=0.001, help="um")
parser.add_argument("--table", help="pin table that fixes every signal pin's edge, layer, centre and size")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    if len(failures) <= 20:
        print(f"FAIL pins: {text}")


# Read the abstract
macro = None
size = None
pins = {}
with open(args.lef) as handle:
    pin = None
    layer = None
    for line in handle:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "rects": []}
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pins[pin]["rects"].append((layer, tuple(float(word) for word in words[1:5])))
if macro is None or size is None or not pins:
    fail(f"{args.lef} holds no macro, size or pins")
    sys.exit(1)
signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
print(f"LEF {macro}: {size[0]} x {size[1]} um, {len(signals)} signal pins, supplies {sorted(supplies)}")

# Take the layer map from the technology
with open(args.lyt) as handle:
    maps = re.findall(r"layer_map\((.*?)\)</layer-map>", handle.read())
gds_layers = {}
for entry in re.findall(r"'([^']+)'", max(maps, key=len)):
    name, numbers = [part.strip() for part in entry.split(":")]
    gds_layers[name] = tuple(int(number) for number in numbers.split("/"))

# Read the GDS top cell
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu
tolerance = round(args.tolerance / dbu)
if top.name != macro:
    fail(f"GDS top cell {top.name}, LEF macro {macro}")
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty() and cell.parent_cells())
print(f"GDS cells without drawing: {', '.join(empty) if empty else 'none'}")


def index(name):
    number, datatype = gds_layers[name]
    return layout.find_layer(number, datatype)


def to_box(rect):
    return db.Box(*(round(value / dbu) for value in rect))


def near(first, second):
    return all(abs(a - b) <= tolerance for a, b in zip(
        (first.left, first.bottom, first.right, first.top),
        (second.left, second.bottom, second.right, second.top)))


# Compare the outline with the die area drawn in the GDS
die_layer = index("DIEAREA")
die = top.bbox_per_layer(die_layer) if die_layer is not None else db.Box()
if die.empty():
    fail("the GDS draws no die area")
elif not near(die, to_box((0, 0) + size)):
    fail(f"GDS die area {die.to_dtype(dbu)} against LEF size {size}")

# Collect the GDS pin shapes and their labels, metal by metal
metals = sorted({layer for pin in pins.values() for layer, _ in pin["rects"]})
gds_pins = {}
supply_shapes = {}
for metal in metals:
    pin_layer = index(f"{metal}.PIN") if f"{metal}.PIN" in gds_layers else None
    label_layer = index(f"{metal}.LABEL") if f"{metal}.LABEL" in gds_layers else None
    if pin_layer is None:
        fail(f"the GDS has no pin shapes on {metal}")
        continue
    shapes = [shape.bbox() for shape in top.shapes(pin_layer).each()]
    used = set()
    labels = top.shapes(label_layer).each(db.Shapes.STexts) if label_layer is not None else []
    for label in labels:
        text = label.text
        point = db.Point(text.x, text.y)
        hits = [number for number, box in enumerate(shapes) if box.contains(point)]
        if not hits:
            fail(f"label {text.string} on {metal} lies on no pin shape")
            continue
        if text.string in signals:
            gds_pins.setdefault(text.string, []).extend((metal, shapes[number]) for number in hits)
            used.update(hits)
        elif text.string not in supplies:
            fail(f"GDS label {text.string} on {metal} is no LEF pin")
    supply_shapes[metal] = [box for number, box in enumerate(shapes) if number not in used]

# Compare each signal pin's shapes
for name, pin in sorted(signals.items()):
    lef_shapes = sorted((layer, to_box(rect)) for layer, rect in pin["rects"])
    found = sorted(set(gds_pins.get(name, [])))
    if not found:
        fail(f"{name} has no pin shape in the GDS")
        continue
    if len(found) != len(lef_shapes) or not all(
            layer == gds_layer and near(box, gds_box)
            for (layer, box), (gds_layer, gds_box) in zip(lef_shapes, found)):
        fail(f"{name}: LEF {[(layer, str(box.to_dtype(dbu))) for layer, box in lef_shapes]} "
             f"against GDS {[(layer, str(box.to_dtype(dbu))) for layer, box in found]}")
print(f"Signal pins: {len(signals) - len([name for name in signals if name not in gds_pins])} of "
      f"{len(signals)} found in the GDS, compared within {args.tolerance} um")

# Compare the supply shapes layer by layer as areas
for metal in metals:
    lef_region = db.Region()
    for pin in supplies.values():
        for layer, rect in pin["rects"]:
            if layer == metal:
                lef_region.insert(to_box(rect))
    gds_region = db.Region()
    for box in supply_shapes.get(metal, []):
        gds_region.insert(box)
    if lef_region.is_empty() and gds_region.is_empty():
        continue
    difference = (lef_region ^ gds_region).merged().sized(-tolerance)
    area = difference.area() * dbu * dbu
    print(f"Supply pins on {metal}: LEF {lef_region.merged().area() * dbu * dbu:.3f} um2, "
          f"GDS {gds_region.merged().area() * dbu * dbu:.3f} um2, differing {area:.3f} um2")
    if not difference.is_empty():
        fail(f"supply pins on {metal} differ between LEF and GDS by {area:.3f} um2")

# Find the edge of each signal pin
width, height = size
sides = {}
for name, pin in signals.items():
    touched = set()
    for layer, (left, bottom, right, top_edge) in pin["rects"]:
        if abs(left) <= args.tolerance:
            touched.add("west")
        if abs(right - width) <= args.tolerance:
            touched.add("east")
        if abs(bottom) <= args.tolerance:
            touched.add("south")
        if abs(top_edge - height) <= args.tolerance:
            touched.add("north")
    if not touched:
        fail(f"{name} lies on no edge of the outline")
    for side in touched:
        sides.setdefault(side, []).append(name)
allowed = args.edges.split(",")
for side, names in sorted(sides.items()):
    along = 1 if side in ("west", "east") else 0
    order = sorted(names, key=lambda name: signals[name]["rects"][0][1][along])
    spans = [signals[name]["rects"][0][1][along] for name in order]
    layers = sorted({layer for name in names for layer, _ in signals[name]["rects"]})
    print(f"Edge {side}: {len(names)} pins on {', '.join(layers)}, from {order[0]} at {spans[0]} um "
          f"to {order[-1]} at {spans[-1]} um")
    buses = {}
    for name in order:
        buses.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(name)
    for bus, members in buses.items():
        first = signals[members[0]]["rects"][0][1]
        last = signals[members[-1]]["rects"][0][1]
        span = (first[along] + first[along + 2]) / 2, (last[along] + last[along + 2]) / 2
        print(f"  {side} {bus}: {len(members)} pins, {span[0]:.3f} to {span[1]:.3f} um")
    if side not in allowed:
        fail(f"{len(names)} pins on the {side} edge, for example {order[0]}; only {args.edges} may hold pins")

# Compare each signal pin with its row of the pin table
if args.table:
    rows = {}
    with open(args.table) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("name,") or not line.strip():
                continue
            name, edge, layer, x, y, pin_width, pin_height, direction = line.strip().split(",")
            rows[name] = (edge, layer, float(x), float(y), float(pin_width), float(pin_height), direction)
    for name in sorted(set(rows) - set(signals)):
        fail(f"{name}: in the pin table, not in the LEF")
    for name in sorted(set(signals) - set(rows)):
        fail(f"{name}: in the LEF, not in the pin table")
    matched = 0
    for name in sorted(set(rows) & set(signals)):
        edge, layer, x, y, pin_width, pin_height, direction = rows[name]
        shapes = signals[name]["rects"]
        lef_edges = [side for side, names in sides.items() if name in names]
        if len(shapes) != 1:
            fail(f"{name}: table {layer} at ({x:.3f}, {y:.3f}), LEF has {len(shapes)} shapes")
            continue
        lef_layer, (left, bottom, right, top_edge) = shapes[0]
        lef = (lef_layer, (left + right) / 2, (bottom + top_edge) / 2, right - left, top_edge - bottom)
        if (lef_layer != layer or lef_edges != [edge] or signals[name]["direction"] != direction
                or any(abs(a - b) > args.tolerance for a, b in zip(lef[1:], (x, y, pin_width, pin_height)))):
            fail(f"{name}: table {edge} {layer} at ({x:.3f}, {y:.3f}) size {pin_width:.3f} x {pin_height:.3f} "
                 f"{direction}, LEF {'/'.join(lef_edges)} {lef_layer} at ({lef[1]:.3f}, {lef[2]:.3f}) "
                 f"size {lef[3]:.3f} x {lef[4]:.3f} {signals[name]['direction']}")
            continue
        matched += 1
    print(f"Pin table {args.table}: {matched} of {len(rows)} pins at their table position, "
          f"within {args.tolerance} um")

# Compare names and directions with the timing views and the netlist
lef_ports = {name: pin["direction"].lower() for name, pin in signals.items()}
for path in args.liberty:
    with open(path) as handle:
        text = handle.read()
    lib_ports = dict(re.findall(r'\bpin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text))
    if lib_ports != lef_ports:
        names = sorted(set(lib_ports.items()) ^ set(lef_ports.items()))
        fail(f"{path}: {len(names)} pins differ from the LEF, for example {names[:3]}")
    else:
        print(f"Liberty {path}: the same {len(lib_ports)} pins and directions")
if args.netlist:
    with open(args.netlist) as handle:
        text = handle.read()
    body = re.search(r"^module\s+" + re.escape(macro) + r"\b(.*?)^endmodule", text, re.S | re.M)
    ports = {}
    if body:
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body.group(1), re.M):
            for name in (part.strip() for part in names.split(",")):
                if msb:
                    low, high = sorted((int(msb), int(lsb)))
                    ports.update({f"{name}[{bit}]": direction for bit in range(low, high + 1)})
                else:
                    ports[name] = direction
    ports = {name: direction for name, direction in ports.items() if name not in supplies}
    if ports != lef_ports:
        names = sorted(set(ports.items()) ^ set(lef_ports.items()))
        fail(f"{args.netlist}: {len(names)} ports differ from the LEF, for example {names[:3]}")
    else:
        print(f"Netlist {args.netlist}: the same {len(ports)} ports and directions")

if failures:
    print(f"FAIL pins: {args.lef} against {args.gds}, {len(failures)} mismatches")
    sys.exit(1)
print(f"PASS pins: {args.lef} against {args.gds}")
