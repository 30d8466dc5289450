#!/usr/bin/env python3
"""Compare a receive path testbench log with model/rxpath.py."""

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import rxpath  # noqa: E402

TESTS = ["steady", "underflow", "overflow", "reset_core", "reset_rx", "align", "realign", "early", "late",
         "drift", "flush"]

# The skew build replaces the synchronizer by a model that takes each bit
# changed within a core cycle of an edge from either side of its change.
BUILDS = {"plain": "tests/unit/rx_path.f", "skew": "tests/unit/rx_path_skew.f"}

# events each test must show at least once, over all its seeds
REQUIRED = {
    "underflow": ["underflows"],
    "overflow": ["overflows"],
    "reset_core": ["core_resets"],
    "reset_rx": ["rx_events"],
    "align": ["align_writes"],
    "realign": ["extra", "withheld"],
    "drift": ["restart", "pairing_checks"],
    "flush": ["align_writes", "skew_runs"],
}


KINDS = {"SET", "STROBE", "VIS", "EST", "ALIGN", "OVFIN", "HOLD", "CRST", "READ", "UL", "SNAP",
         "START", "UDF", "OVF", "FIX", "VOFF", "RXEVT", "END", "BENCH", "CFG"}

# summary lines, whose leading number is kept
FIGURES = {"PAIRING": "pairing_checks", "SYNC": "sync_checks", "SKEW": "skew_cells"}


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
            figures[FIGURES[kind]] += int(values[0]) if kind != "SKEW" else 1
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
        "sync_checks": figures["sync_checks"],
        "skew_runs": int(figures["skew_cells"] > 0),
    }
    return problems, seen


def build_bench(build, files):
    build.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal",
               "-Wno-TIMESCALEMOD", "--top-module", "rx_path_tb",
               "-f", files, "--Mdir", str(build), "-o", "rx_path"]
    with open(build / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"FAIL the testbench did not build, see {build / 'build.log'}")


def run_test(build, test, seed):
    result = subprocess.run([str(build / "rx_path"), f"+test={test}", f"+seed={seed}"],
                            cwd=ROOT, capture_output=True, text=True)
    path = build / f"{test}_{seed}.log"
    path.write_text(result.stdout + result.stderr)
    return path


def check_log(path):
    lines = path.read_text().splitlines()
    test = next((line.split()[2] for line in lines if line.startswith("CFG")), "unknown")
    problems, seen = check(lines)
    problems += [line.strip() for line in lines if line.startswith("BENCH ERROR")][:3]
    return path, test, problems, seen


def run_verilator(build, seeds, tests, builds):
    with concurrent.futures.ThreadPoolExecutor(len(builds)) as pool:
        list(pool.map(lambda name: build_bench(build / name, BUILDS[name]), builds))
    runs = [(build / name, test, seed) for name in builds for test in tests for seed in seeds]
    with concurrent.futures.ThreadPoolExecutor(os.cpu_count() or 4) as pool:
        return list(pool.map(lambda run: run_test(*run), runs))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="*", type=pathlib.Path)
    parser.add_argument("--verilator", type=pathlib.Path, metavar="BUILD",
                        help="build the testbench in BUILD and run every test")
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--tests", nargs="+", choices=TESTS, default=TESTS)
    parser.add_argument("--sync", nargs="+", choices=sorted(BUILDS), default=sorted(BUILDS),
                        help="synchronizer builds to run")
    arguments = parser.parse_args()

    logs = list(arguments.logs)
    if arguments.verilator:
        logs += run_verilator(arguments.verilator.resolve(), range(1, arguments.seeds + 1), arguments.tests,
                              arguments.sync)
    if not logs:
        parser.error("no log to check")

    failed = 0
    totals = {}
    with concurrent.futures.ProcessPoolExecutor() as pool:
        results = list(pool.map(check_log, logs))
    for path, test, problems, seen in results:
        for key, value in seen.items():
            totals.setdefault(test, {}).setdefault(key, 0)
            if key != "latency":
                totals[test][key] += value
        summary = " ".join(f"{key}={value}" for key, value in seen.items())
        print(f"{'FAIL' if problems else 'pass'} {path.parent.name}/{path.name}: {summary}")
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
