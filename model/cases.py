"""Stimulus and expected results of the testbench runs, written into tests/cases/ from the model."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import accuracy  # noqa: E402
import solver  # noqa: E402
import stream  # noqa: E402

PERIOD = 1024
TABLES = 2
SETS = 10
MASKS = 16
PARAMS = 64

# parameter words, as the testbench reads them
P_NCO_FREQ = 0
P_NCO_SLOT = 1
P_SOLVE_FIRST = 2
P_SOLVE_COUNT = 3
P_SOLVE2_FIRST = 4
P_SOLVE2_COUNT = 5
P_FIX_GAP1 = 6
P_FIX_GAP2 = 7
P_FIX_LENGTH = 8
P_FIX_RESTART = 9
P_OUTCOME = 16

OUTCOME_TAPS = 1
OUTCOME_ABORT = 2

# Masks of the four delays that carry samples. A single missing strobe, and the head and tail of a gap,
# are all that the runs produce.
SINGLE_MISSING = (15, 14, 13, 11, 7)
GAP_EDGES = (12, 8, 3, 1)

# NCO step of 30.0 MHz at 245.76 MS/s, a multiple of 2^22 so the rotation repeats every 1024 strobes.
# The step is written after the latency sweep, the calibration and two tap swaps.
NCO_STEP = 125 << 22
NCO_SLOT = 4000
NCO_CANDIDATES = 6

# An update whose capture holds two short gaps, one word slipped in during the first and out during the second.
# Table entries of the first missing slots, the gap length, and where the bench restarts the stream so that the
# capture begins a few entries later.
FIX_GAPS = (300, 560)
FIX_LENGTH = 24
FIX_RESTART = 900
FIX_STARTS = range(FIX_RESTART + 1, FIX_RESTART + 40)

HEADER = "// Written by model/cases.py for run {run}: {what}. Regenerate rather than edit."


def words_of_carrier(rng, rms):
    i, q = accuracy.carrier(rng, PERIOD, rms)
    return [(int(a), int(b)) for a, b in zip(i, q)]


def transmit_table(rng, carrier2=True, singles=True):
    """One period of transmit slots: (valid0, valid1, x1, x2), with some slots of one carrier or none."""
    x1 = words_of_carrier(rng, 5000)
    x2 = words_of_carrier(rng, 4000) if carrier2 else [(0, 0)] * PERIOD
    table = []
    for index in range(PERIOD):
        valid0, valid1 = True, carrier2
        if singles and index % 97 == 3:
            valid1 = False
        if singles and index % 89 == 7:
            valid0 = False
        if singles and index % 211 == 11:
            valid0 = valid1 = False
        table.append((valid0, valid1, x1[index] if valid0 else (0, 0), x2[index] if valid1 else (0, 0)))
    return table


def base_words(table, phases):
    words = []
    for (valid0, valid1, x1, x2), theta in zip(table, phases):
        if valid0 or valid1:
            words.append(stream.base_word(x1, x2, theta))
        else:
            words.append((0, 0, 0, 0))
    return words


def periodic_phases(step, first_advance):
    """Phase of each slot of the period once the step applies from strobe first_advance on."""
    return [(step * ((index - first_advance - 1) % PERIOD + 1)) % (1 << 32) for index in range(PERIOD)]


def estimates(words, taps, mask):
    """Estimate of every slot with only the delays in mask carrying samples."""
    values = []
    for index in range(PERIOD):
        history = []
        for delay in range(stream.NUM_DELAYS):
            history.append(words[(index - delay) % PERIOD] if mask >> delay & 1 else (0, 0, 0, 0))
        values.append(stream.estimate(taps, stream.regressors(history)))
    return values


def random_receive(rng):
    """Receive words with distinct values, a few near full scale so the subtractor saturates."""
    seen = set()
    words = []
    while len(words) < PERIOD:
        if rng.random() < 0.05:
            value = (int(rng.choice([-1, 1]) * rng.integers(30000, 32768)), int(rng.integers(-32768, 32768)))
        else:
            value = (int(rng.integers(-24000, 24001)), int(rng.integers(-24000, 24001)))
        if value not in seen:
            seen.add(value)
            words.append(value)
    return words


def im2_receive(rng, words, true_scale=0.4):
    """Receive words carrying the IM2 of the transmit base words, a wanted signal and noise."""
    phi = np.array([[complex(*p) for p in stream.regressors([words[(n - k) % PERIOD] for k in range(4)])]
                    for n in range(PERIOD)])
    im2 = phi @ (accuracy.TRUE_TAPS * true_scale)
    wanted_i, wanted_q = accuracy.carrier(rng, PERIOD, 60)
    noise = rng.normal(size=(2, PERIOD)) * 12
    y_i = np.clip(np.round(im2.real + wanted_i + noise[0]), -32768, 32767).astype(int)
    y_q = np.clip(np.round(im2.imag + wanted_q + noise[1]), -32768, 32767).astype(int)
    return [(int(a), int(b)) for a, b in zip(y_i, y_q)]


def frame_flags(index):
    """Frame lane at the rising and falling edge: whole frames, and half marks that must not flag."""
    if index % 128 == 5:
        return 1, 1
    if index % 128 == 40:
        return 1, 0
    if index % 128 == 80:
        return 0, 1
    return 0, 0


def scaled_taps(scale, conjugate=False):
    taps = []
    for value in accuracy.TRUE_TAPS:
        value = np.conj(value) if conjugate else value
        taps.append((int(round(value.real * scale * 65536)), int(round(value.imag * scale * 65536))))
    return taps


def bounds_stable(words):
    """True when the solver's block exponent does not depend on where in the period the capture starts."""
    full = [0, 0, 0]
    for a, b, cr, ci in words:
        full[0] += a * a
        full[1] += b * b
        full[2] += cr * cr + ci * ci
    lengths = set()
    for start in range(PERIOD):
        extra = [0, 0, 0]
        for n in range(start - 3, start):
            a, b, cr, ci = words[n % PERIOD]
            extra[0] += a * a
            extra[1] += b * b
            extra[2] += cr * cr + ci * ci
        lengths.add(max(full[k] + extra[k] for k in range(3)).bit_length())
    return len(lengths) == 1


