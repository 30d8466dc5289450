"""Bit-exact model of the background solve: snapshot, passes, normalization, Cholesky and taps."""

import math

TAPS = 12
SAMPLES = 1024
PRE = 3
FRAC = 22
ONE = 1 << FRAC
ACC_BITS = 48
OPERAND_MAX = (1 << 23) - 1
TAP_FRAC = 16

# operand components of one read step
ZERO = 31
Y_RE = 16
Y_IM = 17

MAT_P = 78
FAC_Z = 78
FAC_T = 90
FAC_W = 102

# seed of rsqrt, indexed by f[23:20] for f in [1, 4) as Q2.22, in units of 2^-8
RSQRT_SEED = [241, 218, 201, 187, 176, 166, 158, 151, 145, 139, 134, 130]

# real-by-real entries packed two to a unit: rows (i, j) of real regressors times real regressor k
REAL_PAIRS = [
    (0, 1, 0), (1, 2, 1), (0, 2, 2), (0, 1, 3), (2, 3, 3), (0, 1, 4), (2, 3, 4), (4, 5, 4), (0, 1, 5),
    (2, 3, 5), (5, 6, 5), (0, 1, 6), (2, 3, 6), (4, 6, 6), (0, 1, 7), (2, 3, 7), (4, 5, 7), (6, 7, 7),
]


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits=24):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def readout(acc, shift):
    """Round half up by 2^shift, then saturate to 24 bits."""
    shift = max(-24, min(48, shift))
    if shift > 0:
        value = (acc + (1 << (shift - 1))) >> shift
    else:
        value = acc << -shift
    return saturate(value)


def mat_index(row, col):
    """Address of R(row, col), row <= col, and of L(col, row) in u_fac."""
    return col * (col + 1) // 2 + row


def regressor_parts(index):
    """Components (real, imaginary) of regressor index 3k + t."""
    delay, kind = divmod(index, 3)
    if kind == 2:
        return 4 * delay + 2, 4 * delay + 3
    return 4 * delay + kind, ZERO


