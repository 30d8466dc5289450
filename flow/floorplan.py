#!/usr/bin/env python3
"""Outline, macro rows, pin order and capture fence of im2c, from the synthesized design."""

import math
import re
import sys

MACRO_ROLES = [
    ("u_tx_snap0", "south", 0, "MY"),
    ("u_tx_snap1", "south", 0, "R0"),
    ("u_tx_snap2", "south", 1, "MY"),
    ("u_tx_snap3", "south", 1, "R0"),
    ("u_rx_snap0", "south", 2, "MY"),
    ("u_rx_snap1", "south", 2, "R0"),
    ("u_mat", "north", 0, "MY"),
    ("u_fac", "north", 0, "R0"),
]

# The compact outline has no room for a row of six snapshot macros and an east
# column beside it, so the receive pair joins the matrix pair on the north edge and
# that row stands flush with the east end of the core.
COMPACT_ROLES = [
    ("u_tx_snap0", "south", 0, "MY"),
    ("u_tx_snap1", "south", 0, "R0"),
    ("u_tx_snap2", "south", 1, "MY"),
    ("u_tx_snap3", "south", 1, "R0"),
    ("u_rx_snap0", "north", 0, "MY"),
    ("u_rx_snap1", "north", 0, "R0"),
    ("u_mat", "north", 1, "MY"),
    ("u_fac", "north", 1, "R0"),
]
PLANS = {"block": MACRO_ROLES, "compact": COMPACT_ROLES}

LANE_PITCH = 1.0
PIN_PITCH_WEST = 1.0
PIN_PITCH_EAST = 1.0
PIN_PITCH_NORTH = 0.5
PIN_PITCH_SOUTH = 1.0
FENCE_DENSITY = 0.5
FENCE_MIN_WIDTH = 3.0
FIFO_COLUMN = 8.0
NORTH_PAIR_CENTRE = 0.72
AHB_CENTRE = 0.40
M4_OFFSET, M4_PITCH = 0.012, 0.048
M5_OFFSET, M5_PITCH = 0.012, 0.048


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def snap(value, step, offset=0.0, how=round):
    return round(how((value - offset) / step) * step + offset, 4)


def read_facts(path):
    facts = {"macro": [], "port": []}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("macro", "port"):
                facts[fields[0]].append(fields[1:])
            else:
                facts[fields[0]] = fields[1:]
    return facts


