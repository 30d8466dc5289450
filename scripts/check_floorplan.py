#!/usr/bin/env python3
"""Holds a placed im2c DEF and the flow settings to the floorplan and scan plan."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files  # noqa: E402

UTILIZATION_BAND_PCT = 3.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
HALO_UM = 2.0
FLUSH_UM = 0.3
CHANNEL_UM = (9.0, 15.0)
FORWARDED_CLOCK_REACH_UM = 10.0
PORT_BUFFER_REACH_UM = 10.0
SIGNAL_LAYERS = ("M1", "M7")
SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_PIN_LAYER = "M9"

SNAPSHOT_PAIRS = [("u_tx_snap0", "u_tx_snap1"), ("u_tx_snap2", "u_tx_snap3"), ("u_rx_snap0", "u_rx_snap1")]
MATRIX_PAIR = ("u_mat", "u_fac")

# The frozen plan of each variant: its outline (the die_area_um2 goal of its limits),
# its starting utilization, and its macro rows from west to east.
VARIANTS = {
    "base": {"die": (249.480, 124.740), "utilization": 54.0,
             "south": SNAPSHOT_PAIRS, "north": [MATRIX_PAIR]},
    "compact": {"die": (226.260, 113.130), "utilization": 68.0,
                "south": SNAPSHOT_PAIRS[:2], "north": [SNAPSHOT_PAIRS[2], MATRIX_PAIR]},
}
PLAN = VARIANTS["base"]

EDGES = {
    "west": ["rx_data[*]", "rx_frame", "tx0_i[*]", "tx0_q[*]", "tx0_valid", "tx1_i[*]", "tx1_q[*]", "tx1_valid"],
    "east": ["ul_i[*]", "ul_q[*]", "ul_valid", "ul_frame"],
    "north": ["hsel", "haddr[*]", "htrans[*]", "hwrite", "hsize[*]", "hburst[*]", "hprot[*]", "hmastlock",
              "hwdata[*]", "hready", "hrdata[*]", "hreadyout", "hresp"],
    "south": ["clk_core", "hclk", "rx_fclk", "rst_core_n", "rx_rst_n", "hresetn", "scan_en", "scan_mode",
              "scan_in[*]", "scan_out[*]"],
}
CLOCK_PORTS = ("clk_core", "rx_fclk", "hclk")
RECEIVE_LANES = ["rx_data[*]", "rx_frame"]
TRANSMIT_PORTS = ["tx0_*", "tx1_*"]

# chains 0 to 7 in clk_core, 8 in hclk, 9 in rx_fclk, as the shift constraints time them
CHAIN_CLOCKS = ["clk_core"] * 8 + ["hclk", "rx_fclk"]

PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|CLKBUF)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_OUT_GATE = re.compile(r"^AND2x")
SCAN_FLOP = re.compile(r"^SDF")
FALLING_FLOP = re.compile(r"^SDFL")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, text):
        if good:
            self.passed += 1
        else:
            self.failed += 1
        print("%s %s: %s" % ("PASS" if good else "FAIL", name, text))


def matches(name, patterns):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)


def layer_number(layer):
    match = re.match(r"^M(\d+)$", layer or "")
    return int(match.group(1)) if match else None


def setting(settings, *names):
    for name in names:
        if name in settings:
            return settings[name]
    return None


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_outline(report, design, lef, settings, core):
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    report.item("outline", abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE,
                "die %.3f x %.3f um, %.3f:1 (want %.1f:1)" % (width, height, ratio, ASPECT))
    frozen = abs(die[0]) < 0.001 and abs(die[1]) < 0.001 and \
        all(abs(have - want) < 0.001 for have, want in zip((width, height), PLAN["die"]))
    report.item("frozen_outline", frozen, "die %.3f x %.3f um at (%.3f, %.3f), frozen %.3f x %.3f um at the origin" % (
        width, height, die[0], die[1], *PLAN["die"]))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_ratio = core_width / core_height
    report.item("core", abs(core_ratio / ASPECT - 1) <= 2 * ASPECT_TOLERANCE,
                "core %.3f x %.3f um, %.3f:1" % (core_width, core_height, core_ratio))
    if "DIE_AREA" in settings:
        values = [float(v) for v in settings["DIE_AREA"].split()]
        same = len(values) == 4 and all(abs(a - b) < 0.01 for a, b in zip(values, die))
        report.item("settings_outline", same, "DIE_AREA %s against the DEF's %s" % (
            settings["DIE_AREA"], " ".join("%g" % v for v in die)))
    elif "die_size" in settings:
        values = [float(v) for v in settings["die_size"].split()]
        same = len(values) == 2 and all(abs(a - b) < 0.001 for a, b in zip(values, PLAN["die"]))
        report.item("settings_outline", same, "die_size %s, frozen %.3f %.3f" % (settings["die_size"], *PLAN["die"]))
    elif "die_aspect" in settings:
        report.item("settings_outline", abs(float(settings["die_aspect"]) - ASPECT) < 0.001,
                    "die_aspect %s" % settings["die_aspect"])
    else:
        report.item("settings_outline", False, "neither DIE_AREA nor die_aspect is set")


def check_utilization(report, design, lef, settings, core, routed=False):
    cells = macros = 0.0
    for component in design.components.values():
        master = component["master"]
        if layout_files.is_filler(master) or master not in lef.macros:
            continue
        width, height = lef.macros[master]["size"]
        if layout_files.is_macro(master, lef):
            macros += width * height
        else:
            cells += width * height
    area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100 * (cells + macros) / area
    missing = sorted({c["master"] for c in design.components.values() if c["master"] not in lef.macros})
    # The utilization of the plan is the floorplan's starting figure. The clock tree and the repairs add cells
    # after placement, so a routed layout only reports it.
    if routed:
        print("NOTE utilization: %.1f%% of %.0f um2 after the clock tree and repairs (judged at placement)%s" % (
            percent, area, ", no LEF for " + " ".join(missing[:5]) if missing else ""))
        report.item("lef_coverage", not missing, "every cell has a LEF view")
        return
    target = PLAN["utilization"]
    report.item("utilization", abs(percent - target) <= UTILIZATION_BAND_PCT and not missing,
                "%.1f%% of %.0f um2 (cells and taps %.0f, macros %.0f; want %.0f +- %.0f)%s" % (
                    percent, area, cells, macros, target, UTILIZATION_BAND_PCT,
                    ", no LEF for " + " ".join(missing[:5]) if missing else ""))
    value = setting(settings, "CORE_UTILIZATION", "utilization")
    if value is not None:
        share = float(value) * (100 if float(value) <= 1 else 1)
        report.item("settings_utilization", abs(share - target) < 0.01, "utilization setting %s" % value)


def find_macro(design, name, lef):
    # The wrapper instance also holds the macro's clock gate, so only a block counts.
    found = [c for c in design.components.values()
             if re.search(r"(^|[./])%s([./]|$)" % re.escape(name), c["name"])
             and lef.macros.get(c["master"], {}).get("class", "").startswith("BLOCK")]
    return found[0] if len(found) == 1 else None


def pin_side(component, lef):
    pins = [r for p in lef.macros[component["master"]]["pins"].values() if p["use"] == "SIGNAL" for r in p["rects"]]
    width = lef.macros[component["master"]]["size"][0]
    left = sum((r[0] + r[2]) / 2 for r in pins) / len(pins) < width / 2
    mirrored = component["orient"] in ("FN", "S")
    return "west" if left != mirrored else "east"


def check_pair(report, name, pair, design, lef, core, edge):
    members = [find_macro(design, instance, lef) for instance in pair]
    if None in members:
        report.item(name, False, "instances %s not found exactly once" % " ".join(pair))
        return
    problems = []
    for member in members:
        if member["orient"] not in ("N", "S", "FN", "FS"):
            problems.append("%s is turned (%s)" % (member["name"], member["orient"]))
        box = layout_files.box_of(member, lef)
        gap = box[1] - core[1] if edge == "south" else core[3] - box[3]
        if abs(gap) > FLUSH_UM:
            problems.append("%s stands %.2f um off the %s core edge" % (member["name"], gap, edge))
    if not problems:
        west, east = sorted(members, key=lambda c: c["x"])
        channel = layout_files.box_of(east, lef)[0] - layout_files.box_of(west, lef)[2]
        if pin_side(west, lef) != "east" or pin_side(east, lef) != "west":
            problems.append("pins do not face each other (%s %s, %s %s)" % (
                west["name"], west["orient"], east["name"], east["orient"]))
        if not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
            problems.append("channel %.2f um" % channel)
    report.item(name, not problems, "; ".join(problems) or "%s and %s upright, facing, flush with the %s edge" % (
        members[0]["name"], members[1]["name"], edge))


def check_macros(report, design, lef, core):
    placed = [c for c in design.components.values() if c["master"] == "fakeram_256x64"]
    report.item("macro_count", len(placed) == 8, "%d fakeram_256x64 instances (want 8)" % len(placed))
    for edge in ("south", "north"):
        rows = PLAN[edge]
        for pair in rows:
            label = "mat_fac" if pair == MATRIX_PAIR else pair[0][2:] + "_" + pair[1][-1]
            check_pair(report, "macros_" + label, pair, design, lef, core, edge)
        members = [find_macro(design, n, lef) for pair in rows for n in pair]
        if len(rows) > 1 and None not in members:
            order = sorted(members, key=lambda c: c["x"])
            pairs = [{find_macro(design, n, lef)["name"] for n in pair} for pair in rows]
            together = all({c["name"] for c in order[2 * i:2 * i + 2]} == pairs[i] for i in range(len(rows)))
            report.item("macros_snapshot_row" if edge == "south" else "macros_north_row", together, "west to east: " + " ".join(c["name"] for c in order))


def check_halos(report, design, lef, settings):
    macros = [c for c in design.components.values() if layout_files.is_macro(c["master"], lef)]
    wrong = [c["name"] for c in macros if c["halo"] is not None and any(abs(v - HALO_UM) > 0.001 for v in c["halo"])]
    absent = [c["name"] for c in macros if c["halo"] is None]
    report.item("halo", not wrong and not absent, "%d macros with a %.0f um halo%s%s" % (
        len(macros) - len(wrong) - len(absent), HALO_UM,
        ", other halo: " + " ".join(wrong) if wrong else "", ", no halo: " + " ".join(absent) if absent else ""))
    boxes = [layout_files.box_of(c, lef) for c in macros]
    crossing = []
    for row in design.rows:
        width, height = lef.sites.get(row["site"], (row["step_x"], 0.27))
        x_high = row["x"] + (row["count_x"] - 1) * row["step_x"] + width
        y_high = row["y"] + (row["count_y"] - 1) * row["step_y"] + height
        for macro in boxes:
            if (row["x"] < macro[2] + HALO_UM - 0.001 and x_high > macro[0] - HALO_UM + 0.001 and
                    row["y"] < macro[3] + HALO_UM - 0.001 and y_high > macro[1] - HALO_UM + 0.001):
                crossing.append(row["name"])
                break
    report.item("keep_out", not crossing, "%d rows reach within %.0f um of a macro%s" % (
        len(crossing), HALO_UM, " (" + " ".join(crossing[:5]) + ")" if crossing else ""))
    names = [n for n in ("MACRO_PLACE_HALO", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "macro_halo") if n in settings]
    values = [float(v) for n in names for v in settings[n].split()]
    report.item("settings_halo", bool(values) and all(abs(v - HALO_UM) < 0.001 for v in values),
                ", ".join("%s %s" % (n, settings[n]) for n in names) or "no halo setting")
    if "macro_channel" in settings:
        channel = float(settings["macro_channel"])
        report.item("settings_channel", CHANNEL_UM[0] <= channel <= CHANNEL_UM[1], "macro_channel %s" % channel)


def edge_of(box, die):
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] < 0.5 else None


def check_pins(report, design, lef):
    signal = {n: p for n, p in design.pins.items() if p["use"] not in ("POWER", "GROUND")}
    wrong = []
    for name, pin in sorted(signal.items()):
        want = [edge for edge, patterns in EDGES.items() if matches(name, patterns)]
        have = edge_of(layout_files.pin_box(pin), design.die) if pin["placed"] else None
        if not want or have != want[0]:
            wrong.append("%s on %s (want %s)" % (name, have or "no edge", want[0] if want else "no port"))
    report.item("pin_edges", not wrong and len(signal) == 239, "%d signal pins (want 239)%s" % (
        len(signal), ", " + ", ".join(wrong[:8]) if wrong else ""))

    high = [n for n, p in signal.items() if (layer_number(p["layer"]) or 99) > layer_number(SIGNAL_LAYERS[1])]
    report.item("pin_layers", not high, "signal pins above %s: %s" % (SIGNAL_LAYERS[1], " ".join(high[:8]) or "none"))

    lanes = [centre(layout_files.pin_box(p)) for n, p in signal.items() if matches(n, RECEIVE_LANES)]
    transmit = [centre(layout_files.pin_box(p)) for n, p in signal.items() if matches(n, TRANSMIT_PORTS)]
    if lanes and transmit:
        report.item("receive_lanes", max(y for _, y in lanes) < min(y for _, y in transmit),
                    "lanes up to %.2f um, transmit pins from %.2f um" % (
                        max(y for _, y in lanes), min(y for _, y in transmit)))
    forwarded = signal.get("rx_fclk")
    if forwarded and lanes:
        clock = centre(layout_files.pin_box(forwarded))
        lowest = min(lanes, key=lambda point: point[1])
        south = [centre(layout_files.pin_box(p))[0] for n, p in signal.items()
                 if n != "rx_fclk" and matches(n, EDGES["south"])]
        reach = distance(clock, lowest)
        report.item("forwarded_clock", reach <= FORWARDED_CLOCK_REACH_UM and clock[0] < min(south),
                    "rx_fclk at (%.2f, %.2f), %.2f um from the lowest lane, westmost on the south edge: %s" % (
                        clock[0], clock[1], reach, "yes" if clock[0] < min(south) else "no"))
    else:
        report.item("forwarded_clock", False, "rx_fclk or the receive lanes are missing")


def check_port_buffers(report, design, lef):
    by_pin = {}
    for net in design.nets.values():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                by_pin[pin] = net
    missing = []
    far = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND") or name in CLOCK_PORTS:
            continue
        net = by_pin.get(name)
        cells = [design.components.get(i) for i, _ in net["connections"] if i != "PIN"] if net else []
        buffers = [c for c in cells if c and re.match(r"^(BUF|HB)", c["master"])]
        if len(cells) != 1 or len(buffers) != 1:
            missing.append(name)
            continue
        spot = centre(layout_files.box_of(buffers[0], lef))
        if distance(spot, centre(layout_files.pin_box(pin))) > PORT_BUFFER_REACH_UM:
            far.append(name)
    report.item("port_buffers", not missing and not far, "%d ports without a lone buffer%s, %d with one over %.0f um away%s" % (
        len(missing), " (" + " ".join(missing[:6]) + ")" if missing else "",
        len(far), PORT_BUFFER_REACH_UM, " (" + " ".join(far[:6]) + ")" if far else ""))


class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net in design.nets.values():
            for instance, pin in net["connections"]:
                self.net_of[(instance, pin)] = net["name"]
                if instance == "PIN":
                    port = design.pins.get(pin)
                    if port and port["direction"] == "INPUT":
                        self.driver[net["name"]] = (instance, pin)
                    else:
                        self.loads.setdefault(net["name"], []).append((instance, pin))
                    continue
                master = design.components.get(instance, {}).get("master")
                direction = lef.macros.get(master, {}).get("pins", {}).get(pin, {}).get("direction", "INPUT")
                if direction == "OUTPUT":
                    self.driver[net["name"]] = (instance, pin)
                else:
                    self.loads.setdefault(net["name"], []).append((instance, pin))

    def master(self, instance):
        return self.design.components[instance]["master"]

    def pins_of(self, instance, direction):
        cell = self.lef.macros.get(self.master(instance), {"pins": {}})
        return [p for p, d in cell["pins"].items() if d["direction"] == direction]

    def source_port(self, net):
        """The input port that drives a net through buffers, if any."""
        for _ in range(200):
            cell, pin = self.driver.get(net, (None, None))
            if cell == "PIN":
                return pin
            if cell is None or not re.match(r"^(BUF|HB|CLKBUF)", self.master(cell)):
                return None
            net = self.net_of.get((cell, "A"))
        return None

    def forward(self, net):
        """Scan inputs and scan output ports reached from a net through buffers, inverters
        and the AND gates that scan_mode opens ahead of scan_out."""
        found, seen, todo = [], set(), [net]
        while todo:
            name = todo.pop()
            if name in seen:
                continue
            seen.add(name)
            for instance, pin in self.loads.get(name, []):
                if instance == "PIN":
                    # A chain flop may also drive a functional output through its own port
                    # buffer, so only the scan outputs count as the chain's next step.
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI" and SCAN_FLOP.match(self.master(instance)):
                    found.append((instance, pin))
                elif SCAN_OUT_GATE.match(self.master(instance)) and pin in ("A", "B"):
                    enable = self.net_of.get((instance, "B" if pin == "A" else "A"))
                    if self.source_port(enable) == "scan_mode" and (instance, "Y") in self.net_of:
                        todo.append(self.net_of[(instance, "Y")])
                elif PASS_THROUGH.match(self.master(instance)):
                    for out in self.pins_of(instance, "OUTPUT"):
                        if (instance, out) in self.net_of:
                            todo.append(self.net_of[(instance, out)])
        return found

    def clock_source(self, instance):
        """The clock port behind a flop's clock pin, and whether it arrives inverted."""
        net = self.net_of.get((instance, "CLK"))
        inverted = False
        for _ in range(200):
            if net is None or net not in self.driver:
                return None, inverted
            cell, pin = self.driver[net]
            if cell == "PIN":
                return pin, inverted
            master = self.master(cell)
            if master.startswith("INV") or master.startswith("CKINV"):
                inverted = not inverted
            elif not (PASS_THROUGH.match(master) or CLOCK_GATE.match(master)):
                return None, inverted
            net = self.net_of.get((cell, "CLK" if CLOCK_GATE.match(master) else "A"))
        return None, inverted


    def clock_branch(self, instance, capture_pattern=None):
        """The first clock gate on the way from a flop's clock pin to its port, or free. The
        receive capture flops are a branch of their own, which the tree builds later."""
        if capture_pattern and matches(instance, [capture_pattern]):
            return "capture"
        net = self.net_of.get((instance, "CLK"))
        for _ in range(200):
            if net is None or net not in self.driver:
                return None
            cell, pin = self.driver[net]
            if cell == "PIN":
                return "free"
            master = self.master(cell)
            if CLOCK_GATE.match(master):
                return cell
            if not PASS_THROUGH.match(master):
                return None
            net = self.net_of.get((cell, "A"))
        return None


