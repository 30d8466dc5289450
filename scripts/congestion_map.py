#!/usr/bin/env python3
"""Congestion of the global routes against the router's adjusted capacity, by region and by layer."""

import argparse
import math
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_view import Canvas, save_image  # noqa: E402
from rst_table import rst_table  # noqa: E402

HEADER = ".. Made by make congestion-map from scripts/congestion_map.py."
BUSY = 0.8
FULL = 1.0
INT = r"(-?\d+)"
WORD = r"([^\t]+)"
BOX = rf"{INT}\t{INT}\t{INT}\t{INT}"
LINES = {
    "database": re.compile(rf"^database\t{WORD}\t{WORD}\t(\d+)$"),
    "die": re.compile(rf"^die\t{BOX}$"),
    "core": re.compile(rf"^core\t{BOX}$"),
    "macro": re.compile(rf"^macro\t{WORD}\t{BOX}$"),
    "region": re.compile(rf"^region\t{WORD}\t{BOX}$"),
    "layers": re.compile(r"^layers((?:\t\w+\t(?:horizontal|vertical))+)$"),
    "adjustment": re.compile(r"^adjustment\t(\d+(?:\.\d+)?)$"),
    "grid": re.compile(r"^grid\t(\d+)\t(\d+)$"),
    "gcell": re.compile(rf"^gcell\t(\d+)\t(\d+)\t{BOX}((?:\t\d+\t\d+\t\d+)+)$"),
    "end": re.compile(r"^end\t(\d+)$"),
}
ONCE = ("database", "die", "core", "layers", "adjustment", "grid")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def ratio(wires, capacity):
    if capacity > 0:
        return wires / capacity
    return 0.0 if wires == 0 else math.inf


def percent(value):
    return "over capacity" if value == math.inf else f"{100 * value:.1f}%"


def share(count, total):
    if 0 < count < total / 2000:
        return "under 0.1%"
    return f"{100 * count / total:.1f}%"


class Gcell:
    """One gcell with the adjusted capacity and the wires of each layer and of each direction."""

    def __init__(self, column, row, box, capacity, wires, short, horizontal, vertical):
        self.column, self.row = column, row
        self.box = box
        self.centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        self.capacity = capacity
        self.wires = wires
        self.short = short
        self.ratios = [ratio(wire, room) for wire, room in zip(wires, capacity)]
        self.sums = [(sum(wires[index] for index in layers), sum(capacity[index] for index in layers))
                     for layers in (horizontal, vertical)]
        across, up = (ratio(*sums) for sums in self.sums)
        self.worst = max(across, up)
        self.direction = "H" if across >= up else "V"


