"""Draw the clk_core tree by branch from the shapes that scripts/clock_tree_picture.tcl wrote (run in KLayout)."""

import colorsys
import re
import struct
import sys
import zlib

import pya

sys.path.insert(0, "scripts")
from layout_view import Canvas, save_image  # noqa: E402

# the variables come from klayout -rd
image_width = int(width)  # noqa: F821


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


boxes = {"die": [], "macro": [], "cell": [], "wire": [], "sink": [], "buffer": [], "gate": []}
with open(shapes_file) as shapes:  # noqa: F821
    for number, line in enumerate(shapes, start=1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6 or fields[0] not in boxes:
            fail(f"read: {shapes_file} line {number} is no shape")  # noqa: F821
        x0, y0, x1, y1 = (int(value) for value in fields[2:])
        boxes[fields[0]].append((fields[1], pya.Box(x0, y0, x1, y1)))
if len(boxes["die"]) != 1 or not boxes["gate"]:
    fail(f"read: {shapes_file} has no die or no clock gate")  # noqa: F821
die = boxes["die"][0][1]


# Short names for the legend: the unit, then the gate without its wrapper words.
def short_name(branch):
    match = re.match(r"u_array\.g_unit\[(\d+)\]\..*\.u_(\w+)_gate\.u_icg$", branch)
    if match:
        return "unit %s %s" % match.groups()
    unit, *rest = branch.split(".")
    gate = rest[-2] if len(rest) >= 2 else ""
    unit = unit.replace("u_", "", 1)
    gate = gate.replace("u_", "", 1).replace("_gate", "")
    return unit if gate in ("clock", unit) else "%s %s" % (unit, gate)


# Colours step round the hue circle by the golden angle, so that gates of one unit,
# which stand side by side, get far-apart hues.
branches = sorted(name for name, box in boxes["gate"])
colours = {"free": 0x9A9A9A}
for index, branch in enumerate(branches):
    hue = (index * 0.618034) % 1.0
    lightness = (0.55, 0.68, 0.45)[index % 3]
    red, green, blue = colorsys.hls_to_rgb(hue, lightness, 0.9)
    colours[branch] = (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)

background = 0x141414


# The wires are drawn half way to the background, so that the sinks stand out.
def dimmed(colour):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    shades = [(channel + ((background >> shift) & 0xFF)) // 2 for channel, shift in zip(channels, (16, 8, 0))]
    return (shades[0] << 16) | (shades[1] << 8) | shades[2]


char_width = 8
line_height = 15
legend_columns = 4
column_width = (image_width - 12) // legend_columns
entries = [(branch, short_name(branch)) for branch in branches] + [("free", "free-running")]
legend_rows = -(-(len(entries) + 2) // legend_columns)
margin = 6
title_height = line_height + 4
scale = die.width() / (image_width - 2 * margin)


def px(pixels):
    return int(round(pixels * scale))


legend_height = legend_rows * line_height + 6
image_height = title_height + round(die.height() / scale) + margin + legend_height
frame = pya.Box(die.left - px(margin), die.bottom - px(margin + legend_height),
                die.right + px(margin), die.top + px(title_height))

canvas = Canvas(pya, "picture")
layout, top, layers, add_layer = canvas.layout, canvas.top, canvas.layers, canvas.add_layer

# layers from the top down
text_layer = add_layer(background)
gate_layer = {branch: add_layer(colours[branch], frame_colour=0xFFFFFF, line_width=2) for branch in colours}
buffer_layer = {branch: add_layer(colours[branch], frame_colour=0xE0E0E0) for branch in colours}
sink_layer = {branch: add_layer(colours[branch]) for branch in colours}
ram_layer = {branch: add_layer(colours[branch], hollow=True, line_width=3) for branch in colours}
macro_layer = add_layer(0x5A5A5A, frame_colour=0xC8C8C8)
wire_layer = {branch: add_layer(dimmed(colours[branch])) for branch in colours}
cell_layer = add_layer(0x2A2A2A)
die_layer = add_layer(0x1C1C1C, frame_colour=0xB0B0B0)


def marker(box, pixels):
    centre = box.center()
    half = px(pixels) // 2
    return pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


top.shapes(die_layer).insert(die)
for name, box in boxes["cell"]:
    top.shapes(cell_layer).insert(box)
for name, box in boxes["macro"]:
    top.shapes(macro_layer).insert(box)
for branch, box in boxes["wire"]:
    top.shapes(wire_layer[branch]).insert(box)
# An SRAM stays grey inside a frame of its branch's colour.
macros = {box for name, box in boxes["macro"]}
for branch, box in boxes["sink"]:
    top.shapes((ram_layer if box in macros else sink_layer)[branch]).insert(box)
for branch, box in boxes["buffer"]:
    top.shapes(buffer_layer[branch]).insert(marker(box, 3))
for branch, box in boxes["gate"]:
    top.shapes(gate_layer[branch]).insert(marker(box, 6))


def add_text(string, x, y):
    text = pya.Text(string, pya.Trans(pya.Vector(x, y)))
    text.halign = pya.Text.HAlignLeft
    text.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(text)


microns = die.to_dtype(0.001)
add_text("im2c clk_core tree by clock gate branch, %.0f x %.0f um" % (microns.width(), microns.height()),
         frame.left + px(margin), die.top + px(title_height // 2 + 1))

# legend: one entry a branch, then the gate and buffer markers, down each column
for at, (branch, label) in enumerate(entries + [("gate", "clock gate"), ("buffer", "tree buffer")]):
    column, row = divmod(at, legend_rows)
    x = frame.left + px(margin + column * column_width)
    y = die.bottom - px(margin + (row + 1) * line_height)
    if branch == "gate":
        top.shapes(gate_layer["free"]).insert(pya.Box(x + px(2), y + px(2), x + px(8), y + px(8)))
    elif branch == "buffer":
        top.shapes(buffer_layer["free"]).insert(pya.Box(x + px(3), y + px(3), x + px(7), y + px(7)))
    else:
        top.shapes(sink_layer[branch]).insert(pya.Box(x, y, x + px(10), y + px(10)))
    add_text(label[:(column_width - 16) // char_width], x + px(14), y + px(5))

save_image(pya, layout, layers, out_file, image_width, image_height, frame, background)  # noqa: F821

# a text chunk after the header that names the make target
with open(out_file, "rb") as handle:  # noqa: F821
    image = handle.read()
note = b"Comment\0Made by make tree-picture from scripts/clock_tree_picture.tcl and scripts/clock_tree_picture.py"
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
header_end = 8 + 8 + struct.unpack(">I", image[8:12])[0] + 4
with open(out_file, "wb") as handle:  # noqa: F821
    handle.write(image[:header_end] + chunk + image[header_end:])
print("%s: %d x %d pixels, %d branches" % (out_file, image_width, image_height, len(branches)))  # noqa: F821