def outline(facts, notes):
    site_w, row_h = (float(v) for v in facts["site"][1:])
    utilization, aspect, margin, halo, channel = (float(v) for v in facts["settings"])
    tap_w, tap_distance = (float(v) for v in facts["tap"])
    cells = float(facts["cell_area"][0])
    scan = float(facts["scan_delta"][0])
    buffers = float(facts["port_buffer_area"][0])
    macros = sum(float(m[2]) * float(m[3]) for m in facts["macro"])

    # Taps stand every 2 x distance in a row, staggered, plus the endcaps at both
    # ends of each row and on both sides of each macro row cut.
    taps = 0.0
    for _ in range(5):
        needed = (cells + scan + buffers + macros + taps) / utilization
        height = (2 * margin * (aspect + 1) + math.sqrt((2 * margin * (aspect + 1)) ** 2 - 4 * aspect * (4 * margin * margin - needed))) / (2 * aspect)
        core_w, core_h = aspect * height - 2 * margin, height - 2 * margin
        rows = core_h / row_h
        taps = rows * (core_w / (2 * tap_distance) + 2 + 4) * tap_w * row_h

    x0 = snap(margin, site_w)
    y0 = snap(margin, row_h)
    rows = round((height - 2 * y0) / row_h)
    die_h = round(rows * row_h + 2 * y0, 4)
    die_w = round(aspect * die_h, 4)
    sized = (die_w, die_h)

    # frozen outline
    # The frozen die replaces the one sized from this netlist. It must hold whole rows
    # inside the margin, or the core would not be the one that was frozen.
    if "die_size" in facts:
        die_w, die_h = (float(v) for v in facts["die_size"])
        rows = round((die_h - 2 * y0) / row_h)
        if abs(rows * row_h + 2 * y0 - die_h) > 1e-6:
            raise SystemExit(f"frozen die height {die_h} does not hold whole rows of {row_h} um inside {y0} um")
    sites = math.floor((die_w - 2 * x0) / site_w)
    core = (x0, y0, round(x0 + sites * site_w, 4), round(y0 + rows * row_h, 4))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    notes.append("Outline")
    notes.append(f"  synthesized cells          {cells:10.1f} um2")
    notes.append(f"  scan twins, added          {scan:10.1f} um2")
    notes.append(f"  port buffers               {buffers:10.1f} um2")
    notes.append(f"  macros ({len(facts['macro'])})                {macros:10.1f} um2")
    notes.append(f"  taps and endcaps, estimate {taps:10.1f} um2")
    notes.append(f"  core needed at {utilization:.0%}         {needed:10.1f} um2")
    notes.append(f"  die sized at {utilization:.0%}           {sized[0]:.3f} x {sized[1]:.3f} um")
    if "die_size" in facts:
        notes.append(f"  die frozen in the settings {die_w:.3f} x {die_h:.3f} um")
    notes.append(f"  die {die_w:.3f} x {die_h:.3f} um, core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}")
    notes.append(f"  core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um = {core_area:.1f} um2, {rows} rows")
    notes.append(f"  planned utilization {(cells + scan + buffers + macros + taps) / core_area:.1%}")
    return (die_w, die_h), core, site_w, row_h, halo, channel


def place_macros(facts, core, site_w, halo, channel, fence_w, plan, notes):
    roles = PLANS[plan]
    found = {}
    for name, master, width, height in facts["macro"]:
        for role, row, pair, orient in roles:
            if re.match(re.escape(role) + r"\b", name):
                found[role] = (name, float(width), float(height), row, pair, orient)
    missing = [role for role, *_ in roles if role not in found]
    if missing:
        sys.exit(f"floorplan: no macro for {', '.join(missing)}")

    width = max(m[1] for m in found.values())
    height = max(m[2] for m in found.values())
    pair_w = 2 * width + channel
    south_x = snap(core[0] + fence_w + FIFO_COLUMN, site_w, how=math.ceil)
    north_y = snap(core[3] - height, M4_PITCH, how=math.floor)
    north_x = snap(core[0] + NORTH_PAIR_CENTRE * (core[2] - core[0]) - pair_w / 2, site_w)
    if north_y < core[1] + height + 2 * halo:
        sys.exit("floorplan: the core is too low for a macro row on each edge")

    north_pairs = 1 + max(pair for _, row, pair, _ in roles if row == "north")
    if plan == "compact":
        north_x = snap(core[2] - pair_w - (north_pairs - 1) * (pair_w + 2 * halo), site_w, how=math.floor)

    commands, boxes = [], []
    notes.append("Macros")
    for role, row, pair, orient in roles:
        name = found[role][0]
        side = 0 if orient == "MY" else width + channel
        if row == "south":
            x = snap(south_x + pair * (pair_w + 2 * halo) + side, site_w)
            y = snap(core[1], M4_PITCH, how=math.ceil)
        else:
            x = snap(north_x + pair * (pair_w + 2 * halo) + side, site_w)
            y = north_y
        boxes.append((x, y, x + width, y + height))
        commands.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}")
        notes.append(f"  {name:24s} {orient:3s} {x:8.3f} {y:8.3f}")
    south_end = max(b[2] for b, (_, row, _, _) in zip(boxes, roles) if row == "south")
    north_start = min(b[0] for b, (_, row, _, _) in zip(boxes, roles) if row == "north")
    if max(b[2] for b in boxes) > core[2] + 1e-6:
        sys.exit("floorplan: the macro rows do not fit the core")
    if plan == "compact" and south_end + 2 * halo > north_start:
        sys.exit("floorplan: the transmit row reaches under the north row")
    if plan == "compact":
        notes.append(f"  gap between the rows {south_end + halo:.3f} to {north_start - halo:.3f}")
    return commands, boxes


