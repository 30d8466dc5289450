First whole sign-off
====================

This run rebuilt every stage from synthesis to the GDS at commit 220603d (``make final views picture lane-table`` in
``build/flow``, 8 threads) and ran the sign-off command whole on it, with ``--record``. The verdict was SIGNOFF PASS
in both modes at the slow, typical and fast corners. Our own scripts ran on the same build and passed.

Three runs led here. The first whole run, on the routed design of run ``first-route-d``, failed on structure, the
bench, coverage and mutants, parasitics, power and IR drop, and shift-mode hold, and had 3,094 unlisted crossings:

* Port buffers named after bracketed ports did not match the parasitics, so 28 port nets were timed without wires.
  This caused the shift hold miss and stopped the power and IR checks. The buffers now take names without brackets.
* Synthesis had folded the reset synchronizers' scan bypass into the logic that each reset clears, so the crossing
  check saw ``rst_core_n`` reach 2,706 flops. The bypass is now a pair of kit cells inside ``reset_sync``.
* The mutation run read the clock-gated active tap bank as ungated and the snapshot's indexed port writes wrongly, so
  the workload failed before any mutant was on. Both were rewritten in plain forms.

The second whole run failed only on two exceptions for ``scan_out``, which the stitch now gates low in functional
mode, and had the crossings still unlisted. Both were mended before this run.

Lines from the report::

  PASS  crossings    8 of 8 items passed, 220 s
  PASS  coverage     3 of 3 items passed, 272 s
  PASS  equiv        6 of 6 items passed, 377 s
  PASS  slack        45 of 45 items passed, 447 s
  PASS  bench        17 of 17 items passed, 456 s
  PASS  clocks       22 of 22 items passed, 1021 s
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed, 1444 s
  PASS  mutants      2 of 2 items passed, 1600 s
  SIGNOFF PASS im2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==================  ==================
figure                      first whole run     this run
==========================  ==================  ==================
setup slack, func SS        +43.8 ps            +45.4 ps
hold slack, worst corner    -16.9 ps (shift)    +12.2 ps (FF)
synthesized cells           70,169              64,349
placed cells                --                  74,704
cell area                   11,670 um2          11,226 um2
die                         252.72 x 126.36 um  249.48 x 124.74 um
power (workload, TT)        not run             72.8 mW
static IR drop              not run             1.44% (10.1 mV)
failed checks               9                   0
==========================  ==================  ==================

Notes of the run that stay true: the fakeram has a typical view only, so every path through it, its power and the IR
drop are estimates; ASAP7 has no LVS deck, so LVS traced the GDS's metal to the cells' pins and extracted no device;
the DRC deck ran on 65 of the die's 325 windows, and 53,323 markers lie in 11 rules that stock blocks break too.
Three control and datapath mutants survive, and the verification plan explains why no port shows them.

``make signoff`` from a clean checkout
--------------------------------------

``make signoff THREADS=8`` was then run once in a fresh clone of commit 3e0c99f, with no build folder. It rebuilt
every stage, the views and the picture, and ran the whole sign-off and our own scripts in about 45 minutes::

  SIGNOFF PASS im2c: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS final / views / picture / signoff-run / measure / final-checks / scan-shift / reset-check / dft-selftest

Its figures equal this run's to the last digit (setup +45.438 ps, hold +12.16 ps, 64,349 synthesized cells, 72.837
mW), and its layout picture is byte-identical, so the flow repeats exactly at a fixed thread count. The lock check was
not applicable there only because the clone had no locked copy beside it to compare with.
