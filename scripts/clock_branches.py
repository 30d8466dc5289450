#!/usr/bin/env python3
"""Tables of the clk_core branch behind each clock gate and of the tree's share of the worst setup paths."""

import argparse
import csv
import os
import re
import statistics
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rst_table import rst_table  # noqa: E402

CORNERS = ("ss", "ff")
TREE_COLUMNS = ["role", "instance", "master", "branch", "driver", "pin", "edge", "late_ps", "early_ps"]
PATH_COLUMNS = ["rank", "slack_ps", "startpoint", "endpoint", "launch_pin", "capture_pin", "launch_ps",
                "capture_ps", "common", "pessimism_ps", "tree_ps"]
FREE = "free"
HEADER = ".. Made by make branch-table from scripts/clock_branches.tcl and scripts/clock_branches.py."


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_table(path, columns, numeric):
    if not os.path.isfile(path):
        fail(f"read: no file {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != columns:
        fail(f"read: {path} does not begin with the columns {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"read: {path} line {number} has {len(fields)} fields, not {len(columns)}")
        row = dict(zip(columns, fields))
        for name in numeric:
            try:
                row[name] = float(row[name])
            except ValueError:
                fail(f"read: {path} line {number}: {name} is {row[name]!r}")
        rows.append(row)
    if not rows:
        fail(f"read: {path} has no rows")
    return rows


def gate_name(instance):
    return instance[:-len(".u_icg")] if instance.endswith(".u_icg") else instance


def unit_of(name):
    match = re.match(r"u_array\.g_unit\[(\d+)\]\.", name)
    if match:
        return f"array unit {match.group(1)}"
    return name.split(".")[0] if "." in name else "top"


def label(branch):
    return "free-running" if branch == FREE else gate_name(branch)


def branch_figures(tree):
    branches = {}
    for row in tree:
        if row["role"] == "gate":
            branches.setdefault(row["instance"], {"sinks": [], "buffers": 0})
    branches[FREE] = {"sinks": [], "buffers": 0}
    for row in tree:
        if row["branch"] not in branches:
            fail(f"tree: {row['instance']} is on the branch {row['branch']}, which no gate starts")
        if row["role"] in ("register", "macro"):
            branches[row["branch"]]["sinks"].append(row)
        elif row["role"] == "buffer":
            branches[row["branch"]]["buffers"] += 1
    for branch, figures in branches.items():
        if not figures["sinks"]:
            fail(f"branch {label(branch)}: no sink behind it")
        late = [row["late_ps"] for row in figures["sinks"]]
        figures.update(mean=statistics.mean(late), low=min(late), high=max(late),
                       registers=sum(row["role"] == "register" for row in figures["sinks"]),
                       macros=sum(row["role"] == "macro" for row in figures["sinks"]))
    return branches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with tree_ss.tsv, tree_ff.tsv and paths_ss.tsv")
    parser.add_argument("--table", required=True, help="reStructuredText report to write")
    parser.add_argument("--tsv", required=True, help="branch figures for later scripts")
    arguments = parser.parse_args()

    trees = {corner: read_table(os.path.join(arguments.folder, f"tree_{corner}.tsv"), TREE_COLUMNS,
                                ("late_ps", "early_ps")) for corner in CORNERS}
    paths = read_table(os.path.join(arguments.folder, "paths_ss.tsv"), PATH_COLUMNS,
                       ("slack_ps", "launch_ps", "capture_ps", "pessimism_ps", "tree_ps"))

    # Both sessions walk the same layout, so any difference is a fault of the run.
    shapes = {corner: {(row["role"], row["instance"], row["branch"]) for row in trees[corner]} for corner in CORNERS}
    if shapes["ss"] != shapes["ff"]:
        differ = sorted(shapes["ss"] ^ shapes["ff"])
        fail(f"tree: the SS and FF walks differ in {len(differ)} cells, first {' '.join(differ[0])}")

    figures = {corner: branch_figures(trees[corner]) for corner in CORNERS}
    reference = {corner: figures[corner][FREE]["mean"] for corner in CORNERS}
    order = sorted((branch for branch in figures["ss"] if branch != FREE), key=gate_name) + [FREE]

    branch_rows = []
    tsv_rows = []
    for branch in order:
        ss, ff = figures["ss"][branch], figures["ff"][branch]
        name = label(branch)
        unit = "-" if branch == FREE else unit_of(branch)
        offsets = [figures[corner][branch]["mean"] - reference[corner] for corner in CORNERS]
        branch_rows.append([name, unit, ss["registers"], ss["macros"], ss["buffers"],
                            f"{ss['mean']:.1f}", f"{ss['low']:.1f}", f"{ss['high']:.1f}", f"{offsets[0]:+.1f}",
                            f"{ff['mean']:.1f}", f"{ff['low']:.1f}", f"{ff['high']:.1f}", f"{offsets[1]:+.1f}"])
        tsv_rows.append([name, unit, ss["registers"], ss["macros"], ss["buffers"]]
                        + [f"{value:.2f}" for value in (ss["mean"], ss["low"], ss["high"], offsets[0],
                                                          ff["mean"], ff["low"], ff["high"], offsets[1])])

    # paths
    branch_of = {row["pin"]: row["branch"] for row in trees["ss"] if row["role"] in ("register", "macro")}
    path_rows = []
    pairs = {}
    for path in paths:
        for side in ("launch_pin", "capture_pin"):
            if path[side] not in branch_of:
                fail(f"paths: {path[side]} of path {path['rank']} is no sink of the tree")
        launch, capture = branch_of[path["launch_pin"]], branch_of[path["capture_pin"]]
        path_rows.append([path["rank"], f"{path['slack_ps']:.1f}", path["endpoint"].rsplit("/", 1)[0],
                          label(launch), label(capture), f"{path['tree_ps']:+.1f}"])
        pair = pairs.setdefault((launch, capture), {"ranks": [], "slack": path["slack_ps"], "tree": path["tree_ps"]})
        pair["ranks"].append(path["rank"])
        pair["slack"] = min(pair["slack"], path["slack_ps"])
        pair["tree"] = max(pair["tree"], path["tree_ps"])
    pair_rows = []
    for (launch, capture), pair in sorted(pairs.items(), key=lambda item: -item[1]["tree"]):
        offset = figures["ss"][launch]["mean"] - figures["ss"][capture]["mean"]
        pair_rows.append([label(launch), label(capture), len(pair["ranks"]), f"{pair['slack']:.1f}",
                          f"{offset:+.1f}", f"{pair['tree']:+.1f}"])
    worst = max(paths, key=lambda path: path["tree_ps"])
    worst_pair = pairs[(branch_of[worst["launch_pin"]], branch_of[worst["capture_pin"]])]
    ranks = worst_pair["ranks"]
    shown = ", ".join(ranks[:12]) + (", ..." if len(ranks) > 12 else "")
    if worst["tree_ps"] > 0:
        summary = (f"The worst tree offset is {worst['tree_ps']:.1f} ps, on path {worst['rank']} "
                   f"(slack {worst['slack_ps']:.1f} ps), launched on {label(branch_of[worst['launch_pin']])} and "
                   f"captured on {label(branch_of[worst['capture_pin']])}. That pair of branches carries "
                   f"{len(ranks)} of the {len(paths)} paths (ranks {shown}).")
    else:
        summary = f"No path of the {len(paths)} has its capture clock earlier than its launch clock."

    def paragraph(text):
        return textwrap.fill(text, width=115)

    free = figures["ss"][FREE]
    lines = [
        HEADER, "",
        "Clock gate branches of clk_core", "===============================", "",
        paragraph(f"The clk_core tree reaches {sum(f['registers'] for f in figures['ss'].values()):,} registers "
                  f"and {sum(f['macros'] for f in figures['ss'].values())} macro clock pins. {len(order) - 1} clock "
                  f"gates each drive a branch of their own, and the other {free['registers'] + free['macros']:,} "
                  "sinks hang on free-running leaves. Arrivals are late clock latencies in ps from the clk_core "
                  "pin, with propagated clocks and the extracted parasitics, at SS and at FF. The offset of a "
                  "branch is its mean arrival less the mean arrival of the free-running leaves at the same "
                  "corner, and the buffers are those of the tree behind the gate."), "",
        rst_table(["branch", "unit", "flops", "macros", "buffers", "SS mean", "SS min", "SS max", "SS offset",
                   "FF mean", "FF min", "FF max", "FF offset"], branch_rows), "",
        "Tree offsets on the worst setup paths", "-------------------------------------", "",
        paragraph(f"These are the {len(paths)} worst setup paths between registers of clk_core in functional mode "
                  "at SS, one for each endpoint. The tree offset of a path is the late clock arrival at its launch "
                  "register less the early arrival at its capture register, less the pessimism that the timer "
                  "gives back for the part of the tree that both share. A positive offset is slack that the tree "
                  "takes from the path. The branch offset of a pair is the difference of the two branches' mean "
                  "arrivals in the table above."), "",
        paragraph(summary), "",
        rst_table(["launch branch", "capture branch", "paths", "worst slack", "branch offset", "worst tree offset"],
                  pair_rows), "",
        "Path by path, in ps:", "",
        rst_table(["rank", "slack", "endpoint", "launch branch", "capture branch", "tree offset"], path_rows), "",
    ]
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines))

    with open(arguments.tsv, "w", newline="") as handle:
        handle.write("# Made by make branch-table from scripts/clock_branches.py\n")
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["branch", "unit", "flops", "macros", "buffers", "ss_mean_ps", "ss_min_ps", "ss_max_ps",
                         "ss_offset_ps", "ff_mean_ps", "ff_min_ps", "ff_max_ps", "ff_offset_ps"])
        writer.writerows(tsv_rows)

    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
