#!/usr/bin/env python3
"""Clock tree and receive lane figures of im2c against the specification's limits."""

import argparse
import csv
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rst_table import rst_table  # noqa: E402

CORNERS = ("ss", "ff")


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def clock_figures(sinks, clock, kinds=None, pattern=None):
    chosen = [row for row in sinks if row["clock"] == clock
              and (kinds is None or row["kind"] in kinds)
              and (pattern is None or row["sink"].startswith(pattern))]
    if not chosen:
        raise SystemExit(f"no sinks of {clock} in the table")
    late = [float(row["late_ps"]) for row in chosen]
    return {
        "sinks": len(chosen),
        "macros": sum(row["kind"] == "macro" for row in chosen),
        "insertion": max(late),
        "earliest": min(late),
        "skew": max(late) - min(late),
    }


def lane_rows(lanes):
    data_mean = statistics.mean(float(row["data_late_ps"]) for row in lanes)
    skew_mean = statistics.mean(float(row["clock_late_ps"]) - float(row["data_late_ps"]) for row in lanes)
    rows = []
    for row in lanes:
        data = float(row["data_late_ps"])
        clock = float(row["clock_late_ps"])
        rows.append({
            "lane": row["lane"],
            "edge": row["edge"],
            "data_ps": data,
            "data_offset_ps": data - data_mean,
            "clock_ps": clock,
            "skew_ps": clock - data,
            "skew_offset_ps": clock - data - skew_mean,
            "setup_slack_ps": float(row["setup_slack_ps"]),
            "hold_slack_ps": float(row["hold_slack_ps"]),
        })
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with sinks_CORNER.tsv and lanes_CORNER.tsv")
    parser.add_argument("--core-skew", type=float, default=80.0, help="clk_core skew limit (ps)")
    parser.add_argument("--core-skew-goal", type=float, default=25.0,
                        help="clk_core skew goal at SS of the balanced tree (ps)")
    parser.add_argument("--core-insertion", type=float, default=350.0, help="clk_core insertion limit (ps)")
    parser.add_argument("--capture-insertion", type=float, default=350.0, help="rx_fclk insertion limit at the capture flops (ps)")
    parser.add_argument("--lane-spread", type=float, default=40.0, help="largest lane offset from the group mean (ps)")
    parser.add_argument("--core-macros", type=int, default=8, help="SRAM clock pins that clk_core must reach")
    parser.add_argument("--capture-prefix", default="u_capture.")
    arguments = parser.parse_args()

    results = []
    clock_lines = []
    lane_lines = []
    csv_rows = []

    def check(name, ok, detail):
        results.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    for corner in CORNERS:
        sinks = read_table(os.path.join(arguments.folder, f"sinks_{corner}.tsv"))
        lanes = read_table(os.path.join(arguments.folder, f"lanes_{corner}.tsv"))

        core = clock_figures(sinks, "clk_core")
        check(f"clk_core_skew_{corner}", core["skew"] <= arguments.core_skew,
              f"{core['skew']:.1f} ps over {core['sinks']} sinks ({core['macros']} macros), limit {arguments.core_skew:g}")
        # The balanced tree's goal holds over the registers, whose branches come from the
        # clock gates. The macros may be clocked early by plan, within the limit above.
        registers = clock_figures(sinks, "clk_core", kinds={"register"})
        if corner == "ss":
            check("clk_core_skew_goal_ss", registers["skew"] <= arguments.core_skew_goal,
                  f"{registers['skew']:.1f} ps over {registers['sinks']} registers, goal {arguments.core_skew_goal:g}")
        check(f"clk_core_insertion_{corner}", core["insertion"] <= arguments.core_insertion,
              f"{core['insertion']:.1f} ps, limit {arguments.core_insertion:g}")
        macros = clock_figures(sinks, "clk_core", kinds={"macro"})
        check(f"clk_core_macros_{corner}", macros["sinks"] == arguments.core_macros,
              f"{macros['sinks']} macro clock pins among the sinks, {arguments.core_macros} expected")
        capture = clock_figures(sinks, "rx_fclk", pattern=arguments.capture_prefix)
        check(f"rx_fclk_capture_insertion_{corner}", capture["insertion"] <= arguments.capture_insertion,
              f"{capture['insertion']:.1f} ps at {capture['sinks']} capture flops, limit {arguments.capture_insertion:g}")
        receive = clock_figures(sinks, "rx_fclk")
        host = clock_figures(sinks, "hclk")
        for name, figures in (("clk_core", core), ("clk_core registers", registers), ("clk_core macros", macros),
                              ("rx_fclk capture", capture),
                              ("rx_fclk", receive), ("hclk", host)):
            clock_lines.append([corner.upper(), name, figures["sinks"], f"{figures['earliest']:.1f}",
                                f"{figures['insertion']:.1f}", f"{figures['skew']:.1f}"])

        if not lanes:
            check(f"lanes_{corner}", False, "no capture flop found behind the lane pins")
            continue
        rows = lane_rows(lanes)
        worst_data = max(rows, key=lambda row: abs(row["data_offset_ps"]))
        worst_skew = max(rows, key=lambda row: abs(row["skew_offset_ps"]))
        worst_setup = min(rows, key=lambda row: row["setup_slack_ps"])
        worst_hold = min(rows, key=lambda row: row["hold_slack_ps"])
        check(f"lane_delay_spread_{corner}", abs(worst_data["data_offset_ps"]) <= arguments.lane_spread,
              f"{worst_data['data_offset_ps']:+.1f} ps at {worst_data['lane']} ({worst_data['edge']}), limit {arguments.lane_spread:g}")
        check(f"lane_skew_spread_{corner}", abs(worst_skew["skew_offset_ps"]) <= arguments.lane_spread,
              f"{worst_skew['skew_offset_ps']:+.1f} ps at {worst_skew['lane']} ({worst_skew['edge']}), limit {arguments.lane_spread:g}")
        check(f"lane_setup_{corner}", worst_setup["setup_slack_ps"] >= 0,
              f"{worst_setup['setup_slack_ps']:.1f} ps at {worst_setup['lane']} ({worst_setup['edge']})")
        check(f"lane_hold_{corner}", worst_hold["hold_slack_ps"] >= 0,
              f"{worst_hold['hold_slack_ps']:.1f} ps at {worst_hold['lane']} ({worst_hold['edge']})")
        for row in rows:
            csv_rows.append({"corner": corner.upper(), **{key: (f"{value:.1f}" if isinstance(value, float) else value)
                                                         for key, value in row.items()}})
            lane_lines.append([corner.upper(), row["lane"], row["edge"], f"{row['data_ps']:.1f}",
                               f"{row['data_offset_ps']:+.1f}", f"{row['clock_ps']:.1f}", f"{row['skew_offset_ps']:+.1f}",
                               f"{row['setup_slack_ps']:.1f}", f"{row['hold_slack_ps']:.1f}"])

    with open(os.path.join(arguments.folder, "lanes.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(csv_rows[0].keys()) if csv_rows else ["corner"])
        writer.writeheader()
        writer.writerows(csv_rows)

    with open(os.path.join(arguments.folder, "clocks.rst"), "w") as handle:
        handle.write(rst_table(["corner", "sinks of", "count", "earliest (ps)", "insertion (ps)", "skew (ps)"], clock_lines))
        handle.write("\n")
    with open(os.path.join(arguments.folder, "lanes.rst"), "w") as handle:
        handle.write(rst_table(["corner", "lane", "edge", "data (ps)", "offset", "clock (ps)", "skew offset",
                                "setup (ps)", "hold (ps)"], lane_lines))
        handle.write("\n")
    with open(os.path.join(arguments.folder, "checks.txt"), "w") as handle:
        handle.write("\n".join(results) + "\n")

    print("\n".join(results))
    return 1 if any(line.startswith("FAIL") for line in results) else 0


if __name__ == "__main__":
    sys.exit(main())
