#!/usr/bin/env python3
"""Clock arrivals, setup and hold slack and hold buffers of each SRAM macro, from the timing readings."""

import argparse
import os
import re
import sys
import textwrap
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_buffers  # noqa: E402
import layout_files  # noqa: E402
from readings import fail, read_lines  # noqa: E402
from rst_table import rst_table  # noqa: E402

HEADER = ".. Made by make macro-table from scripts/macro_clocks.py."
NUMBER = r"(-?\d+\.\d+)"
FIELD = r"([^\t]+)"
KINDS = {"address": "address", "write_data": "write data", "mask": "mask", "enable": "enables"}
LINES = {
    "reading": re.compile(rf"^reading\t(ss|ff)\t{FIELD}\t{FIELD}$"),
    "pin": re.compile(rf"^pin\t{FIELD}\t({'|'.join(KINDS)})\t{NUMBER}\t{NUMBER}\t(-|-?\d+\.\d+)\t{FIELD}$"),
    "macro": re.compile(rf"^macro\t{FIELD}\t{FIELD}" + rf"\t{NUMBER}" * 4 + "$"),
    "clock": re.compile(rf"^clock\t{FIELD}" + rf"\t{NUMBER}" * 3 + r"\t(\d+)" + rf"\t{NUMBER}" * 6 + "$"),
    "end": re.compile(r"^end\t(\d+)\t(\d+)$"),
}




def wrapper(name):
    return name.split("/")[0].split(".")[0]


class Reading:
    """The macro pins, gates and clock arrivals at one corner, as the timing script wrote them."""

    def __init__(self, path, corner, stage, names):
        self.path = path
        self.pins = {}
        self.macros = {}
        self.clocks = {}
        self.header, body, counts = read_lines(path, LINES)
        for number, kind, match in body:
            fields = match.groups()
            table = {"pin": self.pins, "macro": self.macros, "clock": self.clocks}[kind]
            if fields[0] in table:
                fail(f"read: {path} line {number} gives the {kind} {fields[0]} a second time")
            if kind == "pin" and (fields[4] == "-") != (stage == "route"):
                fail(f"read: {path} line {number} has {'no' if fields[4] == '-' else 'a'} clock arrival "
                     f"in a reading of the {stage} stage")
            table[fields[0]] = fields[1:]
        if counts != (len(self.macros), len(self.pins)):
            fail(f"read: {path} holds {len(self.macros)} macros and {len(self.pins)} pins, and its end line says "
                 f"{counts[0]} and {counts[1]}")
        if self.header[0] != corner:
            fail(f"read: {path} is a reading at {self.header[0]}, not at {corner}")
        if (self.header[1] == "global routes") != (stage == "route"):
            fail(f"read: {path} is a reading on {self.header[1]}, not of the {stage} stage")
        if stage == "route" and self.clocks:
            fail(f"read: {path} gives clock arrivals on the global routes")

        found = {wrapper(name) for name in self.macros}
        for name in names:
            pins = [pin for pin in self.pins if wrapper(pin) == name]
            if name not in found or not pins or (stage == "signoff" and name not in {wrapper(m) for m in self.clocks}):
                fail(f"read: {path} has no reading of {name}")
        for name in sorted(found - set(names)):
            fail(f"read: {path} reads the macro {name}, which is not one of {' '.join(names)}")

    def by_macro(self, table):
        return {wrapper(name): values for name, values in table.items()}


def join(readings):
    """Every reading must hold the same pins as the first."""
    first = readings[0]
    for other in readings[1:]:
        for pin in sorted(set(first.pins) ^ set(other.pins)):
            holder, lacking = (first, other) if pin in first.pins else (other, first)
            fail(f"join: {pin} is in {holder.path} and missing from {lacking.path}")


