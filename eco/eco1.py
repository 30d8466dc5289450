#!/usr/bin/env python3
"""Plan of ECO 1 on the routed layout of release 1.1: the nets that it taps and the spares it uses."""

import argparse
import csv
import gzip
import math
import random
import re
import sys
from pathlib import Path

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
STATUS_WORD = 0x003
ADDRESS_BITS = range(2, 12)
DONE_SEEN = "u_regs.done_seen"
MAX_SUPPORT = 26


# Liberty: the function of each output pin, and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "state": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = cell["pins"].setdefault(match.group(1), {})
                    continue
                if re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\s*[(:]", line):
                    cell["state"] = True
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None:
                    pin["direction"] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None:
                    pin["function"] = match.group(1)
    return cells


# netlist: instances with their pins' nets, and the ports
def read_netlist(path):
    text = Path(path).read_text()
    ports = set()
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        ports.update(name.strip() for name in match.group(2).split(","))
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            if pin.group(2).strip():
                pins[pin.group(1)] = pin.group(2).strip()
        instances[name.lstrip("\\")] = (master, pins)
    return instances, ports


# DEF: the lower left corner of every placed component, in um
def read_places(path):
    places = {}
    with open(path) as stream:
        units = 1000
        inside = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


# DEF: the routing layers that each of the named nets has wires on
def read_net_layers(path, names):
    layers = {name: set() for name in names}
    current = None
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                current = name if name in layers else None
            if current is not None:
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", line):
                    layers[current].add(layer)
                for via in re.findall(r"\)\s+(VIA\d)(\d)", line):
                    layers[current].update({f"M{via[0][-1]}", f"M{via[1]}"})
    return layers


class Design:
    def __init__(self, netlist, def_file, libraries):
        self.cells = read_liberty(libraries)
        self.instances, self.ports = read_netlist(netlist)
        self.places = read_places(def_file)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            if master not in self.cells:
                if pins:
                    raise SystemExit(f"no Liberty model for {master} ({name})")
                continue
            for pin, net in pins.items():
                if self.cells[master]["pins"].get(pin, {}).get("direction") == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {name.split("$")[0]: name for name in self.instances if "$" in name}
        self.values = {}
        self.forced = {}

    def register(self, rtl_name):
        if rtl_name not in self.registers:
            raise SystemExit(f"no register {rtl_name} in the netlist")
        return self.registers[rtl_name]

    def pin_net(self, instance, pin):
        if instance not in self.instances or pin not in self.instances[instance][1]:
            raise SystemExit(f"no pin {instance}/{pin} in the netlist")
        return self.instances[instance][1][pin]

    def place(self, instance):
        if instance not in self.places:
            raise SystemExit(f"{instance} is not placed in the DEF")
        return self.places[instance]

    def net_places(self, net):
        ends = list(self.loads.get(net, []))
        if net in self.driver:
            ends.append(self.driver[net])
        return [self.places[name] for name, _ in ends if name in self.places]

    # Signatures: every net's value in PATTERNS random states of the registers and ports, as one
    # integer. Registers named in forced get the given values, so that rare cases (one address)
    # are well represented.
    def simulate(self, seed=1):
        generator = random.Random(seed)
        values = {}
        for instance, state in self.forced.items():
            values[self.pin_net(instance, "QN")] = ~state & MASK
        compiled = {}
        for start in list(self.driver) + list(self.ports):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                source = self.driver.get(net)
                if source is None:
                    values[net] = generator.getrandbits(PATTERNS)
                    stack.pop()
                    continue
                name, pin = source
                master, pins = self.instances[name]
                cell = self.cells[master]
                function = cell["pins"][pin].get("function")
                if cell["state"] or function is None:
                    values[net] = generator.getrandbits(PATTERNS)
                    stack.pop()
                    continue
                if function.strip() in ("0", "1"):
                    values[net] = MASK if function.strip() == "1" else 0
                    stack.pop()
                    continue
                inputs = {p: n for p, n in pins.items() if cell["pins"].get(p, {}).get("direction") == "input"}
                waiting = [n for n in inputs.values() if n not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                key = (master, pin)
                if key not in compiled:
                    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                    compiled[key] = compile(expression, key[0], "eval")
                values[net] = eval(compiled[key], {}, {p: values[n] for p, n in inputs.items()}) & MASK
                stack.pop()
        self.values = values

    def state(self, rtl_name):
        return ~self.values[self.pin_net(self.register(rtl_name), "QN")] & MASK

    def nets_equal(self, signature):
        return sorted(net for net, value in self.values.items() if value == signature and net in self.driver)

    # The nets that a net reaches through buffers and inverters alone, each with the number of
    # inversions on the way, modulo 2.
    def tree(self, root):
        found = {root: 0}
        stack = [root]
        while stack:
            net = stack.pop()
            for name, pin in self.loads.get(net, []):
                master, pins = self.instances[name]
                if not master.startswith(("BUF", "INV", "HB")) or pin != "A":
                    continue
                output = pins.get("Y")
                if output and output not in found:
                    found[output] = found[net] ^ (1 if master.startswith("INV") else 0)
                    stack.append(output)
        return found

    # Proves that a net computes a function, over every state of the registers and ports of its
    # cone (at most MAX_SUPPORT of them). The function takes the states by register or port
    # name, each an integer with a bit for every combination.
    def computes(self, net, function):
        support = []
        inner = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            cell = self.cells[self.instances[source[0]][0]] if source else None
            if cell is None or cell["state"] or cell["pins"][source[1]].get("function") is None:
                support.append(current)
                continue
            inner.add(current)
            pins = self.instances[source[0]][1]
            stack += [n for p, n in pins.items() if cell["pins"].get(p, {}).get("direction") == "input"]
        if len(support) > MAX_SUPPORT:
            raise SystemExit(f"{net}: {len(support)} inputs in its cone, more than {MAX_SUPPORT} to enumerate")
        width = 1 << len(support)
        full = (1 << width) - 1
        values = {}
        for index, name in enumerate(support):
            pattern = ((1 << (1 << index)) - 1) << (1 << index)
            length = 1 << (index + 1)
            while length < width:
                pattern |= pattern << length
                length *= 2
            values[name] = pattern & full
        while inner:
            ready = []
            for current in sorted(inner):
                master, pins = self.instances[self.driver[current][0]]
                cell = self.cells[master]
                inputs = {p: n for p, n in pins.items() if cell["pins"].get(p, {}).get("direction") == "input"}
                if all(n in values for n in inputs.values()):
                    expression = cell["pins"][self.driver[current][1]]["function"]
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    values[current] = eval(expression, {}, {p: values[n] for p, n in inputs.items()}) & full
                    ready.append(current)
            if not ready:
                raise SystemExit(f"{net}: its cone has a loop")
            inner -= set(ready)
        states = {}
        for name in support:
            source = self.driver.get(name)
            if source and self.cells[self.instances[source[0]][0]]["state"]:
                states[source[0].split("$")[0]] = ~values[name] & full
            else:
                states[name] = values[name]
        if values[net] != function(states) & full:
            raise SystemExit(f"{net} does not compute its function in every state of its {len(support)} inputs")
        return len(support)


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def nearest_net(design, nets, point):
    best = None
    for net in nets:
        places = design.net_places(net)
        if not places:
            continue
        gap = min(distance(point, place) for place in places)
        if best is None or gap < best[0]:
            best = (gap, net)
    if best is None:
        raise SystemExit(f"no net to join near {point}")
    return best[1]


def read_spares(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    return {row["name"]: row for row in rows if row["kind"] != "tie"}


class Plan:
    def __init__(self, design, spares):
        self.design = design
        self.spares = spares
        self.used = {}
        self.commands = []
        self.changes = []

    # The spare of a kind that lies closest to the nets it taps: the sum of its distances to
    # the nearest pin of each, with a quarter of its distance to the anchor of the change, so
    # that the new logic stays together.
    def take_spare(self, kind, anchor, function, taps=()):
        free = [row for name, row in self.spares.items() if row["kind"] == kind and name not in self.used]
        if not free:
            raise SystemExit(f"no free spare of kind {kind}")

        def cost(row):
            point = (float(row["x_um"]), float(row["y_um"]))
            gaps = [min(distance(point, place) for place in self.design.net_places(net)) for net in taps]
            return sum(gaps) + 0.25 * distance(point, anchor), row["name"]
        row = min(free, key=cost)
        self.used[row["name"]] = function
        return row["name"]

    def connect(self, instance, pin, net, function, new_net=False):
        design = self.design
        before = design.instances[instance][1].get(pin, "")
        if new_net and net not in design.driver and net not in design.loads:
            self.commands.append(f"eco_net {net}")
        if before:
            self.commands.append(f"eco_cut {{{instance}}} {pin}")
        self.commands.append(f"eco_join {{{instance}}} {pin} {net}")
        design.loads.setdefault(net, [])
        x, y = design.place(instance)
        self.changes.append((function, instance, design.instances[instance][0], f"{x:.3f}", f"{y:.3f}", pin,
                             before or "-", net))


# Registers are found by their RTL names and logic nets by the function they compute over the
# registers. A free-running clk_core leaf is a net that carries the port's clock through
# buffers alone: a clock gate holds state, so a gated clock has a signature of its own.
def plan_done_seen(design, plan):
    # states with the STATUS word in half of the patterns
    generator = random.Random(7)
    address = {bit: generator.getrandbits(PATTERNS) for bit in ADDRESS_BITS}
    at_status = generator.getrandbits(PATTERNS)
    for bit in ADDRESS_BITS:
        wanted = MASK if (STATUS_WORD >> (bit - 2)) & 1 else 0
        design.forced[design.register(f"u_regs.op_addr[{bit}]")] = (address[bit] & ~at_status | wanted & at_status) & MASK
    design.simulate()

    status_address = MASK
    for bit in ADDRESS_BITS:
        state = design.state(f"u_regs.op_addr[{bit}]")
        status_address &= state if (STATUS_WORD >> (bit - 2)) & 1 else ~state
    status_address &= MASK
    status_write = design.state("u_regs.busy") & design.state("u_regs.op_write") & status_address

    def one(name, signature):
        nets = design.nets_equal(signature)
        if len(nets) != 1:
            raise SystemExit(f"{name}: {len(nets)} nets compute it, one expected: {nets[:8]}")
        return nets[0]

    taps = {
        "update_done_n": design.pin_net(design.register("u_scheduler.update_done"), "QN"),
        "wdata13_n": design.pin_net(design.register("u_regs.op_wdata[13]"), "QN"),
        "status_write_n": one("status_write_n", ~status_write & MASK),
        "status_address_n": one("status_address_n", ~status_address & MASK),
        "rdata13_next": design.pin_net(design.register("u_regs.rdata[13]"), "D"),
    }

    # The signatures find the two logic nets, and an enumeration of their cones proves them.
    def address_is_status(states):
        result = -1
        for bit in ADDRESS_BITS:
            state = states[f"u_regs.op_addr[{bit}]"]
            result &= state if (STATUS_WORD >> (bit - 2)) & 1 else ~state
        return result
    proved = [design.computes(taps["status_address_n"], lambda states: ~address_is_status(states)),
              design.computes(taps["status_write_n"], lambda states: ~(
                  states["u_regs.busy"] & states["u_regs.op_write"] & address_is_status(states)))]
    print(f"status_address_n and status_write_n proved over every state of their {proved[0]} and {proved[1]} inputs")

    # Buffer trees: busy and the inverted core reset from their sources, and the clk_core leaves
    # that carry the port's clock through buffers alone, with no clock gate between.
    busy_nets = [net for net, inverted in design.tree(design.pin_net(design.register("u_regs.busy"), "QN")).items()
                 if inverted]
    reset_n = [net for net, inverted in design.tree(design.pin_net("u_reset.u_core_release.u_bypass", "Y")).items()
               if inverted]
    leaves = [net for net, inverted in design.tree("clk_core").items()
              if not inverted and any(design.instances[name][0].startswith(("SDF", "DFF")) and pin == "CLK"
                                      for name, pin in design.loads.get(net, []))]
    if not busy_nets or not reset_n or not leaves:
        raise SystemExit("no busy net, inverted core reset net or free-running clk_core leaf")

    # Spares nearest to the logic that the flag joins: the read data register and the
    # drivers of the nets it taps.
    anchor_points = [design.place(design.register("u_regs.rdata[13]"))]
    anchor_points += [design.place(design.driver[net][0]) for net in taps.values() if net in design.driver]
    anchor = (sum(p[0] for p in anchor_points) / len(anchor_points), sum(p[1] for p in anchor_points) / len(anchor_points))

    flop = plan.take_spare("dff", anchor, "done_seen register")
    update_done = plan.take_spare("inv", anchor, "done_seen: update_done", [taps["update_done_n"]])
    clear = plan.take_spare("nor2", anchor, "done_seen: write of 1 to STATUS[13]",
                            [taps["status_write_n"], taps["wdata13_n"]])
    status_done = plan.take_spare("nor2", anchor, "read: STATUS selected and done_seen", [taps["status_address_n"]])
    read = plan.take_spare("ao21", anchor, "read: rdata[13] next state", [taps["rdata13_next"]])
    hold = plan.take_spare("nor2", anchor, "done_seen: held unless cleared")
    next_state = plan.take_spare("ao22", anchor, "done_seen: next state")

    # done_seen next = !reset & update_done | !reset & (done_seen & !(status write & wdata[13]))
    plan.connect(update_done, "A", taps["update_done_n"], "done_seen: update_done")
    plan.connect(update_done, "Y", "eco1_update_done", "done_seen: update_done", new_net=True)
    plan.connect(clear, "A", taps["status_write_n"], "done_seen: write of 1 to STATUS[13]")
    plan.connect(clear, "B", taps["wdata13_n"], "done_seen: write of 1 to STATUS[13]")
    plan.connect(clear, "Y", "eco1_done_clear", "done_seen: write of 1 to STATUS[13]", new_net=True)
    plan.connect(hold, "A", "eco1_done_seen_n", "done_seen: held unless cleared", new_net=True)
    plan.connect(hold, "B", "eco1_done_clear", "done_seen: held unless cleared")
    plan.connect(hold, "Y", "eco1_done_hold", "done_seen: held unless cleared", new_net=True)
    reset_net = nearest_net(design, reset_n, design.place(next_state))
    plan.connect(next_state, "A1", reset_net, "done_seen: next state")
    plan.connect(next_state, "A2", "eco1_update_done", "done_seen: next state")
    plan.connect(next_state, "B1", reset_net, "done_seen: next state")
    plan.connect(next_state, "B2", "eco1_done_hold", "done_seen: next state")
    plan.connect(next_state, "Y", "eco1_done_seen_next", "done_seen: next state", new_net=True)
    leaf = nearest_net(design, leaves, design.place(flop))
    plan.connect(flop, "CLK", leaf, "done_seen register")
    plan.connect(flop, "D", "eco1_done_seen_next", "done_seen register")
    plan.connect(flop, "QN", "eco1_done_seen_n", "done_seen register")

    # rdata[13] next = old next | busy & STATUS selected & done_seen
    plan.connect(status_done, "A", "eco1_done_seen_n", "read: STATUS selected and done_seen")
    plan.connect(status_done, "B", taps["status_address_n"], "read: STATUS selected and done_seen")
    plan.connect(status_done, "Y", "eco1_status_done", "read: STATUS selected and done_seen", new_net=True)
    plan.connect(read, "A1", "eco1_status_done", "read: rdata[13] next state")
    taps["busy"] = nearest_net(design, busy_nets, design.place(read))
    plan.connect(read, "A2", taps["busy"], "read: rdata[13] next state")
    plan.connect(read, "B", taps["rdata13_next"], "read: rdata[13] next state")
    plan.connect(read, "Y", "eco1_rdata13_next", "read: rdata[13] next state", new_net=True)
    plan.connect(design.register("u_regs.rdata[13]"), "D", "eco1_rdata13_next", "read: rdata[13] next state")
    return taps, reset_net, leaf, flop


# Every clock gate's test enable moves from scan_mode to scan_en. Where a buffer of the
# scan_mode tree feeds clock gates, it can take its input from the nearest scan_en net, so
# that its whole branch carries scan_en from then on; the other loads of that branch (reset
# bypasses) then move to the nearest scan_mode net that stays. A gate on a branch that stays
# moves alone. Of all the choices of buffers (the tree has a few), the plan takes the one with
# the least cost, counted as 10 um for each pin that changes plus the distance of each new
# connection, so few pins change and the new wires stay short.
PIN_COST_UM = 10.0


def plan_test_enables(design, plan):
    gates = sorted(name for name, (master, _) in design.instances.items() if master.startswith("ICG"))
    mode_nets = set(design.nets_equal(design.values["scan_mode"]))
    enable_nets = design.nets_equal(design.values["scan_en"])

    def is_gate_enable(name, pin):
        return design.instances[name][0].startswith("ICG") and pin == "SE"

    def branch_net(name):
        master, pins = design.instances[name]
        outputs = [net for pin, net in pins.items()
                   if design.cells[master]["pins"].get(pin, {}).get("direction") == "output"]
        return outputs[0] if len(outputs) == 1 and outputs[0] in mode_nets else None

    # the tree below the port's own buffer, which stays on the port
    port_buffers = [name for name, _ in design.loads.get("scan_mode", []) if branch_net(name)]
    if len(port_buffers) != 1:
        raise SystemExit(f"the scan_mode port drives {len(port_buffers)} buffers, one expected")
    port_net = branch_net(port_buffers[0])
    buffers = {}
    leaves = []

    def walk(net, above):
        for name, pin in sorted(design.loads.get(net, [])):
            below = branch_net(name)
            if below:
                buffers[name] = (below, above)
                walk(below, above + [name])
            else:
                leaves.append((name, pin, net, above))
    walk(port_net, [])
    if sorted(name for name, pin, _, _ in leaves if is_gate_enable(name, pin)) != gates:
        raise SystemExit("not every clock gate's test enable is on the scan_mode tree")

    enable_gap = {}

    def to_enable(name):
        if name not in enable_gap:
            point = design.place(name)
            target = nearest_net(design, enable_nets, point)
            enable_gap[name] = (target, min(distance(point, place) for place in design.net_places(target)))
        return enable_gap[name]

    best = None
    names = sorted(buffers)
    for mask in range(1 << len(names)):
        chosen = {names[index] for index in range(len(names)) if mask >> index & 1}
        if any(set(buffers[name][1]) & chosen for name in chosen):
            continue
        moved_nets = set()
        for name in chosen:
            moved_nets.add(buffers[name][0])
            moved_nets.update(buffers[other][0] for other in buffers if name in buffers[other][1])
        staying = sorted(net for net in mode_nets if net not in moved_nets and net in design.driver)
        cost = 0.0
        actions = []
        for name in sorted(chosen):
            target, gap = to_enable(name)
            cost += PIN_COST_UM + gap
            actions.append((name, "A", target, "test enable of {} gates"))
        feasible = True
        for name, pin, net, above in leaves:
            moved = net in moved_nets
            if is_gate_enable(name, pin) and not moved:
                target, gap = to_enable(name)
                cost += PIN_COST_UM + gap
                actions.append((name, pin, target, "test enable"))
            elif not is_gate_enable(name, pin) and moved:
                if not staying:
                    feasible = False
                    break
                point = design.place(name)
                target = nearest_net(design, staying, point)
                cost += PIN_COST_UM + min(distance(point, place) for place in design.net_places(target))
                actions.append((name, pin, target, "scan_mode of a reset bypass"))
        if feasible and (best is None or cost < best[0]):
            best = (cost, chosen, actions)

    cost, chosen, actions = best
    counts = {}
    for name in chosen:
        branch = {buffers[name][0]} | {buffers[other][0] for other in buffers if name in buffers[other][1]}
        counts[name] = sum(1 for leaf, pin, net, _ in leaves if net in branch and is_gate_enable(leaf, pin))
    for name, pin, target, function in actions:
        plan.connect(name, pin, target, function.format(counts.get(name, 0)))
    alone = [name for name, pin, _, function in actions if function == "test enable"]
    if sum(counts.values()) + len(alone) != len(gates):
        raise SystemExit(f"{sum(counts.values()) + len(alone)} of {len(gates)} clock gates moved to scan_en")
    return gates, [(name, counts[name]) for name in sorted(chosen)], alone, cost


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def write_table(path, plan, touched):
    lines = [".. Made by make eco-table from eco/eco1.py, on the final layout of release 1.1.", "",
             "Change list of ECO 1", "====================", "",
             f"The ECO uses {len(plan.used)} spare cells and changes {len(plan.changes)} pins on {len(touched)} nets, "
             f"{sum(1 for net in touched if net.startswith('eco1_'))} of them new. Places are the lower left corners "
             "of the cells in um.", "", "Spare cells used", "----------------", ""]
    masters = {row[1]: (row[2], row[3], row[4]) for row in plan.changes}
    lines += rst_table(["spare", "master", "x", "y", "function"],
                       [[name, *masters[name], function] for name, function in plan.used.items()])
    lines += ["Pins changed", "------------", ""]
    lines += rst_table(["function", "instance", "pin", "net before", "net after"],
                       [[row[0], f"``{row[1]}``", row[5], row[6], row[7]] for row in plan.changes])
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--spares", required=True, help="spare list of the spare stage")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="edit commands for the layout stage")
    parser.add_argument("--changes", required=True, help="change list, tab-separated")
    parser.add_argument("--top-layer", default="M4", help="highest layer of the change where the router can keep to it")
    parser.add_argument("--table", help="the change list as a reStructuredText table")
    parser.add_argument("--registers", required=True, help="the RTL register that each spare flop holds")
    arguments = parser.parse_args()

    design = Design(arguments.netlist, arguments.def_file, arguments.liberty)
    plan = Plan(design, read_spares(arguments.spares))
    missing = [name for name in plan.spares if name not in design.instances]
    if missing:
        raise SystemExit(f"{len(missing)} spares of the list are not in the netlist, such as {missing[0]}")

    taps, reset_net, leaf, flop = plan_done_seen(design, plan)
    gates, branches, moved, cost = plan_test_enables(design, plan)
    if len(gates) != 42:
        raise SystemExit(f"{len(gates)} clock gates found, 42 expected")

    # Nets that the change taps and whose wires all lie at or below the top layer of the
    # change are held to it. A range on a net with wires above it would have it routed anew.
    top = int(arguments.top_layer.lstrip("M"))
    existing = sorted({row[7] for row in plan.changes if not row[7].startswith("eco1_")}
                      | {row[6] for row in plan.changes if row[6] != "-"})
    layers = read_net_layers(arguments.def_file, existing)
    low = [net for net in existing if all(int(layer[1:]) <= top for layer in layers[net])]
    plan.commands += [f"eco_low {net}" for net in low]
    Path(arguments.edits).write_text("\n".join(plan.commands) + "\n")
    Path(arguments.registers).write_text(f"spare\tregister\n{flop}\t{DONE_SEEN}\n")
    with open(arguments.changes, "w") as stream:
        stream.write("function\tinstance\tmaster\tx_um\ty_um\tpin\tnet_before\tnet_after\n")
        for row in plan.changes:
            stream.write("\t".join(row) + "\n")
    touched = {row[6] for row in plan.changes if row[6] != "-"} | {row[7] for row in plan.changes}
    if arguments.table:
        write_table(arguments.table, plan, touched)
    print(f"done_seen: spares {', '.join(plan.used)}")
    print(f"taps: {', '.join(f'{k}={v}' for k, v in taps.items())}, reset {reset_net}, clock {leaf}")
    print(f"test enables: {len(gates)} gates, {sum(count for _, count in branches)} behind "
          f"{len(branches)} moved buffers ({', '.join(name for name, _ in branches)}), {len(moved)} moved alone, "
          f"cost {cost:.1f} um")
    print(f"{len(plan.changes)} pin changes on {len(touched)} nets")


if __name__ == "__main__":
    sys.exit(main())
