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


def read_changes(path, listed):
    """The pins of the spares that a change list of an ECO wires, with the nets that it gives them."""
    if not path.exists():
        raise SystemExit(f"spares: no change list {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    wanted = {"function", "instance", "master", "x_um", "y_um", "pin", "net_before", "net_after"}
    if not rows or not wanted <= set(rows[0]):
        raise SystemExit(f"spares: {path} holds no changes or lacks the columns {' '.join(sorted(wanted))}")
    used = {}
    wiring = defaultdict(set)
    for row in rows:
        if row["net_after"] != "-":
            wiring[row["net_after"]].add((row["instance"], row["pin"]))
        if row["instance"] not in listed:
            continue
        entry = used.setdefault(row["instance"], {"functions": [], "master": row["master"], "x": row["x_um"],
                                                  "y": row["y_um"], "pins": {}, "before": {}, "twice": []})
        if row["function"] not in entry["functions"]:
            entry["functions"].append(row["function"])
        if row["pin"] in entry["pins"]:
            entry["twice"].append(row["pin"])
        entry["pins"][row["pin"]] = None if row["net_after"] == "-" else row["net_after"]
        entry["before"][row["pin"]] = None if row["net_before"] == "-" else row["net_before"]
    return used, wiring


def read_start(path):
    """The place of every spare, and the net names, in the layout that the ECO started from."""
    if not path.exists():
        raise SystemExit(f"spares: no start layout {path}")
    text = path.read_text()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text[:text.find("COMPONENTS")])
    units = float(match.group(1)) if match else 1000.0
    places = {}
    match = re.search(r"^\s*COMPONENTS\b[^;]*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    for words in layout_files.statements(layout_files.tokenize(match.group(1) if match else "")):
        if len(words) < 3 or words[0] != "-" or not words[1].startswith("spare_"):
            continue
        place = None
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[at + 1] == "(":
                place = (float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5])
        places[words[1]] = place
    match = re.search(r"^\s*NETS\b[^;]*;(.*?)^\s*END\s+NETS\b", text, re.S | re.M)
    nets = {layout_files.unescape(name) for name in re.findall(r"^\s*- (\S+)", match.group(1) if match else "", re.M)}
    if not places or not nets:
        raise SystemExit(f"spares: {path} holds no spares or no nets")
    return places, nets


class Eco:
    def __init__(self, changes, start, listed):
        self.changes = changes
        folder = re.fullmatch(r"eco(\d+)", changes.parent.name)
        self.name = "ECO %s" % folder.group(1) if folder else "the ECO"
        self.spares, self.wiring = read_changes(changes, listed)
        self.places, self.nets = read_start(start)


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


def undo_pin(text, name, pin, before):
    """A copy of the DEF where one pin of a used spare is back on its net before the ECO, or open."""
    start = text.index("\nNETS ")
    head, nets = text[:start], text[start:]
    nets, count = re.subn(r" \( %s %s \)" % (re.escape(name), re.escape(pin)), "", nets)
    if count == 0:
        raise SystemExit(f"spares: {name} {pin} is on no net")
    if before is not None:
        nets, count = re.subn(r"^(\s*- %s)(?=\s)" % re.escape(before), r"\1 ( %s %s )" % (name, pin), nets,
                              count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"spares: no net {before} to put {name} {pin} back on")
    return head + nets


def claim_pin(source, target, name, pin, net):
    """A copy of the change list that gives one pin of a spare another net."""
    with open(source) as handle:
        lines = handle.read().splitlines()
    header = lines[0].split("\t")
    count = 0
    for index, line in enumerate(lines[1:], 1):
        fields = line.split("\t")
        if fields[header.index("instance")] == name and fields[header.index("pin")] == pin:
            fields[header.index("net_after")] = net
            lines[index] = "\t".join(fields)
            count += 1
    if count == 0:
        raise SystemExit(f"spares: {source} does not name {name} {pin}")
    Path(target).write_text("\n".join(lines) + "\n")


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


