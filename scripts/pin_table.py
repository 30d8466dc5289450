#!/usr/bin/env python3
"""Pin table of the hand-off, by side, from the block's LEF abstract."""

import argparse
import re
import sys
import textwrap

EDGE_TOLERANCE = 0.001
SIDE_ORDER = ["west", "south", "east", "north"]


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_lef(path, macro_name):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    size = None
    pins = {}
    pin = None
    in_macro = False
    layer = None
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == macro_name
            continue
        if not in_macro:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "END" and pin is not None and words[1:2] == [pin["name"]]:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            x0, y0, x1, y1 = (float(v) for v in words[1:5])
            pin["shapes"].append((layer, x0, y0, x1, y1))
        elif words[0] == "END" and words[1:2] == [macro_name]:
            break
    if size is None:
        fail(f"no MACRO {macro_name} with a SIZE in {path}")
    if not pins:
        fail(f"no pins in MACRO {macro_name}")
    return size, list(pins.values())


def side_of(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    touches = []
    if abs(x0) < EDGE_TOLERANCE:
        touches.append(("west", (y0 + y1) / 2))
    if abs(x1 - width) < EDGE_TOLERANCE:
        touches.append(("east", (y0 + y1) / 2))
    if abs(y0) < EDGE_TOLERANCE:
        touches.append(("south", (x0 + x1) / 2))
    if abs(y1 - height) < EDGE_TOLERANCE:
        touches.append(("north", (x0 + x1) / 2))
    return touches


def bus_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_pins(pins, size):
    placed = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"{pin['name']} has {len(pin['shapes'])} shapes, one expected")
        shape = pin["shapes"][0]
        touches = side_of(shape, size)
        if len(touches) != 1:
            fail(f"{pin['name']} is not on exactly one edge of the outline")
        side, position = touches[0]
        _, x0, y0, x1, y1 = shape
        across, deep = (y1 - y0, x1 - x0) if side in ("west", "east") else (x1 - x0, y1 - y0)
        placed.append({"name": pin["name"], "direction": pin["direction"], "layer": shape[0], "side": side,
                       "position": position, "shape": (round(across, 4), round(deep, 4))})
    if not placed:
        fail("no signal pins")
    return placed


def rows_of(placed):
    rows = []
    for side in SIDE_ORDER:
        along = sorted((p for p in placed if p["side"] == side), key=lambda p: p["position"])
        for pin in along:
            base, bit = bus_bit(pin["name"])
            row = rows[-1] if rows else None
            if (row and row["side"] == side and bit is not None and row["base"] == base
                    and row["direction"] == pin["direction"] and row["layer"] == pin["layer"]
                    and row["step"] in (0, bit - row["last_bit"]) and abs(bit - row["last_bit"]) == 1):
                row["step"] = bit - row["last_bit"]
                row["last_bit"] = bit
                row["pins"].append(pin)
                continue
            rows.append({"side": side, "base": base, "direction": pin["direction"], "layer": pin["layer"],
                         "last_bit": bit, "step": 0, "pins": [pin]})
    return rows


def table(header, lines):
    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    text.append(rule)
    return text


def signal_table(rows):
    lines = []
    for row in rows:
        first, last = row["pins"][0], row["pins"][-1]
        if len(row["pins"]) == 1:
            names = f"``{first['name']}``"
            position = f"{first['position']:.3f}"
            steps = "--"
        else:
            names = f"``{first['name']}`` to ``{last['name']}``"
            position = f"{first['position']:.3f} to {last['position']:.3f}"
            positions = [pin["position"] for pin in row["pins"]]
            gaps = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
            steps = ", ".join(f"{gap:.3f}" for gap in gaps)
        lines.append([row["side"], names, row["direction"], row["layer"], position, steps])
    return table(["side", "pins", "direction", "layer", "position (um)", "steps (um)"], lines)


def supply_table(pins):
    lines = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted(round((shape[1] + shape[3]) / 2, 4) for shape in pin["shapes"])
        widths = sorted({round(shape[3] - shape[1], 4) for shape in pin["shapes"]})
        lows = {round(shape[2], 4) for shape in pin["shapes"]}
        highs = {round(shape[4], 4) for shape in pin["shapes"]}
        tall = all(shape[4] - shape[2] > shape[3] - shape[1] for shape in pin["shapes"])
        if not tall or len(layers) != 1 or len(widths) != 1 or len(lows) != 1 or len(highs) != 1:
            fail(f"{pin['name']} is not one set of equal straps running north to south")
        pitches = {round(b - a, 4) for a, b in zip(centres, centres[1:])}
        if len(pitches) > 1:
            fail(f"{pin['name']} straps are not evenly spaced")
        pitch = f"{pitches.pop():.3f}" if pitches else "--"
        lines.append([pin["name"], pin["use"].lower(), layers[0], str(len(centres)), f"{widths[0]:.3f}",
                      f"{centres[0]:.3f}", f"{centres[-1]:.3f}", pitch, f"{lows.pop():.3f} to {highs.pop():.3f}"])
    if not lines:
        fail("no supply pins")
    return table(["net", "use", "layer", "straps", "width (um)", "first x (um)", "last x (um)", "pitch (um)",
                  "y (um)"], lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", default="im2c")
    args = parser.parse_args()

    size, pins = read_lef(args.lef, args.macro)
    placed = signal_pins(pins, size)
    rows = rows_of(placed)
    counts = ", ".join(f"{side} {sum(1 for p in placed if p['side'] == side)}" for side in SIDE_ORDER)
    shapes = sorted({p["shape"] for p in placed})
    shape_text = " or ".join(f"{across:.3f} um wide and {deep:.3f} um deep" for across, deep in shapes)
    lead = (f"The {len(placed)} signal pins ({counts}) lie on the outline of {size[0]:.3f} x {size[1]:.3f} um,"
            f" each {shape_text}. Positions are pin centres in um from the origin, along y on the west and east"
            " edges and along x on the south and north edges. A row of bus bits is listed from its first pin to its"
            " last in that direction, and its steps are the distances between neighbouring pins.")

    text = [f".. Made by make pin-table from scripts/pin_table.py on the LEF abstract ({args.macro}).", ""]
    text += textwrap.wrap(lead, 118) + [""]
    text += signal_table(rows)
    text += ["", "The supply pins are straps that run north to south:", ""]
    text += supply_table(pins)
    print("\n".join(text))


if __name__ == "__main__":
    main()
