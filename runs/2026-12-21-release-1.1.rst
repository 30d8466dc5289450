Release 1.1
===========

The release run built every stage of release 1.1 (commit ``ce617a5``, tag ``v1.1``) from an empty build folder in a
fresh clone, with 8 threads, and ran ``make signoff SIGNOFF_FLAGS=--release``: the whole sign-off with the release
bars, the power check of the streaming-only window, and every own script. It took 50 minutes, in one attempt.

The sign-off command's last lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 385 s
    PASS  slack        45 of 45 items passed, 388 s
    PASS  power        5 of 5 items passed, 910 s
    PASS  drc          3 of 3 items passed, 1400 s
    PASS  mutants      2 of 2 items passed, 1567 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       15 of 15 items passed, 297 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS im2c: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report marks the run as a release, with nothing left out or pending, and the goals include the workload power of
50.00 mW against 58.0 mW. Every own step passed (``final``, ``equiv-final``, ``views``, ``check-views``,
``views-selftest``, ``pin-shapes``, ``pin-shapes-selftest``, ``picture``, ``signoff-run``, ``power-streaming``,
``measure``, ``final-checks``, ``spare-check``, ``spare-selftest``, ``scan-shift``, ``reset-check``,
``dft-selftest``, ``invariants``). The clone's work tree was unchanged afterwards, so the regenerated pictures, lane
table and views table equal the committed ones.

Against the README's figures, which come from run ``signoff-3``:

========================================  ==================  ==================
figure                                    README              release run
========================================  ==================  ==================
power, workload at TT                     50.00 mW            50.00 mW
power, streaming only at TT               44.32 mW            44.32 mW
setup slack, ``func``, SS                 +16.7 ps            +16.7 ps
hold slack, worst (FF)                    +6.9 ps             +6.9 ps
``clk_core`` skew, SS / FF                30.6 / 21.0 ps      30.6 / 21.0 ps
``clk_core`` insertion, SS / FF           264.5 / 154.7 ps    264.5 / 154.7 ps
``rx_fclk`` capture insertion, SS / FF    108.1 / 55.0 ps     108.1 / 55.0 ps
lane offset from the mean, SS / FF        2.8 / 1.6 ps        2.8 / 1.6 ps
lane setup and hold, worst, SS            114.8 and 89.2 ps   114.8 and 89.2 ps
lane setup and hold, worst, FF            108.9 and 140.2 ps  108.9 and 140.2 ps
IR drop per rail                          0.76%               0.76%
coverage, lines and branches              97.7% and 95.4%     97.7% and 95.4%
routed netlist against the RTL            794 of 794          794 of 794
SLVT share                                5.1%                5.1%
latencies, RX and TX                      5 and 21 cycles     5 and 21 cycles
update time                               87,500 cycles       87,500 cycles
========================================  ==================  ==================

The GDS, LEF and Liberty views have the checksums that doc/release.rst gives for release 1.1, and the LEF abstract is
byte for byte release 1.0's.

``make ci`` ran on a clean clone of the release commit with an empty home folder (``.ci/run``) and passed in 9 min
17 s.
