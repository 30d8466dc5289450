#!/usr/bin/env python3
"""Where the hold buffers of a routed netlist lead, as reStructuredText tables."""

import argparse
import csv
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files  # noqa: E402
from rst_table import rst_table  # noqa: E402

HEADER = ".. Made by make hold-table from scripts/hold_buffers.py."
CLASSES = ("SI", "D", "logic", "macro", "port")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


class Netlist:
    """A flat structural Verilog module: cells with their pin connections and the ports."""

    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"read: no netlist {path}")
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            escaped, word, number, other = match.groups()
            if escaped is not None:
                self.tokens.append(("name", escaped, match.start()))
            elif word is not None:
                self.tokens.append(("name", word, match.start()))
            elif number is not None:
                self.tokens.append(("number", number, match.start()))
            elif other is not None:
                self.tokens.append(("mark", other, match.start()))
        self.at = 0
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self._module()

    # tokens
    def _error(self, expected):
        if self.at >= len(self.tokens):
            fail(f"read: {self.path} ends before the module does, where {expected} was expected")
        kind, text, offset = self.tokens[self.at]
        line = self.text.count("\n", 0, offset) + 1
        fail(f"read: {self.path} line {line}: {expected} expected, found {text!r}")

    def _peek(self):
        return self.tokens[self.at][1] if self.at < len(self.tokens) else None

    def _take(self, kind=None, text=None, expected=None):
        if self.at >= len(self.tokens):
            self._error(expected or text or kind)
        token = self.tokens[self.at]
        if (kind and token[0] != kind) or (text and token[1] != text):
            self._error(expected or text or kind)
        self.at += 1
        return token[1]

    # grammar
    def _module(self):
        self._take("name", "module")
        self._take("name", expected="module name")
        self._take("mark", "(")
        while self._peek() != ")":
            self._take("name", expected="port name")
            if self._peek() == ",":
                self._take("mark", ",")
        self._take("mark", ")")
        self._take("mark", ";")
        while True:
            word = self._take("name", expected="declaration, cell or endmodule")
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self._declaration(word)
            elif word in ("assign", "module", "reg", "always", "generate"):
                self.at -= 1
                self._error("a cell or a declaration")
            else:
                self._cell(word)
        if self.at != len(self.tokens):
            self._error("the end of the file")

    def _declaration(self, kind):
        low = high = None
        if self._peek() == "[":
            self._take("mark", "[")
            high = int(self._take("number", expected="bus bound"))
            self._take("mark", ":")
            low = int(self._take("number", expected="bus bound"))
            self._take("mark", "]")
        while True:
            name = self._take("name", expected="signal name")
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)
            if self._peek() != ",":
                break
            self._take("mark", ",")
        self._take("mark", ";")

    def _cell(self, master):
        name = self._take("name", expected="cell name")
        if name in self.cells:
            self.at -= 1
            self._error(f"a new cell name, {name} is taken")
        pins = {}
        self._take("mark", "(")
        while self._peek() != ")":
            self._take("mark", ".", expected="named pin connection")
            pin = self._take("name", expected="pin name")
            self._take("mark", "(")
            if self._peek() == "{":
                self._take("mark", "{")
                parts = [self._net()]
                while self._peek() == ",":
                    self._take("mark", ",")
                    parts.append(self._net())
                self._take("mark", "}")
                for index, net in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = net
            elif self._peek() != ")":
                pins[pin] = self._net()
            else:
                pins[pin] = None
            self._take("mark", ")")
            if self._peek() == ",":
                self._take("mark", ",")
        self._take("mark", ")")
        self._take("mark", ";")
        self.cells[name] = (master, pins)

    def _net(self):
        if self.at < len(self.tokens) and self.tokens[self.at][0] == "number":
            self.at += 1
            return None
        name = self._take("name", expected="net name")
        if self._peek() == "[":
            self._take("mark", "[")
            bit = self._take("number", expected="bit index")
            self._take("mark", "]")
            name = f"{name}[{bit}]"
        return name


def unit_of(name):
    match = re.match(r"u_array\.g_unit\[(\d+)\]\.", name)
    if match:
        return f"array unit {match.group(1)}"
    return name.split(".")[0] if "." in name else "unnamed cells"


