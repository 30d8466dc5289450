"""Checks of the solver model: rounding, rsqrt, the pass table and the accuracy cases."""

import math
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import accuracy  # noqa: E402
import solver  # noqa: E402


class ReadoutTest(unittest.TestCase):
    def test_round_half_up(self):
        self.assertEqual(solver.readout(5, 1), 3)
        self.assertEqual(solver.readout(-5, 1), -2)
        self.assertEqual(solver.readout(-6, 2), -1)
        self.assertEqual(solver.readout(3, -2), 12)

    def test_saturation(self):
        self.assertEqual(solver.readout(1 << 40, 0), (1 << 23) - 1)
        self.assertEqual(solver.readout(-(1 << 40), 0), -(1 << 23))
        self.assertEqual(solver.readout(1, -30), (1 << 23) - 1)
        self.assertEqual(solver.readout((1 << 47) - 1, 60), 0)


class RsqrtTest(unittest.TestCase):
    def test_relative_error(self):
        rng = random.Random(7)
        pivots = list(range(1, 4096)) + [rng.randrange(1, 1 << 23) for _ in range(50000)]
        pivots += [(1 << k) + d for k in range(23) for d in (-1, 0, 1) if 1 <= (1 << k) + d < (1 << 23)]
        for pivot in pivots:
            mantissa, exponent = solver.rsqrt(pivot)
            self.assertLessEqual(mantissa, solver.OPERAND_MAX)
            value = mantissa * 2.0 ** (exponent - 23)
            self.assertLess(abs(value * math.sqrt(pivot * 2.0 ** -22) - 1), 2 ** -21, pivot)


class PassTableTest(unittest.TestCase):
    def test_every_entry_once(self):
        written = []
        for slot in solver.slot_table():
            written += [slot.dest_re, slot.dest_im] if slot.packed else [slot.dest_re]
        self.assertEqual(sorted(written), list(range(90)))

    def test_pass_counts(self):
        self.assertEqual([solver.pass_count(n) for n in (4, 5, 6)], [19, 16, 13])

    def test_entries_match_definition(self):
        words, _, _, y = accuracy.scenario(5, 5000, 4000, 0.4, 60, 12)
        a, b, cr, ci = words
        base = [solver.join_base(int(a[n]), int(b[n]), int(cr[n]), int(ci[n])) for n in range(1027)]
        ys = [(int(y[n].real), int(y[n].imag)) for n in range(1024)]
        snap = solver.Snapshot(base, ys)
        phi = solver.normal_equations(snap)
        slots = solver.slot_table()[:8] + solver.slot_table()[-2:] + solver.slot_table()[50:52]
        accs = solver.run_pass(snap, slots, 0)
        for slot, acc in zip(slots, accs):
            if slot.packed:
                continue
            if slot.p_entry:
                row = slot.dest_re - solver.MAT_P
                want = sum(phi[n][row].conjugate() * complex(*ys[n]) for n in range(1024))
            else:
                col = next(c for c in range(12) if c * (c + 1) // 2 <= slot.dest_re < (c + 1) * (c + 2) // 2)
                row = slot.dest_re - col * (col + 1) // 2
                want = sum(phi[n][row].conjugate() * phi[n][col] for n in range(1024))
            self.assertEqual(complex(*acc), want)


class AccuracyTest(unittest.TestCase):
    def test_reference(self):
        result = accuracy.run("reference", 1, 5000, 4000, 0.4, 60, 12, 4, 12, 1)
        self.assertLessEqual(result.fixed_db, -30)
        self.assertLessEqual(result.fixed_db - result.double_db, 1)

    def test_idle_carrier(self):
        result = accuracy.run("idle", 1, 5000, 0, 0.4, 60, 12, 4, 12, 1)
        self.assertIsNotNone(result.taps)
        for index, tap in enumerate(result.taps):
            if index % 3:
                self.assertEqual(tap, (0, 0))

    def test_no_transmit_aborts(self):
        result = accuracy.run("quiet", 1, 0, 0, 0, 60, 12, 4, 12, 1)
        self.assertIsNone(result.taps)
        self.assertEqual(result.abort_column, 0)

    def test_units_agree(self):
        words, _, _, y = accuracy.scenario(2, 5000, 4000, 0.4, 60, 12)
        a, b, cr, ci = words
        base = [solver.join_base(int(a[n]), int(b[n]), int(cr[n]), int(ci[n])) for n in range(1027)]
        ys = [(int(y[n].real), int(y[n].imag)) for n in range(1024)]
        snap = solver.Snapshot(base, ys)
        taps = [solver.solve(snap, units).taps for units in (4, 5, 6)]
        self.assertEqual(taps[0], taps[1])
        self.assertEqual(taps[0], taps[2])


if __name__ == "__main__":
    unittest.main()