def solve(words, receive):
    """Model update on one period; the sums are the same wherever the capture starts in the period."""
    base = [stream.pack_base_word(words[n % PERIOD]) for n in range(-solver.PRE, PERIOD)]
    result = solver.solve(solver.Snapshot(base, receive))
    if result.taps is None:
        return OUTCOME_ABORT, None
    return OUTCOME_TAPS, result.taps


class Case:
    def __init__(self, name):
        self.name = name
        self.transmit = {}
        self.receive = {}
        self.taps = {}
        self.estimate = {}
        self.params = [0] * PARAMS

    def add_estimates(self, set_id, table, words, taps, masks):
        for mask in masks:
            self.estimate[(set_id, table, mask)] = estimates(words, taps, mask)

    def write(self, folder):
        def hex_file(suffix, what, width, entries):
            digits = (width + 3) // 4
            lines = [HEADER.format(run=self.name, what=what)]
            last = None
            for address in sorted(entries):
                if address != (None if last is None else last + 1):
                    lines.append(f"@{address:x}")
                lines.append(f"{entries[address] & ((1 << width) - 1):0{digits}x}")
                last = address
            (folder / f"{self.name}.{suffix}.hex").write_text("\n".join(lines) + "\n")

        transmit = {}
        for table, slots in self.transmit.items():
            for index, (valid0, valid1, x1, x2) in enumerate(slots):
                value = (int(valid1) << 65) | (int(valid0) << 64)
                value |= ((x1[0] & 0xFFFF) << 48) | ((x1[1] & 0xFFFF) << 32) | ((x2[0] & 0xFFFF) << 16) | (x2[1] & 0xFFFF)
                transmit[table * PERIOD + index] = value
        receive = {}
        for table, words in self.receive.items():
            for index, (y_i, y_q) in enumerate(words):
                rise, fall = frame_flags(index)
                receive[table * PERIOD + index] = (fall << 33) | (rise << 32) | ((y_i & 0xFFFF) << 16) | (y_q & 0xFFFF)
        taps = {}
        for set_id, values in self.taps.items():
            for index, (re, im) in enumerate(values):
                taps[set_id * 12 + index] = ((re & 0xFFFFFF) << 24) | (im & 0xFFFFFF)
        est = {}
        for (set_id, table, mask), values in self.estimate.items():
            base = ((set_id * TABLES + table) * MASKS + mask) * PERIOD
            for index, (d_i, d_q) in enumerate(values):
                est[base + index] = (1 << 32) | ((d_i & 0xFFFF) << 16) | (d_q & 0xFFFF)

        hex_file("tx", "transmit slots {valid1, valid0, tx0_i, tx0_q, tx1_i, tx1_q}", 72, transmit)
        hex_file("rx", "receive words {frame fall, frame rise, i, q}", 34, receive)
        hex_file("taps", "tap sets {re, im}, 24 bits each, 12 a set", 48, taps)
        hex_file("est", "estimates {present, d_i, d_q} by set, table, mask of delays and slot", 33, est)
        hex_file("param", "run parameters", 32, dict(enumerate(self.params)))


