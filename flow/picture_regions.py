import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("image")
parser.add_argument("--caption", default="")
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

# table written by flow/picture_regions.tcl, in database units
cells = collections.defaultdict(list)
macros, pins, gates = [], [], []
for line in open(args.table):
    kind, *fields = line.split()
    if kind == "units":
        dbu = 1.0 / int(fields[0])
    elif kind == "die":
        die = db.Box(*map(int, fields))
    elif kind == "gate":
        gates.append(fields[0])
    elif kind == "cell":
        cells[fields[0]].append(db.Box(*map(int, fields[1:])))
    elif kind == "macro":
        macros.append((fields[0], fields[1].replace("\\", ""), db.Box(*map(int, fields[2:]))))
    elif kind == "pin":
        pins.append((fields[0], fields[1], db.Box(*map(int, fields[2:]))))

palette = ["#1f77b4", "#2ca02c", "#9467bd", "#ff7f0e", "#e377c2", "#e6ab02"]
regions = [(gate, f"core_clk, {gate} gate", colour) for gate, colour in zip(sorted(gates), palette)]
regions += [
    ("ungated", "core_clk, ungated branch", "#d62728"),
    ("fab", "fab_clk, storage gates included", "#17becf"),
    ("csr", "csr_clk", "#8c564b"),
    ("logic", "logic, clock buffers, other cells", "#c4c4c4"),
]
colour_of = {region: colour for region, _, colour in regions}

unit_names = {
    "u_flow_lookup": "lookup bank",
    "u_tag_translate": "translation",
    "u_segmenter": "fragment",
    "u_staging": "staging lane",
}


def short_name(instance):
    word = next((unit_names[part] for part in instance.split(".") if part in unit_names), instance)
    index = re.search(r"\[(\d+)\]", instance)
    return f"{word} {index.group(1)}" if index else word


def um(value):
    return int(round(value / dbu))


def lighter(colour, share):
    channels = [int(colour[i:i + 2], 16) for i in (1, 3, 5)]
    return "#" + "".join(f"{round(c + (255 - c) * share):02x}" for c in channels)


layout = db.Layout()
layout.dbu = dbu
top = layout.create_cell("balloch_dsf_regions")
styles = []


def layer(fill, frame=None, solid=True, width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame or fill, solid, width))
    return top.shapes(index)


# Text is drawn as polygons, so that it scales with the layout and stays legible at any width.
font = db.TextGenerator.default_generator()
font_height = font.height() * font.dbu()


def text(shapes, string, x, y, height, vertical=False, anchor="center"):
    glyphs = font.text(string, dbu, height / font_height)
    if vertical:
        glyphs.transform(db.Trans(db.Trans.R90))
    box = glyphs.bbox()
    dx = um(x) - (box.left if anchor == "left" else box.center().x)
    glyphs.move(dx, um(y) - box.center().y)
    shapes.insert(glyphs)
    return glyphs.bbox()


def text_length(string, height):
    return len(string) * font.width() * font.dbu() * height / font_height


# die, macros and cells
# A macro takes the tint of its first clock's region; a second clock, the write side of a register file, adds bands.
die_shapes = layer("#ffffff", "#404040", solid=False, width=2)
die_shapes.insert(die)
macro_layers = {}


def macro_layer(region, kind):
    colour = colour_of.get(region, "#808080")
    if (region, kind) not in macro_layers:
        if kind == "fill":
            macro_layers[region, kind] = layer(lighter(colour, 0.8), colour, width=2)
        else:
            macro_layers[region, kind] = layer(lighter(colour, 0.3))
    return macro_layers[region, kind]


for clocks, instance, box in macros:
    first, *others = clocks.split(",")
    macro_layer(first, "fill").insert(box)
    for region in others:
        band = um(1.0)
        for y in range(box.bottom + 2 * band, box.top - band, 3 * band):
            macro_layer(region, "band").insert(db.Box(box.left + band, y, box.right - band, y + band))

cell_layers = {region: layer(colour) for region, _, colour in reversed(regions)}
for region, boxes in cells.items():
    shapes = cell_layers[region]
    for box in boxes:
        shapes.insert(box)