def hold_buffer_counts(netlist_path, lef_paths, prefix):
    """Hold buffers whose output reaches a macro input through buffers alone, and the pins they reach."""
    lef = layout_files.read_lefs(lef_paths or layout_files.default_lefs())
    netlist = hold_buffers.Netlist(netlist_path)
    loads = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        if master not in lef.macros:
            fail(f"read: {name} is a {master}, which no LEF describes")
        for pin, net in pins.items():
            if pin not in lef.macros[master]["pins"]:
                fail(f"read: {name} connects {pin}, which the LEF of {master} lacks")
            if net is not None and lef.macros[master]["pins"][pin]["direction"] != "OUTPUT":
                loads[net].append((name, pin))

    def is_buffer(name):
        master, pins = netlist.cells[name]
        return master.startswith(("BUF", "HB")) and set(pins) == {"A", "Y"}

    pattern = re.compile(re.escape(prefix) + r"\d+$")
    holds = [name for name in netlist.cells if pattern.match(name)]
    if not holds:
        fail(f"netlist: no cell named {prefix}N in {netlist_path}")
    for hold in holds:
        if not is_buffer(hold):
            fail(f"{hold}: a {netlist.cells[hold][0]} is no buffer")

    # The hold buffer table follows hold buffers alone, so a pin behind another
    # buffer counts here but not there.
    def reach(hold, passes):
        found = set()
        seen = set()
        frontier = [hold]
        while frontier:
            name = frontier.pop()
            if name in seen:
                continue
            seen.add(name)
            for cell, pin in loads[netlist.cells[name][1]["Y"]]:
                if passes(cell):
                    frontier.append(cell)
                elif layout_files.is_macro(netlist.cells[cell][0], lef):
                    found.add(f"{cell}/{pin}")
        return found

    buffers = defaultdict(set)
    padded = defaultdict(set)
    direct = defaultdict(set)
    held = set(holds)
    for hold in holds:
        for pin in reach(hold, is_buffer):
            buffers[wrapper(pin)].add(hold)
            padded[wrapper(pin)].add(pin)
        for pin in reach(hold, held.__contains__):
            direct[wrapper(pin)].add(pin)
    return buffers, padded, direct


def spread(values):
    return min(values), sum(values) / len(values), max(values)


