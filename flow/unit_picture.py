import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]

# UNITS
# Instance prefix of each unit, in the order of the data flow.
UNITS = [
    ("ingress", "e69f00", ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_align", "u_parser", "u_regs"]),
    ("channel buffers", "56b4e9", ["u_buf0", "u_buf1", "u_buf2", "u_buf3"]),
    ("half-band engine", "009e73", ["u_hb"]),
    ("Farrow resampler", "cc79a7", ["u_farrow"]),
    ("output stage", "d55e00", ["u_out"]),
]
NEUTRAL = "c8c8c8"
unit_of_prefix = {prefix: index for index, (_, _, prefixes) in enumerate(UNITS) for prefix in prefixes}

# Spare cells of an ECO round, drawn on top in black
SPARE_PREFIX = "spare_"
SPARE_COLOUR = "000000"
physical_only = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# LEF SIZES
sizes = {}
for lef_file in lef_files:
    macro = None
    with open(lef_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# DEF
# Only the die, the placed components, the pins and the net connections are
# read. Routing is skipped.
cells = {}
pins = {}
nets = []
die = None
dbu_per_micron = 1000
section = None
pin_name = None
net = None
with open(def_file) as handle:
    for line in handle:
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                dbu_per_micron = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                die = db.Box(*values[:4])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("PINS "):
                section = "pins"
            elif text.startswith("NETS "):
                section = "nets"
            continue
        if text.startswith("END "):
            section = None
            continue

        if section == "components":
            match = re.match(r"- (\S+) (\S+) .*\b(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match and not physical_only.match(match.group(2)):
                name = match.group(1).replace("\\", "")
                cells[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))

        elif section == "pins":
            if text.startswith("- "):
                pin_name = text.split()[1].replace("\\", "")
            if "USE POWER" in text or "USE GROUND" in text:
                pin_name = None
            match = re.search(r"\b(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if match and pin_name:
                pins[pin_name] = (int(match.group(1)), int(match.group(2)))

        elif section == "nets":
            if text.startswith("- "):
                net = {"cells": [], "clock": False}
                nets.append(net)
                text = text.split(None, 2)[-1]
            elif net is None or not text.startswith("("):
                net = None
                continue
            head, _, rest = text.partition("+")
            for instance, _ in re.findall(r"\( (\S+) (\S+) \)", head):
                if instance != "PIN":
                    net["cells"].append(instance.replace("\\", ""))
            if rest:
                net["clock"] = "USE CLOCK" in text
                net = None

if die is None:
    sys.exit(f"unit_picture: no DIEAREA in {def_file}")
missing = sorted({master for master, *_ in cells.values() if master not in sizes})
if missing:
    sys.exit(f"unit_picture: no LEF size for {', '.join(missing[:5])}")

# UNIT OF EACH CELL
# A cell whose name begins with a unit's instance (its registers, clock gates,
# macros and the few gates that keep a hierarchical name) belongs to that
# unit. Every other cell takes the unit most common among its nearest named
# neighbours, found breadth-first through the signal nets, so a gate or
# buffer goes with the registers it connects to in the fewest steps. Clock
# nets are not followed, which leaves the clock trees neutral.
unit = {}
spares = {name for name in cells if name.startswith(SPARE_PREFIX)}
for name in cells:
    prefix = name.split(".")[0]
    if prefix in unit_of_prefix:
        unit[name] = unit_of_prefix[prefix]
named = len(unit)

neighbours = collections.defaultdict(set)
for net in nets:
    if net["clock"]:
        continue
    members = [name for name in net["cells"] if name in cells]
    for name in members:
        neighbours[name].update(members)

frontier = list(unit)
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for name in frontier:
        for other in neighbours[name]:
            if other not in unit:
                votes[other][unit[name]] += 1
    for name, counter in votes.items():
        unit[name] = min(counter, key=lambda index: (-counter[index], index))
    frontier = list(votes)

print(f"unit_picture: {len(cells)} cells, {named} by name, {len(unit) - named} by their neighbours, "
      f"{len(cells) - len(unit)} neutral")
for index, (label, _, _) in enumerate(UNITS):
    print(f"  {label:18s} {sum(1 for value in unit.values() if value == index)}")

# LAYOUT
layout = db.Layout()
layout.dbu = 1.0 / dbu_per_micron
top = layout.create_cell("duc")
micron = dbu_per_micron

def layer(number):
    return layout.layer(number, 0)

def cell_box(master, x, y, orientation):
    width, height = (round(size * micron) for size in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)

NEUTRAL_LAYER, MACRO_LAYER, DIE_LAYER, PIN_LAYER, TEXT_LAYER, SPARE_LAYER = 10, 11, 12, 13, 14, 15
for name, (master, x, y, orientation) in cells.items():
    box = cell_box(master, x, y, orientation)
    if master.startswith("fake"):
        top.shapes(layer(MACRO_LAYER)).insert(box)
    elif name in spares:
        top.shapes(layer(SPARE_LAYER)).insert(box)
    else:
        top.shapes(layer(unit.get(name, NEUTRAL_LAYER))).insert(box)
top.shapes(layer(DIE_LAYER)).insert(die)

# TEXT
generator = db.TextGenerator.default_generator()
label_height = 4.5

def label(text, x, y, rotate=False, centre=True):
    shapes = generator.text(text, layout.dbu, label_height)
    bounds = shapes.bbox()
    if centre:
        shift = db.Trans(-bounds.center().x, -bounds.center().y)
    else:
        shift = db.Trans(-bounds.left, -bounds.center().y)
    rotation = db.Trans.R90 if rotate else db.Trans.R0
    placed = shapes.transformed(shift).transformed(db.Trans(rotation, 0, 0)).transformed(db.Trans(x, y))
    top.shapes(layer(TEXT_LAYER)).insert(placed)

# PINS
# Each pin is a tick outside its edge. The groups are named by where their
# pins stand, so the labels follow any move of the pins.
tick = round(2.0 * micron)
groups = collections.defaultdict(list)
for name, (x, y) in pins.items():
    side = min(("west", x - die.left), ("east", die.right - x), ("south", y - die.bottom), ("north", die.top - y),
               key=lambda entry: entry[1])[0]
    box = {
        "west": db.Box(die.left - tick, y - 150, die.left, y + 150),
        "east": db.Box(die.right, y - 150, die.right + tick, y + 150),
        "south": db.Box(x - 150, die.bottom - tick, x + 150, die.bottom),
        "north": db.Box(x - 150, die.top, x + 150, die.top + tick),
    }[side]
    top.shapes(layer(PIN_LAYER)).insert(box)
    lane = re.match(r"lane(\d)_", name)
    if lane:
        groups[(side, f"lane {lane.group(1)}")].append((x, y))
    elif name.startswith("rb_"):
        groups[(side, "read-back")].append((x, y))
    elif name.startswith("dac_") or name.startswith("core_"):
        groups[(side, "converter bus")].append((x, y))
    elif name.startswith("scan_in") or name.startswith("scan_out"):
        # The lane chains and the core chains stand in two clusters.
        chain = int(re.search(r"\[(\d+)\]", name).group(1))
        groups[(side, "scan, lane chains" if chain < 4 else "scan, core chains")].append((x, y))
    elif name == "scan_en":
        groups[(side, "scan, core chains")].append((x, y))

offset = round(6.0 * micron)
for (side, text), points in groups.items():
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    middle_x = (min(xs) + max(xs)) // 2
    middle_y = (min(ys) + max(ys)) // 2
    if side == "west":
        label(text, die.left - offset, middle_y, rotate=True)
    elif side == "east":
        label(text, die.right + offset, middle_y, rotate=True)
    elif side == "south":
        label(text, middle_x, die.bottom - offset)
    else:
        label(text, middle_x, die.top + offset)

# LEGEND
legend = [(text, index) for index, (text, _, _) in enumerate(UNITS)]
legend += [("clock tree, unassigned", NEUTRAL_LAYER), ("SRAM macro", MACRO_LAYER)]
if spares:
    legend.append(("spare cells", SPARE_LAYER))
swatch = round(4.0 * micron)
gap = round(2.0 * micron)
x = die.left
y = die.bottom - round(19.0 * micron)
for text, number in legend:
    entry = swatch + gap + generator.text(text, layout.dbu, label_height).bbox().width()
    if x + entry > die.right:
        x = die.left
        y -= round(8.0 * micron)
    top.shapes(layer(number)).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    label(text, x + swatch + gap, y, centre=False)
    x += entry + 4 * gap

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()

styles = {index: (int(colour, 16), 0, 0) for index, (_, colour, _) in enumerate(UNITS)}
styles[NEUTRAL_LAYER] = (int(NEUTRAL, 16), 0, 0)
styles[MACRO_LAYER] = (0x202020, 1, 2)
styles[DIE_LAYER] = (0x606060, 1, 1)
styles[PIN_LAYER] = (0x202020, 0, 0)
styles[TEXT_LAYER] = (0x202020, 0, 0)
styles[SPARE_LAYER] = (int(SPARE_COLOUR, 16), 0, 0)
view.clear_layers()
for number in [NEUTRAL_LAYER] + list(range(len(UNITS))) + [MACRO_LAYER, DIE_LAYER, PIN_LAYER, TEXT_LAYER, SPARE_LAYER]:
    colour, pattern, width = styles[number]
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)

bounds = top.dbbox()
frame = db.DBox(bounds.left - 2, bounds.bottom - 2, bounds.right + 2, bounds.top + 2)
width = 1000
height = round(width * frame.height() / frame.width())
view.save_image_with_options(png_file, width, height, 1, 1, 0, frame, False)
print(f"unit_picture: {png_file}, {width} x {height} pixels, {os.path.getsize(png_file) // 1024} kB")
