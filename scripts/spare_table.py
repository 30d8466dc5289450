#!/usr/bin/env python3
"""Holds a layout to the spare cells that the spare stage inserted, and writes their table."""

import argparse
import csv
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files  # noqa: E402

CLOCK_PORTS = ("clk_core", "rx_fclk", "hclk")
SCAN_FLOP = re.compile(r"^SDF")

FUNCTIONS = {
    "nand2": "2-input NAND",
    "nor2": "2-input NOR",
    "inv": "inverter",
    "buf": "buffer",
    "ao21": "(A1 & A2) | B",
    "ao22": "(A1 & A2) | (B1 & B2), a 2:1 mux with an inverter spare",
    "oa21": "(A1 | A2) & B",
    "oa22": "(A1 | A2) & (B1 | B2)",
    "dff": "D flip-flop on the rising edge, output QN",
    "tie": "tie-low, holds the inputs of its cluster",
}

REGION_NAMES = {"core": "rest of the core", "u_array": "CMAC array (u_array)", "u_solver": "solver (u_solver)"}


class Report:
    def __init__(self):
        self.lines = []
        self.faulty = set()

    def fail(self, text):
        self.faulty.add(text.split()[0])
        self.lines.append("FAIL " + text)

    def note(self, text):
        self.lines.append(text)


def read_mix(settings):
    words = settings.get("spare_mix", "").split()
    if not words or len(words) % 3:
        raise SystemExit("spares: spare_mix in the settings is not a list of kind, master and share")
    mix = {words[i]: (words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)}
    if "spare_tie_master" not in settings:
        raise SystemExit("spares: spare_tie_master is not set")
    return mix, settings["spare_tie_master"]