def paragraph(text):
    return textwrap.fill(text, width=115, break_on_hyphens=False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "ROUTE", "SIGNOFF"),
                        help="corner and its two readings, route stage first")
    parser.add_argument("--macros", required=True, help="wrapper instances of the macros, separated by spaces")
    parser.add_argument("--netlist", required=True, help="routed netlist, for the hold buffers")
    parser.add_argument("--lef", action="append", help="LEF files (default: the ASAP7 platform's)")
    parser.add_argument("--prefix", default="hold", help="name of the hold buffers, before their number")
    parser.add_argument("--table", required=True, help="reStructuredText file to write")
    parser.add_argument("--hold-goal", type=float, default=10.0, help="hold slack wanted at sign-off, ps")
    parser.add_argument("--setup-goal", type=float, default=40.0, help="setup slack wanted at SS, ps")
    arguments = parser.parse_args()

    names = sorted(arguments.macros.split())
    if not names:
        fail("no macro named")
    readings = {}
    for corner, route_path, signoff_path in arguments.corner:
        readings[corner, "route"] = Reading(route_path, corner, "route", names)
        readings[corner, "signoff"] = Reading(signoff_path, corner, "signoff", names)
    for needed in (("ss", "signoff"), ("ff", "route"), ("ff", "signoff")):
        if needed not in readings:
            fail(f"no {needed[1]} reading at {needed[0]}")
    join(list(readings.values()))
    buffers, padded, direct = hold_buffer_counts(arguments.netlist, arguments.lef, arguments.prefix)

    signoff_ss = readings["ss", "signoff"]
    signoff_ff = readings["ff", "signoff"]
    route_ff = readings["ff", "route"]
    kinds = [kind for kind in KINDS if any(values[0] == kind for values in signoff_ss.pins.values())]
    pins_of = defaultdict(list)
    for pin, values in signoff_ss.pins.items():
        pins_of[wrapper(pin)].append(pin)

    # clock arrivals
    clock_rows = []
    offsets = {}
    for corner in ("ss", "ff"):
        for name, values in readings[corner, "signoff"].by_macro(readings[corner, "signoff"].clocks).items():
            offsets[corner, name] = float(values[0]) - float(values[4])
    for name in names:
        row = [name]
        for corner in ("ss", "ff"):
            values = readings[corner, "signoff"].by_macro(readings[corner, "signoff"].clocks)[name]
            row += [values[0], values[2], values[3], f"{float(values[4]):.1f}", f"{float(values[5]):.1f}",
                    f"{float(values[6]):.1f}", f"{offsets[corner, name]:+.1f}"]
        clock_rows.append(row)
    ratio = (sum(float(values[0]) for values in signoff_ff.clocks.values())
             / sum(float(values[0]) for values in signoff_ss.clocks.values()))

    # setup at SS
    setup_rows = []
    rooms = {}
    gates = signoff_ss.by_macro(signoff_ss.macros)
    for name in names:
        worst = {}
        for pin in pins_of[name]:
            kind, setup = signoff_ss.pins[pin][0], float(signoff_ss.pins[pin][2])
            worst[kind] = min(worst.get(kind, setup), setup)
        enable = float(gates[name][1])
        rooms[name] = min(list(worst.values()) + [enable]) - arguments.setup_goal
        setup_rows.append([name] + [f"{worst[kind]:.1f}" for kind in kinds]
                          + [f"{enable:.1f}", f"{float(gates[name][3]):.1f}", f"{rooms[name]:.1f}"])
    read_hold = signoff_ff.by_macro(signoff_ff.macros)

    # hold at FF
    hold_rows = []
    drifts = {}
    every = []
    for name in names:
        pins = pins_of[name]
        before = [float(route_ff.pins[pin][1]) for pin in pins]
        after = [float(signoff_ff.pins[pin][1]) for pin in pins]
        changes = [later - earlier for earlier, later in zip(before, after)]
        every += changes
        drifts[name] = spread(changes)
        low, mean, high = drifts[name]
        hold_rows.append([name, len(pins), len(padded[name]), len(direct[name]), len(buffers[name]),
                          f"{min(before):.1f}",
                          f"{min(after):.1f}", f"{low:+.1f}", f"{mean:+.1f}", f"{high:+.1f}",
                          f"{arguments.hold_goal - low:.1f}"])
    low, mean, high = spread(every)
    all_buffers = set().union(*buffers.values())
    hold_rows.append(["all", len(every), sum(len(padded[name]) for name in names),
                      sum(len(direct[name]) for name in names), len(all_buffers),
                      f"{min(float(route_ff.pins[pin][1]) for pin in signoff_ff.pins):.1f}",
                      f"{min(float(values[1]) for values in signoff_ff.pins.values()):.1f}",
                      f"{low:+.1f}", f"{mean:+.1f}", f"{high:+.1f}", f"{arguments.hold_goal - low:.1f}"])
    margin = arguments.hold_goal - low
    worst_pin = min(signoff_ff.pins, key=lambda pin: (float(signoff_ff.pins[pin][1]) - float(route_ff.pins[pin][1]), pin))

    ss_note = ""
    if ("ss", "route") in readings:
        route_ss = readings["ss", "route"]
        ss_changes = [float(signoff_ss.pins[pin][1]) - float(route_ss.pins[pin][1]) for pin in signoff_ss.pins]
        ss_note = (f" At SS the worst hold slack of a macro input is "
                   f"{min(float(values[1]) for values in signoff_ss.pins.values()):.1f} ps at sign-off, and its "
                   f"differences run from {min(ss_changes):+.1f} to {max(ss_changes):+.1f} ps.")

    masks = "" if "mask" in kinds else " The fakeram_256x64 has no write mask, so no pin is of that kind."
    text = [HEADER, "", "Clocks, setup and hold at the SRAM macros", "=" * 41, ""]
    text += [paragraph(
        f"Each of the {len(names)} macros is clocked through the clock gate in its own wrapper. The readings are taken in func mode with propagated "
        f"clocks, on the routed layout ({signoff_ss.header[2]}) with the sign-off's own extraction, one corner per "
        f"session, and on the global routes of the route stage ({route_ff.header[2]}) with both corners loaded, as "
        f"the hold repair saw them. Arrivals are late clock latencies in ps from the clock port. The "
        f"drivers are the registers in the fan-in of the macro's data inputs, and the offset is the arrival at the "
        f"macro's clock pin less the drivers' mean arrival, so a negative offset is a macro clocked earlier than "
        f"the registers that feed it."), ""]
    header = ["macro"]
    for corner in ("SS", "FF"):
        header += [f"{corner} clock", f"{corner} gate", "drivers", "mean", "min", "max", "offset"]
    text += [rst_table(header, clock_rows), ""]
    text += [paragraph(
        f"The gate column is the arrival at the gate's clock pin. At FF the macros' clock latency is "
        f"{100 * ratio:.0f}% of that at SS, so a clock tapped earlier by some delay at SS gains about that share of "
        f"it at FF."), ""]

    text += ["Setup at SS", "-----------", ""]
    text += [paragraph(
        f"The worst setup slack at SS of the paths into each kind of macro input, of the gate's enable (ENA) and "
        f"of the read paths launched by the macro clock, in ps.{masks} A macro clock tapped earlier costs its input "
        f"paths and, where the tap moves ahead of the gate, its enable the same delay, while its read paths gain "
        f"it. The room is the worst of the input and enable slacks less the {arguments.setup_goal:.0f} ps setup "
        f"goal, the most by which the macro clock could be tapped earlier at SS."), ""]
    text += [rst_table(["macro"] + [KINDS[kind] for kind in kinds] + ["gate enable", "read paths", "room"],
                       setup_rows), ""]
    lowest_read = min(read_hold.values(), key=lambda values: float(values[4]))
    text += [paragraph(
        f"An earlier macro clock also takes the same delay from the hold slack of the read paths, whose worst at FF "
        f"is {float(lowest_read[4]):.1f} ps ({wrapper(lowest_read[0])})."), ""]

    text += ["Hold at FF", "----------", ""]
    text += [paragraph(
        f"The hold slack at FF of every data input, on the global routes of the route stage and at sign-off. The "
        f"differences are the sign-off reading less the route stage's, over the macro's pins, and the margin is the "
        f"route-stage hold slack that keeps {arguments.hold_goal:.0f} ps at sign-off after the worst difference "
        f"({arguments.hold_goal:.0f} ps less that difference). The padded pins are those that a hold buffer "
        f"(``{arguments.prefix}`` and a number) reaches through buffers alone in the routed netlist, and a buffer "
        f"counts once for each macro that it reaches. The hold buffer table follows hold buffers alone and so "
        f"counts only the pins of the next column.{ss_note}"), ""]
    text += [rst_table(["macro", "pins", "padded pins", "hold table", "hold buffers", "route stage", "sign-off", "min", "mean",
                        "max", f"margin for {arguments.hold_goal:.0f} ps"], hold_rows)]
    with open(arguments.table, "w") as stream:
        stream.write("\n".join(text) + "\n")

    for name in names:
        ss_clock = signoff_ss.by_macro(signoff_ss.clocks)[name]
        ff_clock = signoff_ff.by_macro(signoff_ff.clocks)[name]
        print(f"{name}: clock SS {ss_clock[0]} against drivers {float(ss_clock[4]):.1f} "
              f"({offsets['ss', name]:+.1f}), FF {ff_clock[0]} against {float(ff_clock[4]):.1f} "
              f"({offsets['ff', name]:+.1f}); setup room at SS {rooms[name]:.1f} ps; hold drift at FF "
              f"{drifts[name][0]:+.1f} to {drifts[name][2]:+.1f} ps; {len(buffers[name])} hold buffers on "
              f"{len(padded[name])} pins")
    print(f"all: worst hold drift {low:+.1f} ps at {worst_pin}, margin for {arguments.hold_goal:.0f} ps "
          f"{margin:.1f} ps; least setup room at SS {min(rooms.values()):.1f} ps; "
          f"{len(all_buffers)} hold buffers on {sum(len(padded[name]) for name in names)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
