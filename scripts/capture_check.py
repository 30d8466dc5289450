#!/usr/bin/env python3
"""Scan capture check of every clock gate of a routed im2c netlist."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402
import scan_shift  # noqa: E402

BENCH = gate_sim.ROOT / "tests/scan/capture_check_tb.sv"
MARKER = "  // @gates@\n"
CLOCK_GATE = re.compile(r"ICGx\w*_ASAP7")
GATE_PINS = ("CLK", "ENA", "SE", "GCLK")
CASES = {1: "ENA held 0", 2: "ENA held 1", 3: "scan_en 1"}
TEST_ENABLES = {"scan_mode": "scan_mode", "high": "1'b1"}

WINDOW_LINE = re.compile(r"CAPTURE window (\d+) gates (\d+)$")
RESULT_LINE = re.compile(r"CAPTURE gate (\d+) case (\d) clock (\d+) gated (\d+) unknown (\d+)$")
DONE_LINE = "CAPTURE DONE"


def find_gates(netlist):
    gates = []
    for name, (master, pins, _) in sorted(netlist.instances.items()):
        if CLOCK_GATE.match(master):
            clock, inversions = netlist.clock_of(name)
            test_enable = pins.get("SE", "")
            if not re.match(r"1'b[01]$", test_enable):
                test_enable = netlist.source_port(test_enable) or "logic"
            gates.append({"name": name, "master": master, "pins": pins,
                          "missing": [pin for pin in GATE_PINS if not pins.get(pin)],
                          "test_enable": test_enable,
                          "clock": clock if clock and inversions == 0 else "unknown"})
    return gates


def rewire_test_enable(text, gates, net):
    """The netlist text with the SE pin of every clock gate on net, and the count of pins moved."""
    names = {gate["name"] for gate in gates}
    statements = text.split(";")
    moved = 0
    for index, statement in enumerate(statements):
        instance = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if instance and instance.group(2).lstrip("\\") in names:
            statements[index], count = re.subn(r"\.SE\(\s*[^()]*?\s*\)", f".SE({net})", statement)
            moved += count
    return ";".join(statements), moved


def escaped(name):
    return f"\\{name} "


def write_bench(gates, target):
    template = BENCH.read_text()
    if template.count(MARKER) != 1:
        raise SystemExit(f"capture: {BENCH} holds {template.count(MARKER)} gate markers, not 1")
    lines = [f"  localparam int GATES = {len(gates)};",
             "  wire [GATES-1:0] clock_pin;",
             "  wire [GATES-1:0] gated_pin;", ""]
    for index, gate in enumerate(gates):
        lines.append(f"  assign clock_pin[{index}] = dut.{escaped(gate['name'])}.CLK;")
        lines.append(f"  assign gated_pin[{index}] = dut.{escaped(gate['name'])}.GCLK;")
    lines += ["", "  initial begin"]
    lines += [f"    force dut.{escaped(gate['name'])}.ENA = enable_hold;" for gate in gates]
    lines += ["  end", ""]
    target.write_text(template.replace(MARKER, "\n".join(lines) + "\n"))


def read_log(log, gates):
    """Counts of every gate and case from the bench's lines. Any line of the bench
    that does not parse, repeats or names no gate is a failure of its own."""
    results = {}
    window = None
    done = False
    faults = []
    for line in log.read_text().splitlines():
        text = line.strip()
        if not text.startswith("CAPTURE"):
            continue
        header = WINDOW_LINE.match(text)
        result = RESULT_LINE.match(text)
        if header and window is None:
            window = int(header.group(1))
            if int(header.group(2)) != len(gates):
                faults.append(f"the bench reports {header.group(2)} gates and the netlist holds {len(gates)}")
        elif result:
            index, number = int(result.group(1)), int(result.group(2))
            if index >= len(gates) or number not in CASES or (index, number) in results:
                faults.append(f"unexpected bench line: {text}")
            else:
                results[index, number] = tuple(int(value) for value in result.group(3, 4, 5))
        elif text == DONE_LINE and not done:
            done = True
        else:
            faults.append(f"unparsed bench line: {text}")
    if window is None or window <= 0:
        faults.append(f"no window line in {log}")
    if not done:
        faults.append(f"the bench did not finish (see {log})")
    return window, results, faults


def judge(gate, index, window, results):
    """Reasons why one gate fails, empty when it passes all three cases."""
    reasons = []
    if gate["missing"]:
        reasons.append(f"pins {', '.join(gate['missing'])} not connected")
    for number, label in CASES.items():
        if (index, number) not in results:
            reasons.append(f"no result with {label}")
            continue
        clock, gated, unknown = results[index, number]
        if unknown:
            reasons.append(f"{unknown} unknown values on CLK or GCLK with {label}")
        if clock != window:
            reasons.append(f"CLK has {clock} rising edges in {window} cycles with {label}")
        elif number == 1 and gated != 0:
            reasons.append(f"GCLK passes {gated} of {clock} edges with {label}")
        elif number != 1 and gated != clock:
            reasons.append(f"GCLK passes {gated} of {clock} edges with {label}")
    return reasons


def counts(index, number, results):
    if (index, number) not in results:
        return "-"
    clock, gated, _ = results[index, number]
    return f"{gated}/{clock}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/dft/capture")
    parser.add_argument("--expect", type=int, default=42, help="number of clock gates the netlist must hold")
    parser.add_argument("--test-enable", choices=sorted(TEST_ENABLES),
                        help="check a copy of the netlist in the work folder in which every clock gate takes this "
                             "test enable, to see the check fail")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "report.txt").unlink(missing_ok=True)
    netlist_path = Path(arguments.netlist)
    if not netlist_path.exists():
        sys.exit(f"capture: {netlist_path} does not exist")
    failures = []

    # clock gates of the netlist
    netlist = scan_shift.Netlist(netlist_path.read_text())
    gates = find_gates(netlist)

    # broken copy for the self-test
    if arguments.test_enable:
        text, moved = rewire_test_enable(netlist_path.read_text(), gates, TEST_ENABLES[arguments.test_enable])
        if moved != len(gates):
            sys.exit(f"capture: moved the test enable of {moved} of {len(gates)} clock gates")
        netlist_path = work / f"netlist_test_enable_{arguments.test_enable}.v"
        netlist_path.write_text(text)
        netlist = scan_shift.Netlist(text)
        gates = find_gates(netlist)
    if len(gates) != arguments.expect:
        failures.append(f"the netlist holds {len(gates)} clock gates, {arguments.expect} expected")
    if not gates:
        (work / "report.txt").write_text(f"netlist {netlist_path}\n\nFAIL {failures[-1]}\n"
                                         "SUMMARY 0 clock gates, 0 pass, 0 fail\nFAIL capture check\n")
        sys.exit(f"capture: no clock gate in {netlist_path}")

    # simulation
    bench = work / "capture_check_tb.sv"
    write_bench(gates, bench)
    models = gate_sim.cell_models(work)
    code, log, seconds = gate_sim.simulate(work, "capture_check_tb", [bench.resolve(), gate_sim.SRAM_MODEL,
                                           netlist_path.resolve()], [models], "netlist")
    if code != 0:
        failures.append(f"the simulation ended with exit code {code} (see {log})")
    window, results, faults = read_log(log, gates)
    failures += faults

    # verdict of every gate
    rows = []
    failed = 0
    for index, gate in enumerate(gates):
        reasons = judge(gate, index, window, results)
        failed += bool(reasons)
        row = (f"{'FAIL' if reasons else 'PASS'} {gate['name']:58s} {gate['clock']:8s} {gate['test_enable']:9s}"
               f" {counts(index, 1, results):>7s} {counts(index, 2, results):>7s} {counts(index, 3, results):>9s}")
        rows.append(row + (f"  {'; '.join(reasons)}" if reasons else ""))

    # report
    report = [f"netlist {netlist_path}",
              f"clock gates {len(gates)}, window {window} cycles at 100 MHz, simulation {seconds:.1f} s", "",
              f"     {'gate':58s} {'clock':8s} {'SE from':9s} {'ENA 0':>7s} {'ENA 1':>7s} {'scan_en 1':>9s}"]
    report += rows
    report.append("")
    report += [f"FAIL {failure}" for failure in failures]
    report.append(f"SUMMARY {len(gates)} clock gates, {len(gates) - failed} pass, {failed} fail")
    passed = not failures and failed == 0
    report.append("PASS capture check of every clock gate" if passed else "FAIL capture check")
    (work / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
