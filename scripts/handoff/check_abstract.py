"""Hand-off abstract against the GDS"""

import fnmatch
import os
import re
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: check_abstract.py LEF GDS")
lef_path, gds_path = sys.argv[1:]
lyt_path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")
failures = []


def fail(text):
    failures.append(text)
    if len(failures) <= 20:
        print(f"abstract: {text}")


# Specified edge and layers of each port, first match wins
EDGES = [
    ("lead_*", "north"), ("fill_in*", "north"),
    ("trail_*", "south"), ("fill_out*", "south"),
    ("out_*", "east"),
    ("*", "west"),
]
LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "east": {"M4", "M6"}, "west": {"M4", "M6"}}
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = [f"M{index}" for index in range(1, 10)]

# Read the abstract
macro = None
size = None
pins = {}
obstructions = {}
with open(lef_path) as lef:
    pin = None
    layer = None
    in_obs = False
    for line in lef:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "direction": None, "rects": []}
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if pin:
                pins[pin]["rects"].append((layer, box))
            elif in_obs:
                obstructions.setdefault(layer, []).append(box)
print(f"abstract: {lef_path}: macro {macro}, {len(pins)} pins")
if size is None or not pins:
    fail("the abstract has no SIZE or no PIN")

# Read the layout and the kit's layer numbers
layer_map = open(lyt_path).read()
pin_layers = {(int(number), int(datatype)): name
              for name, number, datatype in re.findall(r"'(M\d)\.PIN : (\d+)/(\d+)'", layer_map)}
label_layers = {(int(number), int(datatype)): name
                for name, number, datatype in re.findall(r"'(M\d)\.LABEL : (\d+)/(\d+)'", layer_map)}
outline_layer = tuple(int(value) for value in re.search(r"'DIEAREA : (\d+)/(\d+)'", layer_map).groups())
if len(pin_layers) != 9 or len(label_layers) != 9:
    fail(f"the layer map {lyt_path} does not give the pin and label layers of M1 to M9")

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
dbu = layout.dbu
print(f"abstract: {gds_path}: top {top.name}, database unit {dbu} um")
if top.name != macro:
    fail(f"the GDS top is {top.name}, the abstract's macro {macro}")


def micron(box):
    return (round(box.left * dbu, 4), round(box.bottom * dbu, 4), round(box.right * dbu, 4), round(box.top * dbu, 4))


# Outline
outline = None
for info_index in layout.layer_indexes():
    info = layout.get_info(info_index)
    if (info.layer, info.datatype) == outline_layer:
        outline = micron(top.bbox_per_layer(info_index))
if outline is None or size is None or abs(outline[2] - outline[0] - size[0]) > 0.001 \
        or abs(outline[3] - outline[1] - size[1]) > 0.001:
    fail(f"the GDS outline {outline} differs from the abstract's size {size}")

# Pin shapes and labels of the top cell
gds_pins = {}
labels = {}
for info_index in layout.layer_indexes():
    info = layout.get_info(info_index)
    key = (info.layer, info.datatype)
    for shape in top.shapes(info_index).each():
        if key in pin_layers and shape.is_box():
            name = shape.property(1)
            gds_pins.setdefault(name, []).append((pin_layers[key], micron(shape.box)))
        elif key in label_layers and shape.is_text():
            labels.setdefault(shape.text.string, []).append((label_layers[key], shape.text.x * dbu, shape.text.y * dbu))

# Each pin with the same layer and shapes in both, and a label on it
for name, pin in sorted(pins.items()):
    lef_shapes = sorted(pin["rects"])
    gds_shapes = sorted(gds_pins.pop(name, []))
    if lef_shapes != gds_shapes:
        fail(f"pin {name}: abstract {lef_shapes[:2]} GDS {gds_shapes[:2]}")
        continue
    found = [label for label in labels.get(name, [])
             if any(layer == label[0] and box[0] <= label[1] <= box[2] and box[1] <= label[2] <= box[3]
                    for layer, box in lef_shapes)]
    if not found:
        fail(f"pin {name}: no label on its shape in the GDS")
gds_pins.pop(None, None)
for name, shapes in sorted(gds_pins.items()):
    fail(f"pin {name} in the GDS ({shapes[0][0]}) is not in the abstract")

# Supply pins on the straps where the SoC grid connects
for name in ("VDD", "VSS"):
    pin = pins.get(name)
    if pin is None or pin["use"] not in ("POWER", "GROUND"):
        fail(f"no supply pin {name} in the abstract")
        continue
    layers = {layer for layer, _ in pin["rects"]}
    if layers != {SUPPLY_LAYER}:
        fail(f"supply pin {name} on {sorted(layers)}, not {SUPPLY_LAYER}")
    print(f"abstract: {name}: {len(pin['rects'])} straps on {', '.join(sorted(layers))}")

# Each signal pin on its edge and layer
if size is not None:
    width, height = size
    sides = {"north": lambda box: box[3] >= height - 0.001, "south": lambda box: box[1] <= 0.001,
             "east": lambda box: box[2] >= width - 0.001, "west": lambda box: box[0] <= 0.001}
    counts = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] != "SIGNAL":
            continue
        edge = next(edge for pattern, edge in EDGES if fnmatch.fnmatchcase(name, pattern))
        counts[edge] = counts.get(edge, 0) + 1
        for layer, box in pin["rects"]:
            if not sides[edge](box) or layer not in LAYERS[edge]:
                fail(f"pin {name} on {layer} at {box}, not on the {edge} edge on {'/'.join(sorted(LAYERS[edge]))}")
    print("abstract: signal pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))

# Blockages over the whole block on every routing layer
for layer in BLOCKED_LAYERS:
    boxes = obstructions.get(layer, [])
    if size is None or not any(box[0] <= 0 and box[1] <= 0 and box[2] >= size[0] and box[3] >= size[1] for box in boxes):
        fail(f"no blockage over the whole block on {layer}")

# lsc_crc merged in three times, the SRAMs left empty
children = {}
for instance in top.each_inst():
    children[instance.cell.name] = children.get(instance.cell.name, 0) + 1
crc = layout.cell("lsc_crc")
if crc is None or crc.is_empty() or children.get("lsc_crc") != 3:
    fail(f"lsc_crc is not merged in three times: {children.get('lsc_crc', 0)} instances, "
         f"{'empty' if crc is None or crc.is_empty() else 'with layout'}")
else:
    print(f"abstract: lsc_crc merged, 3 instances, {crc.bbox().width() * dbu:.3f} by {crc.bbox().height() * dbu:.3f} um")
empty = sorted(name for name in children if layout.cell(name).is_empty())
sram = [name for name in empty if name.startswith("fakeregfile_")]
print("abstract: black boxes in the GDS: " + ", ".join(f"{name} x{children[name]}" for name in sram))
if set(empty) - set(sram):
    fail(f"cells without layout: {sorted(set(empty) - set(sram))}")

if failures:
    print(f"abstract: {len(failures)} faults")
    print("handoff-check-abstract: FAIL")
    sys.exit(1)
print("handoff-check-abstract: PASS")
