#!/usr/bin/env python3
"""Plan of ECO 1 on the routed layout of release 1.1: the nets that it taps and the spares it uses."""

import argparse
import random
import sys
from pathlib import Path

from eco_lib import MASK, PATTERNS, Design, Plan, distance, nearest_net, read_spares

STATUS_WORD = 0x003
ADDRESS_BITS = range(2, 12)
DONE_SEEN = "u_regs.done_seen"
NEW_NET_PREFIX = "eco1_"


# Registers are found by their RTL names and logic nets by the function they compute over the
# registers. A free-running clk_core leaf is a net that carries the port's clock through
# buffers alone: a clock gate holds state, so a gated clock has a signature of its own.
def plan_done_seen(design, plan):
    # states with the STATUS word in half of the patterns
    generator = random.Random(7)
    address = {bit: generator.getrandbits(PATTERNS) for bit in ADDRESS_BITS}
    at_status = generator.getrandbits(PATTERNS)
    for bit in ADDRESS_BITS:
        wanted = MASK if (STATUS_WORD >> (bit - 2)) & 1 else 0
        design.forced[design.register(f"u_regs.op_addr[{bit}]")] = (address[bit] & ~at_status | wanted & at_status) & MASK
    design.simulate()

    status_address = MASK
    for bit in ADDRESS_BITS:
        state = design.state(f"u_regs.op_addr[{bit}]")
        status_address &= state if (STATUS_WORD >> (bit - 2)) & 1 else ~state
    status_address &= MASK
    status_write = design.state("u_regs.busy") & design.state("u_regs.op_write") & status_address

    def one(name, signature):
        nets = design.nets_equal(signature)
        if len(nets) != 1:
            raise SystemExit(f"{name}: {len(nets)} nets compute it, one expected: {nets[:8]}")
        return nets[0]

    taps = {
        "update_done_n": design.pin_net(design.register("u_scheduler.update_done"), "QN"),
        "wdata13_n": design.pin_net(design.register("u_regs.op_wdata[13]"), "QN"),
        "status_write_n": one("status_write_n", ~status_write & MASK),
        "status_address_n": one("status_address_n", ~status_address & MASK),
        "rdata13_next": design.pin_net(design.register("u_regs.rdata[13]"), "D"),
    }

    # The signatures find the two logic nets, and an enumeration of their cones proves them.
    def address_is_status(states):
        result = -1
        for bit in ADDRESS_BITS:
            state = states[f"u_regs.op_addr[{bit}]"]
            result &= state if (STATUS_WORD >> (bit - 2)) & 1 else ~state
        return result
    proved = [design.computes(taps["status_address_n"], lambda states: ~address_is_status(states)),
              design.computes(taps["status_write_n"], lambda states: ~(
                  states["u_regs.busy"] & states["u_regs.op_write"] & address_is_status(states)))]
    print(f"status_address_n and status_write_n proved over every state of their {proved[0]} and {proved[1]} inputs")

    # Buffer trees: busy and the inverted core reset from their sources, and the clk_core leaves
    # that carry the port's clock through buffers alone, with no clock gate between.
    busy_nets = [net for net, inverted in design.tree(design.pin_net(design.register("u_regs.busy"), "QN")).items()
                 if inverted]
    reset_n = [net for net, inverted in design.tree(design.pin_net("u_reset.u_core_release.u_bypass", "Y")).items()
               if inverted]
    leaves = [net for net, inverted in design.tree("clk_core").items()
              if not inverted and any(design.instances[name][0].startswith(("SDF", "DFF")) and pin == "CLK"
                                      for name, pin in design.loads.get(net, []))]
    if not busy_nets or not reset_n or not leaves:
        raise SystemExit("no busy net, inverted core reset net or free-running clk_core leaf")

    # Spares nearest to the logic that the flag joins: the read data register and the
    # drivers of the nets it taps.
    anchor_points = [design.place(design.register("u_regs.rdata[13]"))]
    anchor_points += [design.place(design.driver[net][0]) for net in taps.values() if net in design.driver]
    anchor = (sum(p[0] for p in anchor_points) / len(anchor_points), sum(p[1] for p in anchor_points) / len(anchor_points))

    flop = plan.take_spare("dff", anchor, "done_seen register")
    update_done = plan.take_spare("inv", anchor, "done_seen: update_done", [taps["update_done_n"]])
    clear = plan.take_spare("nor2", anchor, "done_seen: write of 1 to STATUS[13]",
                            [taps["status_write_n"], taps["wdata13_n"]])
    status_done = plan.take_spare("nor2", anchor, "read: STATUS selected and done_seen", [taps["status_address_n"]])
    read = plan.take_spare("ao21", anchor, "read: rdata[13] next state", [taps["rdata13_next"]])
    hold = plan.take_spare("nor2", anchor, "done_seen: held unless cleared")
    next_state = plan.take_spare("ao22", anchor, "done_seen: next state")

    # done_seen next = !reset & update_done | !reset & (done_seen & !(status write & wdata[13]))
    plan.connect(update_done, "A", taps["update_done_n"], "done_seen: update_done")
    plan.connect(update_done, "Y", "eco1_update_done", "done_seen: update_done", new_net=True)
    plan.connect(clear, "A", taps["status_write_n"], "done_seen: write of 1 to STATUS[13]")
    plan.connect(clear, "B", taps["wdata13_n"], "done_seen: write of 1 to STATUS[13]")
    plan.connect(clear, "Y", "eco1_done_clear", "done_seen: write of 1 to STATUS[13]", new_net=True)
    plan.connect(hold, "A", "eco1_done_seen_n", "done_seen: held unless cleared", new_net=True)
    plan.connect(hold, "B", "eco1_done_clear", "done_seen: held unless cleared")
    plan.connect(hold, "Y", "eco1_done_hold", "done_seen: held unless cleared", new_net=True)
    reset_net = nearest_net(design, reset_n, design.place(next_state))
    plan.connect(next_state, "A1", reset_net, "done_seen: next state")
    plan.connect(next_state, "A2", "eco1_update_done", "done_seen: next state")
    plan.connect(next_state, "B1", reset_net, "done_seen: next state")
    plan.connect(next_state, "B2", "eco1_done_hold", "done_seen: next state")
    plan.connect(next_state, "Y", "eco1_done_seen_next", "done_seen: next state", new_net=True)
    leaf = nearest_net(design, leaves, design.place(flop))
    plan.connect(flop, "CLK", leaf, "done_seen register")
    plan.connect(flop, "D", "eco1_done_seen_next", "done_seen register")
    plan.connect(flop, "QN", "eco1_done_seen_n", "done_seen register")

    # rdata[13] next = old next | busy & STATUS selected & done_seen
    plan.connect(status_done, "A", "eco1_done_seen_n", "read: STATUS selected and done_seen")
    plan.connect(status_done, "B", taps["status_address_n"], "read: STATUS selected and done_seen")
    plan.connect(status_done, "Y", "eco1_status_done", "read: STATUS selected and done_seen", new_net=True)
    plan.connect(read, "A1", "eco1_status_done", "read: rdata[13] next state")
    taps["busy"] = nearest_net(design, busy_nets, design.place(read))
    plan.connect(read, "A2", taps["busy"], "read: rdata[13] next state")
    plan.connect(read, "B", taps["rdata13_next"], "read: rdata[13] next state")
    plan.connect(read, "Y", "eco1_rdata13_next", "read: rdata[13] next state", new_net=True)
    plan.connect(design.register("u_regs.rdata[13]"), "D", "eco1_rdata13_next", "read: rdata[13] next state")
    return taps, reset_net, leaf, flop