name_plates = layer("#ffffff")
macro_names = layer("#000000")
for clocks, instance, box in macros:
    name = short_name(instance)
    short_side, long_side = sorted((box.width() * dbu, box.height() * dbu))
    height = min(3.5, 0.6 * short_side, 0.9 * long_side * 3.5 / text_length(name, 3.5))
    plate = text(macro_names, name, box.center().x * dbu, box.center().y * dbu, height, box.height() > box.width())
    name_plates.insert(plate.enlarged(um(0.6), um(0.6)))

# pins as ticks outside the die, with the clock ports and the wide buses named
pin_shapes = layer("#303030")
clock_shapes = layer("#d62728")
label_shapes = layer("#303030")
tick = 2.0
label_height = 3.5
lane_pitch = label_height + 2.0
sides = {"left": (-1, die.left), "right": (1, die.right), "bottom": (-1, die.bottom), "top": (1, die.top)}
edges = collections.defaultdict(lambda: collections.defaultdict(list))
for name, kind, box in pins:
    centre = box.center()
    if box.left <= die.left:
        edge = "left"
    elif box.right >= die.right:
        edge = "right"
    elif box.bottom <= die.bottom:
        edge = "bottom"
    else:
        edge = "top"
    vertical = edge in ("left", "right")
    sign = sides[edge][0]
    x, y = centre.x * dbu, centre.y * dbu
    bus = re.sub(r"\[\d+\]$", "", name)
    edges[edge][bus, kind].append(y if vertical else x)
    half = 0.6 if kind == "clock" else 0.12
    length = 2 * tick if kind == "clock" else tick
    if vertical:
        mark = db.DBox(x, y - half, x + sign * length, y + half)
    else:
        mark = db.DBox(x - half, y, x + half, y + sign * length)
    (clock_shapes if kind == "clock" else pin_shapes).insert(mark)

# Labels whose spans would overlap go to lanes further out.
for edge, groups in edges.items():
    sign, outer = sides[edge]
    vertical = edge in ("left", "right")
    labels = []
    for (bus, kind), places in groups.items():
        if kind != "clock" and len(places) < 8:
            continue
        string = bus if len(places) == 1 else f"{bus} ({len(places)})"
        low, high = min(places), max(places)
        half = text_length(string, label_height) / 2
        labels.append((min(low, (low + high) / 2 - half), max(high, (low + high) / 2 + half), low, high, string, kind))
    lanes = []
    for start, end, low, high, string, kind in sorted(labels):
        lane = next((i for i, last in enumerate(lanes) if start > last + 2.0), len(lanes))
        if lane == len(lanes):
            lanes.append(end)
        lanes[lane] = end
        shapes = clock_shapes if kind == "clock" else label_shapes
        bar = outer * dbu + sign * (2 * tick + 1.0 + lane * lane_pitch)
        inner, outside = sorted((bar, bar + sign * 0.4))
        centre = bar + sign * (0.9 + label_height / 2)
        middle = (low + high) / 2
        if vertical:
            shapes.insert(db.DBox(inner, low - 0.2, outside, high + 0.2))
            text(shapes, string, centre, middle, label_height, vertical=True)
        else:
            shapes.insert(db.DBox(low - 0.2, inner, high + 0.2, outside))
            text(shapes, string, middle, centre, label_height)

# legend beside the die
legend = layer("#202020")
counts = {region: len(boxes) for region, boxes in cells.items()}
x = die.right * dbu + 30.0
y = die.top * dbu - 4.0
text(legend, "registers by clock region", x, y, 4.5, anchor="left")
y -= 8.0
for region, description, colour in regions:
    swatch = cell_layers[region]
    swatch.insert(db.DBox(x, y - 2.0, x + 4.0, y + 2.0))
    text(legend, f"{description}  {counts.get(region, 0):,}", x + 6.0, y, 3.5, anchor="left")
    y -= 6.5
y -= 2.0
for note in ("macros tinted by their clock's region,",
             "banded by a second clock's",
             "clock ports in red, other pins as ticks",
             "fill, decap, tap cells and wires left out"):
    text(legend, note, x, y, 3.0, anchor="left")
    y -= 5.0
if args.caption:
    text(legend, args.caption, x, y - 3.0, 3.0, anchor="left")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame, solid, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0 if solid else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
extent = top.dbbox().enlarged(4.0, 4.0)
view.zoom_box(extent)
height = round(args.width * extent.height() / extent.width())
view.save_image_with_options(args.image, args.width, height, 0, 0, 0, extent, False)