def check(design, lef, spares, mix, tie_master, chain_flops, report, eco=None):
    used = eco.spares if eco else {}
    pins_on = defaultdict(dict)
    nets_of = defaultdict(lambda: defaultdict(list))
    for net in design.nets.values():
        for instance, pin in net["connections"]:
            if instance.startswith("spare_"):
                pins_on[instance][pin] = net
                nets_of[instance][pin].append(net["name"])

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
        if eco is not None:
            check_place(name, component, eco.places, report)
        if name in used:
            check_claims(name, component, used[name], report)
        if name in chain_flops:
            report.fail(f"{name} is in the scan chain plan")
        cell = lef.macros.get(want)
        if cell is None:
            report.fail(f"{name}: no LEF view of {want}")
            continue
        for pin, shape in cell["pins"].items():
            if shape["use"] in ("POWER", "GROUND"):
                continue
            if pin in used.get(name, {}).get("pins", {}):
                check_used_pin(name, pin, shape, used[name]["pins"][pin], nets_of[name][pin], design, eco, report)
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
        for pin in sorted(set(used.get(name, {}).get("pins", {})) - set(cell["pins"])):
            report.fail(f"{name} has no pin {pin}, which the change list names")

    extra = sorted(n for n in design.components if n.startswith("spare_") and n not in listed)
    if extra:
        report.fail(f"{len(extra)} spare cells are not in the spare list, such as {extra[0]}")


def check_place(name, component, places, report):
    if name not in places:
        report.fail(f"{name} is not in the layout that the ECO started from")
        return
    place = places[name]
    now = (component["x"], component["y"], component["orient"])
    if place is None or abs(now[0] - place[0]) > 5e-4 or abs(now[1] - place[1]) > 5e-4 or now[2] != place[2]:
        report.fail("%s stood at %s before the ECO and stands at (%.3f, %.3f) %s"
                    % (name, "(%.3f, %.3f) %s" % place if place else "no place", *now))


def check_claims(name, component, entry, report):
    if entry["master"] != component["master"]:
        report.fail(f"{name} is {component['master']}, and the change list gives {entry['master']}")
    place = (float(entry["x"]), float(entry["y"]))
    if abs(place[0] - component["x"]) > 5e-4 or abs(place[1] - component["y"]) > 5e-4:
        report.fail(f"{name} stands at ({component['x']:.3f}, {component['y']:.3f}), and the change list gives "
                    f"({entry['x']}, {entry['y']})")
    for pin in entry["twice"]:
        report.fail(f"{name} pin {pin} is in the change list more than once")


def check_used_pin(name, pin, shape, want, nets, design, eco, report):
    side = "output" if shape["direction"] == "OUTPUT" else "input"
    if nets != ([want] if want else []):
        report.fail(f"{name} {side} {pin} is on {', '.join(nets) or 'no net'}, and the change list gives "
                    f"{want or 'none'}")
        return
    if side != "output" or want is None or want in eco.nets:
        return

    # A net that the ECO made must reach exactly the pins that the change list gives it.
    given = eco.wiring[want]
    found = set(design.nets[want]["connections"])
    for instance, other in sorted(found - given):
        report.fail(f"{name} {side} {pin} drives {want}, which reaches {instance} {other} "
                    f"that the change list does not give")
    for instance, other in sorted(given - found):
        report.fail(f"{name} {side} {pin} drives {want}, which misses {instance} {other} of the change list")


def paragraph(text):
    return textwrap.wrap(text, width=115, break_on_hyphens=False) + [""]


def rst_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule]


