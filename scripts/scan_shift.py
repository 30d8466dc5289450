#!/usr/bin/env python3
"""Scan shift simulation through every chain of a scan-stitched im2c netlist."""

import argparse
import math
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402

CHAINS = 10
PERIOD = 10.0
DRIVE_AT = 2.5
SAMPLE_AT = 9.0
WALKING_BITS = 64
RANDOM_BITS = 256
MOST_CYCLES = 16384
BENCH = gate_sim.ROOT / "tests/scan/scan_shift_tb.sv"

BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")
SCAN_OUT_GATE = re.compile(r"AND2x")
SCAN_MODE = "scan_mode"
SCAN_FLOP = re.compile(r"SDF([HL])x")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}


class Netlist:
    def __init__(self, text):
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.inputs = set()
        self.outputs = set()
        for index, statement in enumerate(text.split(";")):
            body = statement.strip()
            port = re.match(r"(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)$", body)
            if port:
                (self.inputs if port.group(1) == "input" else self.outputs).add(port.group(3))
                continue
            instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", body, re.S)
            if not instance or instance.group(1) in ("module", "wire", "assign"):
                continue
            master, name = instance.group(1), instance.group(2).lstrip("\\")
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3))}
            self.instances[name] = (master, pins, index)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def port_of(self, net, ports):
        base = net.split("[")[0]
        return net if base in ports else None

    def source_port(self, net):
        """The input port that drives a net through buffers, if any."""
        for _ in range(64):
            if net is None or self.port_of(net, self.inputs):
                return net
            if net not in self.drivers:
                return None
            master, pins, _ = self.instances[self.drivers[net][0]]
            if not BUFFER.match(master):
                return None
            net = pins.get("A")
        return None

    def next_in_chain(self, net):
        """Scan inputs and output ports reached from a net through buffers, inverters
        and the AND gates that scan_mode opens ahead of scan_out."""
        found = []
        frontier = [(net, 0)]
        while frontier:
            current, inversions = frontier.pop()
            if current.startswith("scan_out[") and self.port_of(current, self.outputs):
                found.append(("port", current, inversions))
            for name, pin in self.loads.get(current, []):
                master, pins, _ = self.instances[name]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", name, inversions))
                elif pin == "A" and BUFFER.match(master) and "Y" in pins:
                    frontier.append((pins["Y"], inversions))
                elif pin == "A" and INVERTER.match(master) and "Y" in pins:
                    frontier.append((pins["Y"], inversions + 1))
                elif pin in ("A", "B") and SCAN_OUT_GATE.match(master) and "Y" in pins:
                    if self.source_port(pins.get("B" if pin == "A" else "A")) == SCAN_MODE:
                        frontier.append((pins["Y"], inversions))
        return found

    def clock_of(self, name):
        """The clock port behind a flop's clock pin and the inversions on the way."""
        net = self.instances[name][1].get("CLK")
        inversions = 0
        for _ in range(64):
            if net is None:
                return None, 0
            if self.port_of(net, self.inputs):
                return net, inversions
            if net not in self.drivers:
                return None, 0
            driver = self.drivers[net][0]
            master, pins, _ = self.instances[driver]
            if BUFFER.match(master):
                net = pins.get("A")
            elif INVERTER.match(master):
                net = pins.get("A")
                inversions += 1
            elif CLOCK_GATE.match(master):
                net = pins.get("CLK")
            else:
                return None, 0
        return None, 0

    def trace(self, chain):
        """Follows one chain from its scan input port to its scan output port."""
        flops = []
        inversions = 0
        net = f"scan_in[{chain}]"
        while True:
            found = self.next_in_chain(net)
            if len(found) != 1:
                where = f"after {flops[-1]}" if flops else "at its scan input"
                what = "ends" if not found else f"forks into {len(found)}"
                return flops, inversions, f"chain {chain} {what} {where}"
            kind, target, hops = found[0]
            inversions += hops
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    return flops, inversions, f"chain {chain} reaches {target}"
                return flops, inversions, None
            if target in flops:
                return flops, inversions, f"chain {chain} loops at {target}"
            flops.append(target)
            net = self.instances[target][1].get("QN")


def read_plan(path):
    plan = defaultdict(list)
    with open(path) as rows:
        for row in rows:
            chain, name = row.rstrip("\n").split("\t")
            plan[int(chain)].append(name.replace("\\[", "[").replace("\\]", "]"))
    return plan


