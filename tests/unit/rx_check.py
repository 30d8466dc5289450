#!/usr/bin/env python3
"""Compare a receive path testbench log with model/rxpath.py."""

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import rxpath  # noqa: E402

TESTS = ["steady", "underflow", "overflow", "reset_core", "reset_rx", "align", "realign", "early", "late",
         "drift"]

# events each test must show at least once, over all its seeds
REQUIRED = {
    "underflow": ["underflows"],
    "overflow": ["overflows"],
    "reset_core": ["core_resets"],
    "reset_rx": ["rx_events"],
    "align": ["align_writes"],
    "realign": ["extra", "withheld"],
    "drift": ["restart", "pairing_checks"],
}


KINDS = {"SET", "STROBE", "VIS", "EST", "ALIGN", "OVFIN", "HOLD", "CRST", "READ", "UL", "SNAP",
         "START", "UDF", "OVF", "FIX", "VOFF", "RXEVT", "END", "BENCH", "CFG"}

# summary lines, whose leading number is kept
FIGURES = {"PAIRING": "pairing_checks"}


def parse(lines):
    log = {key: [] for key in (
        "strobes", "visible", "estimates", "align_writes", "overflow_inputs",
        "holds", "core_resets", "reads", "outputs", "snaps", "starts",
        "underflows", "overflows", "align_fixes", "visibility", "rx_events")}
    settings = None
    status = None
    end = None
    figures = {name: 0 for name in FIGURES.values()}
    for line in lines:
        words = line.split()
        if not words:
            continue
        kind, values = words[0], words[1:]
        if kind in FIGURES:
            figures[FIGURES[kind]] += int(values[0])
            continue
        if kind not in KINDS:
            continue
        numbers = [int(value) for value in values] if kind not in ("CFG", "BENCH") else []
        if kind == "SET":
            settings = numbers[1:]
        elif kind == "STROBE":
            log["strobes"].append(tuple(numbers))
        elif kind == "VIS":
            log["visible"].append(tuple(numbers))
        elif kind == "EST":
            log["estimates"].append(tuple(numbers))
        elif kind == "ALIGN":
            log["align_writes"].append(tuple(numbers))
        elif kind == "OVFIN":
            log["overflow_inputs"].append(numbers[0])
        elif kind == "HOLD":
            log["holds"].append(tuple(numbers))
        elif kind == "CRST":
            log["core_resets"].append(tuple(numbers))
        elif kind == "READ":
            log["reads"].append(numbers[0])
        elif kind == "UL":
            log["outputs"].append(tuple(numbers))
        elif kind == "SNAP":
            log["snaps"].append(tuple(numbers))
        elif kind == "START":
            log["starts"].append(tuple(numbers))
        elif kind == "UDF":
            log["underflows"].append(tuple(numbers))
        elif kind == "OVF":
            log["overflows"].append(tuple(numbers))
        elif kind == "FIX":
            log["align_fixes"].append(numbers[0])
        elif kind == "VOFF":
            log["visibility"].append(tuple(numbers))
        elif kind == "RXEVT":
            log["rx_events"].append(numbers[0])
        elif kind == "END":
            end = numbers[0]
        elif kind == "BENCH":
            status = line.strip()
    return log, settings, status, end, figures


def compare(name, seen, expected, problems):
    if seen == expected:
        return
    for index, (left, right) in enumerate(zip(seen, expected)):
        if left != right:
            problems.append(f"{name}: entry {index} is {left}, the model gives {right}")
            return
    problems.append(f"{name}: {len(seen)} entries, the model gives {len(expected)}")