def write_table(path, def_path, design, lef, spares, mix, tie_master, settings, eco=None):
    found = [row for row in spares if row["name"] in design.components]
    used = [row for row in found if eco is not None and row["name"] in eco.spares]
    left = [row for row in found if row not in used]
    kinds = Counter(row["kind"] for row in left)
    clusters = len({row["cluster"] for row in left})
    gates = sum(count for kind, count in kinds.items() if kind not in ("tie", "dff"))
    share = 100.0 * float(settings.get("spare_fraction", "0"))

    logic = sum(1 for name, component in design.components.items() if not name.startswith("spare_")
                and lef.macros.get(component["master"], {}).get("class") == "CORE")
    if eco is None:
        text = [".. Made by make spare-table from scripts/spare_table.py, from %s." % Path(def_path).name, "",
                "Spare cells", "===========", ""]
        text += paragraph(
            "The layout of ``im2c`` carries %d spare cells (%d gates and %d D flip-flops), so that a later fix can "
            "be made in metal alone. The spare stage adds %g%% of the logic cells that placement leaves, which is "
            "%.1f%% of the %s other logic cells of this layout once the clock trees and the repairs have added "
            "theirs. The spares stand in %d clusters, each around a tie-low cell that holds all their inputs at 0, "
            "clock pins included. Their outputs are open. Every spare is named ``spare_<kind>_<n>``, and each tie "
            "cell ``spare_tie_<n>`` with its net ``spare_tie_net_<n>``. The spares are on no scan chain and no "
            "clock net, and the repairs after their stage leave the gates and tie cells alone. The flops are left "
            "free for the tree builder, which stops on a held flop."
            % (gates + kinds["dff"], gates, kinds["dff"], share, 100.0 * (gates + kinds["dff"]) / max(1, logic),
               format(logic, ","), clusters))
        text += paragraph(
            "``make spare-check`` finds every spare of the list that the spare stage wrote (``spares.tsv`` in the "
            "build folder) in the final layout, with its master, its inputs on its own tie net and its output "
            "open, and fails otherwise.")
    else:
        placed = Counter(row["kind"] for row in found if row["kind"] != "tie")
        clusters = len({row["cluster"] for row in left if row["kind"] != "tie"})
        text = [".. Made by make eco-spare-table from scripts/spare_table.py, from %s and %s of %s." % (
                Path(def_path).name, eco.changes.name, eco.name), "", "Spare cells", "===========", ""]
        text += paragraph(
            "The spare stage placed %d spare cells (%d gates and %d D flip-flops) in the layout of ``im2c``, so "
            "that a later fix can be made in metal alone. It adds %g%% of the logic cells that placement leaves, "
            "which is %.1f%% of the %s other logic cells of this layout once the clock trees and the repairs have "
            "added theirs. %s uses %d of them, and %d spares are left (%d gates and %d D flip-flops). The "
            "spares left stand in %d clusters, each around a tie-low cell that holds all their inputs at 0, clock "
            "pins included. Their outputs are open. Every spare is named ``spare_<kind>_<n>``, and each tie cell "
            "``spare_tie_<n>`` with its net ``spare_tie_net_<n>``. The spares left are on no scan chain and no "
            "clock net, and the repairs after their stage leave the gates and tie cells alone. The flops are left "
            "free for the tree builder, which stops on a held flop."
            % (sum(placed.values()), sum(placed.values()) - placed["dff"], placed["dff"], share,
               100.0 * sum(placed.values()) / max(1, logic), format(logic, ","), capital(eco.name), len(used),
               gates + kinds["dff"], gates, kinds["dff"], clusters))
        text += paragraph(
            "``make eco-spare-check`` finds every spare of the list that the spare stage wrote (``spares.tsv`` in "
            "the build folder) in the final layout of %s, with its master and at its place in the layout that the "
            "ECO started from. A spare that the change list of the ECO (``%s``) uses must have every pin that the "
            "list names on the net that the list gives, and a net that the ECO made on a spare output must reach "
            "exactly the pins that the list gives it. Every other spare input must be on its own tie net and every "
            "other spare output open. The check fails otherwise." % (eco.name, eco.changes.name))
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
    if eco is not None:
        text += used_text(design, lef, used, eco)
    text += ["Types", "-----", ""]
    text += paragraph("The library has no 2:1 mux. An AO22 spare with an inverter spare of its cluster serves as one."
                      + (" These counts and those of the places below are of the spares left." if eco else ""))
    rows = [[kind, master, FUNCTIONS.get(kind, ""), kinds[kind]] for kind, (master, _) in mix.items()]
    rows.append(["tie", tie_master, FUNCTIONS["tie"], kinds["tie"]])
    text += rst_table(["kind", "master", "function", "count"], rows)

    text += places_text(design, left, settings,
                        "Every spare and tie cell" if eco is None else "Every spare left and every tie cell")
    Path(path).write_text("\n".join(text) + "\n")


def capital(text):
    return text[:1].upper() + text[1:]


def counted(number, word):
    return "%d %s%s" % (number, word, "" if number == 1 else "s")


def used_text(design, lef, used, eco):
    title = "Spares used by %s" % eco.name
    text = [title, "-" * len(title), ""]
    flops = sum(1 for row in used if row["kind"] == "dff")
    tied = clocks = ""
    for row in used:
        entry = eco.spares[row["name"]]
        pins = lef.macros[design.components[row["name"]]["master"]]["pins"]
        inputs = [pin for pin, shape in pins.items() if shape["direction"] == "INPUT"
                  and shape["use"] not in ("POWER", "GROUND")]
        if any(pin not in entry["pins"] for pin in inputs):
            tied = " The inputs that the change list does not name stay on the tie net of their cluster."
        for pin in inputs:
            if (pins[pin]["use"] == "CLOCK" or pin == "CLK") and entry["pins"].get(pin):
                clocks += " The flop ``%s`` takes its clock from ``%s``." % (row["name"], entry["pins"][pin])
    text += paragraph(
        "%s uses %s (%s and %s). Every pin of them that its change list names is on the net that the list "
        "gives.%s%s The function of each spare below is the one that the change list gives, and its place is the "
        "lower left corner of its placement in um, the same as before the ECO:"
        % (capital(eco.name), counted(len(used), "spare"), counted(len(used) - flops, "gate"),
           counted(flops, "D flip-flop"), tied or " No input of these spares is left on a tie net.", clocks))
    rows = []
    for name, entry in eco.spares.items():
        component = design.components[name]
        rows.append([name, "; ".join(entry["functions"]), component["master"], "%.3f" % component["x"],
                     "%.3f" % component["y"]])
    return text + rst_table(["name", "function", "master", "x", "y"], rows) + [""]


