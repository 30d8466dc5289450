"""Draw the floorplan picture from the shapes that flow/picture.tcl wrote (run in KLayout)."""

import math
import sys

import pya

sys.path.insert(0, "scripts")
from layout_view import Canvas, save_image  # noqa: E402

# the variables come from klayout -rd
image_width = int(width)  # noqa: F821

units = []
boxes = {"die": [], "core": [], "region": [], "macro": [], "pin": [], "cell": []}
with open(shapes_file) as shapes:  # noqa: F821
    for line in shapes:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "unit":
            key, colour, label = fields[1:]
            units.append((key, int(colour[1:], 16), label))
        else:
            kind, name = fields[:2]
            x0, y0, x1, y1 = (int(value) for value in fields[2:])
            boxes[kind].append((name, pya.Box(x0, y0, x1, y1)))

die = boxes["die"][0][1]
background = 0x141414

# Every length below is in pixels of the image and is turned into database units
# by the scale. The built-in font of the viewer is 8 pixels a character.
char_width = 8
line_height = 15
pin_stub = 5
pin_gap = pin_stub + 3


def text_width(string):
    return len(string) * char_width


# pin groups, one label each on the side where they sit
groups = {}
for name, box in boxes["pin"]:
    if box.left <= die.left:
        side = "west"
    elif box.right >= die.right:
        side = "east"
    elif box.bottom <= die.bottom:
        side = "south"
    else:
        side = "north"
    groups.setdefault((side, name), []).append(box)

margin = {"west": 4, "east": 4, "south": 4, "north": 4}
for side, name in groups:
    extent = text_width(name) if side in ("west", "east") else line_height
    margin[side] = max(margin[side], pin_gap + extent + 4)
scale = die.width() / (image_width - margin["west"] - margin["east"])


def px(pixels):
    return int(round(pixels * scale))


# legend entries: one for every label, with a swatch for each unit that has it
entries = []
for key, colour, label in units:
    if entries and entries[-1][1] == label:
        entries[-1][0].append(key)
    else:
        entries.append(([key], label))
entries.append((["macro"], "SRAM: tx/rx snapshot, mat, fac"))
entries.append((["fence"], "capture fence"))

legend_left = 6
legend_columns = 4
column_width = (image_width - 2 * legend_left) // legend_columns
placed = []
row, column = 0, 0
for keys, label in entries:
    span = math.ceil((len(keys) * 13 + 4 + text_width(label)) / column_width)
    if column + span > legend_columns:
        row, column = row + 1, 0
    placed.append((keys, label, row, column))
    column += span
legend_height = (row + 1) * line_height + 4

image_height = margin["north"] + round(die.height() / scale) + margin["south"] + legend_height
frame = pya.Box(
    die.left - px(margin["west"]),
    die.bottom - px(margin["south"] + legend_height),
    die.right + px(margin["east"]),
    die.top + px(margin["north"]),
)

# Layers, listed from the top. The viewer marks the origin of each text in the
# frame colour of its layer, so a text layer takes the colour of what lies under it.
canvas = Canvas(pya, "picture")
layout, top, layers, add_layer = canvas.layout, canvas.top, canvas.layers, canvas.add_layer

text_layer = add_layer(background)
macro_text_layer = add_layer(0x5A5A5A)
fence_layer = add_layer(0xFF60FF, hollow=True, line_width=2)
macro_layer = add_layer(0x5A5A5A, frame_colour=0xC8C8C8)
pin_layer = add_layer(0xE0E0E0)
die_layer = add_layer(0xB0B0B0, hollow=True)

# Small units go over large ones, so that none is lost where they share a pixel.
cell_count = {key: 0 for key, colour, label in units}
for name, box in boxes["cell"]:
    cell_count[name] += 1
legend_layer = {"macro": macro_layer, "fence": fence_layer}
for key, colour, label in sorted(units, key=lambda unit: cell_count[unit[0]]):
    legend_layer[key] = add_layer(colour)
core_layer = add_layer(0x262626)

for name, box in boxes["cell"]:
    top.shapes(legend_layer[name]).insert(box)
for name, box in boxes["core"]:
    top.shapes(core_layer).insert(box)
top.shapes(die_layer).insert(die)
for name, box in boxes["region"]:
    top.shapes(fence_layer).insert(box)


def add_text(layer, string, x, y, halign, valign):
    text = pya.Text(string, pya.Trans(pya.Vector(x, y)))
    text.halign = halign
    text.valign = valign
    top.shapes(layer).insert(text)


# SRAM macros, named by instance without the wrapper levels
for name, box in boxes["macro"]:
    top.shapes(macro_layer).insert(box)
    label = name.replace(".u_ram", "").replace("u_", "").replace("_snap", "")
    add_text(macro_text_layer, label, box.center().x, box.center().y, pya.Text.HAlignCenter, pya.Text.VAlignCenter)

# I/O pins: a short stub out of the die at every pin
stub = px(pin_stub)
gap = px(pin_gap)
for (side, name), pins in groups.items():
    span = pya.Box()
    for box in pins:
        span += box
        if side == "west":
            top.shapes(pin_layer).insert(pya.Box(die.left - stub, box.bottom, die.left, box.top))
        elif side == "east":
            top.shapes(pin_layer).insert(pya.Box(die.right, box.bottom, die.right + stub, box.top))
        elif side == "south":
            top.shapes(pin_layer).insert(pya.Box(box.left, die.bottom - stub, box.right, die.bottom))
        else:
            top.shapes(pin_layer).insert(pya.Box(box.left, die.top, box.right, die.top + stub))
    centre = span.center()
    if side == "west":
        add_text(text_layer, name, die.left - gap, centre.y, pya.Text.HAlignRight, pya.Text.VAlignCenter)
    elif side == "east":
        add_text(text_layer, name, die.right + gap, centre.y, pya.Text.HAlignLeft, pya.Text.VAlignCenter)
    elif side == "south":
        add_text(text_layer, name, centre.x, die.bottom - gap, pya.Text.HAlignCenter, pya.Text.VAlignTop)
    else:
        add_text(text_layer, name, centre.x, die.top + gap, pya.Text.HAlignCenter, pya.Text.VAlignBottom)

# title with the die size, and the legend
microns = die.to_dtype(0.001)
title = "im2c, %.2f x %.2f um" % (microns.width(), microns.height())
add_text(text_layer, title, frame.left + px(legend_left), die.top + px(pin_gap), pya.Text.HAlignLeft, pya.Text.VAlignBottom)
for keys, label, row, column in placed:
    x = frame.left + px(legend_left + column * column_width)
    y = die.bottom - px(margin["south"] + (row + 1) * line_height)
    for key in keys:
        top.shapes(legend_layer[key]).insert(pya.Box(x, y, x + px(10), y + px(10)))
        x += px(13)
    add_text(text_layer, label, x + px(3), y + px(5), pya.Text.HAlignLeft, pya.Text.VAlignCenter)

save_image(pya, layout, layers, out_file, image_width, image_height, frame, background)  # noqa: F821
print("%s: %d x %d pixels" % (out_file, image_width, image_height))  # noqa: F821
