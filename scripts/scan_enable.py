#!/usr/bin/env python3
"""Settling time of scan_en before a capture edge, at every enable pin in shift mode."""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rst_table import rst_table  # noqa: E402

CORNERS = ("ss", "ff")


def read_table(path):
    if not os.path.exists(path):
        raise SystemExit(f"FAIL {path} is missing")
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(row, key):
    return None if row[key] == "-" else float(row[key])


def worst(rows, key, pick):
    valued = [(number(row, key), row["pin"]) for row in rows if number(row, key) is not None]
    return pick(valued) if valued else (None, "-")


def text(value):
    return "-" if value is None else f"{value:.1f}"


def corner_figures(folder, corner, failures):
    pins = read_table(os.path.join(folder, f"pins_{corner}.tsv"))
    tree = read_table(os.path.join(folder, f"tree_{corner}.tsv"))
    label = corner.upper()
    if not pins:
        failures.append(f"FAIL {label}: the table of enable pins is empty")

    counts = {row["item"]: row["value"] for row in tree if row["item"] in ("nets", "enable_pins", "leaves")}
    for row in tree:
        if row["item"] == "stray":
            failures.append(f"FAIL {label}: scan_en reaches {row['value']}, which is no enable pin")
        elif row["item"] == "off_tree":
            failures.append(f"FAIL {label}: enable pin {row['value']} is not on the scan_en tree")
    if counts.get("enable_pins") != counts.get("leaves") or int(counts.get("enable_pins", 0)) != len(pins):
        failures.append(f"FAIL {label}: {counts.get('enable_pins')} enable pins, {counts.get('leaves')} tree leaves "
                        f"and {len(pins)} rows")

    for row in pins:
        missing = [key for key in ("late_ps", "early_ps", "settle_ps", "release_ps") if row[key] == "-"]
        if missing:
            failures.append(f"FAIL {label}: {row['pin']} has no timed path from scan_en ({', '.join(missing)})")

    depths = [int(row["depth"]) for row in pins if row["depth"] != "-"]
    return {
        "corner": label,
        "pins": pins,
        "nets": int(counts.get("nets", 0)),
        "depth": max(depths, default=0),
        "late": worst(pins, "late_ps", max),
        "early": worst(pins, "early_ps", min),
        "setup": worst(pins, "setup_slack_ps", min),
        "hold": worst(pins, "hold_slack_ps", min),
        "settle": worst(pins, "settle_ps", max),
        "release": worst(pins, "release_ps", max),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with the tables of scripts/scan_enable.tcl")
    parser.add_argument("--budget-ps", type=float, default=3000.0,
                        help="longest settling time that a tester may be asked for, in ps")
    parser.add_argument("--report", help="report file, by default report.txt in the folder")
    args = parser.parse_args()

    failures = []
    figures = [corner_figures(args.folder, corner, failures) for corner in CORNERS]
    pin_sets = [{row["pin"] for row in corner["pins"]} for corner in figures]
    if pin_sets[0] != pin_sets[1]:
        failures.append("FAIL the corners list different enable pins")

    settle = max(figures, key=lambda corner: corner["settle"][0] if corner["settle"][0] is not None else float("-inf"))
    release = max(figures, key=lambda corner: corner["release"][0] if corner["release"][0] is not None else float("-inf"))
    if settle["settle"][0] is not None and settle["settle"][0] > args.budget_ps:
        failures.append(f"FAIL settling time {settle['settle'][0]:.1f} ps at {settle['corner']} "
                        f"({settle['settle'][1]}) exceeds the budget of {args.budget_ps:.1f} ps")
    pins = figures[0]["pins"]
    gates = sum(row["kind"] == "gate" for row in pins)
    lines = [
        "scan_en in shift mode on the routed layout, made by make scan-enable "
        "(scripts/scan_enable.tcl, scripts/scan_enable.py)",
        "",
        f"{len(pins)} enable pins ({gates} clock gates, {len(pins) - gates} scan flops) on {figures[0]['nets']} nets, "
        f"up to {figures[0]['depth']} buffers from the port",
        "",
    ]
    rows = []
    for corner in figures:
        rows.append([corner["corner"], text(corner["late"][0]), text(corner["early"][0]), text(corner["setup"][0]),
                     text(corner["hold"][0]), text(corner["settle"][0]), text(corner["release"][0])])
    lines += rst_table(["corner", "latest_ps", "earliest_ps", "setup_slack_ps", "hold_slack_ps", "settle_ps",
                        "release_ps"], rows).split("\n")
    lines.append("")

    rows = []
    for corner in figures:
        for clock in sorted({row["clock"] for row in corner["pins"]}):
            chosen = [row for row in corner["pins"] if row["clock"] == clock]
            for kind in ("gate", "flop"):
                kept = [row for row in chosen if row["kind"] == kind]
                if kept:
                    rows.append([corner["corner"], clock, kind, len(kept), text(worst(kept, "late_ps", max)[0]),
                                 text(worst(kept, "early_ps", min)[0]), text(worst(kept, "settle_ps", max)[0]),
                                 text(worst(kept, "release_ps", max)[0])])
    lines += rst_table(["corner", "clock", "kind", "count", "latest_ps", "earliest_ps", "settle_ps",
                        "release_ps"], rows).split("\n")
    lines.append("")

    for corner in figures:
        lines.append(f"{corner['corner']} latest at {corner['late'][1]}, earliest at {corner['early'][1]}")
        lines.append(f"{corner['corner']} worst setup at {corner['setup'][1]}, worst hold at {corner['hold'][1]}")
    lines.append("")
    lines.append(f"settling time before the capture edge: {text(settle['settle'][0])} ps at {settle['corner']} "
                 f"({settle['settle'][1]}), budget {args.budget_ps:.1f} ps")
    lines.append(f"release time after the capture edge: {text(release['release'][0])} ps at {release['corner']} "
                 f"({release['release'][1]})")
    lines.append("")
    lines += failures if failures else ["PASS scan_en reaches every enable pin and settles within the budget"]

    report = args.report or os.path.join(args.folder, "report.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
