#!/usr/bin/env python3
"""Power by unit and kind, from the instance table of the sign-off power check."""

import argparse
import csv
import fnmatch
import math
import sys
import textwrap
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["macros", "registers", "clock gates", "clock trees", "combinational"]
TOP_LEVEL = "top level"
STANDARD_CELL = "*_ASAP7_75t_*"
MACRO_CELLS = ["fakeram_*"]
CLOCK_TREE = "clkbuf_*"


def fail(message):
    sys.exit(f"power_table: {message}")


def kind_of(instance, cell):
    if any(fnmatch.fnmatchcase(cell, pattern) for pattern in MACRO_CELLS):
        return "macros"
    if not fnmatch.fnmatchcase(cell, STANDARD_CELL):
        return None
    if fnmatch.fnmatchcase(instance, CLOCK_TREE):
        return "clock trees" if cell.startswith(("BUF", "INV", "CKINV")) else None
    if cell.startswith(("DFF", "SDF")):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill"
    # A latch has no column of its own, so it stops the table rather than count as logic.
    if cell.startswith(("DHL", "DLL")):
        return None
    return "combinational"


# units of the layout picture, by the instance that names each of them
PICTURE_UNITS = {"array0": "u_array", "array1": "u_array", "array2": "u_array", "array3": "u_array",
                 "tree": "u_array", "solver": "u_solver", "taps": "u_taps", "snapshot": "u_snapshot",
                 "builder": "u_builder", "ingress": "u_tx_ingress", "fifo": "u_fifo", "out": "u_out",
                 "capture": "u_capture", "control": "u_regs", "scheduler": "u_scheduler"}


def unit_of(instance, unit_map=None):
    if "." in instance:
        return instance.split(".", 1)[0]
    if unit_map and instance in unit_map:
        return unit_map[instance]
    return TOP_LEVEL


def read_unit_map(path):
    """Renamed cells and the unit that the layout picture gives each, from its unit map."""
    unit_map = {}
    try:
        with open(path) as handle:
            for line, text in enumerate(handle, 1):
                fields = text.rstrip("\n").split("\t")
                if len(fields) != 2:
                    fail(f"{path} line {line} has {len(fields)} fields, not 2")
                instance, unit = fields
                if unit in PICTURE_UNITS:
                    unit_map[instance] = PICTURE_UNITS[unit]
                elif unit != "other":
                    fail(f"{path} line {line}: unit {unit} is no unit of the layout picture")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not unit_map:
        fail(f"{path} gives no cell a unit")
    return unit_map


def read_run(path, unit_map=None):
    # unit -> kind -> dynamic power in W, with the leakage and the total of the unit beside the kinds
    units = {}
    total = 0.0
    macros = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != COLUMNS:
                fail(f"{path} does not begin with the columns {' '.join(COLUMNS)}")
            for line, row in enumerate(reader, 2):
                if len(row) != len(COLUMNS):
                    fail(f"{path} line {line} has {len(row)} fields")
                instance, cell = row[0], row[1]
                try:
                    internal, switching, leakage, power = (float(value) for value in row[2:])
                except ValueError:
                    fail(f"{path} line {line} holds a power that is not a number")
                if not all(math.isfinite(value) for value in (internal, switching, leakage, power)):
                    fail(f"{path} line {line} holds a power that is not finite")
                # The parts are kept in single precision, so they may miss the total by a few ppb.
                if abs(internal + switching + leakage - power) > 1e-15 + 1e-6 * abs(power):
                    fail(f"{path} line {line}: internal, switching and leakage do not add up to the total")
                kind = kind_of(instance, cell)
                if kind is None:
                    fail(f"{path} line {line}: {instance} ({cell}) fits no kind")
                if kind == "fill":
                    if power != 0.0:
                        fail(f"{path} line {line}: fill or tap cell {instance} draws power")
                    continue
                if kind == "macros":
                    macros[cell] = macros.get(cell, 0) + 1
                groups = units.setdefault(unit_of(instance, unit_map), {})
                groups[kind] = groups.get(kind, 0.0) + internal + switching
                groups["leakage"] = groups.get("leakage", 0.0) + leakage
                groups["total"] = groups.get("total", 0.0) + power
                total += power
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not units:
        fail(f"{path} holds no instance")
    summed = sum(groups["total"] for groups in units.values())
    if abs(summed - total) > 1e-9 * abs(total):
        fail(f"{path}: the units add up to {summed * 1e3:.6f} mW, the file to {total * 1e3:.6f} mW")
    return {"units": units, "total": total, "macros": macros}


def fixed_macro_power(limits, runs):
    try:
        with open(limits, "rb") as handle:
            macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {limits}: {error}")
    notes = []
    for label, run in runs:
        parts = [(cell, count, macro_mw[cell]) for cell, count in sorted(run["macros"].items()) if cell in macro_mw]
        if parts:
            added = sum(count * power for _, count, power in parts)
            each = ", ".join(f"{power} mW for each of {count} {cell}" for cell, count, power in parts)
            notes.append(f"{label}: {added:.2f} mW ({each}), so power_mw is {run['total'] * 1e3 + added:.2f} mW")
    return notes


def millis(groups, column):
    if groups is None:
        return "--"
    return f"{groups[column] * 1e3:.2f}" if column in groups else "--"