def cut_chain(netlist_path, plan, chain, target):
    """A copy of the netlist with the middle flop of one chain fed from a constant."""
    text = Path(netlist_path).read_text()
    netlist = Netlist(text)
    victim = plan[chain][len(plan[chain]) // 2]
    _, _, index = netlist.instances[victim]
    statements = text.split(";")
    statements[index], count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", ".SI(1'b0)", statements[index])
    if count != 1:
        sys.exit(f"scan: no scan input on {victim}")
    target.write_text(";".join(statements))
    return victim


def latency(rising_edges):
    """Cycles from a bit at scan_in to the same bit at scan_out. Bits are driven 2.5 ns
    after a rising edge and scan_out is sampled 1 ns before the next one."""
    time = DRIVE_AT
    for rising in rising_edges:
        if rising:
            time = (math.floor(time / PERIOD) + 1) * PERIOD
        else:
            time = (math.floor((time - PERIOD / 2) / PERIOD) + 1) * PERIOD + PERIOD / 2
    return math.ceil((time - SAMPLE_AT) / PERIOD)


def patterns(length, total, generator):
    walking = []
    for gap in range(WALKING_BITS):
        walking += [1] + [0] * gap
        if len(walking) >= WALKING_BITS * 4:
            break
    bits = [0] * length + [1] * length + walking[:WALKING_BITS * 4]
    return bits + [generator.getrandbits(1) for _ in range(total - len(bits))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", default="build/flow/scan_chains.tsv", help="chain plan of the stitch stage")
    parser.add_argument("--work", default="build/dft/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="run on a copy with this chain cut in the middle")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    plan = read_plan(arguments.chains)
    netlist_path = Path(arguments.netlist)
    if not netlist_path.exists():
        sys.exit(f"scan: {netlist_path} does not exist")
    failures = []

    if sorted(plan) != list(range(CHAINS)):
        failures.append(f"the plan holds chains {sorted(plan)}")

    if arguments.cut is not None:
        netlist_path = work / "netlist_cut.v"
        victim = cut_chain(arguments.netlist, plan, arguments.cut, netlist_path)
        print(f"scan: chain {arguments.cut} cut at {victim} in {netlist_path}")

    # chains as stitched in the netlist
    netlist = Netlist(netlist_path.read_text())
    rows = []
    for chain in range(CHAINS):
        flops, inversions, fault = netlist.trace(chain)
        if fault:
            failures.append(fault)
        elif flops != plan[chain]:
            failures.append(f"chain {chain} holds {len(flops)} flops in the netlist and {len(plan[chain])} in the plan")
        missing = [name for name in plan[chain] if name not in netlist.instances]
        if missing:
            failures.append(f"chain {chain}: {len(missing)} planned flops not in the netlist, such as {missing[0]}")
            continue

        # clock and edge of every planned flop
        clocks = set()
        edges = []
        for name in plan[chain]:
            clock, clock_inversions = netlist.clock_of(name)
            clocks.add(clock)
            edge = SCAN_FLOP.match(netlist.instances[name][0])
            edges.append((edge is not None and edge.group(1) == "H") != (clock_inversions % 2 == 1))
        if len(clocks) != 1 or None in clocks:
            failures.append(f"chain {chain} is clocked by {sorted(str(c) for c in clocks)}")
        if not all(edges[index] <= edges[index + 1] for index in range(len(edges) - 1)):
            failures.append(f"chain {chain} has a falling-edge flop after a rising-edge one")

        # Each scan flop drives its successor from QN, so the chain inverts once a flop.
        parity = (len(plan[chain]) + (0 if fault else inversions)) % 2
        rows.append({"chain": chain, "clock": "/".join(sorted(str(c) for c in clocks)), "length": len(plan[chain]),
                     "falling": edges.count(False), "inverters": inversions, "parity": parity,
                     "latency": latency(edges)})

    if not rows:
        sys.exit("scan: no chain to shift\n" + "\n".join(f"FAIL {failure}" for failure in failures))

    # stimulus and expected scan outputs, one word a shift cycle
    generator = random.Random(arguments.seed)
    cycles = max(row["latency"] + 2 * row["length"] + WALKING_BITS * 4 + RANDOM_BITS for row in rows)
    if cycles > MOST_CYCLES:
        sys.exit(f"scan: {cycles} shift cycles exceed the bench's {MOST_CYCLES}")
    stimulus = [[0] * cycles for _ in range(CHAINS)]
    expected = [[0] * cycles for _ in range(CHAINS)]
    checked = [[0] * cycles for _ in range(CHAINS)]
    for row in rows:
        chain = row["chain"]
        bits = patterns(row["length"], cycles, generator)
        stimulus[chain] = bits
        for cycle in range(row["latency"], cycles):
            expected[chain][cycle] = bits[cycle - row["latency"]] ^ row["parity"]
            checked[chain][cycle] = 1
    vectors = work / "vectors.hex"
    with open(vectors, "w") as output:
        for cycle in range(cycles):
            word = 0
            for chain in range(CHAINS):
                word |= stimulus[chain][cycle] << chain
                word |= expected[chain][cycle] << (chain + 10)
                word |= checked[chain][cycle] << (chain + 20)
            output.write(f"{word:08x}\n")

    # simulation
    models = gate_sim.cell_models(work)
    code, log, seconds = gate_sim.simulate(work, "scan_shift_tb", [BENCH, gate_sim.SRAM_MODEL, netlist_path.resolve()],
                                           [models], "netlist", [f"+vectors={vectors.resolve()}", f"+cycles={cycles}"])
    lines = log.read_text().splitlines()
    results = {}
    for line in lines:
        match = re.match(r"SCAN chain (\d+) checked (\d+) mismatched (\d+)", line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if code != 0:
        failures.append(f"the simulation ended with exit code {code} (see {log})")
    if "SCAN PASS" not in lines:
        failures.append(f"the bench did not pass (see {log})")
    for row in rows:
        row["checked"], row["mismatched"] = results.get(row["chain"], (0, -1))
        if row["mismatched"] != 0 or row["checked"] == 0:
            failures.append(f"chain {row['chain']}: {row['mismatched']} of {row['checked']} bits wrong at scan_out")

    # report
    report = [f"netlist {netlist_path}",
              f"shift cycles {cycles} at {1000 / PERIOD:.0f} MHz, simulation {seconds:.1f} s", "",
              "chain  clock     length  falling  inverters  latency  checked  mismatched"]
    for row in rows:
        report.append(f"{row['chain']:5d}  {row['clock']:8s} {row['length']:7d}  {row['falling']:7d}"
                      f"  {row['inverters']:9d}  {row['latency']:7d}  {row['checked']:7d}  {row['mismatched']:10d}")
    report.append("")
    report += [f"FAIL {failure}" for failure in failures] or ["PASS scan shift through every chain"]
    (work / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