class Map:
    """The gcell map of one database, as congestion_map.tcl wrote it."""

    def __init__(self, path):
        self.path = path
        self.values = {}
        self.macros = []
        self.fences = []
        self.gcells = []
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            fail(f"read: {path}: {error.strerror}")
        lines = text.split("\n")
        # A map that stops in the middle of a line lost its end as well.
        if lines[-1] != "":
            fail(f"read: {path} is cut short in line {len(lines)}")
        lines.pop()
        count = None
        seen = set()
        for number, line in enumerate(lines, 1):
            if line.startswith("#"):
                continue
            kind = line.split("\t", 1)[0]
            match = LINES[kind].match(line) if kind in LINES else None
            if match is None:
                fail(f"read: {path} line {number} is not a map line: {line[:80]!r}")
            if count is not None:
                fail(f"read: {path} line {number} follows the end line")
            if kind in ONCE:
                if kind in self.values:
                    fail(f"read: {path} line {number} is a second {kind} line")
                self.values[kind] = match.groups()
            elif kind == "macro":
                self.macros.append((match.group(1), self.box(match.groups()[1:])))
            elif kind == "region":
                self.fences.append((match.group(1), self.box(match.groups()[1:])))
            elif kind == "end":
                count = int(match.group(1))
            else:
                missing = [name for name in ONCE if name not in self.values]
                if missing:
                    fail(f"read: {path} line {number} comes before the {missing[0]} line")
                self.add_gcell(number, match.groups(), seen)
        if count is None:
            fail(f"read: {path} is cut short in line {len(lines) + 1}")
        columns, rows = self.grid
        if count != len(self.gcells) or count != columns * rows:
            fail(f"read: {path} holds {len(self.gcells)} gcells, its end line says {count} "
                 f"and its grid {columns} x {rows}")

    def box(self, fields):
        unit = int(self.values["database"][2]) if "database" in self.values else 1000
        return tuple(int(value) / unit for value in fields)

    def directions(self):
        if not hasattr(self, "by_direction"):
            self.by_direction = [[index for index, (_, direction) in enumerate(self.layers) if direction == wanted]
                                 for wanted in ("horizontal", "vertical")]
            if not all(self.by_direction):
                fail(f"read: {self.path} lists no layer of one direction")
        return self.by_direction

    @property
    def grid(self):
        return tuple(int(value) for value in self.values["grid"])

    @property
    def layers(self):
        if not hasattr(self, "layer_list"):
            fields = self.values["layers"][0].split("\t")[1:]
            self.layer_list = list(zip(fields[0::2], fields[1::2]))
        return self.layer_list

    def area(self, kind):
        return self.box(self.values[kind])

    def add_gcell(self, number, groups, seen):
        column, row = int(groups[0]), int(groups[1])
        columns, rows = self.grid
        if column >= columns or row >= rows or (column, row) in seen:
            fail(f"read: {self.path} line {number} gives gcell {column}, {row} again or outside the grid")
        seen.add((column, row))
        values = [int(value) for value in groups[6].split("\t")[1:]]
        if len(values) != 3 * len(self.layers):
            fail(f"read: {self.path} line {number} has {len(values) // 3} layers, not {len(self.layers)}")
        capacity, wires, short = [], [], []
        for tracks, usage, blocked in zip(values[0::3], values[1::3], values[2::3]):
            if blocked > tracks:
                fail(f"read: {self.path} line {number} blocks {blocked} of {tracks} tracks")
            # Beside macro pins the routed database can count fewer tracks as used than
            # the route without nets blocks, so the blocked tracks go no higher than the usage.
            short.append(usage < blocked)
            blocked = min(blocked, usage)
            capacity.append(tracks - blocked)
            wires.append(usage - blocked)
        self.gcells.append(Gcell(column, row, self.box(groups[2:6]), capacity, wires, short, *self.directions()))


def read_regions(path, core):
    regions = {}
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        fail(f"read: {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
        except ValueError:
            fail(f"read: {path} line {number} is not a region line (name, x0, y0, x1, y1 in um): {line[:80]!r}")
        name = fields[0].strip()
        if not name or x0 >= x1 or y0 >= y1:
            fail(f"read: {path} line {number} is not a region line (name, x0, y0, x1, y1 in um): {line[:80]!r}")
        if x0 < core[0] or y0 < core[1] or x1 > core[2] or y1 > core[3]:
            fail(f"region {name}: {x0:.3f} to {x1:.3f} by {y0:.3f} to {y1:.3f} um lies outside the core "
                 f"({core[0]:.3f} to {core[2]:.3f} by {core[1]:.3f} to {core[3]:.3f} um)")
        regions.setdefault(name, []).append((x0, y0, x1, y1))
    if not regions:
        fail(f"read: {path} names no region")
    return regions


def inside(point, boxes):
    x, y = point
    return any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in boxes)


def location(gcell):
    x, y = gcell.centre
    return f"{x:.2f}, {y:.2f}"


def region_row(name, gcells):
    if not gcells:
        fail(f"region {name} holds the centre of no gcell")
    busy = sum(gcell.worst > BUSY for gcell in gcells)
    full = sum(gcell.worst > FULL for gcell in gcells)
    worst = max(gcells, key=lambda gcell: (gcell.worst, -gcell.row, -gcell.column))
    usage = [ratio(sum(gcell.sums[side][0] for gcell in gcells), sum(gcell.sums[side][1] for gcell in gcells))
             for side in (0, 1)]
    return (name, len(gcells), percent(usage[0]), percent(usage[1]), share(busy, len(gcells)),
            share(full, len(gcells)), percent(worst.worst), worst.direction, location(worst))