def read_spares(path):
    if not path.exists():
        raise SystemExit(f"spares: no spare list {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    wanted = {"name", "kind", "master", "cluster", "region", "x_um", "y_um"}
    if not rows or not wanted <= set(rows[0]):
        raise SystemExit(f"spares: {path} holds no spares or lacks the columns {' '.join(sorted(wanted))}")
    return rows


def read_chain_flops(path):
    if not path.exists():
        raise SystemExit(f"spares: no chain plan {path}")
    with open(path) as handle:
        return {line.rstrip("\n").split("\t")[1].replace("\\", "") for line in handle if "\t" in line}


def drop_spare(text, name):
    """A copy of the DEF without one component and its connections."""
    text, count = re.subn(r"^\s*- %s \S+ [^;]*;\n" % re.escape(name), "", text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"spares: no component {name} to drop")
    text = re.sub(r"^(\s*COMPONENTS\s+)(\d+)", lambda m: m.group(1) + str(int(m.group(2)) - 1), text,
                  count=1, flags=re.M)
    return re.sub(r" \( %s \S+ \)" % re.escape(name), "", text)


def connect_spare(text, name, pin):
    """A copy of the DEF whose spare drives the first net of two ordinary cells."""
    start = text.index("\nNETS ")
    for match in re.finditer(r"^\s*- (\S+) \( (\S+) \S+ \) \( (\S+) \S+ \)", text[start:], re.M):
        if not any(word.startswith("spare_") or word == "PIN" for word in match.groups()):
            at = start + match.end(1)
            return text[:at] + " ( %s %s )" % (name, pin) + text[at:]
    raise SystemExit("spares: no net to connect the spare to")


def net_kind(net, design, lef):
    """What a foreign net is: a clock net, a scan chain net or a functional one."""
    for instance, pin in net["connections"]:
        if instance == "PIN":
            if pin in CLOCK_PORTS:
                return "clock net"
            if pin.startswith(("scan_in", "scan_out")):
                return "scan chain net"
            continue
        master = design.components.get(instance, {}).get("master", "")
        use = lef.macros.get(master, {}).get("pins", {}).get(pin, {}).get("use")
        if use == "CLOCK" or pin == "GCLK":
            return "clock net"
        if pin == "SI" and SCAN_FLOP.match(master):
            return "scan chain net"
    return "functional net"


def check(design, lef, spares, mix, tie_master, chain_flops, report):
    pins_on = defaultdict(dict)
    for net in design.nets.values():
        for instance, pin in net["connections"]:
            if instance.startswith("spare_"):
                pins_on[instance][pin] = net

    listed = {row["name"] for row in spares}
    for row in spares:
        name, kind = row["name"], row["kind"]
        want = tie_master if kind == "tie" else mix.get(kind, (None,))[0]
        if want is None:
            report.fail(f"{name} is of kind {kind}, which the settings do not list")
            continue
        if row["master"] != want:
            report.fail(f"{name} was inserted as {row['master']}, and the settings give {want}")
        component = design.components.get(name)
        if component is None:
            report.fail(f"{name} is missing")
            continue
        if component["master"] != want:
            report.fail(f"{name} is {component['master']}, not {want}")
            continue
        if not component["placed"]:
            report.fail(f"{name} is not placed")
        if name in chain_flops:
            report.fail(f"{name} is in the scan chain plan")
        cell = lef.macros.get(want)
        if cell is None:
            report.fail(f"{name}: no LEF view of {want}")
            continue
        for pin, shape in cell["pins"].items():
            if shape["use"] in ("POWER", "GROUND"):
                continue
            net = pins_on[name].get(pin)
            if shape["direction"] == "OUTPUT":
                if kind != "tie" and net is not None:
                    report.fail(f"{name} output {pin} drives {net['name']}")
                elif kind == "tie":
                    if net is None:
                        report.fail(f"{name} drives nothing")
                        continue
                    foreign = [i for i, _ in net["connections"] if not i.startswith("spare_")]
                    if foreign:
                        report.fail(f"{name} ties {net['name']}, which also reaches {foreign[0]} "
                                    f"({net_kind(net, design, lef)})")
                continue
            if net is None:
                report.fail(f"{name} input {pin} is floating")
                continue
            foreign = [i for i, _ in net["connections"] if not i.startswith("spare_")]
            if foreign:
                report.fail(f"{name} input {pin} sits on the {net_kind(net, design, lef)} {net['name']}")
                continue
            drivers = [i for i, p in net["connections"] if i.startswith("spare_tie_")
                       and design.components.get(i, {}).get("master") == tie_master]
            if not drivers:
                report.fail(f"{name} input {pin} is on {net['name']}, which no spare tie cell drives")

    extra = sorted(n for n in design.components if n.startswith("spare_") and n not in listed)
    if extra:
        report.fail(f"{len(extra)} spare cells are not in the spare list, such as {extra[0]}")


def paragraph(text):
    return textwrap.wrap(text, width=115, break_on_hyphens=False) + [""]


def rst_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule]


