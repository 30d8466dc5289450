"""Bit-exact model of the transmit path: sample strobe, NCO, base words and streaming estimate."""

from collections import namedtuple
from dataclasses import dataclass

# strobe
TICK_STEP = 768
TICK_PERIOD = 3125
VALID_SPACING = 4
SUBSTITUTE_SPACING = 3
TAG_MODULUS = 1024

# timeline, in core cycles from the strobe S
STROBE_OFFSET = 3
BASE_OFFSET = 7
RESERVED_OFFSET = 8
EST_OFFSET = 17
BG_LATENCY = 5

# formats
SAMPLE_BITS = 16
TAP_BITS = 24
ACC_BITS = 48
PHASE_BITS = 32
NUM_DELAYS = 4
NUM_TAPS = 12

# NCO table: one octant at the midpoints of a 1024-step circle
TABLE_INDEX_BITS = 7
TABLE_AMPLITUDE = 32767

TxPorts = namedtuple("TxPorts", "tx0_i tx0_q tx0_valid tx1_i tx1_q tx1_valid")


@dataclass(frozen=True)
class Strobe:
    """One sample strobe as tx_ingress issues it in cycle S."""

    cycle: int
    substitute: bool
    first_after_substitute: bool
    count: int
    x1: tuple
    x2: tuple