def real_regressor(r):
    return 3 * (r // 2) + r % 2


class Slot:
    """One unit's work in one pass."""

    def __init__(self, xr, xi, yr, yi, conj, packed, dest_re, dest_im, p_entry):
        self.xr, self.xi, self.yr, self.yi = xr, xi, yr, yi
        self.conj, self.packed, self.p_entry = conj, packed, p_entry
        self.dest_re, self.dest_im = dest_re, dest_im

    def fields(self):
        return (self.xr, self.xi, self.yr, self.yi, self.conj, self.packed, self.dest_re, self.dest_im, self.p_entry)


def slot_table():
    """The 72 entry slots in the order the passes take them."""
    slots = []
    for col in range(TAPS):
        for row in range(col + 1):
            if row % 3 == 2 or col % 3 == 2:
                xr, xi = regressor_parts(row)
                yr, yi = regressor_parts(col)
                slots.append(Slot(xr, xi, yr, yi, 1, 0, mat_index(row, col), 0, 0))
    for first, second, shared in REAL_PAIRS:
        i, j, k = real_regressor(first), real_regressor(second), real_regressor(shared)
        slots.append(Slot(regressor_parts(i)[0], regressor_parts(j)[0], regressor_parts(k)[0], ZERO, 0, 1,
                          mat_index(min(i, k), max(i, k)), mat_index(min(j, k), max(j, k)), 0))
    for row in range(TAPS):
        xr, xi = regressor_parts(row)
        slots.append(Slot(xr, xi, Y_RE, Y_IM, 1, 0, MAT_P + row, 0, 1))
    return slots


BOUND_SLOTS = [Slot(0, ZERO, 0, ZERO, 0, 0, 0, 0, 0), Slot(1, ZERO, 1, ZERO, 0, 0, 0, 0, 0),
               Slot(2, 3, 2, 3, 1, 0, 0, 0, 0), Slot(Y_RE, Y_IM, Y_RE, Y_IM, 1, 0, 0, 0, 0)]


def pass_count(units):
    return 1 + -(-len(slot_table()) // units)


def cmac(acc, x, y, conj=0, neg=0, clear=0):
    """One background issue: acc (+/-)= x * y or conj(x) * y, wrapped to 48 bits."""
    xr, xi = x
    yr, yi = y
    if conj:
        re, im = xr * yr + xi * yi, xr * yi - xi * yr
    else:
        re, im = xr * yr - xi * yi, xr * yi + xi * yr
    if neg:
        re, im = -re, -im
    if not clear:
        re, im = re + acc[0], im + acc[1]
    return wrap(re, ACC_BITS), wrap(im, ACC_BITS)


def split_base(word):
    return [wrap(word >> shift, 16) for shift in (48, 32, 16, 0)]


def join_base(a, b, cr, ci):
    return ((a & 0xFFFF) << 48) | ((b & 0xFFFF) << 32) | ((cr & 0xFFFF) << 16) | (ci & 0xFFFF)


class Snapshot:
    """Macro images of one capture: base[-3..1023] and y[0..1023]."""

    def __init__(self, base, y):
        assert len(base) == SAMPLES + PRE and len(y) == SAMPLES
        self.base = list(base)
        self.y = list(y)
        self.tx = [[0] * 256 for _ in range(4)]
        self.rx = [[0] * 256 for _ in range(2)]
        for n in range(SAMPLES):
            self.tx[n % 4][n >> 2] = base[n + PRE]
        for n in range(0, SAMPLES, 2):
            upper = ((y[n][0] & 0xFFFF) << 16) | (y[n][1] & 0xFFFF)
            lower = ((y[n + 1][0] & 0xFFFF) << 16) | (y[n + 1][1] & 0xFFFF)
            self.rx[(n >> 1) & 1][n >> 2] = (upper << 32) | lower
        self.pre = base[:PRE]

    def word(self, n):
        if n < -PRE:
            return 0
        if n < 0:
            return self.pre[n + PRE]
        return self.tx[n % 4][n >> 2]

    def components(self, n):
        """Operand components of read step n."""
        comps = [0] * 32
        for delay in range(4):
            comps[4 * delay:4 * delay + 4] = split_base(self.word(n - delay))
        if n >= 0:
            word = self.rx[(n >> 1) & 1][n >> 2]
            half = word >> 32 if n % 2 == 0 else word & 0xFFFFFFFF
            comps[Y_RE], comps[Y_IM] = wrap(half >> 16, 16), wrap(half, 16)
        return comps


def run_pass(snapshot, slots, first):
    accs = [(0, 0)] * len(slots)
    for n in range(first, SAMPLES):
        comps = snapshot.components(n)
        for unit, slot in enumerate(slots):
            x = (comps[slot.xr], comps[slot.xi])
            y = (comps[slot.yr], comps[slot.yi])
            accs[unit] = cmac(accs[unit], x, y, slot.conj, 0, n == first)
    return accs


def rsqrt(pivot):
    """Reciprocal square root of a Q.22 pivot: mantissa Q0.23 and exponent q, 1/sqrt = m 2^(q-23)."""
    assert 1 <= pivot < (1 << 23)
    even = (pivot.bit_length() - 1) & ~1
    f = pivot << (FRAC - even)
    q = 11 - even // 2
    y = RSQRT_SEED[(f >> 20) - 4] << 15
    for _ in range(3):
        square = (y * y + (1 << 22)) >> 23
        scaled = (f * square + (1 << 21)) >> 22
        y = (y * ((3 << 23) - scaled) + (1 << 23)) >> 24
    return min(y, OPERAND_MAX), q


class Result:
    pass


def solve(snapshot, units=4, load_shift=12, pivot_min=1):
    """Run one update on a snapshot. Returns mat, fac, taps (None on abort) and the exponents."""
    out = Result()
    out.mat = {}
    out.fac = {}
    out.taps = None
    out.abort_column = None

    bounds = run_pass(snapshot, BOUND_SLOTS, -PRE)
    out.bounds = [acc[0] for acc in bounds]
    e_r = max(out.bounds[:3]).bit_length()
    e_y = out.bounds[3].bit_length()
    e_p = (e_r + e_y + 1) >> 1
    out.e_r, out.e_y, out.e_p = e_r, e_y, e_p

    slots = slot_table()
    for start in range(0, len(slots), units):
        group = slots[start:start + units]
        for slot, acc in zip(group, run_pass(snapshot, group, 0)):
            shift = (e_p if slot.p_entry else e_r) - FRAC
            re, im = readout(acc[0], shift), readout(acc[1], shift)
            if slot.packed:
                out.mat[slot.dest_re] = (re, 0)
                out.mat[slot.dest_im] = (im, 0)
            else:
                out.mat[slot.dest_re] = (re, im)

    max_diag = max(out.mat[mat_index(j, j)][0] for j in range(TAPS))
    delta = max(max_diag >> load_shift, 1)
    out.max_diag, out.delta = max_diag, delta

    # factor
    for j in range(TAPS):
        loaded = min(out.mat[mat_index(j, j)][0] + delta, OPERAND_MAX)
        acc = cmac((0, 0), (loaded, 0), (ONE, 0), clear=1)
        for k in range(j):
            lk = out.fac[mat_index(k, j)]
            acc = cmac(acc, lk, lk, conj=1, neg=1)
        pivot = readout(acc[0], FRAC)
        if pivot <= pivot_min:
            out.abort_column = j
            return out
        m, q = rsqrt(pivot)
        out.fac[mat_index(j, j)] = (m, q)
        for i in range(j + 1, TAPS):
            acc = cmac((0, 0), out.mat[mat_index(j, i)], (ONE, 0), conj=1, clear=1)
            for k in range(j):
                acc = cmac(acc, out.fac[mat_index(k, j)], out.fac[mat_index(k, i)], conj=1, neg=1)
            s = (readout(acc[0], FRAC), readout(acc[1], FRAC))
            acc = cmac((0, 0), s, (m, 0), clear=1)
            out.fac[mat_index(j, i)] = (readout(acc[0], 23 - q), readout(acc[1], 23 - q))

    # forward substitution, also giving w in tap units
    gain = TAP_FRAC + e_p - e_r
    for i in range(TAPS):
        acc = cmac((0, 0), out.mat[MAT_P + i], (ONE, 0), clear=1)
        for k in range(i):
            acc = cmac(acc, out.fac[mat_index(k, i)], out.fac[FAC_Z + k], neg=1)
        t = (readout(acc[0], FRAC), readout(acc[1], FRAC))
        m, q = out.fac[mat_index(i, i)]
        acc = cmac((0, 0), t, (m, 0), clear=1)
        out.fac[FAC_Z + i] = (readout(acc[0], 23 - q), readout(acc[1], 23 - q))
        shift = 45 - q - gain
        out.fac[FAC_W + i] = (readout(acc[0], shift), readout(acc[1], shift))

    # back substitution in tap units
    taps = [None] * TAPS
    for i in reversed(range(TAPS)):
        acc = cmac((0, 0), out.fac[FAC_W + i], (ONE, 0), clear=1)
        for k in range(i + 1, TAPS):
            acc = cmac(acc, out.fac[mat_index(i, k)], out.fac[FAC_T + k], conj=1, neg=1)
        u = (readout(acc[0], FRAC), readout(acc[1], FRAC))
        m, q = out.fac[mat_index(i, i)]
        acc = cmac((0, 0), u, (m, 0), clear=1)
        taps[i] = (readout(acc[0], 23 - q), readout(acc[1], 23 - q))
        out.fac[FAC_T + i] = taps[i]
    out.taps = taps
    return out


def normal_equations(snapshot):
    """Exact R and p of a snapshot, as Python integers, for reference solves."""
    phi = []
    for n in range(SAMPLES):
        row = []
        for delay in range(4):
            a, b, cr, ci = split_base(snapshot.word(n - delay))
            row += [complex(a, 0), complex(b, 0), complex(cr, ci)]
        phi.append(row)
    return phi


def mat_word(value):
    re, im = value
    return ((re & 0xFFFFFFFF) << 32) | (im & 0xFFFFFFFF)


# cycle estimate of one update
PERIOD = 3125 / 768
FREE_PER_PERIOD = PERIOD - 3


def estimate_cycles(units=4, bg_latency=4):
    """Cycles from the first captured strobe to the last tap written, at a steady strobe rate."""
    slot_cycles = PERIOD / FREE_PER_PERIOD
    capture = (SAMPLES - 1) * PERIOD + 20
    passes = (SAMPLES + PRE) * slot_cycles + (pass_count(units) - 1) * SAMPLES * slot_cycles
    readouts = pass_count(units) * (bg_latency + 8 + 2 * units)
    issues = 0
    chains = 0
    for j in range(TAPS):
        issues += 1 + j
        chains += 1
        for i in range(j + 1, TAPS):
            issues += 2 + j
            chains += 2
    issues += 2 * sum(2 + i for i in range(TAPS))
    chains += 4 * TAPS
    # an issue waits for its operands (two reads, three cycles) and a free slot
    fetch = 5 + slot_cycles / 2
    solve = issues * fetch + chains * (bg_latency + 6) + TAPS * 30
    return {"capture": capture, "passes": passes + readouts, "solve": solve,
            "total": capture + passes + readouts + solve}


if __name__ == "__main__":
    for n in (4, 5, 6):
        est = estimate_cycles(n)
        print(f"NUM_UNITS {n}: {pass_count(n)} passes, " +
              ", ".join(f"{key} {value:.0f}" for key, value in est.items()))