def write_table(path, def_path, design, lef, spares, mix, tie_master, settings):
    found = [row for row in spares if row["name"] in design.components]
    kinds = Counter(row["kind"] for row in found)
    clusters = len({row["cluster"] for row in found})
    gates = sum(count for kind, count in kinds.items() if kind not in ("tie", "dff"))
    die = design.die
    pitch = float(settings.get("spare_pitch", "0"))
    units = settings.get("spare_dense_units", "").split()

    logic = sum(1 for name, component in design.components.items() if not name.startswith("spare_")
                and lef.macros.get(component["master"], {}).get("class") == "CORE")
    text = [".. Made by make spare-table from scripts/spare_table.py, from %s." % Path(def_path).name, "",
            "Spare cells", "===========", ""]
    text += paragraph(
        "The layout of ``im2c`` carries %d spare cells (%d gates and %d D flip-flops), so that a later fix can be "
        "made in metal alone. The spare stage adds %g%% of the logic cells that placement leaves, which is %.1f%% of "
        "the %s other logic cells of this layout once the clock trees and the repairs have added theirs. The "
        "spares stand in %d clusters, each around a tie-low cell that holds all their inputs at 0, clock pins "
        "included. Their outputs are open. Every spare is named ``spare_<kind>_<n>``, and each tie cell "
        "``spare_tie_<n>`` with its net ``spare_tie_net_<n>``. The spares are on no scan chain and no clock net, and "
        "the repairs after their stage leave the gates and tie cells alone. The flops are left free for the tree "
        "builder, which stops on a held flop."
        % (gates + kinds["dff"], gates, kinds["dff"], 100.0 * float(settings.get("spare_fraction", "0")),
           100.0 * (gates + kinds["dff"]) / max(1, logic), format(logic, ","), clusters))
    text += paragraph(
        "``make spare-check`` finds every spare of the list that the spare stage wrote (``spares.tsv`` in the "
        "build folder) in the final layout, with its master, its inputs on its own tie net and its output open, "
        "and fails otherwise.")
    text += ["Metal-only changes", "------------------", ""]
    text += paragraph(
        "A fix made in metal alone changes signal wires and vias on M1 to M7 (V1 to V6) and nothing else. The "
        "base layers of every cell stay as they are in this release: all that the cell library draws below M1, V0 "
        "included, and the cells' own M1 shapes, for logic, spares, taps and fill alike. The supply stays too: "
        "the rails on M1 and M2, the straps on M7, the mesh on M8 and M9 with the block's supply pins on M9, and "
        "the vias between them. Signal routing otherwise keeps to M2 to M7, and M1 only reaches the cells' pins.")
    text += paragraph(
        "A fix takes the spares nearest to the logic that it changes. Each spare input that it uses is cut from "
        "the tie net and wired to its new driver, the other inputs stay tied, and the output is wired to its "
        "loads. A spare flop that joins a clock domain hangs on the nearest leaf net of that clock's tree. The "
        "sign-off's frozen check holds the fix to this, with this release's final layout as its start and "
        "``keep = [\"base_layers\"]``.")
    text += ["Types", "-----", ""]
    text += paragraph("The library has no 2:1 mux. An AO22 spare with an inverter spare of its cluster serves as one.")
    rows = [[kind, master, FUNCTIONS.get(kind, ""), kinds[kind]] for kind, (master, _) in mix.items()]
    rows.append(["tie", tie_master, FUNCTIONS["tie"], kinds["tie"]])
    text += rst_table(["kind", "master", "function", "count"], rows)

    # places by region and by part of the die
    text += ["", "Places", "------", ""]
    text += paragraph(
        "The clusters stand on a grid of tiles of about %g um over the core. A tile that holds %s placed cells or "
        "more named after %s has a cluster in each quarter, any other tile one at its centre, and no cluster lies "
        "on a macro or its halo. So the spares are densest over the array and the solver logic:"
        % (pitch, settings.get("spare_dense_cells", "?"), " or ".join("``%s``" % unit for unit in units)))
    by_region = defaultdict(lambda: [set(), 0, 0])
    for row in found:
        entry = by_region[row["region"]]
        entry[0].add(row["cluster"])
        if row["kind"] == "dff":
            entry[2] += 1
        elif row["kind"] != "tie":
            entry[1] += 1
    rows = [[REGION_NAMES.get(region, region.replace("+", " and ")), len(entry[0]), entry[1], entry[2]]
            for region, entry in sorted(by_region.items(), key=lambda item: (item[0] == "core", item[0]))]
    text += rst_table(["tiles", "clusters", "gates", "flops"], rows)

    thirds = ["west", "middle", "east"]
    counts = Counter()
    for row in found:
        if row["kind"] == "tie":
            continue
        component = design.components[row["name"]]
        column = min(2, int(3 * (component["x"] - die[0]) / (die[2] - die[0])))
        half = "north" if component["y"] - die[1] >= (die[3] - die[1]) / 2 else "south"
        counts[(half, thirds[column])] += 1
    text += [""] + paragraph("Spares, gates and flops, in each sixth of the die (%.1f x %.1f um):" % (
        (die[2] - die[0]) / 3, (die[3] - die[1]) / 2))
    text += rst_table(["half"] + thirds, [[half] + [counts[(half, third)] for third in thirds]
                                          for half in ("north", "south")])

    text += [""] + paragraph("Every spare and tie cell, with the lower left corner of its placement in um:")
    rows = []
    for row in sorted(found, key=lambda r: (int(r["cluster"]), r["kind"] != "tie", r["name"])):
        component = design.components[row["name"]]
        rows.append([row["name"], component["master"], "%.3f" % component["x"], "%.3f" % component["y"]])
    text += rst_table(["name", "master", "x", "y"], rows)
    Path(path).write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/flow/6_final.def", help="layout to check")
    parser.add_argument("settings", nargs="?", default="flow/settings.tcl", help="flow settings")
    parser.add_argument("--spares", help="spare list of the spare stage (default: spares.tsv beside the DEF)")
    parser.add_argument("--chains", help="scan chain plan (default: scan_chains.tsv beside the DEF)")
    parser.add_argument("--table", help="write the table of spares here when the check passes")
    parser.add_argument("--lef", action="append", help="LEF files, technology first (default: the ASAP7 platform's)")
    parser.add_argument("--work", default="build/flow/spares_check", help="folder of the broken copies and reports")
    parser.add_argument("--drop", metavar="NAME", help="check a copy of the DEF without this spare")
    parser.add_argument("--connect", metavar="NAME", help="check a copy of the DEF where this spare drives a net")
    arguments = parser.parse_args()

    def_path = Path(arguments.def_file)
    folder = def_path.parent
    if not def_path.exists():
        raise SystemExit(f"spares: {def_path} does not exist")
    settings = layout_files.read_settings(arguments.settings)
    mix, tie_master = read_mix(settings)
    spares = read_spares(Path(arguments.spares or folder / "spares.tsv"))
    chain_flops = read_chain_flops(Path(arguments.chains or folder / "scan_chains.tsv"))
    lef = layout_files.read_lefs(arguments.lef or layout_files.default_lefs())

    work = None
    if arguments.drop or arguments.connect:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        text = def_path.read_text()
        if arguments.drop:
            text = drop_spare(text, arguments.drop)
            print(f"spares: {arguments.drop} dropped")
        if arguments.connect:
            kind = arguments.connect.split("_")[1]
            master = mix.get(kind, (tie_master,))[0]
            outputs = [p for p, s in lef.macros[master]["pins"].items() if s["direction"] == "OUTPUT"]
            text = connect_spare(text, arguments.connect, outputs[0])
            print(f"spares: {arguments.connect} {outputs[0]} connected")
        def_path = work / "broken.def"
        def_path.write_text(text)

    design = layout_files.Def(str(def_path))
    if design.die is None:
        raise SystemExit(f"spares: {def_path} has no DIEAREA")
    report = Report()
    check(design, lef, spares, mix, tie_master, chain_flops, report)
    kinds = Counter(row["kind"] for row in spares if row["name"] in design.components)
    report.note("%s: %d of %d listed spares and tie cells found (%s)" % (
        def_path, sum(kinds.values()), len(spares), ", ".join("%s %d" % item for item in sorted(kinds.items()))))
    failed = len(report.faulty)
    report.note("spares: %d passed, %d failed" % (max(0, len(spares) - failed), failed))
    if failed == 0 and arguments.table:
        write_table(arguments.table, def_path, design, lef, spares, mix, tie_master, settings)
        report.note(f"table written to {arguments.table}")
    print("\n".join(report.lines))
    if work is not None:
        (work / "report.txt").write_text("\n".join(report.lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
