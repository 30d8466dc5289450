#!/usr/bin/env python3
"""Hold slack on the global routes against the sign-off extraction, endpoint by endpoint."""

import argparse
import os
import re
import sys
import textwrap

HEADER = ".. Made by make hold-margin from scripts/hold_correlation.py."
NUMBER = r"(-?\d+\.\d+)"
FIELD = r"([^\t]+)"
LINES = {
    "reading": re.compile(rf"^reading\t(ss|ff)\t{FIELD}\t{FIELD}\t(\d+)$"),
    "hold": re.compile(rf"^hold\t{NUMBER}\t{FIELD}\t{FIELD}$"),
    "over": re.compile(rf"^over\t{NUMBER}\t{FIELD}$"),
    "end": re.compile(r"^end\t(\d+)\t(\d+)$"),
}


sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from readings import fail, read_lines  # noqa: E402


class Reading:
    """The hold slack of every endpoint at one corner, as the timing script wrote it."""

    def __init__(self, path, corner):
        self.path = path
        self.slack = {}
        self.under = set()
        self.header, body, counts = read_lines(path, LINES)
        for number, kind, match in body:
            slack, pin = float(match.group(1)), match.group(2)
            if pin in self.slack:
                fail(f"read: {path} line {number} gives {pin} a second time")
            if (kind == "hold") != (slack < self.window):
                fail(f"read: {path} line {number} puts {pin} at {slack:.2f} ps on the wrong side of the window")
            self.slack[pin] = slack
            if kind == "hold":
                self.under.add(pin)
        if counts != (len(self.under), len(self.slack) - len(self.under)):
            fail(f"read: {path} holds {len(self.under)} endpoints under the window and "
                 f"{len(self.slack) - len(self.under)} over, and its end line says {counts[0]} and {counts[1]}")
        if self.header[0] != corner:
            fail(f"read: {path} is a reading at {self.header[0]}, not at {corner}")
        if not self.under:
            fail(f"read: {path} holds no endpoint under {self.window} ps")

    @property
    def window(self):
        return int(self.header[3])


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def join(corner, route, signoff):
    if route.window != signoff.window:
        fail(f"join {corner}: the readings have windows of {route.window} and {signoff.window} ps")
    rows = []
    for pin in sorted(route.under | signoff.under):
        if pin not in route.slack:
            fail(f"join {corner}: {pin} is at {signoff.slack[pin]:.2f} ps in the sign-off reading "
                 f"and missing from the route-stage reading")
        if pin not in signoff.slack:
            fail(f"join {corner}: {pin} is at {route.slack[pin]:.2f} ps in the route-stage reading "
                 f"and missing from the sign-off reading")
        rows.append((pin, route.slack[pin], signoff.slack[pin]))
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def spread(changes):
    return (f"{sum(changes) / len(changes):+.1f}", f"{min(changes):+.1f}", f"{percentile(changes, 0.05):+.1f}",
            f"{max(changes):+.1f}")