def layer_row(index, name, direction, gcells):
    capacity = sum(gcell.capacity[index] for gcell in gcells)
    wires = sum(gcell.wires[index] for gcell in gcells)
    blocked = sum(gcell.capacity[index] == 0 for gcell in gcells)
    busy = sum(gcell.ratios[index] > BUSY for gcell in gcells)
    full = sum(gcell.ratios[index] > FULL for gcell in gcells)
    worst = max(gcells, key=lambda gcell: (gcell.ratios[index], -gcell.row, -gcell.column))
    return (name, direction, f"{capacity:,}", f"{wires:,}", percent(ratio(wires, capacity)),
            share(blocked, len(gcells)), share(busy, len(gcells)), share(full, len(gcells)),
            percent(worst.ratios[index]), location(worst))


def paragraph(text):
    return textwrap.wrap(text, 110, break_on_hyphens=False) + [""]


def write_table(path, picture, congestion, regions, region_rows, layer_rows):
    database, design, _ = congestion.values["database"]
    columns, rows = congestion.grid
    first = congestion.gcells[0].box
    adjustment = float(congestion.values["adjustment"][0])
    horizontal = [name for name, direction in congestion.layers if direction == "horizontal"]
    vertical = [name for name, direction in congestion.layers if direction == "vertical"]
    short = {name: sum(gcell.short[index] for gcell in congestion.gcells)
             for index, (name, _) in enumerate(congestion.layers)}
    text = [HEADER, "", "Congestion of the global routes", "=" * 31, ""]
    text += paragraph(
        f"The global routes of {design} ({database}) are set against the router's adjusted capacity in each of "
        f"{columns} x {rows} gcells of {first[2] - first[0]:.2f} um. The database keeps the track count of a "
        f"gcell as its capacity, and its usage counts the tracks that obstructions (macros, power grid) and the "
        f"{100 * adjustment:.0f}% layer adjustment block as well as the wires. We route the same layout again "
        f"without its signal nets to find the blocked tracks. The adjusted capacity is the track count less "
        f"those, and the usage is the wires alone, so a gcell over 100% is one where the router overflows.")
    text += paragraph(
        f"The horizontal usage is the sum of the wires over the sum of the adjusted capacity on "
        f"{', '.join(horizontal)}, and the vertical usage the same on {', '.join(vertical)}. A gcell belongs to "
        f"a region when its centre lies in one of the region's boxes. It counts as over 80% or over 100% when "
        f"either direction is, and its worse direction makes the worst gcell of a region.")
    text += rst_table(["region", "gcells", "horizontal", "vertical", "over 80%", "over 100%", "worst",
                       "direction", "at x, y (um)"], region_rows).split("\n") + [""]
    text += paragraph("The same by layer for the whole core. Blocked gcells are those in which the layer keeps "
                      "no track after obstructions and the adjustment, such as M2 to M4 over the macros.")
    text += rst_table(["layer", "direction", "capacity (tracks)", "wires (tracks)", "usage", "blocked",
                       "over 80%", "over 100%", "worst", "at x, y (um)"], layer_rows).split("\n") + [""]
    short = {name: count for name, count in short.items() if count}
    if short:
        counts = ", ".join(f"{count} on {name}" for name, count in short.items())
        text += paragraph(
            f"In some gcells ({counts}) the routed database counts fewer tracks as used than "
            f"the route without signal nets blocks. There we take the whole usage as blocked, so these gcells "
            f"show no wires on that layer and a track or two more capacity than the route without nets leaves.")
    text += paragraph("The regions, in um:")
    boxes = [(name, f"{x0:.3f} to {x1:.3f}", f"{y0:.3f} to {y1:.3f}")
             for name, parts in regions.items() for x0, y0, x1, y1 in parts]
    text += rst_table(["region", "x", "y"], boxes).split("\n") + [""]
    text += [f".. figure:: {os.path.relpath(picture, os.path.dirname(os.path.abspath(path)) or '.')}", ""]
    text += ["   " + line for line in paragraph(
        "The worse of horizontal and vertical usage in each gcell, with the macros in grey and the regions "
        "outlined and numbered as in the key.")]
    while not text[-1].strip():
        text.pop()
    with open(path, "w") as stream:
        stream.write("\n".join(text) + "\n")


