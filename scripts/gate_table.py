#!/usr/bin/env python3
"""Registers and macros behind each clock gate of a netlist, as a reStructuredText table."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_cells(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = []
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        cells.append((master, name.lstrip("\\"), dict(PIN.findall(pins))))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--run", required=True, help="the run that made the netlist, for the heading")
    args = parser.parse_args()

    cells = read_cells(args.netlist)
    gates = {pins["GCLK"]: name for master, name, pins in cells if master.startswith("ICG")}
    if not gates:
        sys.exit("gate table: no clock gate in the netlist")

    # The tree's buffers stand between a gate and its registers in a routed netlist.
    buffered = {pins["Y"]: pins["A"] for master, name, pins in cells
                if re.match(r"(BUF|HB)", master) and "A" in pins and "Y" in pins}

    def gate_of(net):
        for _ in range(64):
            if net in gates:
                return gates[net]
            if net not in buffered:
                return None
            net = buffered[net]
        sys.exit(f"gate table: no end to the buffers before {net}")
    behind = Counter()
    macros = Counter()
    free = 0
    for master, name, pins in cells:
        clock = pins.get("CLK", pins.get("clk"))
        # spare flops have their clock tied low and belong to no bank
        if clock is None or master.startswith("ICG") or name.startswith("spare_"):
            continue
        gate = gate_of(clock)
        if master.startswith("fakeram"):
            macros[gate or ""] += 1
        elif re.match(r"(DFF|SDF|DHL|DLL)", master):
            if gate:
                behind[gate] += 1
            else:
                free += 1
    if not free or not behind:
        sys.exit("gate table: no register found behind a gate or on a free clock")

    rows = []
    for net, name in sorted(gates.items(), key=lambda item: item[1]):
        gate = name.rsplit(".u_icg", 1)[0]
        rows.append((gate, str(behind[name]), str(macros[name])))
    rows.append(("no gate", str(free), str(macros[""])))
    widths = [max(len(row[i]) for row in rows + [("gate", "registers", "macros")]) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(f".. Made by scripts/gate_table.py from the netlist of {args.run}.")
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(("gate", "registers", "macros"), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
