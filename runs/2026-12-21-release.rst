Release 1.0
===========

The release run built every stage of release 1.0 (commit ``1c42886``, tag ``v1.0``) from an empty build folder in a
fresh clone, with 8 threads, and ran ``make signoff SIGNOFF_FLAGS=--release``: the whole sign-off with the release
bars, and every own script.

Attempts
--------

Two attempts stopped before the sign-off command judged anything, and neither points at the design:

* The first ran in a clone whose parent folder held no copy of the locked limits, so the lock check could compare
  nothing and would have stood as not applicable. It was stopped after 9 minutes, and the clone was given the
  reference before the next attempt.
* The second stopped at the sign-off command itself::

      SIGNOFF ERROR: build/flow/signoff holds files that signoff did not write; give another --out

  A sign-off process of the first attempt had outlived it and written ``macros.traceback`` into the new build folder
  after ``make clean`` had emptied it. Every own step of that attempt passed with the figures below.

The third attempt ran with no other process in the clone.

Release run
-----------

The third attempt took 40 minutes. The sign-off command's last lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        45 of 45 items passed, 628 s
    PASS  drc          3 of 3 items passed, 1457 s
            note: 53575 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1612 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       15 of 15 items passed, 340 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS im2c: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report marks the run as a release, and nothing was left out or pending. Every own step passed (``final``,
``views``, ``check-views``, ``views-selftest``, ``picture``, ``signoff-run``, ``measure``, ``final-checks``,
``scan-shift``, ``reset-check``, ``dft-selftest``, ``invariants``), and the clone's work tree was unchanged
afterwards, so the regenerated pictures and the views table equal the committed ones.

Against the README's figures, which come from run ``signoff-2``:

========================================  ==================  ==================
figure                                    README              release run
========================================  ==================  ==================
setup slack, ``func``, SS                 +44.7 ps            +44.7 ps
hold slack, worst (FF)                    +12.2 ps            +12.2 ps
power, workload at TT                     72.8 mW             72.8 mW
``clk_core`` skew, SS / FF                14.1 / 16.1 ps      14.1 / 16.1 ps
``clk_core`` insertion, SS / FF           234.8 / 142.3 ps    234.8 / 142.3 ps
``rx_fclk`` capture insertion, SS / FF    108.5 / 54.8 ps     108.5 / 54.8 ps
lane offset from the mean, SS / FF        3.7 / 2.1 ps        3.7 / 2.1 ps
lane setup and hold, worst, SS            113.9 and 88.5 ps   113.9 and 88.5 ps
lane setup and hold, worst, FF            109.5 and 140.3 ps  109.5 and 140.3 ps
latencies, RX and TX                      5 and 21 cycles     5 and 21 cycles
update time                               87,500 cycles       87,500 cycles
die area                                  31,120.1 um2        31,120.1 um2
planted faults caught                     15 of 15            15 of 15
========================================  ==================  ==================

The ``record`` check compared 20 figures with ``runs/signoff.csv`` and found all within its 2%. The views' checksums
equal the ones in the release document:

=================  ================================================================
file               SHA-256 of the release run
=================  ================================================================
``im2c.gds``       ``5b722291ff2eceee2867f842b0b6aa5708dfbee5675ee5068820fc6e20b1665d``
``im2c.lef``       ``04b5babdaed7205fb0b8659a69ca2bbbd746fd26dfceb9906327cf6cda5a9476``
``im2c_ss.lib``    ``d296d7963752b73ab62f2bbdbc8a785dc3a108f9759a60de62ed8da3b88dd4c4``
``im2c_ff.lib``    ``1e53249a376656c65dbe8c3a52e2cf6b4365fd96cff08749fa90c7a8db0a11d3``
=================  ================================================================

A clean clone of the same commit also passed ``.ci/run`` (``make ci``) with an empty home folder, in 9 minutes 55
seconds with 4 threads.

Not checked: the DRC deck ran on 65 of the die's 325 windows, the fakeram's GDS holds only its LEF pins and outline,
and LVS traced metal to the cells' pins without extracting devices, as in every earlier run.