def paragraph(text):
    return textwrap.wrap(text, 110, break_on_hyphens=False) + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "ROUTE", "SIGNOFF"),
                        help="corner and its two readings, route stage first")
    parser.add_argument("--table", required=True, help="reStructuredText file to write")
    parser.add_argument("--goal", type=float, default=10.0, help="hold slack wanted at sign-off, ps")
    parser.add_argument("--worse", type=float, default=5.0, help="difference at which an endpoint is named, ps")
    parser.add_argument("--bands", default="20,30,40", help="upper edges of the route-stage slack bands, ps")
    arguments = parser.parse_args()

    results = []
    for corner, route_path, signoff_path in arguments.corner:
        route = Reading(route_path, corner)
        signoff = Reading(signoff_path, corner)
        if route.header[1] != "global routes":
            fail(f"read: {route_path} is no reading on global routes")
        if not signoff.header[1].startswith("SPEF "):
            fail(f"read: {signoff_path} is no reading on a SPEF")
        results.append((corner.upper(), route, signoff, join(corner, route, signoff)))
    window = results[0][1].window
    edges = [float(edge) for edge in arguments.bands.split(",")] + [window, float("inf")]

    overall = []
    banded = []
    worst = []
    named = []
    for corner, route, signoff, rows in results:
        overall.append((corner, len(rows)) + spread([after - before for _, before, after in rows]))
        low = float("-inf")
        for high in edges:
            changes = [after - before for _, before, after in rows if low <= before < high]
            if low == float("-inf"):
                band = f"under {high:.0f}"
            elif high == float("inf"):
                band = f"{low:.0f} and over"
            else:
                band = f"{low:.0f} to {high:.0f}"
            if changes:
                margin = arguments.goal - min(changes)
                banded.append((corner, band, len(changes)) + spread(changes) + (f"{margin:.1f}",))
            else:
                banded.append((corner, band, 0, "", "", "", "", ""))
            low = high
        pin, before, lowest = min(rows, key=lambda row: (row[2], row[0]))
        worst.append((corner, f"``{pin}``", f"{before:.1f}", f"{lowest:.1f}", f"{lowest - before:+.1f}"))
        for pin, before, after in sorted(rows, key=lambda row: (row[2] - row[1], row[0])):
            if after - before < -arguments.worse:
                named.append((corner, f"``{pin}``", f"{before:.1f}", f"{after:.1f}", f"{after - before:+.1f}"))
        first = next(row for row in banded[-len(edges):] if row[2])
        print(f"{corner}: {len(rows)} endpoints, worst {lowest:.1f} ps at sign-off, margin for "
              f"{arguments.goal:.0f} ps from the lowest band ({first[1]} ps, {first[2]} endpoints) {first[-1]} ps")

    _, route, signoff, _ = results[0]
    text = [HEADER, "", "Hold slack on the global routes and at sign-off", "=" * 47, ""]
    text += paragraph(
        f"Hold is repaired on the global routes of the route stage ({route.header[2]}) and judged at sign-off on "
        f"the routed layout ({signoff.header[2]}) with the sign-off's own extraction, a SPEF for each corner. "
        f"Both readings are taken in func mode with propagated clocks, the route stage at both corners in one "
        f"session as the repair saw it and the sign-off extraction one corner at a time. An endpoint is compared "
        f"where either reading puts its hold slack under {window} ps. Every difference is the sign-off extraction's "
        f"hold slack less the route stage's, in ps.")
    text += table(("corner", "endpoints", "mean", "min", "5th percentile", "max"), overall) + [""]
    text += paragraph(
        f"The same differences by the route stage's hold slack. The repair lifts an endpoint no further than its "
        f"margin, so a repaired endpoint ends in the lowest band, and that band's lowest difference sets the "
        f"route-stage margin that leaves {arguments.goal:.0f} ps at sign-off ({arguments.goal:.0f} ps less that "
        f"difference). Endpoints of the higher bands keep their own slack whatever the margin.")
    text += table(("corner", "route stage, ps", "endpoints", "mean", "min", "5th percentile", "max",
                   f"margin for {arguments.goal:.0f} ps"), banded) + [""]
    text += paragraph("The worst hold slack of each corner on the sign-off extraction, with the route stage's "
                      "reading of the same endpoint:")
    text += table(("corner", "endpoint", "route stage", "sign-off", "difference"), worst) + [""]
    if named:
        text += paragraph(f"Endpoints that the sign-off extraction reads more than {arguments.worse:.0f} ps worse "
                          f"than the route stage:")
        text += table(("corner", "endpoint", "route stage", "sign-off", "difference"), named)
    else:
        text += paragraph(f"The sign-off extraction reads no endpoint more than {arguments.worse:.0f} ps worse than "
                          f"the route stage.")
    while text[-1] == "":
        text.pop()
    with open(arguments.table, "w") as stream:
        stream.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