def wrap(value, bits):
    """Two's complement wrap of an integer to the given width."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    """Saturate to the signed 16-bit range."""
    return max(-32768, min(32767, value))


def r16(value, shift):
    """Round half up by an arithmetic shift, then saturate to 16 bits."""
    return sat16((value + (1 << (shift - 1))) >> shift)


def _ingress(cycles):
    """Run the strobe decision over per-cycle port values; yields strobes and drop cycles."""
    in_reg = None
    stage2 = None
    acc = 0
    since_valid = VALID_SPACING
    since_sub = SUBSTITUTE_SPACING
    sub_pending = False
    count = 0
    strobes = []
    drops = []

    for decision in range(len(cycles) + 2):
        offered = stage2 is not None and (stage2.tx0_valid or stage2.tx1_valid)
        accept = offered and since_valid >= VALID_SPACING and since_sub >= SUBSTITUTE_SPACING
        tick = acc + TICK_STEP >= TICK_PERIOD
        substitute = tick and not accept
        realign = offered and since_valid >= VALID_SPACING and since_sub < SUBSTITUTE_SPACING
        strobe_cycle = decision + 1

        if accept:
            x1 = (stage2.tx0_i, stage2.tx0_q) if stage2.tx0_valid else (0, 0)
            x2 = (stage2.tx1_i, stage2.tx1_q) if stage2.tx1_valid else (0, 0)
            strobes.append(Strobe(strobe_cycle, False, sub_pending, count, x1, x2))
        elif substitute:
            strobes.append(Strobe(strobe_cycle, True, False, count, (0, 0), (0, 0)))
        if offered and not accept:
            drops.append(strobe_cycle)

        if accept or realign:
            acc = 0
        elif tick:
            acc = acc + TICK_STEP - TICK_PERIOD
        else:
            acc = acc + TICK_STEP
        if accept or substitute:
            count = (count + 1) % TAG_MODULUS
        since_valid = 1 if accept else min(since_valid + 1, VALID_SPACING)
        since_sub = 1 if substitute else min(since_sub + 1, SUBSTITUTE_SPACING)
        if accept:
            sub_pending = False
        elif substitute:
            sub_pending = True

        stage2 = in_reg
        in_reg = TxPorts(*cycles[decision]) if decision < len(cycles) else None

    return strobes, drops


def strobes_from_ports(cycles):
    """Strobes for port values given per cycle, cycle 0 being the first after reset release."""
    return _ingress(cycles)[0]


def drops_from_ports(cycles):
    """Cycles (on the strobe timeline) of the tx_drop pulses for the same port values."""
    return _ingress(cycles)[1]


def _fixed_pi(bits):
    """Pi in fixed point with the given fraction bits, by Machin's formula."""
    one = 1 << bits

    def arctan_inverse(n):
        power = one // n
        total = power
        k = 1
        sign = -1
        while power:
            power //= n * n
            total += sign * (power // (2 * k + 1))
            sign = -sign
            k += 1
        return total

    return 16 * arctan_inverse(5) - 4 * arctan_inverse(239)


def _fixed_cos_sin(angle, bits):
    """Cosine and sine of a small fixed-point angle by their Taylor series."""
    one = 1 << bits
    cosine = 0
    sine = 0
    term = one
    n = 0
    while term:
        if n % 4 == 0:
            cosine += term
        elif n % 4 == 1:
            sine += term
        elif n % 4 == 2:
            cosine -= term
        else:
            sine -= term
        n += 1
        term = term * angle // (one * n)
    return cosine, sine


def _octant_table():
    """Cosine and sine of the 128 midpoint angles of the first octant, scaled by 32767."""
    bits = 96
    pi = _fixed_pi(bits)
    half = 1 << (bits - 1)
    table = []
    for index in range(1 << TABLE_INDEX_BITS):
        angle = pi * (2 * index + 1) // 1024
        cosine, sine = _fixed_cos_sin(angle, bits)
        table.append(((TABLE_AMPLITUDE * cosine + half) >> bits, (TABLE_AMPLITUDE * sine + half) >> bits))
    return tuple(table)


OCTANT_TABLE = _octant_table()


def cos_sin(theta):
    """16-bit cosine and sine of a 32-bit phase, as the NCO gives them."""
    step = (theta >> (PHASE_BITS - 10)) & 0x3FF
    quadrant = step >> 8
    upper = (step >> 7) & 1
    index = step & 0x7F
    if upper:
        sine, cosine = OCTANT_TABLE[index ^ 0x7F]
    else:
        cosine, sine = OCTANT_TABLE[index]
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def nco_phases(steps):
    """Phase of each strobe, given the NCO_FREQ value seen at each strobe."""
    theta = 0
    phases = []
    for step in steps:
        phases.append(theta)
        theta = (theta + step) % (1 << PHASE_BITS)
    return phases


def base_word(x1, x2, theta):
    """Base regressors (a, b, cr, ci) of one strobe from both carriers and the NCO phase."""
    i1, q1 = x1
    i2, q2 = x2
    a = r16(i1 * i1 + q1 * q1, 16)
    b = r16(i2 * i2 + q2 * q2, 16)
    c16r = r16(i1 * i2 + q1 * q2, 16)
    c16i = r16(q1 * i2 - i1 * q2, 16)
    cosine, sine = cos_sin(theta)
    cr = r16(c16r * cosine - c16i * sine, 15)
    ci = r16(c16r * sine + c16i * cosine, 15)
    return (a, b, cr, ci)


def pack_base_word(word):
    """The 64-bit base_word bus value {a, b, cr, ci}."""
    value = 0
    for field in word:
        value = (value << 16) | (field & 0xFFFF)
    return value


def regressors(history):
    """The 12 complex regressors from the last four base words, newest first."""
    phi = []
    for k in range(NUM_DELAYS):
        a, b, cr, ci = history[k] if k < len(history) else (0, 0, 0, 0)
        phi.extend([(a, 0), (b, 0), (cr, ci)])
    return phi


def complex_product(x, y, conj=False, neg=False):
    """The array's complex product x*y, or conj(x)*y, optionally negated, wrapped to 48 bits."""
    xr, xi = x
    yr, yi = y
    if conj:
        re, im = xr * yr + xi * yi, xr * yi - xi * yr
    else:
        re, im = xr * yr - xi * yi, xr * yi + xi * yr
    if neg:
        re, im = -re, -im
    return wrap(re, ACC_BITS), wrap(im, ACC_BITS)


def estimate(taps, phi):
    """The rounded streaming estimate d = sum of h_i * phi_i."""
    total_re = 1 << 15
    total_im = 1 << 15
    for h, p in zip(taps, phi):
        re, im = complex_product(h, p)
        total_re += re
        total_im += im
    return (sat16(wrap(total_re, ACC_BITS) >> 16), sat16(wrap(total_im, ACC_BITS) >> 16))


def run_stream(strobes, steps, taps_for):
    """Base word and estimate of every strobe; taps_for(n) gives the taps used by strobe n."""
    history = []
    results = []
    for n, (strobe, theta) in enumerate(zip(strobes, nco_phases(steps))):
        if strobe.substitute:
            word = (0, 0, 0, 0)
        else:
            word = base_word(strobe.x1, strobe.x2, theta)
        history = [word] + history[: NUM_DELAYS - 1]
        results.append((word, estimate(taps_for(n), regressors(history))))
    return results
