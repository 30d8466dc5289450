#!/usr/bin/env python3
"""Utilization and threshold-voltage mix of a placed im2c DEF."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files  # noqa: E402

SLVT_LIMIT_PCT = 32.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="LEF files, technology first (default: the ASAP7 platform's)")
    arguments = parser.parse_args()

    lef = layout_files.read_lefs(arguments.lef or layout_files.default_lefs())
    design = layout_files.Def(arguments.def_file)
    core = design.core(lef)

    # areas and counts
    cell_area = tap_area = macro_area = 0.0
    flavours = {"SL": 0, "L": 0, "R": 0}
    unknown = set()
    for component in design.components.values():
        master = component["master"]
        if layout_files.is_filler(master):
            continue
        if master not in lef.macros:
            unknown.add(master)
            continue
        width, height = lef.macros[master]["size"]
        if layout_files.is_macro(master, lef):
            macro_area += width * height
        elif layout_files.is_tap(master, lef):
            tap_area += width * height
        else:
            cell_area += width * height
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if match:
                flavours[match.group(1)] += 1
    if unknown or core is None:
        print("FAIL read: %s" % ("no LEF for " + " ".join(sorted(unknown)[:5]) if unknown else "no rows in the DEF"))
        return 1

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum(flavours.values())
    utilization = 100 * (cell_area + tap_area + macro_area) / core_area
    slvt = 100 * flavours["SL"] / cells if cells else 0.0

    print("cells %d" % cells)
    print("cell_area_um2 %.1f" % cell_area)
    print("tap_area_um2 %.1f" % tap_area)
    print("macro_area_um2 %.1f" % macro_area)
    print("core_area_um2 %.1f" % core_area)
    print("utilization_pct %.1f" % utilization)
    print("slvt_pct %.1f" % slvt)
    print("lvt_pct %.1f" % (100 * flavours["L"] / cells if cells else 0.0))
    good = cells > 0 and slvt <= SLVT_LIMIT_PCT
    print("%s slvt_share: %.1f%% of %d cells (at most %.0f%%)" % ("PASS" if good else "FAIL", slvt, cells, SLVT_LIMIT_PCT))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