def streaming_case(name, seed, gaps=False):
    """Runs that load taps through the shadow bank: sets 1 and 2 on one table, NCO at rest."""
    rng = np.random.default_rng(seed)
    case = Case(name)
    table = transmit_table(rng)
    words = base_words(table, [0] * PERIOD)
    case.transmit[0] = table
    case.receive[0] = random_receive(rng)
    masks = SINGLE_MISSING + (GAP_EDGES if gaps else ())
    for set_id, taps in ((1, scaled_taps(0.4)), (2, scaled_taps(12.0, conjugate=True))):
        case.taps[set_id] = taps
        case.add_estimates(set_id, 0, words, taps, masks)
    return case


def realign_capture(table, words, receive, start):
    """Snapshot of a capture from table entry start over both gaps. The first valid after the first gap takes an
    extra word, so its strobe and those up to the second gap pair with the next receive word. The first valid after
    the second gap reads nothing and stores zero."""
    gapped = list(words)
    for first in FIX_GAPS:
        for entry in range(first, first + FIX_LENGTH):
            gapped[entry] = (0, 0, 0, 0)
    extra, withheld = (first + FIX_LENGTH for first in FIX_GAPS)
    base = [stream.pack_base_word(gapped[(start + n) % PERIOD]) for n in range(-solver.PRE, PERIOD)]
    y = []
    for n in range(PERIOD):
        entry = (start + n) % PERIOD
        if extra <= entry < withheld:
            y.append(receive[(entry + 1) % PERIOD])
        elif entry == withheld:
            y.append((0, 0))
        else:
            y.append(receive[entry])
    return solver.solve(solver.Snapshot(base, y))


def gaps_case():
    """Gaps run: sets 1 and 2 as in every streaming run, and the update over two realignments as set 3."""
    case = streaming_case("gaps", 25, gaps=True)
    table = case.transmit[0]
    words = base_words(table, [0] * PERIOD)
    for first in FIX_GAPS:
        assert table[first + FIX_LENGTH][0] or table[first + FIX_LENGTH][1], "no valid after a gap"
        assert all(table[entry][0] or table[entry][1] for entry in range(first - 4, first + FIX_LENGTH + 5)
                   if not first <= entry < first + FIX_LENGTH), "a missing slot next to a gap"
    assert FIX_GAPS[1] + FIX_LENGTH + 8 < FIX_STARTS[0], "a gap outside the capture"
    results = [realign_capture(table, words, case.receive[0], start) for start in FIX_STARTS]
    if any(result.taps is None for result in results):
        outcome, taps = OUTCOME_ABORT, None
    else:
        outcome, taps = OUTCOME_TAPS, results[0].taps
        assert all(result.taps == taps for result in results), "taps depend on where the capture starts"
    case.params[P_SOLVE_FIRST] = 3
    case.params[P_SOLVE_COUNT] = 1
    case.params[P_OUTCOME + 3] = outcome
    case.params[P_FIX_GAP1], case.params[P_FIX_GAP2] = FIX_GAPS
    case.params[P_FIX_LENGTH] = FIX_LENGTH
    case.params[P_FIX_RESTART] = FIX_RESTART
    if taps is not None:
        case.taps[3] = taps
        case.add_estimates(3, 0, words, taps, SINGLE_MISSING + GAP_EDGES)
    print("gaps: capture over two realignments: " + ("taps " + " ".join(f"{re}{im:+d}j" for re, im in taps)
                                                       if taps else "aborted"))
    return case


