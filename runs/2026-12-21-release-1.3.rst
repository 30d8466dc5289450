Release 1.3
===========

The release run built every stage of release 1.3 (commit ``f7754ff``, tag ``v1.3``) from an empty build folder in a
fresh clone, with 8 threads, and ran ``make signoff SIGNOFF_FLAGS=--release``. It took 84 minutes, in one attempt,
while ``make ci`` ran beside it for its first 14 minutes.

The sign-off command's verdict::

    PASS  crossings    11 of 11 items passed, 247 s
    PASS  slack        45 of 45 items passed, 540 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       15 of 15 items passed, 593 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS im2c: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report marks the run as a release, with nothing left out, and the lock check found no pending row. The record
check compared the figures with ``runs/signoff.csv`` of run ``signoff-5`` and found them equal. All 27 steps of
``make signoff`` passed, and the clone's work tree was unchanged afterwards, so the generated pictures and tables
equal the committed ones. The six views came out with the checksums that doc/release.rst gives, the same as in run
``signoff-5``.

The figures equal those of ``signoff-5``: setup +53.0 ps at SS, hold +13.4 ps at FF, 50.09 mW on the workload and
44.17 mW on the streaming-only window, ``clk_core`` skew 20.5 ps at SS and 15.4 ps at FF, 1,000 hold buffers with none
mixed and none on the D pin of a worst setup endpoint, and a settling time of 1,374.5 ps for ``scan_en``.

``make ci`` ran on a clean clone of the release commit with an empty home folder (``.ci/run``) and passed in 13 min
49 s.