def places_text(design, found, settings, every):
    die = design.die
    pitch = float(settings.get("spare_pitch", "0"))
    units = settings.get("spare_dense_units", "").split()

    # places by region and by part of the die
    text = ["", "Places", "------", ""]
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

    text += [""] + paragraph("%s, with the lower left corner of its placement in um:" % every)
    rows = []
    for row in sorted(found, key=lambda r: (int(r["cluster"]), r["kind"] != "tie", r["name"])):
        component = design.components[row["name"]]
        rows.append([row["name"], component["master"], "%.3f" % component["x"], "%.3f" % component["y"]])
    return text + rst_table(["name", "master", "x", "y"], rows)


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
    parser.add_argument("--used", metavar="CHANGES", help="change list of a metal-only ECO on the layout, whose "
                        "folder (such as eco1) names the ECO")
    parser.add_argument("--before", metavar="DEF", help="layout that the ECO started from, which holds every "
                        "spare's place (needed with --used)")
    parser.add_argument("--claim", metavar="NAME/PIN=NET", help="check against a copy of the change list that "
                        "gives this spare pin another net")
    parser.add_argument("--undo", metavar="NAME/PIN", help="check a copy of the DEF where this spare pin of the "
                        "change list is on its net before the ECO again")
    arguments = parser.parse_args()
    if (arguments.claim or arguments.undo) and not arguments.used:
        parser.error("--claim and --undo need --used")
    if arguments.used and not arguments.before:
        parser.error("--used needs --before")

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
    if arguments.drop or arguments.connect or arguments.claim or arguments.undo:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)

    eco = None
    if arguments.used:
        changes = Path(arguments.used)
        if arguments.claim:
            spare, _, net = arguments.claim.partition("=")
            name, _, pin = spare.partition("/")
            copy = work / changes.parent.name / changes.name
            copy.parent.mkdir(exist_ok=True)
            claim_pin(changes, copy, name, pin, net)
            print(f"spares: {name} {pin} claimed on {net} in {copy}")
            changes = copy
        eco = Eco(changes, Path(arguments.before), {row["name"] for row in spares})

    if arguments.drop or arguments.connect or arguments.undo:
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
        if arguments.undo:
            name, _, pin = arguments.undo.partition("/")
            if pin not in eco.spares.get(name, {}).get("pins", {}):
                raise SystemExit(f"spares: the change list does not name {name} {pin}")
            before = eco.spares[name]["before"][pin]
            text = undo_pin(text, name, pin, before)
            print(f"spares: {name} {pin} put back on {before or 'no net'}")
        def_path = work / "broken.def"
        def_path.write_text(text)

    design = layout_files.Def(str(def_path))
    if design.die is None:
        raise SystemExit(f"spares: {def_path} has no DIEAREA")
    report = Report()
    check(design, lef, spares, mix, tie_master, chain_flops, report, eco)
    kinds = Counter(row["kind"] for row in spares if row["name"] in design.components)
    report.note("%s: %d of %d listed spares and tie cells found (%s)" % (
        def_path, sum(kinds.values()), len(spares), ", ".join("%s %d" % item for item in sorted(kinds.items()))))
    if eco is not None:
        used = Counter(row["kind"] for row in spares if row["name"] in eco.spares)
        left = kinds - used
        report.note("%s: %s uses %d spares (%s), and %d spares and %d tie cells are left (%s)" % (
            eco.changes, eco.name, sum(used.values()), ", ".join("%s %d" % item for item in sorted(used.items())),
            sum(left.values()) - left["tie"], left["tie"],
            ", ".join("%s %d" % item for item in sorted(left.items()) if item[0] != "tie")))
    failed = len(report.faulty)
    report.note("spares: %d passed, %d failed" % (max(0, len(spares) - failed), failed))
    if failed == 0 and arguments.table:
        write_table(arguments.table, def_path, design, lef, spares, mix, tie_master, settings, eco)
        report.note(f"table written to {arguments.table}")
    print("\n".join(report.lines))
    if work is not None:
        (work / "report.txt").write_text("\n".join(report.lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