def read_paths(path):
    if not os.path.isfile(path):
        fail(f"read: no path list {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or not {"rank", "slack_ps", "endpoint"} <= set(rows[0]):
        fail(f"read: {path} has no rows with rank, slack_ps and endpoint")
    return rows


def read_chains(path):
    if not os.path.isfile(path):
        fail(f"read: no scan chain list {path}")
    chain_of = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0].isdigit():
                fail(f"read: {path} line {number} is not a chain number and a flop")
            chain_of[fields[1].replace("\\", "")] = int(fields[0])
    if not chain_of:
        fail(f"read: {path} lists no flop")
    return chain_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--paths", required=True, help="worst setup paths of the branch table (paths_ss.tsv)")
    parser.add_argument("--chains", required=True, help="scan chains, a chain number and a flop a line")
    parser.add_argument("--lef", action="append", help="LEF files (default: the ASAP7 platform's)")
    parser.add_argument("--prefix", default="hold", help="name of the hold buffers, before their number")
    parser.add_argument("--table", required=True, help="reStructuredText report to write")
    parser.add_argument("--work", required=True, help="folder for the list of every buffer")
    parser.add_argument("--mixed-copy", help="write a copy of the netlist in which the first buffer that pads a scan "
                        "input also drives an inverter, and stop (for the self-test)")
    parser.add_argument("--most", type=int, help="fail with more hold buffers than this")
    parser.add_argument("--padded-paths-copy", help="write a copy of the path list whose first endpoint is a D pin "
                        "right behind a hold buffer, and stop (for the self-test)")
    arguments = parser.parse_args()

    lef = layout_files.read_lefs(arguments.lef or layout_files.default_lefs())
    netlist = Netlist(arguments.netlist)
    paths = read_paths(arguments.paths)
    chain_of = read_chains(arguments.chains)

    # drivers and loads of every net
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        if master not in lef.macros:
            fail(f"read: {name} is a {master}, which no LEF describes")
        for pin, net in pins.items():
            if pin not in lef.macros[master]["pins"]:
                fail(f"read: {name} connects {pin}, which the LEF of {master} lacks")
            if net is None:
                continue
            if lef.macros[master]["pins"][pin]["direction"] == "OUTPUT":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port in netlist.outputs:
        loads[port].append((None, port))

    pattern = re.compile(re.escape(arguments.prefix) + r"\d+$")
    holds = {name: master for name, (master, pins) in netlist.cells.items() if pattern.match(name)}
    if not holds:
        fail(f"netlist: no cell named {arguments.prefix}N in {arguments.netlist}")
    for name, master in holds.items():
        pins = netlist.cells[name][1]
        if not master.startswith(("BUF", "HB")) or set(pins) != {"A", "Y"}:
            fail(f"{name}: a {master} with pins {' '.join(sorted(pins))} is no buffer")
        if pins["Y"] is None or not loads[pins["Y"]]:
            fail(f"{name}: output Y drives nothing")
        if pins["A"] is None or (pins["A"] not in driver and pins["A"] not in netlist.inputs):
            fail(f"{name}: input A has no driver")

    # final pins of each buffer, past further hold buffers
    finals = {}

    def reach(name, trail):
        if name in finals:
            return finals[name]
        if name in trail:
            fail(f"{name}: the hold buffers after it close a loop")
        found = set()
        for cell, pin in loads[netlist.cells[name][1]["Y"]]:
            if cell in holds:
                found |= reach(cell, trail | {name})
            else:
                found.add((cell, pin))
        finals[name] = found
        return found

    for name in holds:
        reach(name, frozenset())

    def pin_class(cell, pin):
        if cell is None:
            return "port"
        master = netlist.cells[cell][0]
        if layout_files.is_macro(master, lef):
            return "macro"
        if FLOP.match(master):
            return pin if pin in ("SI", "D") else f"flop {pin}"
        if master.startswith("ICG"):
            return f"clock gate {pin}"
        return "logic"

    reached = set().union(*finals.values())
    by_class = Counter()
    by_unit = defaultdict(Counter)
    by_chain = Counter()
    for cell, pin in reached:
        kind = pin_class(cell, pin)
        by_class[kind] += 1
        by_unit["port" if cell is None else unit_of(cell)][kind] += 1
        if kind == "SI":
            by_chain[chain_of.get(cell, "none")] += 1

    # chains of buffers: a head is a buffer whose input no hold buffer drives
    feeder = {name: driver.get(netlist.cells[name][1]["A"], (None, None))[0] for name in holds}
    heads = [name for name in holds if feeder[name] not in holds]
    lengths = Counter()
    for head in heads:
        length, frontier = 0, [head]
        while frontier:
            length += 1
            frontier = [cell for name in frontier for cell, pin in loads[netlist.cells[name][1]["Y"]] if cell in holds]
        lengths[length] += 1
    serving = Counter(kind for name in holds for kind in {pin_class(*final) for final in finals[name]})
    mixed = [name for name in holds
             if any(pin_class(*final) == "SI" for final in finals[name])
             and any(pin_class(*final) != "SI" for final in finals[name])]
    if arguments.mixed_copy:
        write_mixed_copy(netlist, holds, finals, pin_class, arguments.mixed_copy)
        return 0
    if arguments.padded_paths_copy:
        write_padded_paths(netlist, holds, loads, paths, arguments.paths, arguments.padded_paths_copy)
        return 0

    # endpoints of the worst setup paths
    endpoint_rows = []
    padded = 0
    for path in paths:
        cell, _, pin = path["endpoint"].rpartition("/")
        if cell not in netlist.cells or pin not in netlist.cells[cell][1]:
            fail(f"paths: the endpoint {path['endpoint']} is not in the netlist")
        chain = []
        net = netlist.cells[cell][1][pin]
        while net in driver and driver[net][0] in holds:
            chain.append(driver[net][0])
            net = netlist.cells[chain[-1]][1]["A"]
        if chain:
            padded += 1
            endpoint_rows.append([path["rank"], f"{float(path['slack_ps']):.1f}", path["endpoint"],
                                  " ".join(f"{name} ({holds[name].split('_')[0]})" for name in chain)])

    cells = [name for name, (master, pins) in netlist.cells.items()
             if not (layout_files.is_filler(master) or layout_files.is_tap(master, lef)
                     or layout_files.is_macro(master, lef))]
    masters = Counter(master for master in holds.values())
    classes = list(CLASSES) + sorted(set(by_class) - set(CLASSES))

    # report
    os.makedirs(arguments.work, exist_ok=True)
    with open(os.path.join(arguments.work, "buffers.tsv"), "w") as handle:
        handle.write("# Made by make hold-table from scripts/hold_buffers.py\n")
        handle.write("buffer\tmaster\tfeeder\tfinal_pins\tclasses\n")
        for name in sorted(holds, key=lambda text: int(text[len(arguments.prefix):])):
            kinds = sorted({pin_class(*final) for final in finals[name]})
            handle.write(f"{name}\t{holds[name]}\t{feeder[name] or '-'}\t{len(finals[name])}\t{','.join(kinds)}\n")

    unit_rows = []
    for unit in sorted(by_unit, key=lambda key: (-sum(by_unit[key].values()), key)):
        unit_rows.append([unit] + [by_unit[unit][kind] for kind in classes] + [sum(by_unit[unit].values())])
    unit_rows.append(["all"] + [by_class[kind] for kind in classes] + [len(reached)])
    chains = sorted(set(chain_of.values())) + (["none"] if "none" in by_chain else [])
    chain_rows = [[chain, by_chain[chain]] for chain in chains]

    share = 100.0 * len(holds) / len(cells)
    def paragraph(text):
        return textwrap.fill(text, width=115)

    lines = [
        HEADER, "",
        "Hold buffers", "============", "",
        paragraph(f"Hold repair leaves {len(holds):,} buffers in the routed netlist, {share:.1f}% of its "
                  f"{len(cells):,} placed cells (taps and macros not counted). Their names begin with "
                  f"``{arguments.prefix}`` and a number."), "",
        rst_table(["cell", "buffers"], sorted(masters.items()) + [("all", len(holds))]), "",
        paragraph(f"A buffer may drive further hold buffers. The {len(holds):,} buffers form {len(heads):,} "
                  "buffer chains, each begun by a buffer whose input no other hold buffer drives:"), "",
        rst_table(["buffers in series", "chains"], sorted(lengths.items())), "",
        "Pins reached", "------------", "",
        paragraph("Each buffer is followed past further hold buffers to the pins that it finally drives. Such a "
                  "pin is a scan input (SI), the data input of a flop (D), an input of a combinational cell "
                  "(logic), an SRAM pin (macro) or an output port. The SRAM buses count bit by bit. The unit is "
                  "the first level of the reached cell's name, with each array unit counted apart, and cells "
                  "that synthesis renamed are shown as unnamed. A buffer counts once for each class of pin "
                  "that it leads to."), "",
        rst_table(["pin", "pins reached", "buffers"], [[kind, by_class[kind], serving[kind]] for kind in classes]), "",
        "By unit:", "",
        rst_table(["unit"] + classes + ["all"], unit_rows), "",
        paragraph(f"{len(mixed)} buffers lead both to scan inputs and to other pins, so their delay is paid on "
                  "a functional path as well as on the shift path."), "",
        "Scan inputs reached, by scan chain:", "",
        rst_table(["chain", "SI pins"], chain_rows), "",
        "Worst setup endpoints", "---------------------", "",
        paragraph(f"Of the endpoints of the {len(paths)} worst setup paths at SS (see the clock branch "
                  f"tables), {padded} have hold buffers right before the endpoint pin, listed here from the pin "
                  "backwards."), "",
    ]
    if endpoint_rows:
        lines += [rst_table(["rank", "slack", "endpoint", "hold buffers"], endpoint_rows), ""]
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines))

    print(f"hold buffers {len(holds)} ({', '.join(f'{master} {count}' for master, count in sorted(masters.items()))}), "
          f"{share:.1f}% of {len(cells)} cells")
    print("pins " + ", ".join(f"{kind} {by_class[kind]}" for kind in classes))
    print("units " + ", ".join(f"{row[0]} {row[-1]}" for row in unit_rows))
    print(f"mixed {len(mixed)}, endpoints with hold buffers {padded} of {len(paths)}")
    # Padding for a scan hop must not delay a functional path.
    failed = bool(mixed)
    for name in mixed:
        print(f"FAIL {name}: leads both to scan inputs and to other pins")
    # A hold buffer before the D pin of a worst setup endpoint costs that path its delay.
    if padded:
        print(f"FAIL {padded} of the {len(paths)} worst setup endpoints have hold buffers before their pins")
        failed = True
    if arguments.most is not None and len(holds) > arguments.most:
        print(f"FAIL {len(holds)} hold buffers, more than {arguments.most}")
        failed = True
    return 1 if failed else 0


