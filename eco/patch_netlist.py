#!/usr/bin/env python3
"""Applies the change list of ECO 1 to the synthesized netlist of release 1.1."""

import argparse
import csv
import re
import sys
from pathlib import Path

CORE_RESET = "u_reset.u_core_release.u_bypass"
RESET_N = "eco1_core_reset_n"


def read_changes(path):
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


# The synthesized netlist holds no spares, no buffer trees and no clock tree. A spare that the
# ECO uses is added with its name and master, and a net that exists only in the layout is
# taken at its source: a clk_core leaf at the port, the inverted core reset at an inverter on
# the reset synchronizer's output. The gates' test enables are the port scan_en, as the
# buffers of the layout that the ECO moves carry it.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist of release 1.1")
    parser.add_argument("out")
    parser.add_argument("--changes", required=True, help="change list of the ECO")
    parser.add_argument("--layout", required=True, help="final netlist of release 1.1, for the kind of each net")
    arguments = parser.parse_args()
    text = Path(arguments.netlist).read_text()
    layout = Path(arguments.layout).read_text()
    changes = read_changes(arguments.changes)

    def exists(net):
        return re.search(r"\(" + re.escape(net) + r"\)", text) is not None

    reset = re.search(r"\\" + re.escape(CORE_RESET) + r"\s+\((?:[^;]*?)\.Y\(([^)]+)\)", text, re.S)
    if not reset:
        raise SystemExit(f"no output of {CORE_RESET} in {arguments.netlist}")

    def source(net):
        if exists(net) or net.startswith("eco1_"):
            return net
        if net.startswith("clknet_") and net.endswith("_clk_core"):
            return "clk_core"
        return RESET_N

    spares = {}
    rewired = {}
    for row in changes:
        instance, pin, after = row["instance"], row["pin"], row["net_after"]
        if instance.startswith("spare_"):
            spares.setdefault(instance, (row["master"], {}))[1][pin] = source(after)
        elif row["function"].startswith("read:"):
            rewired[(instance, pin)] = (row["net_before"], after)
    used = {net for _, pins in spares.values() for net in pins.values()}
    if RESET_N in used:
        sources = [row["net_after"] for row in changes if source(row["net_after"]) == RESET_N]
        for net in sources:
            if not re.search(r"\(" + re.escape(net) + r"\)", layout):
                raise SystemExit(f"{net} is neither in the synthesized nor in the layout netlist")

    # the register file's read data: its D pin moves to the new net
    for (instance, pin), (before, after) in rewired.items():
        pattern = re.compile(r"(\\" + re.escape(instance) + r"\s+\([^;]*?\." + pin + r"\()" + re.escape(before) + r"\)",
                             re.S)
        text, count = pattern.subn(r"\g<1>" + after + ")", text)
        if count != 1:
            raise SystemExit(f"pin {instance}/{pin} on {before} not found")

    # the clock gates' test enable
    text, gates = re.subn(r"(ICGx\w+\s+\S+\s+\([^;]*?\.SE\()scan_mode\)", r"\g<1>scan_en)", text, flags=re.S)
    if gates != 42:
        raise SystemExit(f"{gates} clock gates with scan_mode as test enable, 42 expected")

    # new nets and cells before the end of the module
    nets = sorted({net for _, pins in spares.values() for net in pins.values() if net.startswith("eco1_")}
                  | ({RESET_N} if RESET_N in used else set()))
    first = text.index("\n  wire ") + 1
    text = text[:first] + "".join(f"  wire {net};\n" for net in nets) + text[first:]
    lines = []
    if RESET_N in used:
        lines.append(f"  INVx1_ASAP7_75t_R eco1_core_reset_inverter (.A({reset.group(1)}), .Y({RESET_N}));")
    for name, (master, pins) in sorted(spares.items()):
        lines.append(f"  {master} {name} (" + ", ".join(f".{pin}({net})" for pin, net in sorted(pins.items())) + ");")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    Path(arguments.out).write_text(text)
    print(f"{len(spares)} spares, {len(rewired)} pin moved, {gates} test enables on scan_en, "
          f"{len(nets)} new nets in {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