def workload_case(seed):
    """Both carriers, the NCO at 30 MHz and one full update; one solve for each strobe that may take the step first."""
    case = Case("workload")
    while True:
        rng = np.random.default_rng(seed)
        table = transmit_table(rng, singles=False)
        nominal = base_words(table, periodic_phases(NCO_STEP, NCO_SLOT + 1))
        if all(bounds_stable(base_words(table, periodic_phases(NCO_STEP, NCO_SLOT + 1 + k)))
               for k in range(NCO_CANDIDATES)):
            break
        seed += 1000
    case.transmit[0] = table
    case.receive[0] = im2_receive(rng, nominal)
    case.taps[1] = scaled_taps(0.4)
    case.add_estimates(1, 0, base_words(table, [0] * PERIOD), case.taps[1], (15,))
    case.params[P_NCO_FREQ] = NCO_STEP
    case.params[P_NCO_SLOT] = NCO_SLOT
    case.params[P_SOLVE_FIRST] = 3
    case.params[P_SOLVE_COUNT] = NCO_CANDIDATES
    for k in range(NCO_CANDIDATES):
        words = base_words(table, periodic_phases(NCO_STEP, NCO_SLOT + 1 + k))
        outcome, taps = solve(words, case.receive[0])
        set_id = 3 + k
        case.params[P_OUTCOME + set_id] = outcome
        if taps is not None:
            case.taps[set_id] = taps
            case.add_estimates(set_id, 0, words, taps, (15,))
        print(f"workload: candidate {k}: " + ("taps " + " ".join(f"{re}{im:+d}j" for re, im in taps)
                                               if taps else "aborted"))
    return case


def idle_carrier_case(seed):
    """Carrier 2 idle through one update, then both carriers; a second update with no transmit at all."""
    case = Case("idle")
    while True:
        rng = np.random.default_rng(seed)
        idle = transmit_table(rng, carrier2=False, singles=False)
        idle_words = base_words(idle, [0] * PERIOD)
        if bounds_stable(idle_words):
            break
        seed += 1000
    both = [(True, True, x1, x2) for (_, _, x1, _), (_, _, _, x2) in
            zip(idle, transmit_table(rng, singles=False))]
    both_words = base_words(both, [0] * PERIOD)
    case.transmit[0] = idle
    case.transmit[1] = both
    case.receive[0] = im2_receive(rng, idle_words)
    case.receive[1] = im2_receive(rng, both_words)
    masks = SINGLE_MISSING + GAP_EDGES
    case.taps[1] = scaled_taps(0.4)
    case.add_estimates(1, 0, idle_words, case.taps[1], masks)
    case.add_estimates(1, 1, both_words, case.taps[1], masks)

    outcome, taps = solve(idle_words, case.receive[0])
    case.params[P_SOLVE_FIRST] = 3
    case.params[P_SOLVE_COUNT] = 1
    case.params[P_OUTCOME + 3] = outcome
    if taps is not None:
        case.taps[3] = taps
        case.add_estimates(3, 0, idle_words, taps, masks)
        case.add_estimates(3, 1, both_words, taps, masks)
    print("idle: carrier 2 idle: " + ("taps " + " ".join(f"{re}{im:+d}j" for re, im in taps)
                                            if taps else "aborted"))

    outcome, taps = solve([(0, 0, 0, 0)] * PERIOD, case.receive[1])
    case.params[P_SOLVE2_FIRST] = 4
    case.params[P_SOLVE2_COUNT] = 1
    case.params[P_OUTCOME + 4] = outcome
    if taps is not None:
        case.taps[4] = taps
        case.add_estimates(4, 1, both_words, taps, masks)
    print("idle: no transmit: " + ("taps " + " ".join(f"{re}{im:+d}j" for re, im in taps)
                                         if taps else "aborted"))
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    makers = {
        "workload": lambda: workload_case(11),
        "phases": lambda: streaming_case("phases", 21),
        "align_short": lambda: streaming_case("align_short", 24),
        "starts": lambda: streaming_case("starts", 22, gaps=True),
        "gaps": gaps_case,
        "resets": lambda: streaming_case("resets", 26),
        "host": lambda: streaming_case("host", 27),
        "idle": lambda: idle_carrier_case(28),
    }
    for name, make in makers.items():
        if args.only and name not in args.only:
            continue
        make().write(folder)
        print(f"{name}: written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
