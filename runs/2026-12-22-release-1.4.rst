Release 1.4
===========

The release runs built both configurations of release 1.4 (commit ``30f72b4``, tag ``v1.4``) from empty build folders
in fresh clones, with 8 threads: ``make signoff SIGNOFF_FLAGS=--release`` for the block, then ``make signoff
VARIANT=compact SIGNOFF_FLAGS=--release`` for the compact derivative, which started once the block's whole sign-off
had finished and its own steps were running. ``make ci`` ran beside the block's run for its first 16 minutes.

The block
---------

The sign-off command's verdict::

    PASS  slack        45 of 45 items passed, 627 s
    PASS  faults       15 of 15 items passed, 535 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS im2c: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report marks the run as a release with nothing left out. The record check compared the figures with
``runs/signoff.csv`` of run ``signoff-5`` and found them equal: setup +53.0 ps at SS, hold +13.4 ps at FF, 50.09 mW on
the workload and 0.75% of static drop. All 29 steps of ``make signoff`` passed, the port hold check among them
(transmit reference +18.2 ps, ``tx0_valid`` +26.9 ps, AHB inputs +17.0 ps at FF), and the clone's work tree was
unchanged afterwards, so the generated pictures and tables equal the committed ones. The six views came out with the
checksums of release 1.3 (doc/release.rst), and the placed DEF with the checksum that ``make place-check`` holds.

The compact derivative
----------------------

The derivative's release run was made again from a fresh clone of commit ``30f72b4`` on a replaced machine, with
an empty build folder and 8 threads (``make signoff VARIANT=compact SIGNOFF_FLAGS=--release``). It took 72 minutes.
The sign-off command's verdict::

    PASS  slack        45 of 45 items passed, 289 s
    PASS  faults       15 of 15 items passed, 217 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS im2c-compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared the figures with run ``compact-1`` in ``runs/signoff.csv`` and found them equal: setup
+46.5 ps at SS, hold +14.6 ps at FF, 49.67 mW on the workload (43.72 mW streaming). The six views came out with the
checksums that doc/release.rst gives for the derivative, and the clone's work tree was unchanged afterwards.

Of the 29 own steps, 28 passed. The view check failed as in ``compact-1``, with the same figures, so ``make`` exited
with status 2::

    FAIL ss func rx_rst_n in setup: model 1790.10 ps, flat 1696.80 ps, difference +93.30 ps, more than 81 ps
    FAIL ss shift rx_fclk insertion early: model 71.82 ps, flat 162.24 ps, difference -90.42 ps, more than 81 ps

Eight rows fail, all at SS and all on ports that count from ``rx_fclk``. The shift budgets of the receive ports count
from the mean register arrival of ``rx_fclk`` (162.2 ps at SS), while the model's only early clock tree delay is that
of the earliest register (71.8 ps), about 20 ps ahead of the capture flops (92.3 ps). The functional reset bound
ignores clock latency, and its model arc carries the latency of a register at about 165 ps. A Liberty model cannot
carry that spread, so the miss has to be closed in the layout: the earliest registers clocked no earlier than the
capture branch, or the FIFO's write side nearer the capture column, while the lanes keep their shift-mode hold (the
second recorded run ``compact-2`` failed that hold when the mean fell below the capture branch). The miss stays in
``signoff/pending`` as ``compact-views``.

``make ci`` ran on a clean clone of the release commit with an empty home folder (``.ci/run``) and passed in 15 min
39 s, beside the block's release run.
