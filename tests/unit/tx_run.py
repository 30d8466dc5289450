#!/usr/bin/env python3
"""Builds the transmit-path testbench in Verilator and runs it on vectors from the model."""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# (NUM_UNITS, seed)
RUNS = [(4, 1), (4, 2), (4, 3)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "tx" / "unit"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    build = Path(args.build)
    sources = [str(ROOT / line) for line in (ROOT / "tests/unit/tx_files.f").read_text().split()]
    failures = 0

    for units, seed in RUNS:
        vectors = build / f"vectors_{units}_{seed}"
        subprocess.run([sys.executable, str(ROOT / "tests/unit/tx_vectors.py"), "--out", str(vectors),
                        "--seed", str(seed), "--units", str(units)], check=True, stdout=subprocess.DEVNULL)
        model = build / f"verilator_{units}"
        if not (model / "Vtx_stream_tb").exists():
            subprocess.run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal",
                            "-Wno-TIMESCALEMOD", "--top-module", "tx_stream_tb", f"-GNUM_UNITS={units}",
                            "-Mdir", str(model)] + sources,
                           check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        run = subprocess.run([str(model / "Vtx_stream_tb"), f"+vectors={vectors}"],
                             capture_output=True, text=True)
        passed = run.returncode == 0 and "TX UNIT PASS" in run.stdout
        failures += not passed
        summary = [line for line in run.stdout.splitlines() if line.startswith("units ")]
        print(f"{'PASS' if passed else 'FAIL'} units {units} seed {seed}" + (f": {summary[0]}" if summary else ""))
        if not passed:
            print(run.stdout[-2000:], run.stderr[-2000:])

    print("TX UNIT " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