def ordered_units(runs):
    last = runs[-1][1]["units"]
    names = set().union(*(run["units"] for _, run in runs))

    def weight(name):
        return last.get(name, {}).get("total", 0.0)

    def macro_only(name):
        kinds = set().union(*(run["units"].get(name, {}).keys() for _, run in runs))
        return kinds <= {"macros", "leakage", "total"}

    # logic units by falling power in the last run, then the macros, then the top level
    macros = sorted(name for name in names if name != TOP_LEVEL and macro_only(name))
    logic = sorted((name for name in names if name != TOP_LEVEL and name not in macros), key=lambda n: (-weight(n), n))
    return logic + macros + ([TOP_LEVEL] if TOP_LEVEL in names else [])


def table(runs):
    columns = KINDS + ["leakage", "total"]
    rows = []
    for unit in ordered_units(runs):
        cells = []
        for column in columns:
            cells += [millis(run["units"].get(unit), column) for _, run in runs]
        rows.append([unit] + cells)
    totals = []
    for column in columns:
        for _, run in runs:
            if column == "total":
                totals.append(f"{run['total'] * 1e3:.2f}")
            else:
                totals.append(f"{sum(groups.get(column, 0.0) for groups in run['units'].values()) * 1e3:.2f}")
    rows.append(["total"] + totals)

    span = len(runs)
    widths = [max(len(row[0]) for row in rows + [["unit"]])]
    for index in range(len(columns) * span):
        title = columns[index // span]
        label = runs[index % span][0] if span > 1 else title
        widths.append(max([len(label)] + [len(row[index + 1]) for row in rows]))
    if span > 1:
        # A spanning title must fit over its run columns.
        for position, title in enumerate(columns):
            group = widths[1 + position * span:1 + (position + 1) * span]
            short = len(title) - (sum(group) + 2 * (span - 1))
            if short > 0:
                widths[1 + position * span] += short

    def line(cells, align_right=True):
        text = [cells[0].ljust(widths[0])]
        text += [cell.rjust(width) if align_right else cell.ljust(width) for cell, width in zip(cells[1:], widths[1:])]
        return "  ".join(text).rstrip()

    rule = "  ".join("=" * width for width in widths)
    text = [rule]
    if span > 1:
        titles = [""]
        dashes = [" " * widths[0]]
        for position, title in enumerate(columns):
            group = widths[1 + position * span:1 + (position + 1) * span]
            width = sum(group) + 2 * (span - 1)
            titles.append(title.ljust(width))
            dashes.append("-" * width)
        text.append("  ".join([titles[0].ljust(widths[0])] + titles[1:]).rstrip())
        text.append("  ".join(dashes).rstrip())
        text.append(line(["unit"] + [label for _ in columns for label, _ in runs], align_right=False))
    else:
        text.append(line(["unit"] + columns, align_right=False))
    text.append(rule)
    text += [line(row) for row in rows[:-1]]
    text.append("  ".join("-" * width for width in widths))
    text.append(line(rows[-1]))
    text.append(rule)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", nargs="?", help="power/instances.tsv of one run")
    parser.add_argument("--label", help="name of that run in the table (default: its path)")
    parser.add_argument("--before", help="power/instances.tsv of the earlier run")
    parser.add_argument("--after", help="power/instances.tsv of the later run")
    parser.add_argument("--before-label", default="before")
    parser.add_argument("--after-label", default="after")
    parser.add_argument("--units", help="unit map of the layout picture for the one run or the later run")
    parser.add_argument("--before-units", help="unit map of the layout picture for the earlier run")
    parser.add_argument("--limits", default="signoff/im2c.limits.toml",
                        help="limits with the fixed macro power, [power] macro_mw")
    args = parser.parse_args()

    after_map = read_unit_map(args.units) if args.units else None
    if args.instances and not (args.before or args.after or args.before_units):
        sources = [(args.label or args.instances, args.instances, after_map)]
    elif args.before and args.after and not args.instances:
        before_map = read_unit_map(args.before_units) if args.before_units else None
        if (before_map is None) != (after_map is None):
            parser.error("give a unit map for both runs or for neither")
        sources = [(args.before_label, args.before, before_map), (args.after_label, args.after, after_map)]
    else:
        parser.error("give one instance table, or --before and --after")
    runs = [(label, read_run(path, unit_map)) for label, path, unit_map in sources]

    origin = " and ".join(label for label, _, _ in sources)
    which = "runs" if len(runs) > 1 else "run"
    caption = (f"Power in mW by unit and kind, of the sign-off power check's instance table ({which} "
               f"{', '.join(label for label, _ in runs)})")
    text = [f".. Made by scripts/power_table.py from the {which} {origin}.", "",
            f".. table:: {caption}", ""]
    text += ["   " + row if row else "" for row in table(runs)]
    if after_map:
        owner = ("A unit is the first level of the instance name. A cell that synthesis or repair renamed takes the"
                 " unit that the layout picture gives it, the unit of most of its neighbours by net, and the top level"
                 " holds the clock trees, the port buffers and the cells that the picture leaves without a unit.")
    else:
        owner = ("A unit is the first level of the instance name, and the top level holds the clock trees, the port"
                 " buffers and every cell that synthesis or repair renamed.")
    lead = (owner + " The kind columns hold internal and switching"
            " power, and the leakage of all cells of a row stands in its own column. Clock trees are the buffers"
            " that the tree builder and the flow name clkbuf_*, and fill and tap cells draw no power.")
    text += [""] + textwrap.wrap(lead, 100)
    notes = fixed_macro_power(args.limits, runs)
    if notes:
        text += [""] + textwrap.wrap("The table holds the instances alone. The sign-off power check adds the fixed"
                                     f" macro power of {args.limits} to power_mw:", 100) + [""]
        text += [f"- {note}" for note in notes]
    print("\n".join(text))


if __name__ == "__main__":
    main()
