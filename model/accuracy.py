"""Accuracy of the fixed-point solve on a reference scenario, against a double-precision solve."""

import argparse
import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import solver  # noqa: E402

RATE = 245.76e6
CARRIER_BANDWIDTH = 20e6
CROSS_OFFSET = 30.72e6

# IM2 model per regressor: a, b and c at delays 0 to 3
TRUE_TAPS = np.array([
    2.0 + 0.6j, 1.2 - 0.4j, 0.5 + 0.9j,
    -0.6 + 0.2j, -0.3 + 0.1j, 0.2 - 0.3j,
    0.25 - 0.1j, 0.1 + 0.05j, -0.1 + 0.1j,
    -0.05 + 0.02j, 0.04 - 0.02j, 0.03 + 0.02j,
])


def r16(value, shift):
    return np.clip((value + (1 << (shift - 1))) >> shift, -32768, 32767)


def carrier(rng, count, rms):
    """Band-limited complex Gaussian carrier, 16-bit."""
    spectrum = np.zeros(count, complex)
    half = int(count * CARRIER_BANDWIDTH / RATE / 2)
    spectrum[:half] = rng.normal(size=half) + 1j * rng.normal(size=half)
    spectrum[-half:] = rng.normal(size=half) + 1j * rng.normal(size=half)
    wave = np.fft.ifft(spectrum)
    wave *= rms / np.sqrt(np.mean(np.abs(wave) ** 2))
    i = np.clip(np.round(wave.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(wave.imag), -32768, 32767).astype(np.int64)
    return i, q


def base_words(i1, q1, i2, q2):
    """Base regressors a, b, c of every strobe, with the NCO of the cross product."""
    count = len(i1)
    a = r16(i1 * i1 + q1 * q1, 16)
    b = r16(i2 * i2 + q2 * q2, 16)
    c0r = r16(i1 * i2 + q1 * q2, 16)
    c0i = r16(q1 * i2 - i1 * q2, 16)
    step = int(round(CROSS_OFFSET / RATE * 2 ** 32))
    theta = (np.arange(count, dtype=np.int64) * step) % (1 << 32)
    angle = theta / 2 ** 32 * 2 * math.pi
    cos = np.round(np.cos(angle) * 32767).astype(np.int64)
    sin = np.round(np.sin(angle) * 32767).astype(np.int64)
    cr = r16(c0r * cos - c0i * sin, 15)
    ci = r16(c0r * sin + c0i * cos, 15)
    return a, b, cr, ci


def regressors(a, b, cr, ci):
    """phi[n] for n >= 3, as a complex matrix."""
    count = len(a)
    c = cr + 1j * ci
    rows = []
    for delay in range(4):
        rows += [a[3 - delay:count - delay], b[3 - delay:count - delay], c[3 - delay:count - delay]]
    return np.array(rows, dtype=complex).T


def estimate(phi, taps):
    """Streaming estimate with 16-bit taps of 16 fractional bits."""
    re = np.rint(taps.real).astype(np.int64)
    im = np.rint(taps.imag).astype(np.int64)
    pr = np.rint(phi.real).astype(np.int64)
    pi = np.rint(phi.imag).astype(np.int64)
    sum_re = pr @ re - pi @ im
    sum_im = pr @ im + pi @ re
    return r16(sum_re, 16) + 1j * r16(sum_im, 16)


def scenario(seed, tx0_rms, tx1_rms, im2_scale, wanted_rms, noise_rms, count=1024 + 3 + 16384):
    rng = np.random.default_rng(seed)
    i1, q1 = carrier(rng, count, tx0_rms) if tx0_rms else (np.zeros(count, np.int64),) * 2
    i2, q2 = carrier(rng, count, tx1_rms) if tx1_rms else (np.zeros(count, np.int64),) * 2
    a, b, cr, ci = base_words(i1, q1, i2, q2)
    phi = regressors(a, b, cr, ci)
    im2 = phi @ (TRUE_TAPS * im2_scale)
    wanted = carrier(rng, count - 3, wanted_rms)
    noise = rng.normal(size=(2, count - 3)) * noise_rms
    y = im2 + wanted[0] + 1j * wanted[1] + noise[0] + 1j * noise[1]
    y = np.clip(np.round(y.real), -32768, 32767) + 1j * np.clip(np.round(y.imag), -32768, 32767)
    return (a, b, cr, ci), phi, im2, y


def run(name, seed, tx0_rms, tx1_rms, im2_scale, wanted_rms, noise_rms, units, load_shift, pivot_min):
    words, phi, im2, y = scenario(seed, tx0_rms, tx1_rms, im2_scale, wanted_rms, noise_rms)
    a, b, cr, ci = words
    base = [solver.join_base(int(a[n]), int(b[n]), int(cr[n]), int(ci[n])) for n in range(1027)]
    ys = [(int(y[n].real), int(y[n].imag)) for n in range(1024)]
    snap = solver.Snapshot(base, ys)
    result = solver.solve(snap, units, load_shift, pivot_min)
    print(f"{name}:")
    if result.taps is None:
        print(f"  update aborted at column {result.abort_column} (pivot at or below {pivot_min})")
        return result

    taps = np.array([complex(*t) for t in result.taps])
    test = slice(1024, None)
    im2_power = np.mean(np.abs(im2[test]) ** 2)

    # double-precision solve of the same loaded normal equations
    block = phi[:1024]
    r = block.conj().T @ block
    p = block.conj().T @ y[:1024]
    delta = result.delta * 2.0 ** (result.e_r - solver.FRAC)
    double = np.linalg.solve(r + delta * np.eye(12), p) * 2 ** solver.TAP_FRAC

    fixed_residual = np.mean(np.abs(im2[test] - estimate(phi[test], taps)) ** 2)
    double_residual = np.mean(np.abs(im2[test] - phi[test] @ double / 2 ** solver.TAP_FRAC) ** 2)
    if im2_power > 0:
        fixed_db = 10 * math.log10(fixed_residual / im2_power)
        double_db = 10 * math.log10(double_residual / im2_power)
        print(f"  uncancelled IM2 {10 * math.log10(im2_power):6.1f} dB (LSB^2)")
        print(f"  residual IM2, fixed point     {fixed_db:6.1f} dB re uncancelled")
        print(f"  residual IM2, double solve    {double_db:6.1f} dB re uncancelled")
        print(f"  difference                    {fixed_db - double_db:6.2f} dB")
        result.fixed_db, result.double_db = fixed_db, double_db
    print("  taps (tap LSB): " + " ".join(f"{t[0]}{t[1]:+d}j" for t in result.taps))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--units", type=int, default=4)
    parser.add_argument("--load-shift", type=int, default=12)
    parser.add_argument("--pivot-min", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    common = dict(units=args.units, load_shift=args.load_shift, pivot_min=args.pivot_min)
    failures = 0

    ref = run("reference scenario", args.seed, 5000, 4000, 0.4, 60, 12, **common)
    if ref.taps is None or ref.fixed_db > -30 or ref.fixed_db - ref.double_db > 1:
        failures += 1

    idle = run("carrier 2 idle", args.seed, 5000, 0, 0.4, 60, 12, **common)
    if idle.taps is not None and any(idle.taps[i] != (0, 0) for i in range(12) if i % 3 != 0):
        print("  taps of the idle carrier are not zero")
        failures += 1

    quiet = run("no transmit", args.seed, 0, 0, 0, 60, 12, **common)
    if quiet.taps is not None and any(t != (0, 0) for t in quiet.taps):
        print("  taps are not zero without transmit")
        failures += 1

    print("PASS" if failures == 0 else f"FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
