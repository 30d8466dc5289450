#!/usr/bin/env python3
"""Scan flop swap and chain order by location for im2c."""

import re
import sys
from collections import defaultdict

CORE_CHAINS = 8
CLOCK_CHAINS = {"clk_core": range(0, 8), "hclk": [8], "rx_fclk": [9]}
BAND = 5.4


def swap_plan(flops_path, plan_path, report_path):
    counts = defaultdict(int)
    with open(flops_path) as flops, open(plan_path, "w") as plan:
        for line in flops:
            name, master = line.rstrip("\n").split("\t")
            match = re.match(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$", master)
            if not match:
                counts[f"kept {master}"] += 1
                continue
            edge, drive, suffix = match.groups()
            twin = f"SDF{edge}x{drive}_{suffix}"
            plan.write(f"{name}\t{twin}\n")
            counts[f"{master} -> {twin}"] += 1
    with open(report_path, "w") as report:
        for key in sorted(counts):
            report.write(f"{counts[key]:7d}  {key}\n")


def serpentine(flops):
    """Rows of one band height, alternating in x, so each hop is short. The rows run
    from north to south, so a chain ends near the scan outputs on the south edge."""
    bands = defaultdict(list)
    for flop in flops:
        bands[int(flop["y"] // BAND)].append(flop)
    order = []
    for index, band in enumerate(sorted(bands, reverse=True)):
        order += sorted(bands[band], key=lambda f: f["x"], reverse=index % 2 == 1)
    return order


def split_core(flops):
    """Eight regions of equal count: two halves by y, each cut in four by x."""
    by_y = sorted(flops, key=lambda f: f["y"])
    halves = [by_y[: len(by_y) // 2], by_y[len(by_y) // 2:]]
    regions = []
    for half in halves:
        by_x = sorted(half, key=lambda f: f["x"])
        size = len(by_x)
        regions += [by_x[size * k // 4: size * (k + 1) // 4] for k in range(4)]
    return regions


def end_clear_of_synchronizer(chain):
    """A chain must not end on the first stage of a synchronizer."""
    for index in range(len(chain) - 1, -1, -1):
        if not chain[index]["sync_first"]:
            chain.append(chain.pop(index))
            return chain
    sys.exit("scan: a chain holds only synchronizer first stages")


def chain_plan(flops_path, plan_path, report_path):
    by_clock = defaultdict(list)
    unclocked = []
    with open(flops_path) as flops:
        for line in flops:
            name, master, clock, x, y, sync_first = line.rstrip("\n").split("\t")
            flop = {"name": name, "falling": master.startswith("SDFL"), "clock": clock,
                    "x": float(x), "y": float(y), "sync_first": sync_first == "1"}
            if clock in CLOCK_CHAINS:
                by_clock[clock].append(flop)
            else:
                unclocked.append(flop)
    if unclocked:
        sys.exit(f"scan: {len(unclocked)} scan flops on no chain clock, such as {unclocked[0]['name']}")

    chains = {}
    for number, region in zip(CLOCK_CHAINS["clk_core"], split_core(by_clock["clk_core"])):
        chains[number] = serpentine(region)
    chains[8] = serpentine(by_clock["hclk"])
    rx = by_clock["rx_fclk"]
    chains[9] = serpentine([f for f in rx if f["falling"]]) + serpentine([f for f in rx if not f["falling"]])
    if any(f["falling"] for f in by_clock["clk_core"] + by_clock["hclk"]):
        sys.exit("scan: falling-edge flops outside rx_fclk need a lockup latch")

    with open(plan_path, "w") as plan, open(report_path, "w") as report:
        report.write("chain  clock     flops  falling  length_um\n")
        for number in sorted(chains):
            chain = chains[number]
            if not chain:
                sys.exit(f"scan: chain {number} is empty")
            if number != 9:
                chain = end_clear_of_synchronizer(chain)
            elif chain[-1]["sync_first"]:
                rising = [i for i, f in enumerate(chain) if not f["falling"] and not f["sync_first"]]
                chain.append(chain.pop(rising[-1]))
            length = sum(abs(a["x"] - b["x"]) + abs(a["y"] - b["y"]) for a, b in zip(chain, chain[1:]))
            falling = sum(f["falling"] for f in chain)
            report.write(f"{number:5d}  {chain[0]['clock']:8s} {len(chain):6d}  {falling:7d}  {length:9.0f}\n")
            for flop in chain:
                plan.write(f"{number}\t{flop['name']}\n")


if __name__ == "__main__":
    step = sys.argv[1]
    if step == "swap":
        swap_plan(*sys.argv[2:5])
    elif step == "chains":
        chain_plan(*sys.argv[2:5])
    else:
        sys.exit(f"scan: unknown step {step}")