def spread(names, centre, pitch, low, high, offset, track):
    span = pitch * (len(names) - 1)
    start = min(max(centre - span / 2, low), high - span)
    if start < low:
        sys.exit(f"floorplan: {len(names)} pins do not fit between {low:.1f} and {high:.1f}")
    return [(name, snap(start + i * pitch, track, offset)) for i, name in enumerate(names)]


def place_pins(facts, die, core, boxes, fence, layers, plan, halo, notes):
    horizontal, vertical = layers
    ports = sorted((p[0] for p in facts["port"]), key=bit_order)
    group = lambda *patterns: [p for pattern in patterns for p in ports if re.fullmatch(pattern, p)]
    die_w, die_h = die
    places = []

    # west: lanes centred on the capture fence, transmit reference above
    lanes = group(r"rx_data\[\d+\]", "rx_frame")
    fence_mid = (fence[1] + fence[3]) / 2
    west = spread(lanes, fence_mid, LANE_PITCH, core[1], core[3], M4_OFFSET, M4_PITCH)
    transmit = group(r"tx0_i\[\d+\]", r"tx0_q\[\d+\]", "tx0_valid", r"tx1_i\[\d+\]", r"tx1_q\[\d+\]", "tx1_valid")
    low = west[-1][1] + 4.0
    west += spread(transmit, (low + core[3]) / 2, PIN_PITCH_WEST, low, core[3], M4_OFFSET, M4_PITCH)
    places += [(n, horizontal, 0.0, y) for n, y in west]

    # east: cancelled samples
    uplink = group(r"ul_i\[\d+\]", r"ul_q\[\d+\]", "ul_valid", "ul_frame")
    north_macros = [b for b in boxes if b[1] > core[1] + 1.0]
    # In the compact plan the north row ends at the east edge, so the uplink pins
    # stand on the free span below it.
    east_top = min(b[1] for b in north_macros) - halo if plan == "compact" else core[3]
    east = spread(uplink, (core[1] + east_top) / 2, PIN_PITCH_EAST, core[1], east_top, M4_OFFSET, M4_PITCH)
    places += [(n, horizontal, die_w, y) for n, y in east]

    # north: AHB-Lite, over the register file and clear of the matrix pair
    ahb = group("hsel", r"haddr\[\d+\]", r"htrans\[\d+\]", "hwrite", r"hsize\[\d+\]", r"hburst\[\d+\]",
                r"hprot\[\d+\]", "hmastlock", r"hwdata\[\d+\]", "hready", r"hrdata\[\d+\]", "hreadyout", "hresp")
    high = min(b[0] for b in north_macros) - 2.0
    centre = core[0] + AHB_CENTRE * (core[2] - core[0])
    north = spread(ahb, centre, PIN_PITCH_NORTH, core[0], high, M5_OFFSET, M5_PITCH)
    places += [(n, vertical, x, die_h) for n, x in north]

    # south: rx_fclk beside the lowest lane, clk_core in the free gap nearest the
    # middle, and the rest east of the snapshot row
    south_macros = sorted(b for b in boxes if b[1] < core[1] + 1.0)
    if plan == "compact":
        # clk_core enters at the gap between the two rows, which is free at every height
        gap = (south_macros[-1][2] + halo, min(b[0] for b in north_macros) - halo)
        low = gap[1]
    else:
        gaps = [(a[2], b[0]) for a, b in zip(south_macros, south_macros[1:]) if b[0] - a[2] > 1.0]
        middle = die_w / 2
        gap = min(gaps, key=lambda g: abs((g[0] + g[1]) / 2 - middle))
        low = south_macros[-1][2] + 4.0
    south = [("rx_fclk", snap(core[0] + 2.0, M5_PITCH, M5_OFFSET)),
             ("rx_rst_n", snap(core[0] + 3.0, M5_PITCH, M5_OFFSET)),
             ("clk_core", snap((gap[0] + gap[1]) / 2, M5_PITCH, M5_OFFSET))]
    rest = group("hclk", "rst_core_n", "hresetn", "scan_en", "scan_mode", r"scan_in\[\d+\]", r"scan_out\[\d+\]")
    south += spread(rest, (low + core[2]) / 2, PIN_PITCH_SOUTH, low, core[2], M5_OFFSET, M5_PITCH)
    places += [(n, vertical, x, 0.0) for n, x in south]

    placed = {p[0] for p in places}
    unplaced = [p for p in ports if p not in placed]
    if unplaced:
        sys.exit(f"floorplan: no side for {', '.join(unplaced)}")
    lowest = west[0][1]
    notes.append("Pins")
    notes.append(f"  west {len(west)}, east {len(east)}, north {len(north)}, south {len(south)}")
    notes.append(f"  rx_fclk at x {south[0][1]:.3f}, lowest lane at y {lowest:.3f}: {south[0][1] + lowest:.1f} um apart")
    return [f"place_pin -pin_name {{{n}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary"
            for n, layer, x, y in places]


