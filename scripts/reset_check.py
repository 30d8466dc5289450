#!/usr/bin/env python3
"""Four-state reset check of the im2c RTL or of a netlist, from X."""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402

BENCH = gate_sim.ROOT / "tests/reset/reset_check_tb.sv"


def drop_reset(sources, target, work):
    """Copies the RTL and removes the reset value of one register: the first line
    that assigns it a constant in the named file."""
    path, register = target.rsplit(":", 1)
    path = Path(path).resolve()
    if path not in [source.resolve() for source in sources]:
        sys.exit(f"reset check: {path} is not a design file")
    copies = []
    for source in sources:
        copy = work / "rtl" / source.name
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, copy)
        copies.append(copy)
        if source.resolve() == path:
            text = copy.read_text()
            pattern = rf"^[ \t]*{re.escape(register)}\s*<=\s*('[01]|\d+'[bdh][0-9a-fA-F_]+|[A-Z_]+)\s*;[ \t]*\n"
            text, count = re.subn(pattern, "", text, count=1, flags=re.M)
            if count != 1:
                sys.exit(f"reset check: no reset value of {register} in {source}")
            copy.write_text(text)
            print(f"reset check: reset of {register} removed in {copy}")
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="check this netlist instead of the RTL")
    parser.add_argument("--design", metavar="JSON",
                        help="design description that lists the RTL (default: design.json)")
    parser.add_argument("--work", default="build/dft/reset")
    parser.add_argument("--drop-reset", metavar="FILE:REGISTER", help="run on a copy of the RTL without this reset")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    models = gate_sim.cell_models(work)

    # design sources
    if arguments.netlist:
        sources = [Path(arguments.netlist).resolve()]
        kind = "netlist"
    else:
        description = Path(arguments.design) if arguments.design else gate_sim.ROOT / "design.json"
        if not description.exists():
            sys.exit(f"reset check: {description} does not exist")

        # The file names of a design description are relative to the repository.
        sources = [gate_sim.ROOT / name for name in json.loads(description.read_text())["files"]]
        kind = "rtl"
    for path in sources:
        if not path.exists():
            sys.exit(f"reset check: {path} does not exist")
    if arguments.drop_reset:
        if arguments.netlist:
            sys.exit("reset check: --drop-reset applies to the RTL only")
        design = [path.resolve() for path in drop_reset(sources, arguments.drop_reset, work)]
    else:
        design = sources

    code, log, seconds = gate_sim.simulate(work, "reset_check_tb", [BENCH, gate_sim.SRAM_MODEL, *design], [models],
                                           kind)

    # results
    lines = log.read_text().splitlines()
    failures = []
    if code != 0:
        failures.append(f"the simulation ended with exit code {code} (see {log})")
    if "RESET PASS" not in lines:
        failures.append(f"the bench did not pass (see {log})")
    outputs = []
    for line in lines:
        match = re.match(r"RESET output (\S+) unknown (\d+) known_from_ns (\S+)", line)
        if match:
            outputs.append(match.groups())
    if not outputs:
        failures.append("the bench reported no outputs")
    for name, count, _ in outputs:
        if count != "0":
            failures.append(f"{name} unknown in {count} samples")

    # STATUS reads
    status_reads = 0
    unknown_status = {}
    for line in lines:
        match = re.match(r"RESET STATUS reads (\d+)", line)
        if match:
            status_reads = int(match.group(1))
        match = re.match(r"UNKNOWN STATUS\[(\d+)\] (\S+) .*\(hrdata\[\d+\]\)", line)
        if match:
            unknown_status.setdefault((int(match.group(1)), match.group(2)), []).append(line)
    if status_reads == 0:
        failures.append("the bench read no STATUS")
    for (bit, field), reads in sorted(unknown_status.items()):
        failures.append(f"STATUS[{bit}] {field} unknown in {len(reads)} of {status_reads} reads (hrdata[{bit}])")

    report = [f"design {'netlist ' + arguments.netlist if arguments.netlist else 'RTL of ' + (arguments.design or 'design.json')}"
              + (f", reset of {arguments.drop_reset} removed" if arguments.drop_reset else ""),
              f"simulation {seconds:.1f} s", "", "output       unknown samples  known from (ns)"]
    for name, count, known in outputs:
        report.append(f"{name:12s} {count:>15s}  {'never' if known.startswith('-') else known:>15s}")
    report.append("")
    report += [line for line in lines
               if line.startswith(("RESET ul_valid", "RESET STATUS", "RESET read", "UNKNOWN", "FAILED"))]
    report.append("")
    report += [f"FAIL {failure}" for failure in failures] or ["PASS no control output or STATUS bit unknown after reset"]
    (work / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
