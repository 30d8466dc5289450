#!/usr/bin/env python3
"""Random stimulus and expected outputs for the transmit-path unit testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import stream  # noqa: E402

MAX_UNITS = 6
STIMULUS_BITS = 1024
EXPECTED_BITS = 2048


class Fields:
    """Packs named fields, least significant first, into one integer."""

    def __init__(self):
        self.value = 0
        self.position = 0

    def add(self, value, width):
        self.value |= (value & ((1 << width) - 1)) << self.position
        self.position += width


def sample(rng):
    if rng.random() < 0.05:
        return rng.choice([-32768, 32767, -32767, 0])
    return rng.randint(-32768, 32767)


def wide(rng, bits):
    if rng.random() < 0.08:
        return rng.choice([-(1 << (bits - 1)), (1 << (bits - 1)) - 1, 0, -1])
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def transmit_traffic(rng, length):
    """Per-cycle TX port values: grid runs with missing and extra valids, jitter and gaps."""
    ports = [(0, 0, 0, 0, 0, 0)] * length
    cycle = rng.randint(0, 6)
    kind = "resume"
    while cycle < length:
        if kind == "gap":
            cycle += rng.choice([6, 9, 20, 57, 300, 2000, 3300])
            continue
        count = rng.randint(10, 200)
        missing = rng.choice([0.0, 0.02, 0.2])
        extra = rng.choice([0.0, 0.02, 0.1])
        carriers = rng.choice([(1, 1), (1, 1), (1, 0), (0, 1)]) if kind == "one_carrier" else (1, 1)
        start = cycle
        for k in range(count):
            if kind == "jitter":
                cycle += rng.choice([3, 4, 4, 5, 5, 6])
            else:
                cycle = start + (k * stream.TICK_PERIOD) // stream.TICK_STEP
            if cycle >= length:
                break
            if rng.random() < missing:
                continue
            # A missing sample and a sample one cycle after the substitute that covers it. That
            # sample is refused, and the next one on the grid must still be accepted.
            if kind == "resume" and k % 40 == 20:
                late = start + ((k - 1) * stream.TICK_PERIOD) // stream.TICK_STEP + 6
                if late < length:
                    ports[late] = (sample(rng), sample(rng), 1, sample(rng), sample(rng), 1)
                continue
            valid0, valid1 = carriers
            if kind != "one_carrier" and rng.random() < 0.05:
                valid0, valid1 = rng.choice([(1, 0), (0, 1)])
            ports[cycle] = (sample(rng), sample(rng), valid0, sample(rng), sample(rng), valid1)
            if rng.random() < extra:
                close = cycle + rng.randint(1, 3)
                if close < length:
                    ports[close] = (sample(rng), sample(rng), 1, sample(rng), sample(rng), 1)
        cycle += rng.randint(1, 12)
        kind = rng.choice(["grid", "grid", "grid", "jitter", "gap", "one_carrier", "resume"])
    return ports


def segments(resets, length):
    """(first, last) cycles of each stretch with reset low; last is the cycle that reset takes effect after."""
    spans = []
    cycle = 1
    while cycle < length:
        if resets[cycle - 1] and not resets[cycle]:
            last = cycle
            while last < length and not resets[last]:
                last += 1
            spans.append((cycle, min(last, length - 1)))
            cycle = last
        cycle += 1
    return spans


def build(seed, units, length):
    rng = random.Random(seed)
    resets = [0] * length
    for cycle in range(5):
        resets[cycle] = 1
    for _ in range(rng.randint(1, 2)):
        start = rng.randint(length // 4, length - 200)
        for cycle in range(start, start + rng.randint(1, 5)):
            resets[cycle] = 1

    ports = transmit_traffic(rng, length)
    ports = [p if not resets[c] else (p[0], p[1], 0, p[3], p[4], 0) for c, p in enumerate(ports)]

    frequency = [0] * length
    value = rng.getrandbits(32)
    sweep_start = rng.randint(0, length // 2)
    for cycle in range(length):
        if rng.random() < 0.0005:
            value = rng.getrandbits(32)
        frequency[cycle] = value
        if sweep_start <= cycle < sweep_start + 4500:
            frequency[cycle] = (1 << 22) + 3

    cancel = [1] * length
    cycle = 0
    while cycle < length:
        cycle += rng.randint(500, 3000)
        for off in range(cycle, min(length, cycle + rng.randint(10, 100))):
            cancel[off] = 0

    # strobes of every stretch out of reset
    spans = segments(resets, length)
    strobes = []
    drops = []
    for first, last in spans:
        local_ports = ports[first:last]
        for strobe in stream.strobes_from_ports(local_ports):
            if first + strobe.cycle <= last:
                strobes.append((first, last, strobe))
        drops.extend(first + d for d in stream.drops_from_ports(local_ports) if first + d <= last)

    # tap writes and swaps at strobe cycles
    sw_write = [None] * length
    sol_write = [None] * length
    swap = [0] * length
    for cycle in range(length):
        if rng.random() < 0.01:
            sw_write[cycle] = (rng.randint(0, 15), wide(rng, 24), wide(rng, 24))
        if rng.random() < 0.01:
            sol_write[cycle] = (rng.randint(0, 15), wide(rng, 24), wide(rng, 24))
    for first, last, strobe in strobes:
        if rng.random() < 0.04:
            swap[first + strobe.cycle] = 1

    # tap bank, cycle by cycle
    zero_bank = [(0, 0)] * stream.NUM_TAPS
    active = [None] * length
    shadow = [None] * length
    swap_busy = [0] * length
    act = list(zero_bank)
    sha = list(zero_bank)
    swap_delay = stream.RESERVED_OFFSET - 1
    pipe = [0] * swap_delay
    for cycle in range(length):
        active[cycle] = tuple(act)
        shadow[cycle] = tuple(sha)
        swap_busy[cycle] = int(any(pipe))
        if resets[cycle]:
            act = list(zero_bank)
            sha = list(zero_bank)
            pipe = [0] * swap_delay
            continue
        if pipe[swap_delay - 1]:
            act = list(sha)
        if sol_write[cycle] is not None:
            index, re, im = sol_write[cycle]
            if index < stream.NUM_TAPS:
                sha[index] = (re, im)
        elif sw_write[cycle] is not None:
            index, re, im = sw_write[cycle]
            if index < stream.NUM_TAPS:
                sha[index] = (re, im)
        pipe = [swap[cycle]] + pipe[:-1]

    # events on the strobe timeline
    events = {}
    by_span = {}
    for first, last, strobe in strobes:
        by_span.setdefault(first, []).append((last, strobe))
    reserved = set()
    reserved_in_span = {}
    for first, items in by_span.items():
        last = items[0][0]
        local = [s for _, s in items]
        steps = [frequency[first + s.cycle] for s in local]
        taps_for = lambda n: active[min(first + local[n].cycle + stream.RESERVED_OFFSET, length - 1)]  # noqa: E731
        results = stream.run_stream(local, steps, taps_for)
        for s, (word, d) in zip(local, results):
            at = first + s.cycle
            events.setdefault(at, {})["strobe"] = s
            base_at = at + stream.BASE_OFFSET
            if base_at <= last:
                events.setdefault(base_at, {})["base"] = (stream.pack_base_word(word), s.count)
            est_at = at + stream.EST_OFFSET
            if est_at <= last:
                enabled = cancel[est_at - 1]
                events.setdefault(est_at, {})["est"] = d if enabled else (0, 0)
            for j in range(3):
                reserved.add(at + stream.RESERVED_OFFSET + j)
                reserved_in_span.setdefault(first, set()).add(at + stream.RESERVED_OFFSET + j)
    for d in drops:
        events.setdefault(d, {})["drop"] = True

    # background traffic on free cycles
    blocked = set(reserved)
    for cycle in range(length):
        if any(resets[cycle: cycle + 6]):
            blocked.add(cycle)
    background = [[None] * length for _ in range(MAX_UNITS)]
    acc_expected = [[None] * length for _ in range(MAX_UNITS)]
    for unit in range(units):
        accumulator = None
        completions = {}
        for cycle in range(length):
            if cycle in blocked and unit < stream.NUM_DELAYS:
                continue
            if any(resets[cycle: cycle + 6]) or rng.random() > 0.4:
                continue
            clear = accumulator is None or rng.random() < 0.15
            conj = rng.random() < 0.5
            neg = rng.random() < 0.3
            x = (wide(rng, 24), wide(rng, 24))
            y = (wide(rng, 24), wide(rng, 24))
            background[unit][cycle] = (clear, conj, neg, x, y)
            re, im = stream.complex_product(x, y, conj, neg)
            if clear:
                accumulator = (re, im)
            else:
                accumulator = (stream.wrap(accumulator[0] + re, 48), stream.wrap(accumulator[1] + im, 48))
            completions[cycle + stream.BG_LATENCY] = accumulator
        current = None
        for cycle in range(length):
            if cycle in completions:
                current = completions[cycle]
            acc_expected[unit][cycle] = current

    # per-cycle stimulus and expected words
    stimulus = []
    expected = []
    span_of = [None] * length
    for first, last in spans:
        for cycle in range(first, last + 1):
            span_of[cycle] = first
    held_count = 0
    held_base = (0, 0)
    held_est = (0, 0)
    in_reset = True
    counts = {"strobe": 0, "substitute": 0, "first_after_substitute": 0, "three_apart": 0,
              "base": 0, "est": 0, "drop": 0, "bg": 0}
    last_strobe = None
    for cycle in range(length):
        if cycle > 0 and resets[cycle - 1]:
            in_reset = True
            held_count = 0
            held_base = (0, 0)
            held_est = (0, 0)
        if span_of[cycle] is not None and cycle > span_of[cycle]:
            in_reset = False

        stim = Fields()
        stim.add(1, 1)
        stim.add(resets[cycle], 1)
        p = ports[cycle]
        stim.add(p[2], 1)
        stim.add(p[0], 16)
        stim.add(p[1], 16)
        stim.add(p[5], 1)
        stim.add(p[3], 16)
        stim.add(p[4], 16)
        stim.add(cancel[cycle], 1)
        stim.add(frequency[cycle], 32)
        stim.add(swap[cycle], 1)
        for write in (sw_write[cycle], sol_write[cycle]):
            stim.add(write is not None, 1)
            index, re, im = write if write is not None else (0, 0, 0)
            stim.add(index, 4)
            stim.add(re, 24)
            stim.add(im, 24)
        for unit in range(MAX_UNITS):
            issue = background[unit][cycle]
            stim.add(issue is not None, 1)
            clear, conj, neg, x, y = issue if issue is not None else (0, 0, 0, (0, 0), (0, 0))
            stim.add(conj, 1)
            stim.add(neg, 1)
            stim.add(clear, 1)
            for part in (x[0], x[1], y[0], y[1]):
                stim.add(part, 24)
        stimulus.append(stim.value)

        event = events.get(cycle, {})
        strobe = event.get("strobe")
        if strobe is not None:
            held_count = strobe.count
            counts["strobe"] += 1
            counts["substitute"] += strobe.substitute
            counts["first_after_substitute"] += strobe.first_after_substitute
            counts["three_apart"] += last_strobe is not None and cycle - last_strobe == 3
            last_strobe = cycle
        if "base" in event:
            held_base = event["base"]
            counts["base"] += 1
        if "est" in event:
            held_est = event["est"]
            counts["est"] += 1
        counts["drop"] += int("drop" in event)

        free = 0x1F
        first = span_of[cycle]
        if first is not None and not in_reset:
            for j in range(5):
                if cycle + j in reserved_in_span.get(first, ()):
                    free &= ~(1 << j)

        exp = Fields()
        exp.add(cycle > 0, 1)
        exp.add(strobe is not None, 1)
        exp.add(strobe is not None and strobe.substitute, 1)
        exp.add(strobe is not None and strobe.first_after_substitute, 1)
        exp.add(held_count, 10)
        exp.add("drop" in event, 1)
        exp.add("base" in event, 1)
        exp.add(held_base[0], 64)
        exp.add(held_base[1], 10)
        exp.add("est" in event, 1)
        exp.add(held_est[0], 16)
        exp.add(held_est[1], 16)
        exp.add(free, 5)
        exp.add(swap_busy[cycle], 1)
        for unit in range(MAX_UNITS):
            value = acc_expected[unit][cycle] if unit < units else None
            exp.add(value is not None, 1)
            counts["bg"] += value is not None
            value = value or (0, 0)
            exp.add(value[0], 48)
            exp.add(value[1], 48)
        for bank in (active[cycle], shadow[cycle]):
            for part in (0, 1):
                for index in range(stream.NUM_TAPS):
                    exp.add(bank[index][part], 24)
        expected.append(exp.value)

    return stimulus, expected, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--units", type=int, default=4)
    parser.add_argument("--cycles", type=int, default=12000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stimulus, expected, counts = build(args.seed, args.units, args.cycles)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        for value in stimulus:
            handle.write(f"{value:0{STIMULUS_BITS // 4}x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        for value in expected:
            handle.write(f"{value:0{EXPECTED_BITS // 4}x}\n")
    print(" ".join(f"{key}={value}" for key, value in counts.items()))


if __name__ == "__main__":
    main()