def fence_box(facts, core, site_w, row_h, notes):
    lanes = sum(1 for p in facts["port"] if re.fullmatch(r"rx_data\[\d+\]|rx_frame", p[0]))
    height = snap(lanes * LANE_PITCH + 1.0, row_h, how=math.ceil)
    area = float(facts["capture_area"][0])
    width = snap(max(area / FENCE_DENSITY / height, FENCE_MIN_WIDTH), site_w, how=math.ceil)
    box = (core[0], core[1], round(core[0] + width, 4), round(core[1] + height, 4))
    notes.append("Capture fence")
    notes.append(f"  {area:.1f} um2 of rx_capture at {FENCE_DENSITY:.0%} in {width:.3f} x {height:.3f} um")
    return box


def main():
    facts_path, outline_path, plan_path, report_path = sys.argv[1:5]
    facts = read_facts(facts_path)
    notes = []
    die, core, site_w, row_h, halo, channel = outline(facts, notes)
    plan_name = facts.get("plan", ["block"])[0]
    if plan_name not in PLANS:
        sys.exit(f"floorplan: no plan {plan_name}")
    fence = fence_box(facts, core, site_w, row_h, notes)
    macros, boxes = place_macros(facts, core, site_w, halo, channel, fence[2] - fence[0], plan_name, notes)
    pins = place_pins(facts, die, core, boxes, fence, facts["pin_layers"], plan_name, halo, notes)

    with open(outline_path, "w") as plan:
        plan.write(f"initialize_floorplan -die_area {{0 0 {die[0]:.3f} {die[1]:.3f}}} "
                   f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}} -site {facts['site'][0]}\n")
    with open(plan_path, "w") as plan:
        plan.write("\n".join(macros + pins) + "\n")
        plan.write(f"set fence_box {{{fence[0]:.3f} {fence[1]:.3f} {fence[2]:.3f} {fence[3]:.3f}}}\n")
        if plan_name == "compact":
            # The FIFO's write side takes the column between the capture fence and the
            # first transmit macro's halo, up to the top of the transmit row.
            west = min(b for b in boxes if b[1] < core[1] + 1.0)
            column = (fence[2], core[1], round(west[0] - halo, 4), round(west[3], 4))
            notes.append(f"FIFO write fence {column[0]:.3f} {column[1]:.3f} {column[2]:.3f} {column[3]:.3f}")
            plan.write(f"set fifo_box {{{column[0]:.3f} {column[1]:.3f} {column[2]:.3f} {column[3]:.3f}}}\n")
    with open(report_path, "w") as report:
        report.write("\n".join(notes) + "\n")


if __name__ == "__main__":
    main()
