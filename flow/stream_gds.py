# GDS stream-out

import argparse
import collections
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"stream_gds: error: {message}", file=sys.stderr)
    sys.exit(1)


def report(message):
    print(f"stream_gds: {message}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Read the DEF sections that the checks need
def read_def(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    design = None
    units = None
    die = None
    masters = collections.Counter()
    pins = {}
    vias = collections.Counter()
    lengths = collections.Counter()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        fail(f"DIEAREA is not a rectangle: {line.strip()}")
                    die = numbers
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            for word in words:
                if word != ";":
                    statement.append(word)
                    continue
                if statement and statement[0] == "-":
                    if section == "COMPONENTS":
                        masters[statement[2]] += 1
                    elif section == "PINS":
                        layers = {statement[i + 1] for i, token in enumerate(statement) if token == "LAYER"}
                        pins[unescape(statement[1])] = layers
                    else:
                        read_wiring(statement, vias, lengths)
                statement = []
    if design is None or units is None or die is None:
        fail(f"{path} has no DESIGN, UNITS or DIEAREA")
    if not masters:
        fail(f"{path} places no component")
    return design, units, die, masters, pins, vias, lengths


# Count the vias and the wire length by layer of one net
def read_wiring(tokens, vias, lengths):
    starts = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
    keywords = starts | {"+", "(", ")", "MASK", "RECT", "VIRTUAL", "DO", "BY", "STEP", "*"}
    layer = None
    previous = None
    after_point = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in starts and index + 1 < len(tokens):
            layer = tokens[index + 1]
            previous = None
            after_point = False
            index += 2
            continue
        if token == "+":
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if following not in starts and following not in ("SHAPE", "STYLE", "MASK"):
                layer = None
            after_point = False
            index += 1
            continue
        if layer is None:
            index += 1
            continue
        if token == "MASK":
            index += 2
            continue
        if token == "RECT":
            after_point = False
            index += 7
            continue
        if token in ("(", "VIRTUAL"):
            virtual = token == "VIRTUAL"
            start = index + 1 if virtual else index
            end = tokens.index(")", start)
            x = previous[0] if tokens[start + 1] == "*" else int(tokens[start + 1])
            y = previous[1] if tokens[start + 2] == "*" else int(tokens[start + 2])
            if previous is not None and not virtual:
                lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            after_point = True
            index = end + 1
            continue
        if after_point and token not in keywords and not re.fullmatch(r"-?\d+", token):
            count = 1
            if index + 4 < len(tokens) and tokens[index + 1] == "DO":
                count = int(tokens[index + 2]) * int(tokens[index + 4])
            vias[token] += count
        after_point = False
        index += 1


# Read the pin and label layers that the kit's LVS deck extracts
def read_deck_layers(path):
    if not os.path.isfile(path):
        fail(f"LVS layer definitions {path} not found")
    drawn_layers = {}
    pin_layers = {}
    text_layers = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(\w+)_drw\s*=\s*get_polygons\((\d+),\s*(\d+)\)", line)
            if found:
                drawn_layers[found.group(1)] = (int(found.group(2)), int(found.group(3)))
            found = re.match(r"\s*(\w+)_pin\s*=\s*get_polygons\((\d+),\s*(\d+)\)", line)
            if found:
                pin_layers[found.group(1)] = (int(found.group(2)), int(found.group(3)))
            found = re.match(r"\s*(\w+)_text\s*=\s*labels\((\d+),\s*(\d+)\)", line)
            if found:
                text_layers[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    if not drawn_layers or not pin_layers or not text_layers:
        fail(f"no drawing, pin or label layers found in {path}")
    return drawn_layers, pin_layers, text_layers


# Count a cell's shapes by layer through its hierarchy
def cell_signature(layout, cell, known):
    if cell.cell_index() in known:
        return known[cell.cell_index()]
    counts = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        size = cell.shapes(index).size()
        if size:
            counts[(info.layer, info.datatype)] += size
    for instance in cell.each_inst():
        child = cell_signature(layout, layout.cell(instance.cell_index), known)
        for key, size in child.items():
            counts[key] += size * instance.size()
    known[cell.cell_index()] = counts
    return counts


# Flatten a cell into merged shapes and labels by layer
def flat_content(layout, cell):
    shapes = {}
    labels = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        region = db.Region(cell.begin_shapes_rec(index))
        region.merge()
        if not region.is_empty():
            shapes[key] = region
        for text in db.Texts(cell.begin_shapes_rec(index)).each():
            labels.add((key, text.string, text.x, text.y))
    return shapes, labels


def same_layout(layout, cell, other_layout, other_cell):
    shapes, labels = flat_content(layout, cell)
    other_shapes, other_labels = flat_content(other_layout, other_cell)
    if shapes.keys() != other_shapes.keys() or labels != other_labels:
        return False
    return all((shapes[key] ^ other_shapes[key]).is_empty() for key in shapes)


parser = argparse.ArgumentParser(description="Stream a placed or routed DEF to GDS")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lvs-layers", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

for path in args.lef + args.gds + [args.map]:
    if not os.path.isfile(path):
        fail(f"{path} not found")
if os.path.exists(args.out):
    os.remove(args.out)

# Read the design's own figures from the DEF
report(f"reading {args.def_file}")
design, def_units, die, masters, pins, via_uses, wire_lengths = read_def(args.def_file)
report(f"{design}: {sum(masters.values())} components of {len(masters)} masters, "
       f"{len(pins)} pins, {sum(via_uses.values())} vias, {sum(wire_lengths.values()) / def_units:.0f} um of wire")
if design != args.top:
    fail(f"DEF design is {design}, expected {args.top}")

# Merge the kit's cell libraries. The SRAMs share subcell names whose hierarchy differs
# between files, so a shared name is kept once only where its flattened layout is equal.
library = db.Layout()
library.read(args.gds[0])
skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds[1:]:
    incoming = db.Layout()
    incoming.read(path)
    for cell in incoming.each_cell():
        if library.has_cell(cell.name):
            if not same_layout(library, library.cell(cell.name), incoming, cell):
                fail(f"cell {cell.name} of {path} differs from the one already read")
    library.read(path, skip)
report(f"{library.cells()} cells in {len(args.gds)} GDS libraries")

# Stop on a master without a layout of its own
missing = sorted(name for name in masters if not library.has_cell(name))
if missing:
    fail(f"no GDS layout for {len(missing)} masters: {' '.join(missing)}")

# Read the DEF with the kit's layouts in place of the LEF abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.map_file = os.path.abspath(args.map)
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.dbu = 0.001
config.macro_layouts = [library]
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != args.top:
    fail(f"top cells after reading DEF: {[cell.name for cell in tops]}")

# Write the stream under a scratch name, so that make never sees a stream that failed its checks
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
scratch = args.out + ".part"
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(scratch, save)
report(f"wrote {scratch}")

# Read the stream back for the checks
result = db.Layout()
result.read(scratch)
tops = result.top_cells()
if len(tops) != 1 or tops[0].name != args.top:
    fail(f"top cells in {scratch}: {[cell.name for cell in tops]}")
top = tops[0]
duplicates = sorted(cell.name for cell in result.each_cell() if "$" in cell.name)
if duplicates:
    fail(f"cells were renamed on a name clash: {' '.join(duplicates[:10])}")

# Compare the instances by master
placed = collections.Counter()
vias_placed = collections.Counter()
for instance in top.each_inst():
    name = result.cell(instance.cell_index).name
    if name.startswith("VIA_") and name[4:] in via_uses:
        vias_placed[name[4:]] += instance.size()
    else:
        placed[name] += instance.size()
if placed != masters:
    difference = sorted(set(placed.items()) ^ set(masters.items()))
    fail(f"instances by master differ from the DEF: {difference[:10]}")
report(f"{sum(placed.values())} instances of {len(placed)} masters match the DEF")

# Compare each master with the kit's own layout
library_counts = {}
result_counts = {}
for name in sorted(masters):
    expected = cell_signature(library, library.cell(name), library_counts)
    found = cell_signature(result, result.cell(name), result_counts)
    if not expected or found != expected:
        fail(f"{name} differs from the kit's layout ({sum(found.values())} shapes "
             f"against {sum(expected.values())})")
report(f"{len(masters)} masters equal the kit's layouts")

# Compare the vias
if vias_placed != via_uses:
    difference = sorted(set(vias_placed.items()) ^ set(via_uses.items()))
    fail(f"vias differ from the DEF: {difference[:10]}")
report(f"{sum(vias_placed.values())} vias of {len(via_uses)} kinds match the DEF")

# Compare the outline with the die
scale = result.dbu * def_units
die_box = db.Box(*(round(value / scale) for value in die))
if top.bbox() != die_box:
    fail(f"layout extent {top.bbox()} differs from the die {die_box}")
report(f"extent {top.dbbox()} equals the die")

# Compare the wire length by layer
drawn_layers, pin_layers, text_layers = read_deck_layers(args.lvs_layers)
for layer, length in sorted(wire_lengths.items()):
    key = layer.lower()
    if key not in drawn_layers:
        fail(f"DEF wires on {layer}, which the LVS deck does not read")
    drawn = 0
    for shape in top.shapes(result.layer(*drawn_layers[key])).each():
        if shape.is_path():
            points = list(shape.path.each_point())
            drawn += sum(abs(b.x - a.x) + abs(b.y - a.y) for a, b in zip(points, points[1:]))
    if round(drawn * scale) != length:
        fail(f"wires on {layer} are {drawn * result.dbu:.3f} um long, the DEF's {length / def_units:.3f} um")
    report(f"{layer}: {length / def_units:.1f} um of wire matches the DEF")

# Check a label over a pin shape for every pin. KLayout labels a pin once, on one of its layers.
labelled = 0
for name, layers in sorted(pins.items()):
    found = False
    for layer in layers:
        key = layer.lower()
        if key not in pin_layers or key not in text_layers:
            fail(f"pin {name} is on {layer}, which the LVS deck does not read")
        shapes = db.Region(top.shapes(result.layer(*pin_layers[key])))
        texts = [shape.text for shape in top.shapes(result.layer(*text_layers[key])).each()
                 if shape.is_text() and shape.text_string == name]
        spots = db.Region([db.Box(text.trans.disp.x - 1, text.trans.disp.y - 1,
                                  text.trans.disp.x + 1, text.trans.disp.y + 1) for text in texts])
        found = found or not shapes.interacting(spots).is_empty()
    if not found:
        where = ", ".join(f"{text_layers[layer.lower()]} over {pin_layers[layer.lower()]}" for layer in sorted(layers))
        fail(f"pin {name} has no label on {where or 'any layer'}")
    labelled += 1
report(f"{labelled} pins carry labels on the LVS deck's text layers over pin shapes")

os.replace(scratch, args.out)
report(f"done, {args.out}")
