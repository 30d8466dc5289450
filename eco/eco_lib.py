"""Metal-only ECO on a routed layout: netlist queries by function, spare choice and the edits for the route stage."""

import csv
import gzip
import math
import random
import re
from pathlib import Path

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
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

    # Nets that the change taps and whose wires all lie at or below the top layer of the
    # change are held to it. A range on a net with wires above it would have it routed anew.
    def hold_low(self, def_file, top_layer, new_prefix):
        top = int(top_layer.lstrip("M"))
        existing = sorted({row[7] for row in self.changes if not row[7].startswith(new_prefix)}
                          | {row[6] for row in self.changes if row[6] != "-"})
        layers = read_net_layers(def_file, existing)
        low = [net for net in existing if all(int(layer[1:]) <= top for layer in layers[net])]
        self.commands += [f"eco_low {net}" for net in low]
        return low

    def touched(self):
        return {row[6] for row in self.changes if row[6] != "-"} | {row[7] for row in self.changes}

    def write_edits(self, path):
        Path(path).write_text("\n".join(self.commands) + "\n")

    def write_changes(self, path):
        with open(path, "w") as stream:
            stream.write("function\tinstance\tmaster\tx_um\ty_um\tpin\tnet_before\tnet_after\n")
            for row in self.changes:
                stream.write("\t".join(row) + "\n")

    # the change list as reStructuredText, under a comment that names its make target
    def write_table(self, path, origin, title, new_prefix):
        touched = self.touched()
        lines = [f".. {origin}", "", title, "=" * len(title), "",
                 f"The ECO uses {len(self.used)} spare cells and changes {len(self.changes)} pins on {len(touched)} "
                 f"nets, {sum(1 for net in touched if net.startswith(new_prefix))} of them new. Places are the lower "
                 "left corners of the cells in um.", "", "Spare cells used", "----------------", ""]
        masters = {row[1]: (row[2], row[3], row[4]) for row in self.changes}
        lines += rst_table(["spare", "master", "x", "y", "function"],
                           [[name, *masters[name], function] for name, function in self.used.items()])
        lines += ["Pins changed", "------------", ""]
        lines += rst_table(["function", "instance", "pin", "net before", "net after"],
                           [[row[0], f"``{row[1]}``", row[5], row[6], row[7]] for row in self.changes])
        Path(path).write_text("\n".join(lines))


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]
