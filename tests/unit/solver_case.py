"""Writes the stimulus and the model's expected memories for the solver testbench."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import accuracy  # noqa: E402
import solver  # noqa: E402

STREAM = 4096
FIRST = 1024

CASES = {
    "reference": dict(tx0_rms=5000, tx1_rms=4000, im2_scale=0.4, wanted_rms=60, noise_rms=12),
    "idle": dict(tx0_rms=5000, tx1_rms=0, im2_scale=0.4, wanted_rms=60, noise_rms=12),
    "quiet": dict(tx0_rms=0, tx1_rms=0, im2_scale=0.0, wanted_rms=60, noise_rms=12),
    "strong": dict(tx0_rms=11000, tx1_rms=9000, im2_scale=2.0, wanted_rms=300, noise_rms=40),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", choices=sorted(CASES), default="reference")
    parser.add_argument("--units", type=int, default=4)
    parser.add_argument("--load-shift", type=int, default=12)
    parser.add_argument("--pivot-min", type=int, default=1)
    parser.add_argument("--seed", type=int, default=3)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    words, _, _, y = accuracy.scenario(args.seed, **CASES[args.case])
    a, b, cr, ci = words
    base = [solver.join_base(int(a[n]), int(b[n]), int(cr[n]), int(ci[n])) for n in range(solver.SAMPLES + 3)]
    ys = [(int(y[n].real), int(y[n].imag)) for n in range(solver.SAMPLES)]

    # strobes outside the snapshot carry other words, so a capture of the wrong window fails
    filler = random.Random(args.seed)
    stream_base = [filler.getrandbits(64) for _ in range(STREAM)]
    stream_y = [filler.getrandbits(32) for _ in range(STREAM)]
    stream_base[FIRST - 3:FIRST + solver.SAMPLES] = base
    for n, (re, im) in enumerate(ys):
        stream_y[FIRST + n] = ((re & 0xFFFF) << 16) | (im & 0xFFFF)

    result = solver.solve(solver.Snapshot(base, ys), args.units, args.load_shift, args.pivot_min)

    (out / "base.hex").write_text("".join(f"{w:016x}\n" for w in stream_base))
    (out / "y.hex").write_text("".join(f"{w:08x}\n" for w in stream_y))
    (out / "mat.hex").write_text("".join(f"{solver.mat_word(result.mat[i]):016x}\n" for i in range(90)))
    fac = [solver.mat_word(result.fac[i]) if i in result.fac else 0 for i in range(114)]
    (out / "fac.hex").write_text("".join(f"{w:016x}\n" for w in fac))
    taps = result.taps or [(0, 0)] * solver.TAPS
    (out / "taps.hex").write_text("".join(f"{re & 0xFFFFFF:06x}{im & 0xFFFFFF:06x}\n" for re, im in taps))
    aborted = 0 if result.taps else 1
    (out / "params.hex").write_text(f"{args.load_shift:x}\n{args.pivot_min:x}\n{aborted:x}\n")
    print(f"{args.case}: e_r {result.e_r} e_p {result.e_p} delta {result.delta} "
          f"{'aborted at column %d' % result.abort_column if aborted else 'taps written'}")


if __name__ == "__main__":
    main()