def check(lines):
    log, settings, status, end, figures = parse(lines)
    problems = []
    if status != "BENCH PASS":
        problems.append(f"bench status: {status}")
    if settings is None or end is None:
        problems.append("log incomplete")
        return problems, {}
    rx_align, start_fill, cancel_en = settings[0], settings[1], settings[2]
    events = rxpath.simulate(
        log["strobes"], log["visible"], log["estimates"], rx_align=rx_align,
        start_fill=start_fill, cancel_en=cancel_en, align_writes=log["align_writes"],
        overflows=log["overflow_inputs"], holds=log["holds"],
        core_resets=log["core_resets"], end=end - 1)
    within = [event for event in events["outputs"] if event[0] < end]
    compare("ul", log["outputs"], within, problems)
    compare("read", log["reads"], [event[0] for event in events["reads"]], problems)
    for name in ("snaps", "starts", "underflows", "overflows", "visibility"):
        compare(name, log[name], [event for event in events[name] if event[0] < end], problems)
    compare("align_fix", log["align_fixes"],
            [event[0] for event in events["align_fixes"] if event[0] < end], problems)

    # read to port latency
    read_cycles = set(log["reads"])
    latencies = {output[0] - cycle for output in log["outputs"]
                 for cycle in [output[0] - rxpath.LATENCY] if cycle in read_cycles}
    if len(latencies) != 1 or len(log["outputs"]) != sum(
            1 for output in log["outputs"] if output[0] - rxpath.LATENCY in read_cycles):
        problems.append(f"read to port latency not constant: {sorted(latencies)}")

    fixes = [event[1] for event in events["align_fixes"] if event[0] < end]
    seen = {
        "underflows": len(log["underflows"]),
        "overflows": len(log["overflows"]),
        "core_resets": len(log["core_resets"]) - 1,
        "rx_events": len(log["rx_events"]),
        "align_writes": len(log["align_writes"]),
        "extra": fixes.count("extra"),
        "withheld": fixes.count("withheld"),
        "restart": fixes.count("restart"),
        "outputs": len(log["outputs"]),
        "latency": min(latencies) if latencies else -1,
        "pairing_checks": figures["pairing_checks"],
    }
    return problems, seen


def run_verilator(build, seeds):
    build.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal",
               "-Wno-TIMESCALEMOD", "--top-module", "rx_path_tb",
               "-f", "tests/unit/rx_path.f", "--Mdir", str(build), "-o", "rx_path"]
    subprocess.run(command, cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
    logs = []
    for test in TESTS:
        for seed in seeds:
            result = subprocess.run([str(build / "rx_path"), f"+test={test}", f"+seed={seed}"],
                                    cwd=ROOT, capture_output=True, text=True)
            path = build / f"{test}_{seed}.log"
            path.write_text(result.stdout + result.stderr)
            logs.append(path)
    return logs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="*", type=pathlib.Path)
    parser.add_argument("--verilator", type=pathlib.Path, metavar="BUILD",
                        help="build the testbench in BUILD and run every test")
    parser.add_argument("--seeds", type=int, default=3)
    arguments = parser.parse_args()

    logs = list(arguments.logs)
    if arguments.verilator:
        logs += run_verilator(arguments.verilator, range(1, arguments.seeds + 1))
    if not logs:
        parser.error("no log to check")

    failed = 0
    totals = {}
    for path in logs:
        lines = path.read_text().splitlines()
        test = next((line.split()[2] for line in lines if line.startswith("CFG")), "unknown")
        problems, seen = check(lines)
        problems += [line.strip() for line in lines if line.startswith("BENCH ERROR")][:3]
        for key, value in seen.items():
            totals.setdefault(test, {}).setdefault(key, 0)
            if key != "latency":
                totals[test][key] += value
        summary = " ".join(f"{key}={value}" for key, value in seen.items())
        print(f"{'FAIL' if problems else 'pass'} {path.name}: {summary}")
        for problem in problems:
            print(f"    {problem}")
        failed += bool(problems)
    for test, keys in REQUIRED.items():
        for key in keys:
            if test in totals and totals[test].get(key, 0) == 0:
                print(f"FAIL {test}: no {key} in any run")
                failed += 1
    print("FIGURE rx_latency_cycles", rxpath.LATENCY)
    print("RX CHECK " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
