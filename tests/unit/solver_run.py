"""Builds the solver testbench in Verilator and runs every case against the model."""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# (NUM_UNITS, BG_LATENCY, case, mode)
RUNS = [
    (4, 4, "reference", "solve"), (4, 4, "strong", "solve"), (4, 4, "idle", "solve"),
    (4, 4, "quiet", "pivot"), (4, 4, "reference", "abort"), (4, 4, "reference", "rootabort"),
    (5, 4, "reference", "solve"), (6, 4, "reference", "solve"), (4, 6, "reference", "solve"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "solver"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    build = Path(args.build)
    sources = [str(ROOT / line) for line in (ROOT / "tests/unit/solver_tb.f").read_text().split()]
    failures = 0

    for units, latency, case, mode in RUNS:
        case_dir = build / f"case_{case}_{units}"
        subprocess.run([sys.executable, str(ROOT / "tests/unit/solver_case.py"), "--out", str(case_dir),
                        "--case", case, "--units", str(units)], check=True, stdout=subprocess.DEVNULL)
        model = build / f"verilator_{units}_{latency}"
        if not (model / "Vsolver_tb").exists():
            subprocess.run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal",
                            "-Wno-TIMESCALEMOD", "--top-module", "solver_tb", f"-GNUM_UNITS={units}",
                            f"-GBG_LATENCY={latency}", "-Mdir", str(model)] + sources,
                           check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        run = subprocess.run([str(model / "Vsolver_tb"), f"+case={case_dir}", f"+mode={mode}"],
                             capture_output=True, text=True)
        passed = run.returncode == 0 and "PASS solver_tb" in run.stdout
        failures += not passed
        figure = [line for line in run.stdout.splitlines() if "update cycles" in line]
        print(f"{'PASS' if passed else 'FAIL'} units {units} latency {latency} {case} {mode}"
              + (f": {figure[0].split()[3]} cycles" if figure else ""))
        if not passed:
            print(run.stdout[-2000:], run.stderr[-2000:])

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
