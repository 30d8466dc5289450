"""Cycle model of the receive read control and the output stage, in clk_core cycles."""

from collections import deque

LATENCY = 5
SATURATION = 1 << 15


def sat16(value):
    return max(-SATURATION, min(SATURATION - 1, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_word(i, q, frame):
    return ((i & 0xFFFF) << 17) | ((q & 0xFFFF) << 1) | (frame & 1)


def unpack_word(word):
    return signed16(word >> 17), signed16(word >> 1), word & 1


def _cycles(intervals):
    cycles = set()
    for first, last in intervals:
        cycles.update(range(first, last + 1))
    return cycles


def simulate(strobes, visible, estimates=(), rx_align=15, start_fill=4,
             cancel_en=1, align_writes=(), overflows=(), holds=(),
             core_resets=(), end=None):
    """Run the read control over integer cycle lists.

    strobes: (cycle, tag, first_after_sub)
    visible: (cycle, word) in the order the words become visible
    estimates: (cycle, tag, d_i, d_q), the est_valid cycles with the strobe number
    align_writes: (cycle, rx_align, start_fill)
    overflows: cycles in which the read side sees an overflow
    holds, core_resets: (first, last) cycle intervals

    Returns a dict of event lists, each entry starting with its cycle.
    """
    strobe_at = {cycle: (tag, first) for cycle, tag, first in strobes}
    visible_at = {}
    for cycle, word in visible:
        visible_at.setdefault(cycle, []).append(word)
    estimate_at = {cycle: (tag, d_i, d_q) for cycle, tag, d_i, d_q in estimates}
    align_at = {cycle: (align, fill) for cycle, align, fill in align_writes}
    overflow_at = set(overflows)
    hold_cycles = _cycles(holds)
    reset_cycles = _cycles(core_resets)

    every = [c for c, _, _ in strobes] + [c for c, _ in visible]
    every += [c for c, _, _, _ in estimates] + list(align_at) + list(overflow_at)
    every += list(hold_cycles) + list(reset_cycles)
    if not every:
        return {}
    first_cycle = min(every)
    last_cycle = end if end is not None else max(every) + 40

    events = {name: [] for name in (
        "reads", "outputs", "snaps", "starts", "underflows", "overflows",
        "align_fixes", "visibility", "fills")}

    queue = deque()
    running = False
    extra_pending = False
    line = {}
    last_visible = None
    latest = (0, 0, 0)
    previous = (0, 0, 0)
    word_tag = 0
    in_flight = []
    align, fill_target = rx_align, start_fill

    for cycle in range(first_cycle, last_cycle + 1):
        hold = cycle in hold_cycles
        reset = cycle in reset_cycles
        align_write = cycle in align_at and not hold
        overflow = cycle in overflow_at and not hold
        flush = align_write or overflow

        # words seen by the read side this cycle
        arrived = visible_at.get(cycle, [])
        queue.extend(arrived)
        seen_now = bool(arrived) and not hold

        # strobe delay line, which an ALIGN write leaves running
        if cycle in align_at:
            align, fill_target = align_at[cycle]
        if reset:
            line.clear()
        elif cycle in strobe_at:
            line[cycle] = strobe_at[cycle]
        instant = line.get(cycle - align)
        for old in [c for c in line if c < cycle - 31]:
            del line[old]

        # age of the newest visible word at the read instant
        if instant is not None and not hold and not reset:
            age = 0 if seen_now else (15 if last_visible is None else min(15, cycle - last_visible))
            events["visibility"].append((cycle + 1, age))
        if reset:
            last_visible = None
        elif seen_now:
            last_visible = cycle
        if instant is not None and not reset:
            word_tag = instant[0]

        # read decision
        fill = len(queue)
        target = max(fill_target, 1)
        read_word = None
        uncancelled = False
        if hold or flush:
            queue.clear()
            running = False
            extra_pending = False
            if overflow:
                events["overflows"].append((cycle + 1,))
        elif extra_pending:
            assert instant is None, "read instant during an extra read"
            extra_pending = False
            read_word = queue.popleft()
            events["snaps"].append((cycle + 1, read_word >> 1, snap_tag))
        elif instant is not None:
            tag, first = instant
            if not running:
                if fill >= target:
                    running = True
                    read_word = queue.popleft()
                    events["starts"].append((cycle + 1, tag))
                    events["snaps"].append((cycle + 1, read_word >> 1, tag))
            elif first and fill == target + 1:
                read_word = queue.popleft()
                uncancelled = True
                extra_pending = True
                snap_tag = tag
                events["align_fixes"].append((cycle + 1, "extra"))
            elif first and fill == target - 1:
                events["align_fixes"].append((cycle + 1, "withheld"))
                events["snaps"].append((cycle + 1, 0, tag))
            elif fill == 0:
                running = False
                events["underflows"].append((cycle + 1,))
            elif first and fill != target:
                # too far off to mend by one read: flush and start again at the start fill
                queue.clear()
                running = False
                events["align_fixes"].append((cycle + 1, "restart"))
            else:
                read_word = queue.popleft()
                events["snaps"].append((cycle + 1, read_word >> 1, tag))
        if read_word is not None:
            events["reads"].append((cycle, read_word, uncancelled))
            in_flight.append((cycle, read_word, uncancelled, word_tag))
        events["fills"].append((cycle + 1, 0 if hold else fill))

        # subtractor at R+3 takes the estimate of the word's strobe, or the latest
        for index, item in enumerate(in_flight):
            read_cycle, word, no_estimate, tag = item[:4]
            if read_cycle + 3 == cycle:
                y_i, y_q, frame = unpack_word(word)
                estimate = previous if tag != latest[0] and tag == previous[0] else latest
                d_i, d_q = (0, 0) if no_estimate or not cancel_en else estimate[1:]
                in_flight[index] = item[:4] + ((sat16(y_i - d_i), sat16(y_q - d_q), frame),)
        if reset:
            in_flight = []
        for item in [item for item in in_flight if item[0] + 4 == cycle]:
            events["outputs"].append((item[0] + LATENCY,) + item[4])
        in_flight = [item for item in in_flight if item[0] + 4 > cycle]
        if reset:
            latest = previous = (0, 0, 0)
        elif cycle in estimate_at:
            previous = latest
            latest = estimate_at[cycle]

    return events
