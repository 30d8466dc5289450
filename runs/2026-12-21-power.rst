Release 1.1: clock gating and spare cells
=========================================

Release 1.0 drew 72.83 mW on the workload at TT, and the chip's thermal budget wants at most 58.0 mW. Most of it
was the eight macros' clock pins, charged on every edge, and registers that were clocked while idle. The change gates
every macro clock on its chip enable and reads the snapshot macros only in the slots that keep the read, and puts
42 clock gates in all on the banks that are idle most of the time (Rajshahi-IM2C power and clock gating). The layout
also gained a stage that reserves spare cells.

Trial layout
------------

The first layout of the gated RTL (``gating-trial``, commit ``f99c952`` with the flow changes of ``56b703b``) gave a
whole sign-off run that passed every check but ``record``, which had no renewed figures to compare. Its figures:

* Synthesis estimated the array multipliers 49 ps short of the clock (release 1.0: a lane 8 ps short), placement
  read -64.0 ps on them, and the repair after the clock tree met timing. The sign-off setup slack was +27.5 ps at SS
  (release 1.0: +44.7 ps), on the same multipliers.
* The tree builder balanced the gated branches through their gates, and placed a gate high in the tree where its
  branch was long. The solver's gate took its clock 57 ps into the tree, while the free registers beside it took
  theirs at 268 ps, so the gate's enable had about 210 ps less of the cycle, which the repair covered.
  ``clk_core`` skew over every sink was 30.2 ps at SS and 24.3 ps at FF, insertion 264.6 and 156.1 ps.
* Power was 49.98 mW on the workload and 44.31 mW on its streaming-only window, against 72.83 and 73.50 mW.

The macros' clock pins had been taken off the tree and hung on the register tree after it in release 1.0. Each
macro's clock now comes from its own gate, a sink of the register tree, so that step went. The shift hold repair
now leaves ``scan_mode`` free, because a gate whose test enable is held at 1 passes no clock edge in the layout's
timer, which would leave every register behind a gate out of the repair.

Review and the runs that followed
---------------------------------

The review of the change (Rajshahi-IM2C design review, Release 1.1) found that a solver stop during a reciprocal
square root left the unit frozen behind the closed gate (G1). A stop now resets it (commit ``024ab7e``).

* ``gating-rec`` (commit ``56b703b``, before the G1 change): ``make signoff`` with ``--record`` from an empty build
  folder gave **SIGNOFF PASS**, but our own step ``final-checks`` failed. The floorplan check found each SRAM by
  name and now met two instances, the macro and its clock gate::

      FAIL macros_tx_snap0_1: instances u_tx_snap0 u_tx_snap1 not found exactly once

  The check now takes only the block of that name (commit ``c1a27e8``). ``make ci`` on a clean clone failed on the
  same four lines before that commit and passed after it, in 11 min 24 s.
* ``signoff-3a`` (commit ``024ab7e``): the G1 change altered synthesis, and with it the layout. The electrical check
  failed 12 pins in both modes::

      fail slew/func/SS: 12 pins over; worst u_array.g_unit[1].u_cmac.u_stage_3_gate.u_icg/SE 0.3414 ns (at most 0.32)

  One branch of the ``scan_mode`` tree drove eleven gates' test enables across the array from a ``BUFx2``. The
  layout's timer gives no slew on a net that case analysis holds constant, so no repair saw it (85 ps reported
  with ``scan_mode`` held, 364 ps with it free). The global route stage now frees ``scan_en`` and ``scan_mode`` for
  the slew repair and holds them again for the timing repair (commit ``01a64f0``). Rerun from the clock tree
  database of ``signoff-3a``, the stage found that one slew violation and inserted 4 buffers, and the electrical
  and slack checks passed (setup +16.7 ps at SS, hold +6.9 ps at FF). The run ``signoff-3a`` was stopped there.
* ``signoff-3`` (commit ``01a64f0``): ``make signoff`` with ``--record`` from an empty build folder in a fresh
  clone, 8 threads, 52 minutes. The sign-off command's last lines::

      PASS  lock         3 of 3 items passed, 0 s
      PASS  electrical   13 of 13 items passed, 425 s
      PASS  slack        45 of 45 items passed, 428 s
      PASS  power        5 of 5 items passed, 1189 s
      PASS  drc          3 of 3 items passed, 1558 s
      PASS  mutants      2 of 2 items passed, 1742 s
      PASS  goals        7 of 7 items passed, 0 s
      PASS  faults       15 of 15 items passed, 354 s
      N/A   record       18 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS im2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

  The goals include the workload power goal of 58.0 mW (50.00 mW). The power check of the streaming-only window
  passed with 44.32 mW. Every own step passed: ``final``, ``equiv-final`` (794 of 794 compare points proved),
  ``views``, ``check-views``, ``views-selftest``, ``pin-shapes``, ``pin-shapes-selftest``, ``picture``,
  ``signoff-run``, ``power-streaming``, ``measure``, ``final-checks``, ``spare-check``, ``spare-selftest``,
  ``scan-shift``, ``reset-check``, ``dft-selftest`` and ``invariants``. The final DEF of this run is byte for byte
  that of the rerun from the clock tree database of ``signoff-3a``, so the flow repeats exactly across the two
  builds.

Worst paths
-----------

Setup is worst at SS on unit 1's multiplier, from a partial product of stage 1 to its full product in stage 2
(``ri_part[1][0]`` to ``ri[46]``, +16.7 ps). The two stages now hang behind their own gates, and the tree builder
left the capture branch (``u_stage_2_gate``, 220.8 ps) 26.9 ps ahead of the launch branch (``u_stage_1_gate``,
247.7 ps). In release 1.0 both stages sat on the free tree, and the same multipliers held +44.7 ps. Hold is worst at
FF on the port path from ``tx0_valid`` to its input register (+6.9 ps): the port budgets count from the mean clock
arrival, which the tree now places 25 ps ahead of that register.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.0 (release run)
     - release 1.1 (``signoff-3``)
   * - power, workload at TT
     - 72.83 mW
     - 50.00 mW
   * - power, streaming only at TT
     - 73.50 mW
     - 44.32 mW
   * - setup slack, ``func``, SS
     - +44.7 ps
     - +16.7 ps
   * - hold slack, worst
     - +12.2 ps (FF)
     - +6.9 ps (FF)
   * - ``clk_core`` skew, SS / FF
     - 14.1 / 16.1 ps
     - 30.6 / 21.0 ps
   * - ``clk_core`` insertion, SS / FF
     - 234.8 / 142.3 ps
     - 264.5 / 154.7 ps
   * - lane offset from the mean, SS / FF
     - 3.7 / 2.1 ps
     - 2.8 / 1.6 ps
   * - IR drop per rail
     - 1.44%
     - 0.76%
   * - synthesized cells, registers
     - 64,349, 10,758
     - 65,648, 10,763
   * - SLVT share
     - 4.6%
     - 5.1%
   * - utilization, routed
     - 57.1%
     - 58.7%
   * - routed netlist against the RTL
     - not run
     - 794 of 794 compare points proved
   * - update time, latencies
     - 87,500 cycles, 5 and 21
     - 87,500 cycles, 5 and 21

What was not checked
--------------------

* The macros' power rests on the fakeram's typical-only view, as in release 1.0, so both power figures and the IR
  drop are estimates.
* No ATPG runs on the block, so the scan capture of the gates' enables (G2) is not covered.
* A gate held open wider than its enable shows only as power, and a small bank lies below the power check's
  resolution (G3).