def scale(value):
    """Blue at 0 through green and yellow to red at 100% and over."""
    stops = [(0.0, (0x20, 0x40, 0xE0)), (1 / 3, (0x20, 0xB0, 0x40)), (2 / 3, (0xF0, 0xE0, 0x20)),
             (1.0, (0xE0, 0x20, 0x20))]
    value = min(max(value, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            red, green, blue = (round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
            return (red << 16) | (green << 8) | blue
    return 0xE02020


def draw_picture(path, width, congestion, regions):
    import klayout.db as db
    import klayout.lay as lay

    bins = 50
    no_capacity = 0x3A3A3A
    background = 0x141414
    char_width = 8
    line_height = 15
    die = congestion.area("die")
    core = congestion.area("core")
    names = list(regions)

    # Every length below is in pixels and is turned into database units by the scale.
    margin = 6
    scale_factor = (die[2] - die[0]) / (width - 2 * margin)

    def px(pixels):
        return int(round(pixels * scale_factor * 1000))

    def um(value):
        return int(round(value * 1000))

    empty = [gcell for gcell in congestion.gcells if sum(gcell.capacity) == 0 and sum(gcell.wires) == 0]
    key = [f"{number} {name}" for number, name in enumerate(names, 1)] + ["macro"] + (["no capacity"] if empty else [])
    key_columns = 3
    column_width = (width - 2 * margin) // key_columns
    key_rows = math.ceil(len(key) / key_columns)
    bar_height = 12
    legend_height = line_height + bar_height + line_height + key_rows * line_height + 6
    title_height = line_height + 4
    die_height = round((die[3] - die[1]) / scale_factor)
    height = title_height + die_height + legend_height + 2 * margin
    frame = db.Box(um(die[0]) - px(margin), um(die[1]) - px(margin + legend_height),
                   um(die[2]) + px(margin), um(die[3]) + px(margin + title_height))

    # Layers, listed from the top. The viewer marks the origin of each text in the
    # frame colour of its layer, so a text layer takes the colour of what lies under it.
    canvas = Canvas(db, "congestion")
    layout, top, layers, add_layer = canvas.layout, canvas.top, canvas.layers, canvas.add_layer

    text_layer = add_layer(background)
    tag_layer = add_layer(background)
    macro_text_layer = add_layer(0x6A6A6A)
    region_layer = add_layer(0xFFFFFF, hollow=True, line_width=2)
    macro_layer = add_layer(0x6A6A6A, frame_colour=0xC8C8C8)
    die_layer = add_layer(0xB0B0B0, hollow=True)
    core_layer = add_layer(0x808080, hollow=True)
    empty_layer = add_layer(no_capacity)
    bin_layers = [add_layer(scale((step + 0.5) / bins)) for step in range(bins)] + [add_layer(scale(1.0))]

    def add_text(layer, string, x, y, halign, valign):
        text = db.Text(string, db.Trans(db.Vector(x, y)))
        text.halign = halign
        text.valign = valign
        top.shapes(layer).insert(text)

    # gcells, one box for each run of equal colour along a row
    runs = {}
    empty = set(id(gcell) for gcell in empty)
    for gcell in congestion.gcells:
        if id(gcell) in empty:
            layer = empty_layer
        else:
            layer = bin_layers[int(min(gcell.worst, 1.0) * bins)]
        runs.setdefault(gcell.row, []).append((gcell.column, layer, gcell.box))
    for row in runs.values():
        row.sort()
        start = None
        for position, (column, layer, box) in enumerate(row):
            if start is None:
                start, current = box, layer
            following = row[position + 1] if position + 1 < len(row) else None
            if following is None or following[1] != current:
                top.shapes(current).insert(db.Box(um(start[0]), um(start[1]), um(box[2]), um(box[3])))
                start = None

    top.shapes(die_layer).insert(db.Box(*(um(value) for value in die)))
    top.shapes(core_layer).insert(db.Box(*(um(value) for value in core)))
    for name, box in congestion.macros:
        shape = db.Box(*(um(value) for value in box))
        top.shapes(macro_layer).insert(shape)
        label = name.replace(".u_ram", "").replace("u_", "").replace("_snap", "")
        add_text(macro_text_layer, label, shape.center().x, shape.center().y, db.Text.HAlignCenter,
                 db.Text.VAlignCenter)

    # Region numbers stand on a dark tag, so that they read on any colour of the scale.
    for number, name in enumerate(names, 1):
        for box in regions[name]:
            shape = db.Box(*(um(value) for value in box))
            top.shapes(region_layer).insert(shape)
            centre = shape.center()
            half = px(len(str(number)) * char_width / 2 + 2)
            top.shapes(tag_layer).insert(db.Box(centre.x - half, centre.y - px(6), centre.x + half, centre.y + px(6)))
            add_text(text_layer, str(number), centre.x, centre.y, db.Text.HAlignCenter, db.Text.VAlignCenter)

    # title, colour scale and key
    database, design, _ = congestion.values["database"]
    title = f"{design} {database}: worse of H and V usage over adjusted capacity"
    add_text(text_layer, title, frame.left + px(margin), um(die[3]) + px(4), db.Text.HAlignLeft,
             db.Text.VAlignBottom)
    bar_top = um(die[1]) - px(line_height)
    # The scale starts half a label in, so that the 0% under its end stays in the picture.
    bar_left = frame.left + px(margin + 2 * char_width)
    bar_width = width - 2 * margin - 11 * char_width
    step_width = bar_width / (bins + 1)
    for step, layer in enumerate(bin_layers):
        left = bar_left + px(step * step_width)
        top.shapes(layer).insert(db.Box(left, bar_top - px(bar_height), bar_left + px((step + 1) * step_width),
                                        bar_top))
    for tick in range(0, 101, 20):
        x = bar_left + px(tick / 100 * bins * step_width)
        top.shapes(die_layer).insert(db.Box(x, bar_top - px(bar_height + 3), x + px(1), bar_top - px(bar_height)))
        add_text(text_layer, f"{tick}%", x, bar_top - px(bar_height + 4), db.Text.HAlignCenter, db.Text.VAlignTop)
    add_text(text_layer, "and over", bar_left + px((bins + 1) * step_width + 4), bar_top - px(bar_height / 2),
             db.Text.HAlignLeft, db.Text.VAlignCenter)
    key_top = bar_top - px(bar_height + 4 + line_height)
    for position, label in enumerate(key):
        row, column = divmod(position, key_columns)
        x = frame.left + px(margin + column * column_width)
        y = key_top - px((row + 1) * line_height)
        if label == "macro":
            top.shapes(macro_layer).insert(db.Box(x, y, x + px(10), y + px(10)))
            x += px(13)
        elif label == "no capacity":
            top.shapes(empty_layer).insert(db.Box(x, y, x + px(10), y + px(10)))
            x += px(13)
        add_text(text_layer, label, x + px(1), y + px(5), db.Text.HAlignLeft, db.Text.VAlignCenter)

    save_image(lay, layout, layers, path, width, height, frame, background)
    return height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("map", help="gcell map written by congestion_map.tcl")
    parser.add_argument("--regions", required=True, help="regions file: name, x0, y0, x1, y1 in um, tab separated")
    parser.add_argument("--table", required=True, help="reStructuredText file to write")
    parser.add_argument("--picture", required=True, help="PNG file to write")
    parser.add_argument("--width", type=int, default=640, help="picture width, pixels")
    arguments = parser.parse_args()

    congestion = Map(arguments.map)
    core = congestion.area("core")
    regions = read_regions(arguments.regions, core)
    core_gcells = [gcell for gcell in congestion.gcells if inside(gcell.centre, [core])]
    region_rows = [region_row(name, [gcell for gcell in core_gcells if inside(gcell.centre, boxes)])
                   for name, boxes in regions.items()]
    region_rows.append(region_row("whole core", core_gcells))
    layer_rows = [layer_row(index, name, direction, core_gcells)
                  for index, (name, direction) in enumerate(congestion.layers)]

    height = draw_picture(arguments.picture, arguments.width, congestion, regions)
    write_table(arguments.table, arguments.picture, congestion, regions, region_rows, layer_rows)
    for row in region_rows:
        print(f"{row[0]}: {row[1]} gcells, H {row[2]}, V {row[3]}, over 80% {row[4]}, over 100% {row[5]}, "
              f"worst {row[6]} {row[7]} at {row[8]} um")
    print(f"{arguments.picture}: {arguments.width} x {height} pixels")


if __name__ == "__main__":
    main()