def branch_runs(branches):
    """Runs of equal branches in chain order, and the branches that come back after
    the chain has left them."""
    runs = [branch for index, branch in enumerate(branches) if index == 0 or branch != branches[index - 1]]
    repeated = sorted({branch for branch in runs if runs.count(branch) > 1})
    return runs, repeated


def check_chains(report, design, lef, settings):
    count = setting(settings, "scan_chain_count")
    if count is not None:
        report.item("settings_chains", int(count) == len(CHAIN_CLOCKS), "scan_chain_count %s" % count)
    netlist = Netlist(design, lef)
    capture = setting(settings, "capture_pattern")
    for index, clock in enumerate(CHAIN_CLOCKS):
        start = "scan_in[%d]" % index
        end = "scan_out[%d]" % index
        net = netlist.net_of.get(("PIN", start))
        flops, problems, seen = [], [], set()
        while net is not None and not problems:
            reached = netlist.forward(net)
            if len(reached) != 1:
                problems.append("%s reaches %d scan inputs or ports" % (net, len(reached)))
                break
            instance, pin = reached[0]
            if instance == "PIN":
                if pin != end:
                    problems.append("ends on %s" % pin)
                break
            if instance in seen:
                problems.append("loops at %s" % instance)
                break
            seen.add(instance)
            flops.append(instance)
            outputs = [p for p in netlist.pins_of(instance, "OUTPUT") if (instance, p) in netlist.net_of]
            net = netlist.net_of[(instance, outputs[0])] if outputs else None
        if net is None and not problems:
            problems.append("broken after %d flops" % len(flops))
        if not flops and not problems:
            problems.append("no scan flop")
        edges = []
        for flop in flops:
            source, inverted = netlist.clock_source(flop)
            if source != clock:
                problems.append("%s clocked by %s" % (flop, source or "nothing traced"))
                break
            edges.append("fall" if bool(FALLING_FLOP.match(netlist.master(flop))) != inverted else "rise")
        # Consecutive flops share a clock branch, so the chain leaves each branch once.
        runs, repeated = branch_runs([netlist.clock_branch(flop, capture) for flop in flops])
        if repeated:
            problems.append("%d clock branches entered more than once, such as %s" % (len(repeated), repeated[0]))
        if clock == "rx_fclk" and "rise" in edges and "fall" in edges[edges.index("rise"):]:
            problems.append("a falling-edge flop follows a rising-edge one")
        if clock != "rx_fclk" and "fall" in edges:
            problems.append("%d falling-edge flops" % edges.count("fall"))
        report.item("chain_%d" % index, not problems, "%s: %d flops in %s, %d changes of clock branch%s" % (
            start, len(flops), clock, max(len(runs) - 1, 0), ", " + "; ".join(problems) if problems else ""))