# Every clock gate's test enable moves from scan_mode to scan_en. Where a buffer of the
# scan_mode tree feeds clock gates, it can take its input from the nearest scan_en net, so
# that its whole branch carries scan_en from then on; the other loads of that branch (reset
# bypasses) then move to the nearest scan_mode net that stays. A gate on a branch that stays
# moves alone. Of all the choices of buffers (the tree has a few), the plan takes the one with
# the least cost, counted as 10 um for each pin that changes plus the distance of each new
# connection, so few pins change and the new wires stay short.
PIN_COST_UM = 10.0


def plan_test_enables(design, plan):
    gates = sorted(name for name, (master, _) in design.instances.items() if master.startswith("ICG"))
    mode_nets = set(design.nets_equal(design.values["scan_mode"]))
    enable_nets = design.nets_equal(design.values["scan_en"])

    def is_gate_enable(name, pin):
        return design.instances[name][0].startswith("ICG") and pin == "SE"

    def branch_net(name):
        master, pins = design.instances[name]
        outputs = [net for pin, net in pins.items()
                   if design.cells[master]["pins"].get(pin, {}).get("direction") == "output"]
        return outputs[0] if len(outputs) == 1 and outputs[0] in mode_nets else None

    # the tree below the port's own buffer, which stays on the port
    port_buffers = [name for name, _ in design.loads.get("scan_mode", []) if branch_net(name)]
    if len(port_buffers) != 1:
        raise SystemExit(f"the scan_mode port drives {len(port_buffers)} buffers, one expected")
    port_net = branch_net(port_buffers[0])
    buffers = {}
    leaves = []

    def walk(net, above):
        for name, pin in sorted(design.loads.get(net, [])):
            below = branch_net(name)
            if below:
                buffers[name] = (below, above)
                walk(below, above + [name])
            else:
                leaves.append((name, pin, net, above))
    walk(port_net, [])
    if sorted(name for name, pin, _, _ in leaves if is_gate_enable(name, pin)) != gates:
        raise SystemExit("not every clock gate's test enable is on the scan_mode tree")

    enable_gap = {}

    def to_enable(name):
        if name not in enable_gap:
            point = design.place(name)
            target = nearest_net(design, enable_nets, point)
            enable_gap[name] = (target, min(distance(point, place) for place in design.net_places(target)))
        return enable_gap[name]

    best = None
    names = sorted(buffers)
    for mask in range(1 << len(names)):
        chosen = {names[index] for index in range(len(names)) if mask >> index & 1}
        if any(set(buffers[name][1]) & chosen for name in chosen):
            continue
        moved_nets = set()
        for name in chosen:
            moved_nets.add(buffers[name][0])
            moved_nets.update(buffers[other][0] for other in buffers if name in buffers[other][1])
        staying = sorted(net for net in mode_nets if net not in moved_nets and net in design.driver)
        cost = 0.0
        actions = []
        for name in sorted(chosen):
            target, gap = to_enable(name)
            cost += PIN_COST_UM + gap
            actions.append((name, "A", target, "test enable of {} gates"))
        feasible = True
        for name, pin, net, above in leaves:
            moved = net in moved_nets
            if is_gate_enable(name, pin) and not moved:
                target, gap = to_enable(name)
                cost += PIN_COST_UM + gap
                actions.append((name, pin, target, "test enable"))
            elif not is_gate_enable(name, pin) and moved:
                if not staying:
                    feasible = False
                    break
                point = design.place(name)
                target = nearest_net(design, staying, point)
                cost += PIN_COST_UM + min(distance(point, place) for place in design.net_places(target))
                actions.append((name, pin, target, "scan_mode of a reset bypass"))
        if feasible and (best is None or cost < best[0]):
            best = (cost, chosen, actions)

    cost, chosen, actions = best
    counts = {}
    for name in chosen:
        branch = {buffers[name][0]} | {buffers[other][0] for other in buffers if name in buffers[other][1]}
        counts[name] = sum(1 for leaf, pin, net, _ in leaves if net in branch and is_gate_enable(leaf, pin))
    for name, pin, target, function in actions:
        plan.connect(name, pin, target, function.format(counts.get(name, 0)))
    alone = [name for name, pin, _, function in actions if function == "test enable"]
    if sum(counts.values()) + len(alone) != len(gates):
        raise SystemExit(f"{sum(counts.values()) + len(alone)} of {len(gates)} clock gates moved to scan_en")
    return gates, [(name, counts[name]) for name in sorted(chosen)], alone, cost


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--spares", required=True, help="spare list of the spare stage")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="edit commands for the layout stage")
    parser.add_argument("--changes", required=True, help="change list, tab-separated")
    parser.add_argument("--top-layer", default="M4", help="highest layer of the change where the router can keep to it")
    parser.add_argument("--table", help="the change list as a reStructuredText table")
    parser.add_argument("--registers", required=True, help="the RTL register that each spare flop holds")
    arguments = parser.parse_args()

    design = Design(arguments.netlist, arguments.def_file, arguments.liberty)
    plan = Plan(design, read_spares(arguments.spares))
    missing = [name for name in plan.spares if name not in design.instances]
    if missing:
        raise SystemExit(f"{len(missing)} spares of the list are not in the netlist, such as {missing[0]}")

    taps, reset_net, leaf, flop = plan_done_seen(design, plan)
    gates, branches, moved, cost = plan_test_enables(design, plan)
    if len(gates) != 42:
        raise SystemExit(f"{len(gates)} clock gates found, 42 expected")

    plan.hold_low(arguments.def_file, arguments.top_layer, NEW_NET_PREFIX)
    plan.write_edits(arguments.edits)
    Path(arguments.registers).write_text(f"spare\tregister\n{flop}\t{DONE_SEEN}\n")
    plan.write_changes(arguments.changes)
    if arguments.table:
        plan.write_table(arguments.table, "Made by make eco-table from eco/eco1.py, on the final layout of release 1.1.",
                         "Change list of ECO 1", NEW_NET_PREFIX)
    print(f"done_seen: spares {', '.join(plan.used)}")
    print(f"taps: {', '.join(f'{k}={v}' for k, v in taps.items())}, reset {reset_net}, clock {leaf}")
    print(f"test enables: {len(gates)} gates, {sum(count for _, count in branches)} behind "
          f"{len(branches)} moved buffers ({', '.join(name for name, _ in branches)}), {len(moved)} moved alone, "
          f"cost {cost:.1f} um")
    print(f"{len(plan.changes)} pin changes on {len(plan.touched())} nets")


if __name__ == "__main__":
    sys.exit(main())
