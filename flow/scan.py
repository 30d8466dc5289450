#!/usr/bin/env python3
"""Scan flop swap and chain order by location for im2c."""

import re
import sys
from collections import defaultdict

CORE_CHAINS = 8
CLOCK_CHAINS = {"clk_core": range(0, 8), "hclk": [8], "rx_fclk": [9]}
BAND = 5.4
BRANCH_BAND = 40.0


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
    """Rows of one band height, alternating in x, so each hop is short."""
    bands = defaultdict(list)
    for flop in flops:
        bands[int(flop["y"] // BAND)].append(flop)
    order = []
    for index, band in enumerate(sorted(bands, reverse=True)):
        order += sorted(bands[band], key=lambda f: f["x"], reverse=index % 2 == 1)
    return order


def by_branch(flops):
    """Flops grouped by clock branch, each group in serpentine order, and the groups in
    serpentine order of their centres, so that a chain changes branch only between
    whole groups. Hold across a change of branch depends on how well the tree
    balances the two branches, while within a branch the leaves are close."""
    groups = defaultdict(list)
    for flop in flops:
        groups[flop["branch"]].append(flop)
    centres = {}
    for branch, members in groups.items():
        centres[branch] = (sum(f["x"] for f in members) / len(members),
                           sum(f["y"] for f in members) / len(members))
    bands = defaultdict(list)
    for branch, (x, y) in centres.items():
        bands[int(y // BRANCH_BAND)].append(branch)
    order = []
    for index, band in enumerate(sorted(bands, reverse=True)):
        for branch in sorted(bands[band], key=lambda b: centres[b][0], reverse=index % 2 == 1):
            order += serpentine(groups[branch])
    return order


def split_even(order, count):
    """Consecutive pieces of equal length."""
    size = len(order)
    return [order[size * k // count: size * (k + 1) // count] for k in range(count)]


def branch_changes(chain):
    return sum(a["branch"] != b["branch"] for a, b in zip(chain, chain[1:]))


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
            name, master, clock, x, y, sync_first, branch = line.rstrip("\n").split("\t")
            flop = {"name": name, "falling": master.startswith("SDFL"), "clock": clock,
                    "x": float(x), "y": float(y), "sync_first": sync_first == "1", "branch": branch}
            if clock in CLOCK_CHAINS:
                by_clock[clock].append(flop)
            else:
                unclocked.append(flop)
    if unclocked:
        sys.exit(f"scan: {len(unclocked)} scan flops on no chain clock, such as {unclocked[0]['name']}")

    chains = {}
    core_order = by_branch(by_clock["clk_core"])
    for number, piece in zip(CLOCK_CHAINS["clk_core"], split_even(core_order, len(CLOCK_CHAINS["clk_core"]))):
        chains[number] = piece
    chains[8] = by_branch(by_clock["hclk"])
    rx = by_clock["rx_fclk"]
    # The rising flops of the falling flops' branch follow them, so the chain leaves that branch once.
    falling = [f for f in rx if f["falling"]]
    rising = [f for f in rx if not f["falling"]]
    first = {f["branch"] for f in falling}
    chains[9] = (by_branch(falling) + by_branch([f for f in rising if f["branch"] in first])
                 + by_branch([f for f in rising if f["branch"] not in first]))
    if any(f["falling"] for f in by_clock["clk_core"] + by_clock["hclk"]):
        sys.exit("scan: falling-edge flops outside rx_fclk need a lockup latch")

    with open(plan_path, "w") as plan, open(report_path, "w") as report:
        report.write("chain  clock     flops  falling  length_um  branches  branch_changes\n")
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
            branches = len({f["branch"] for f in chain})
            report.write(f"{number:5d}  {chain[0]['clock']:8s} {len(chain):6d}  {falling:7d}  {length:9.0f}  "
                         f"{branches:8d}  {branch_changes(chain):14d}\n")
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
