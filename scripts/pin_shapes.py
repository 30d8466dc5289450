#!/usr/bin/env python3
"""Outline and pin shapes of a LEF abstract, against a reference of a release."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

HEADER = ["kind", "name", "direction", "use", "layer", "x0", "y0", "x1", "y1"]


class Unreadable(Exception):
    pass


def tokens_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace(";", " ; ").split()


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def next(self, what):
        if self.position >= len(self.tokens):
            raise Unreadable(f"the file ends inside {what}")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self, what):
        words = []
        while True:
            token = self.next(what)
            if token == ";":
                return words
            words.append(token)

    def until_end(self, what):
        while self.next(what) != "END":
            pass


def number(text, what):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{what}: '{text}' is not a number")


def read_port(reader, pin):
    layer = None
    while True:
        token = reader.next(f"a PORT of pin {pin['name']}")
        if token == "END":
            return
        words = reader.statement(f"a PORT of pin {pin['name']}")
        if token == "LAYER":
            layer = words[0]
        elif token == "RECT":
            if words[:1] == ["MASK"]:
                words = words[2:]
            if layer is None or len(words) != 4:
                raise Unreadable(f"pin {pin['name']}: RECT {' '.join(words)} without a layer or with"
                                 " other than four numbers")
            values = tuple(number(word, f"pin {pin['name']}") for word in words)
            pin["shapes"].append((layer, values, words))
        elif token != "CLASS":
            raise Unreadable(f"pin {pin['name']}: {token} shapes are not read")


def read_pin(reader, name):
    pin = {"name": name, "direction": "", "use": "SIGNAL", "shapes": []}
    while True:
        token = reader.next(f"pin {name}")
        if token == "END":
            end = reader.next(f"pin {name}")
            if end != name:
                raise Unreadable(f"pin {name} ends as {end}")
            return pin
        if token == "PORT":
            read_port(reader, pin)
            continue
        words = reader.statement(f"pin {name}")
        if token == "DIRECTION":
            pin["direction"] = words[0]
        elif token == "USE":
            pin["use"] = words[0]


def read_lef(path, macro):
    reader = Reader(tokens_of(path))
    while reader.position < len(reader.tokens):
        token = reader.next("the library")
        if token == "MACRO" and reader.next("the library") == macro:
            break
    else:
        raise Unreadable(f"no MACRO {macro} in {path}")

    outline = {"size": None, "origin": ("0", "0")}
    pins = {}
    while True:
        token = reader.next(f"MACRO {macro}")
        if token == "END":
            if reader.next(f"MACRO {macro}") != macro:
                raise Unreadable(f"MACRO {macro} ends under another name")
            break
        if token == "PIN":
            name = reader.next(f"MACRO {macro}")
            if name in pins:
                raise Unreadable(f"pin {name} is given twice")
            pins[name] = read_pin(reader, name)
        elif token == "OBS":
            reader.until_end("OBS")
        else:
            words = reader.statement(f"MACRO {macro}")
            if token == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise Unreadable(f"SIZE {' '.join(words)} is not 'SIZE X BY Y'")
                outline["size"] = (words[0], words[2])
            elif token == "ORIGIN":
                outline["origin"] = tuple(words[:2])
    if outline["size"] is None:
        raise Unreadable(f"MACRO {macro} has no SIZE")
    if not pins:
        raise Unreadable(f"MACRO {macro} has no pins")
    for pin in pins.values():
        if not pin["shapes"]:
            raise Unreadable(f"pin {pin['name']} has no RECT")
    return outline, pins


def rows_of(outline, pins, macro):
    rows = [["size", macro, "", "", "", "0", "0", *outline["size"]],
            ["origin", macro, "", "", "", "", "", *outline["origin"]]]
    for name in sorted(pins):
        pin = pins[name]
        for layer, _, words in pin["shapes"]:
            rows.append(["pin", name, pin["direction"], pin["use"], layer, *words])
    return rows


def key_of(row, what):
    numbers = tuple(number(value, what) for value in row[5:9] if value != "")
    return (row[0], row[1], row[2], row[3], row[4], numbers)


def read_reference(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("#"):
        raise Unreadable(f"{path} does not begin with its comment line")
    if len(lines) < 2 or lines[1].split("\t") != HEADER:
        raise Unreadable(f"{path} has no header line {' '.join(HEADER)}")
    rows = []
    for number_of_line, line in enumerate(lines[2:], 3):
        row = line.split("\t")
        if len(row) != len(HEADER) or row[0] not in ("size", "origin", "pin"):
            raise Unreadable(f"{path} line {number_of_line} is not a row of {len(HEADER)} fields")
        rows.append(row)
    if not any(row[0] == "size" for row in rows) or not any(row[0] == "pin" for row in rows):
        raise Unreadable(f"{path} holds no size or no pin")
    return rows


def describe(row):
    if row[0] in ("size", "origin"):
        return f"{row[7]} {row[8]}"
    return f"{row[2].lower()} {row[3].lower()} {row[4]} {' '.join(row[5:9])}"


def compare(reference, actual):
    expected = {}
    for row in reference:
        expected.setdefault(row[0] if row[0] != "pin" else f"pin {row[1]}", []).append(row)
    found = {}
    for row in actual:
        found.setdefault(row[0] if row[0] != "pin" else f"pin {row[1]}", []).append(row)

    differences = []
    for name in sorted(set(expected) | set(found)):
        if name not in found:
            differences.append(f"{name}: in the reference, not in the LEF")
            continue
        if name not in expected:
            differences.append(f"{name}: in the LEF, not in the reference")
            continue
        old = {key_of(row, name): row for row in expected[name]}
        new = {key_of(row, name): row for row in found[name]}
        for key in sorted(set(old) - set(new)):
            differences.append(f"{name}: {describe(old[key])} of the reference is not in the LEF")
        for key in sorted(set(new) - set(old)):
            differences.append(f"{name}: {describe(new[key])} of the LEF is not in the reference")
    return differences


def changed_copy(path, out, shift, drop):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines(keepends=True)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    target, distance = (shift.rsplit(":", 1)[0], Decimal(shift.rsplit(":", 1)[1])) if shift else (drop, None)
    inside = False
    touched = False
    copy = []
    for line in lines:
        words = line.split()
        if words[:2] == ["PIN", target]:
            inside = touched = True
        if inside and drop:
            if words[:2] == ["END", target]:
                inside = False
            continue
        if inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (Decimal(word) for word in words[1:5])
            line = f"        RECT  {x0 + distance} {y0} {x1 + distance} {y1} ;\n"
        if inside and words[:2] == ["END", target]:
            inside = False
        copy.append(line)
    if not touched:
        raise Unreadable(f"no pin {target} in {path}")
    with open(out, "w") as handle:
        handle.writelines(copy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", default="im2c")
    parser.add_argument("--reference", help="reference to compare with")
    parser.add_argument("--write", help="write the reference to this file")
    parser.add_argument("--release", help="release that the LEF abstract belongs to, for the reference's comment")
    parser.add_argument("--copy", help="write a copy of the LEF with one pin moved or dropped, for the self-test")
    parser.add_argument("--shift-pin", help="PIN:DX, moves every shape of PIN along x by DX um")
    parser.add_argument("--drop-pin", help="leaves PIN out of the copy")
    args = parser.parse_args()

    try:
        if args.copy:
            if bool(args.shift_pin) == bool(args.drop_pin):
                parser.error("--copy takes either --shift-pin or --drop-pin")
            changed_copy(args.lef, args.copy, args.shift_pin, args.drop_pin)
            return
        outline, pins = read_lef(args.lef, args.macro)
        rows = rows_of(outline, pins, args.macro)
        if args.write:
            if not args.release:
                parser.error("--write needs --release")
            with open(args.write, "w") as handle:
                handle.write(f"# Made by scripts/pin_shapes.py from the LEF abstract of {args.macro}, release"
                             f" {args.release}\n")
                handle.write("\t".join(HEADER) + "\n")
                handle.writelines("\t".join(row) + "\n" for row in rows)
            print(f"{len(pins)} pins and {len(rows) - 2} shapes written to {args.write}")
            return
        if not args.reference:
            parser.error("give --reference or --write")
        differences = compare(read_reference(args.reference), rows)
    except Unreadable as error:
        print(f"FAIL {error}")
        sys.exit(1)

    for difference in differences:
        print(f"FAIL {difference}")
    if differences:
        noun = "difference" if len(differences) == 1 else "differences"
        print(f"FAIL {len(differences)} {noun} from {args.reference}")
        sys.exit(1)
    width, height = outline["size"]
    print(f"PASS outline {width} x {height} um and {len(pins)} pins with {len(rows) - 2} shapes as in"
          f" {args.reference}")


if __name__ == "__main__":
    main()
