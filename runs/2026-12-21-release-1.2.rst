Release 1.2
===========

The release run built every stage of release 1.2 (commit ``fa831ab``, tag ``v1.2``) from an empty build folder in a
fresh clone, with 8 threads, and ran ``make signoff SIGNOFF_FLAGS=--release``: the layout of release 1.1 with its
configuration and own steps, then ECO 1 on it with the ECO's configuration and own steps. It took 82 minutes, in one
attempt.

The sign-off command's verdicts::

    SIGNOFF PASS im2c: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS im2c-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports mark the run as a release, with nothing left out or pending. In the ECO's configuration the lock and
record checks passed, as did the frozen check and the goals::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       16 of 16 items passed, 257 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s

All 44 steps passed, and the clone's work tree was unchanged afterwards, so the generated pictures,
tables and change list equal the committed ones. The GDS of release 1.1 came out with its checksum (``cd64a1d0...``),
and the four views of release 1.2 with the checksums that doc/release.rst gives, the same as in run ``signoff-4``.

The figures equal those of ``signoff-4``: setup +16.7 ps at SS, hold +6.8 ps at FF, 49.98 mW on the workload and
44.32 mW on the streaming-only window, 0 cells added, removed, moved or resized and 28 nets rerouted.

``make ci`` ran on a clean clone of the release commit with an empty home folder (``.ci/run``) and passed in 7 min
17 s.
