#!/usr/bin/env python3
"""Area budget by region of a planned floorplan, and the shapes of its picture."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files  # noqa: E402
from rst_table import rst_table  # noqa: E402

HALO_UM = 2.0


def read_plan(path):
    regions = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t")[0] != "region":
        raise SystemExit(f"FAIL read: {path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 8:
            raise SystemExit(f"FAIL read: {path} line {number} has {len(fields)} fields, not 8")
        name, colour, units, planned = fields[:4]
        try:
            box = tuple(float(value) for value in fields[4:])
        except ValueError:
            raise SystemExit(f"FAIL read: {path} line {number} has a box that is not four numbers")
        region = regions.setdefault(name, {"colour": colour, "units": "", "planned": 0.0, "boxes": []})
        if units != "-":
            region["units"] = units
            region["planned"] += float(planned)
        region["boxes"].append(box)
    return regions


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="floorplan DEF with the macros placed")
    parser.add_argument("plan", help="regions of the plan")
    parser.add_argument("--table", required=True, help="reStructuredText table to write")
    parser.add_argument("--shapes", required=True, help="shapes file for the layout picture")
    parser.add_argument("--pins", help="reStructuredText table of the planned pins, by bus, to write")
    parser.add_argument("--placed", help="cells of a layout by unit, as the layout picture's shapes file holds them, "
                        "whose area in each region is set beside the plan")
    arguments = parser.parse_args()

    lef = layout_files.read_lefs(layout_files.default_lefs())
    design = layout_files.Def(arguments.def_file)
    core = design.core(lef)
    macros = [(c["name"], layout_files.box_of(c, lef)) for c in design.components.values()
              if layout_files.is_macro(c["master"], lef)]
    if len(macros) != 8:
        raise SystemExit(f"FAIL read: {arguments.def_file} holds {len(macros)} macros, not 8")
    keep_out = [(b[0] - HALO_UM, b[1] - HALO_UM, b[2] + HALO_UM, b[3] + HALO_UM) for _, b in macros]
    regions = read_plan(arguments.plan)

    # Regions must lie in the core and must not overlap, so that the free areas add up.
    boxes = [(name, box) for name, region in regions.items() for box in region["boxes"]]
    for name, box in boxes:
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            raise SystemExit(f"FAIL plan: a box of {name} reaches outside the core")
    for index, (name, box) in enumerate(boxes):
        for other, second in boxes[index + 1:]:
            if overlap(box, second) > 1e-6:
                raise SystemExit(f"FAIL plan: {name} and {other} overlap")

    # Keep-outs of neighbouring macros overlap in the gaps between pairs, so the free
    # area of a box is counted on a 0.054 x 0.27 um grid of sites.
    site_w, row_h = 0.054, 0.27
    placed = placed_area(arguments.placed, regions) if arguments.placed else None
    rows = []
    total_free = total_planned = 0.0
    for name, region in regions.items():
        free = 0.0
        for box in region["boxes"]:
            y = core[1] + row_h * round((box[1] - core[1]) / row_h)
            while y + row_h <= box[3] + 1e-6:
                spans = sorted((max(k[0], box[0]), min(k[2], box[2])) for k in keep_out
                               if k[1] < y + row_h - 1e-6 and k[3] > y + 1e-6 and k[0] < box[2] and k[2] > box[0])
                covered, reach = 0.0, box[0]
                for low, high in spans:
                    if high > reach:
                        covered += high - max(low, reach)
                        reach = high
                free += (box[2] - box[0] - covered) * row_h
                y += row_h
        total_free += free
        total_planned += region["planned"]
        rows.append([name, region["units"], "%.0f" % free, "%.0f" % region["planned"],
                     "%.0f%%" % (100 * region["planned"] / free) if free else "-"])
        if placed is not None:
            rows[-1] += ["%.0f" % placed[name], "%.0f%%" % (100 * placed[name] / free) if free else "-"]
    rows.append(["all regions", "", "%.0f" % total_free, "%.0f" % total_planned, "%.0f%%" % (100 * total_planned / total_free)])
    if placed is not None:
        rows[-1] += ["%.0f" % sum(placed.values()), "%.0f%%" % (100 * sum(placed.values()) / total_free)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    covered = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in boxes) + sum(
        overlap(k, core) for k in keep_out) - sum(overlap(k, b) for k in keep_out for _, b in boxes)
    if abs(covered - core_area) > 0.01 * core_area:
        raise SystemExit(f"FAIL plan: the regions and keep-outs cover {covered:.0f} of the core's {core_area:.0f} um2")

    with open(arguments.table, "w") as table:
        table.write(".. Made by make compact-plan from scripts/plan_budget.py.\n\n")
        header = ["region", "units", "free um2", "planned cells um2", "density"]
        if placed is not None:
            header += ["placed cells um2", "placed density"]
        table.write(rst_table(header, rows) + "\n")

    # picture: the regions as filled boxes under the macros, fence and pins of the DEF
    units = 1000
    with open(arguments.shapes, "w") as shapes:
        for name, region in regions.items():
            shapes.write("\t".join(["unit", re.sub(r"\W", "_", name), region["colour"], name]) + "\n")
        die = design.die
        shapes.write("die\t%s\t%d\t%d\t%d\t%d\n" % ("im2c", *(round(v * units) for v in die)))
        shapes.write("core\t%s\t%d\t%d\t%d\t%d\n" % ("im2c", *(round(v * units) for v in core)))
        for name, box in fences(arguments.def_file):
            shapes.write("region\t%s\t%d\t%d\t%d\t%d\n" % (name, *(round(v * units) for v in box)))
        for name, pin in design.pins.items():
            if pin["use"] in ("POWER", "GROUND") or not pin["placed"]:
                continue
            shapes.write("pin\t%s\t%d\t%d\t%d\t%d\n" % (pin_group(name), *(round(v * units) for v in layout_files.pin_box(pin))))
        for name, box in macros:
            shapes.write("macro\t%s\t%d\t%d\t%d\t%d\n" % (name, *(round(v * units) for v in box)))
        for name, region in regions.items():
            for box in region["boxes"]:
                shapes.write("cell\t%s\t%d\t%d\t%d\t%d\n" % (re.sub(r"\W", "_", name), *(round(v * units) for v in box)))
    if arguments.pins:
        write_pins(design, arguments.pins)
    print("\n".join("  ".join(row) for row in rows))
    return 0


def write_pins(design, path):
    """Buses and single pins in the order along each edge, with their first and last
    centres and their layer."""
    die = design.die
    placed = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["placed"]:
            raise SystemExit(f"FAIL plan: pin {name} is not placed")
        box = layout_files.pin_box(pin)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        edge = min(gaps, key=gaps.get)
        along = centre[1] if edge in ("west", "east") else centre[0]
        placed.append((edge, along, re.sub(r"\[\d+\]$", "", name), name, pin["layer"]))
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    placed.sort(key=lambda p: (order[p[0]], p[1]))
    rows = []
    for edge, along, bus, name, layer in placed:
        if rows and rows[-1][0] == edge and rows[-1][1] == bus:
            rows[-1][3] += 1
            rows[-1][5] = along
        else:
            rows.append([edge, bus, layer, 1, along, along])
    with open(path, "w") as table:
        table.write(".. Made by make compact-plan from scripts/plan_budget.py.\n\n")
        table.write(rst_table(["edge", "port", "layer", "pins", "from, um", "to, um"],
                              [[e, b, l, n, "%.3f" % f, "%.3f" % t] for e, b, l, n, f, t in rows]) + "\n")


def placed_area(path, regions):
    """Cell area of a layout in each region, by the centre of each cell. The shapes file
    leaves out taps and fillers, as the planned areas do."""
    area = {name: 0.0 for name in regions}
    outside = 0.0
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise SystemExit(f"FAIL read: {path}: {error.strerror}")
    cells = 0
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "cell":
            continue
        if len(fields) != 6:
            raise SystemExit(f"FAIL read: {path} has a cell line without a box: {line[:80]!r}")
        x0, y0, x1, y1 = (int(value) / 1000 for value in fields[2:])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        cells += 1
        for name, region in regions.items():
            if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in region["boxes"]):
                area[name] += (x1 - x0) * (y1 - y0)
                break
        else:
            outside += (x1 - x0) * (y1 - y0)
    if not cells:
        raise SystemExit(f"FAIL read: {path} holds no cell")
    if outside > 1.0:
        raise SystemExit(f"FAIL plan: {outside:.1f} um2 of placed cells lie in no region")
    return area


def fences(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    found = []
    for match in re.finditer(r"-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))+)",
                             section.group(1) if section else ""):
        numbers = [int(v) / 1000 for v in re.findall(r"-?\d+", match.group(2))]
        for index in range(0, len(numbers), 4):
            found.append((match.group(1), tuple(numbers[index:index + 4])))
    return found


def pin_group(name):
    for label, pattern in (("tx0", r"tx0_.*"), ("tx1", r"tx1_.*"), ("rx", r"rx_data.*|rx_frame"), ("ul", r"ul_.*"),
                           ("rx_fclk", r"rx_fclk|rx_rst_n"), ("clk_core", r"clk_core"),
                           ("hclk, resets, scan", r"hclk|hresetn|rst_core_n|scan_.*"), ("AHB", r"h.*")):
        if re.fullmatch(pattern, name):
            return label
    return name


if __name__ == "__main__":
    sys.exit(main())