def check_layers(report, design, settings):
    low = setting(settings, "MIN_ROUTING_LAYER", "min_signal_layer")
    high = setting(settings, "MAX_ROUTING_LAYER", "max_signal_layer")
    report.item("routing_layers", low in ("M1", "M2") and high == SIGNAL_LAYERS[1],
                "lowest signal layer %s, highest %s (want %s or M2, and %s)" % (
                    low, high, SIGNAL_LAYERS[0], SIGNAL_LAYERS[1]))
    limit = layer_number(SIGNAL_LAYERS[1])
    above = sorted(n for n, net in design.nets.items() if any((layer_number(l) or 99) > limit for l in net["layers"]))
    report.item("signal_wires", not above, "%d signal nets with wires above %s%s" % (
        len(above), SIGNAL_LAYERS[1], " (" + " ".join(above[:5]) + ")" if above else ""))
    for supply in ("VDD", "VSS"):
        layers = design.special_layers.get(supply, set())
        report.item("supply_" + supply, all(l in layers for l in SUPPLY_LAYERS),
                    "%s wired on %s" % (supply, " ".join(sorted(layers, key=lambda l: layer_number(l) or 99)) or "nothing"))
    supply_pins = {n: p for n, p in design.pins.items() if p["use"] in ("POWER", "GROUND")}
    nets = {p["net"] for p in supply_pins.values()}
    low_pins = sorted(n for n, p in supply_pins.items() if p["layer"] != SUPPLY_PIN_LAYER)
    report.item("supply_pins", {"VDD", "VSS"} <= nets and not low_pins,
                "%d supply pins on %s, nets %s%s" % (len(supply_pins) - len(low_pins), SUPPLY_PIN_LAYER,
                                                     " ".join(sorted(nets)) or "none",
                                                     ", elsewhere: " + " ".join(low_pins[:4]) if low_pins else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("settings", nargs="+", help="flow settings (Tcl or make syntax), a later file over an earlier one")
    parser.add_argument("--variant", choices=sorted(VARIANTS), default="base", help="the frozen plan to judge against")
    parser.add_argument("--routed", action="store_true", help="a routed DEF: utilization is reported, not judged")
    parser.add_argument("--lef", action="append", help="LEF files, technology first (default: the ASAP7 platform's)")
    arguments = parser.parse_args()

    lef = layout_files.read_lefs(arguments.lef or layout_files.default_lefs())
    design = layout_files.Def(arguments.def_file)
    global PLAN
    PLAN = VARIANTS[arguments.variant]
    settings = {}
    for path in arguments.settings:
        settings.update(layout_files.read_settings(path))
    core = design.core(lef)
    report = Report()
    if design.die is None or core is None:
        report.item("read", False, "the DEF has no DIEAREA or no rows")
    else:
        check_outline(report, design, lef, settings, core)
        check_utilization(report, design, lef, settings, core, arguments.routed)
        check_macros(report, design, lef, core)
        check_halos(report, design, lef, settings)
        check_pins(report, design, lef)
        check_port_buffers(report, design, lef)
        check_chains(report, design, lef, settings)
        check_layers(report, design, settings)
    print("floorplan: %d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