def write_padded_paths(netlist, holds, loads, paths, source, path):
    """A copy of the path list whose first endpoint is a D pin that a hold buffer drives."""
    target = next((f"{cell}/{pin}" for name in sorted(holds)
                   for cell, pin in loads[netlist.cells[name][1]["Y"]] if cell not in holds and pin == "D"), None)
    if target is None:
        fail("padded copy: no hold buffer drives a D pin")
    with open(source) as handle:
        lines = handle.read().split("\n")
    header = lines[0].split("\t")
    first = lines[1].split("\t")
    first[header.index("endpoint")] = target
    lines[1] = "\t".join(first)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_mixed_copy(netlist, holds, finals, pin_class, path):
    padding = next((name for name in sorted(holds) if finals[name]
                    and all(pin_class(*final) == "SI" for final in finals[name])), None)
    inverter = next((name for name, (master, pins) in sorted(netlist.cells.items())
                     if master.startswith("INV") and pins.get("A")), None)
    if padding is None or inverter is None:
        fail("mixed copy: no buffer that pads only scan inputs, or no inverter")
    net = netlist.cells[padding][1]["Y"]
    text = netlist.text
    start = re.search(r"\b%s\s+%s\s*\(" % (re.escape(netlist.cells[inverter][0]), re.escape(escape(inverter))), text)
    if start is None:
        fail(f"mixed copy: {inverter} not found in the text")
    end = text.index(";", start.end())
    body = re.sub(r"\.A\s*\([^)]*\)", ".A(%s)" % escape(net), text[start.end():end], count=1)
    with open(path, "w") as handle:
        handle.write(text[:start.end()] + body + text[end:])
    print(f"{inverter}/A moved onto {net}, which {padding} drives")


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


if __name__ == "__main__":
    sys.exit(main())
