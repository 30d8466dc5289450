Rajshahi-IM2C verification
==========================

The top-level testbench ``im2c_tb`` (``tb/im2c_tb.sv``) drives the block only through its ports and checks only what
the ports and registers show, as the Rajshahi-IM2C interface document specifies them. It was written from that
document and from the reference model, not from the RTL. Every run reads its stimulus and expected values from
``tests/cases/``, which ``model/cases.py`` writes from the model (``model/stream.py`` for the strobes, base words and
estimates, ``model/solver.py`` for the tap updates). The bench reads files with ``$readmemh`` and writes none. Three
rules inside units are the exception. Assertions bound into the units check them in runs of their own (Invariants
bound into units).

How the bench works
-------------------

The clocks come from one reference, as in the radio. ``clk_core`` has the period given by ``+period_ns`` (1.0 ns),
``rx_fclk`` is exactly 3125/768 core periods, and ``hclk`` runs 0.1% slower than 4 core periods, so its phase sweeps
against the core clock. Transmit slot n falls in core cycle 64 + ceil(3125 n / 768), which gives the 4- and 5-cycle
spacing. The receive words follow the same timebase, offset by ``+rx_phase_ps``. The lanes are center-aligned, with I
around the rising edge and Q around the falling edge, and the data changes halfway between edges.

Because the two periods are in the exact ratio 3125/768, every ``rx_fclk`` edge drifts through every position against
``clk_core`` and would sooner or later land on a core edge at 1 ps resolution. In a zero-delay simulation the FIFO
synchronizers then race the write pointer, and two simulators can disagree on ``VISIBLE`` and on the start of the
stream. The bench therefore puts every ``rx_fclk`` edge on an odd picosecond, up to 1 ps late, while ``clk_core`` edges
fall on multiples of 500 ps. ``hclk`` starts at 371 ps and moves by 2,002 ps, so its edges are odd too, and no two
clocks ever have an edge in the same time step. The ``rx_rst_n`` release, 200 ps before an ``rx_fclk`` edge, and the
core reset release, 410 ps after a core edge, stay clear of the other clock as well. The AHB signals and ``hresetn``
change 100 ps after an ``hclk`` edge, as they would behind a register. When they changed at the edge itself, Verilator
let the bridge's flops take the next transfer's address in back-to-back transfers.

Transmit and receive tables are one period of 1,024 slots. Where a run updates the taps, the signals are periodic in
that period and the NCO step (30.0 MHz, ``NCO_FREQ`` = 125 x 2^22) is too, so the normal equations of a capture do not
depend on where in the period the capture starts. The generator checks that the solver's block exponent does not
either. Once the bench has calibrated, it shifts the receive table so that strobe n meets table entry n, which is
the pairing the model's snapshot uses. The receive timeline is kept in eighths of a sample period, so the bench can
slip the words against the strobes by one eighth a word, eight words for every whole word. When the bench stops
``rx_fclk`` (to underflow the FIFO), the words whose rising edge it held back are never captured, and the word captured
just before the pause is written at the first edge after it. The count of words then goes on without a gap, so the
pairing is taken from the word after that one.

The bench keeps its own copy of the strobe rules from the interface (Transmit reference): a valid is refused when it
comes fewer than 4 cycles after the last accepted one or fewer than 3 after a substitute strobe, and the j-th
substitute after an accepted valid at strobe cycle S falls at S + ceil(3125 j / 768). The strobe of a sample at the
ports in cycle P is cycle P + 3. On the slot grid every substitute stands for one slot, so strobe n is slot n, and
the model's estimate of strobe n is looked up by its table entry, the active tap set and which of the four delays carry
samples. After a core reset the strobe phase is unknown. The bench then checks only the words, which leave
uncancelled because the taps are zero, until an output comes from a transmit slot. That fixes the strobe timeline
again.

Every ``ul_valid`` pulse is checked as follows.

* The read strobe is the one ``rx_align`` + 5 cycles before the pulse. There must be one.
* The receive word is the one after the previous output. After a restart it is found by value, and it must be at most
  6 words after the first word driven after the release, and later than every word already put out.
* ``ul_i``, ``ul_q`` and ``ul_frame`` equal ``sat16(y - d)`` and the frame flag of y, with d from the model. For
  ``rx_align`` 15 to 20 (the pairing window), d is the estimate of the read strobe. For 14 it is the previous
  strobe's. The second read of a realignment reaches the subtractor a cycle later, so at 14 it meets its own
  strobe's estimate.
* Pulses are at least 4 cycles apart, except 3 cycles behind a substitute strobe or behind the second read of a
  realignment, and 1 cycle for that second read.
* Between pulses the outputs hold their values, and no pulse comes while either reset holds its logic.

Calibration and pairing
-----------------------

The pairing is the word index minus the read strobe's index. Every run calibrates once, after the latency sweep, at
``rx_align`` 15. The bench clears the statistics just after a missing sample of its table and reads ``VISIBLE`` about
560 cycles later, before the next one, because a substitute strobe can come a cycle after the grid sample and add an
age. With b the lowest set bit, it adds ``1 - b`` to ``rx_align`` and then 4 either way until the value lies in 15 to
20. It writes the value, waits for the stream to start, and reads ``VISIBLE`` again the same way. Only bits 1 to 3 may
then be set, and when no 4 was added the mask must be the first one moved by exactly ``1 - b`` places. The run fails
when the first mask spreads over more than three ages.

The ages wrap at the word spacing of 4.07 cycles. When a read instant falls between 3 cycles after one word and the
cycle of the next, ``VISIBLE`` reads 0x19 (bits 0, 3 and 4), where bit 0 is really an age of 4 to 5 cycles. The
interface's rule takes b = 0 there and finds the bits spread over five values. The bench instead reads bit 0 as the
age after bit 4 when bits 1 and 2 are clear, takes b from bits 3 and up, and moves ``rx_align`` by ``1 - b`` as
usual. At 1000 ps this gives 17 and a second mask of 0x06. Without this reading, about a quarter of all receive phases
could not be calibrated.

From then on every start at the calibrated value must give the pairing seen at calibration, across receive resets,
``ALIGN`` writes and underflows. A start fill of 5 lowers it by one, and a slip of the receive words by k words moves
it by k. Starts at any other value (the sweep, or the reset value after a core reset) may lie one word either side,
until the calibrated value is written back. A realignment at the first accepted sample after substitute strobes is
expected only where the bench has slipped the receive words, or away from the calibrated value. An extra word must
leave uncancelled and be followed one cycle later by the paired word, a withheld read must produce no output, and
either must leave the pairing at its calibrated value.

Latency figures
---------------

Both figures come from port events, as the interface defines them (Pairing and latencies).

* ``tx_latency_cycles`` is 6 plus the smallest ``rx_align`` at which words meet their own strobe's estimate. Each
  run sweeps for it at the start: ``ALIGN`` is written with ``rx_align`` 14, where every word must meet the previous
  strobe's estimate, then 15, where it must meet its own. When a step does not behave so, the sweep walks on (up to
  20, or down to 10) to find the step. A step counts when at least 20 outputs meet one estimate and none another.
  The sweep is repeated after receive and core resets, and it must give the same figure, which must be 21.
* ``rx_latency_cycles`` is taken from every output that meets its own strobe's estimate and no other strobe's: the
  pulse cycle minus the strobe cycle plus ``rx_align``. It must be 5 every time.

``update_cycles`` runs from the output of the capture's first strobe to the first output cancelled with the new taps.
Capture starts at the first boundary after ``CMD.update_start``, and boundaries fall every 1,024 strobes from the
strobe of the stream's first read. The bench issues every command at least 64 strobes before a boundary, so it knows
which boundary takes it. The new taps are recognized at the boundary whose output no longer matches the old taps but
matches the model's solve.

The NCO step is written after slot 4,000. The first strobe that advances by it can be any of the next six, so the
generator solves for each of them, and the bench takes the solve that the output matches. The write must end by 3
cycles after the sixth strobe, since the core has taken it before its answer crosses back into ``hclk`` through a
two-stage synchronizer. The bench then reads back the active taps, which must equal that solve bit for bit.

A realignment keeps the stream running, so it must not abort a capture. The ``gaps`` run ends with an update whose
capture holds two 24-slot gaps, at table entries 300 and 560, with one receive word slipped in during the first and
one slipped out during the second. Its snapshot pairs each strobe with the paired word: from the first valid after
the first gap up to the second gap that is the receive entry after the strobe's own, and the withheld read stores
zero. To keep both gaps inside one capture, the bench first writes ``ALIGN`` at table entry 900, so the stream and its
boundaries restart 1 to 39 entries later, and the generator checks that every start in that range gives the same
taps. The update must complete (``UPDATES`` 1, no ``STATUS.abort_seen``), with two alignment fixes in ``TX_EVENTS``,
the model's taps at the outputs from the swap boundary on, and the same taps in ``TAP_RE`` and ``TAP_IM``.

Requests that meet
------------------

* A swap command written near a boundary strobe: when the transfer ended before the strobe, the swap must happen at
  that boundary, when it started after the strobe at the next one, and otherwise the outputs decide, which must then
  agree with ``STATUS.swap_pending``.
* A core reset in each of 28 cycles of a write and of a read: a transfer that ends after the fall must end ERROR
  within 3 core and 6 ``hclk`` cycles of it, or OKAY within 3 core and 4 ``hclk`` cycles with a read returning the
  value from before the reset. Both outcomes must occur, and no transfer may end otherwise.

Runs
----

Each run is selected by ``+test=NAME``, has a watchdog, and ends with ``BENCH PASS`` or ``BENCH FAIL``. Every run
prints ``FIGURE rx_latency_cycles`` and ``FIGURE tx_latency_cycles``. ``+output_messages=N`` raises the number of
output mismatches printed (40 by default). The review cases R1 to R6 and S1 to S5 are those of
``doc/design_review.rst``.

.. list-table::
   :header-rows: 1
   :widths: 16 58 12 14

   * - run
     - what it checks
     - review case
     - figures
   * - ``workload``
     - Both carriers with the NCO at 30 MHz, one full update started by ``CMD.update_start``, the solved taps in the
       output stream and in ``TAP_RE`` and ``TAP_IM``, ``UPDATES``, no drops and no FIFO events. ``CTRL.auto_update``
       is set during the first update, so a second one starts at once and solves the same taps, and cleared during
       the second, which completes with no third after it. It gives the activity for power.
     - R6
     - latencies, ``update_cycles``
   * - ``phases`` at 0, 1000, 2000, 3000 and 3557 ps
     - Sweep and calibration at five phases spread over the 4,069 ps period, then each reset alone in mid-traffic:
       ``hresetn`` with a write at the first ``hclk`` edge after it, ``rx_rst_n`` released 200 ps before an
       ``rx_fclk`` edge (same pairing, sweep repeated), ``rst_core_n`` with a read whose address phase is sampled at
       the first ``hclk`` edge after the release (ERROR, or OKAY with the reset value), taps and ``ALIGN`` back at
       their reset values, the calibrated pairing back once the value is written again, sweep repeated.
     - R1, R3, R4, R6, S5
     - latencies
   * - ``align_short`` at 500 ps
     - Every ``rx_align`` from 15 to 20 meets the own estimate, 14 the previous one. A start fill of 5 moves the
       pairing by one word, and ``FILL`` must then show a least and a most fill one word higher than at a start fill
       of 4. A 60-cycle pause of ``rx_fclk`` underflows the FIFO. Six words slipped in over 48 overflow
       it, once or more, and each overflow must restart the stream. Both events are counted and flagged, the flags
       clear by W1C, and the calibrated pairing, moved by the six words, comes back.
     - R1, R6
     - latencies
   * - ``gaps`` at 1500 ps
     - One missing valid, a valid 2 cycles after an accepted one, one 1 cycle after a substitute strobe, two
       2,000-cycle gaps with one receive word slipped in (extra word) and one slipped out (withheld read), both counted
       in ``TX_EVENTS`` and ``STATUS.align_fix_seen``, and a 10,000-cycle gap with a receive reset in it, so the stream
       starts on substitute strobes and comes back to the calibrated pairing. Zero estimate from the fourth strobe of
       a gap on, and the drop count. Then one update whose capture holds an extra word and a withheld read.
     - R2, S4
     - latencies
   * - ``resets`` at 2500 ps
     - Four receive resets in mid-traffic with the pointers away from zero (no repeated or lost word, a word at the
       first ``rx_fclk`` edge), a core reset with a transfer in its first ``hclk`` cycle, the calibrated ``ALIGN``
       written back, and a bus reset.
     - R3, S1, S3
     - latencies
   * - ``starts`` at 3300 ps
     - Core resets released at eight successive cycles against the slot grid, so a valid arrives in every cycle after
       the release, then six core resets in transmit gaps, so the stream starts on substitute strobes and the first
       accepted valid realigns it to the calibrated pairing.
     - R2, S2
     - latencies
   * - ``host`` at 2000 ps
     - Register reset values, read-only and read-write fields, ERROR for size, alignment and unmapped addresses
       (tap indexes 12 to 15 among them), back-to-back transfers in all four orders of read and write, ``cancel_en``,
       a shadow write refused during a pending swap, seven swap commands around a boundary strobe, eight shadow writes
       that end 20 to 31 cycles after a boundary swap (refused while the copy is pending, never in the active taps), update start and
       abort, a start deferred behind a pending swap, a start and a swap in one write, a start ignored during a
       capture, captures aborted by an ``ALIGN`` write and by a receive reset, a solve aborted by command (each
       counted in ``UPDATES`` with the taps kept), ``FILL`` at its reset value while the receive side is held in
       reset, a write at the first ``hclk`` edge after ``hresetn``, and a core reset in each of 28 cycles of a write
       and of a read, with a transfer in the first cycle after each release.
     - R4
     - latencies
   * - ``idle`` at 2000 ps
     - An update with carrier 2 idle (the model gives zero taps for it), then carrier 2 back with no clipped output,
       then an update with no transmit at all (the model aborts it, and the abort is counted).
     - R5
     - latencies

Results
-------

All twelve runs pass on the RTL of release 1.1, in Verilator 5.046 (the sign-off bench check of run signoff-3) and in
the four-state simulator with the kit's sequential, inverter and AO cell models, with the figures below. The times,
wall-clock seconds of one run, are those of release 1.0. In release 1.1 the four-state runs took 0.6 to 5.0 s each,
since its clock gates are kit cells with a latch.

=================  ==========  ===========  ============  ==========================
run                phase (ps)  Verilator    four-state    figures
=================  ==========  ===========  ============  ==========================
``workload``       2000        0.6          1.7           ``update_cycles`` 87,500
``phases``         0           0.2          0.8
``phases``         1000        0.2          0.9           ages wrapped (0x19)
``phases``         2000        0.1          0.8
``phases``         3000        0.1          0.9
``phases``         3557        0.2          0.7
``align_short``    500         0.1          0.7
``gaps``           1500        0.5          0.7           ages wrapped (0x19)
``resets``         2500        0.1          0.4
``starts``         3300        0.4          0.8
``host``           2000        0.5          0.9
``idle``           2000        1.0          1.6
=================  ==========  ===========  ============  ==========================

Every run gives ``rx_latency_cycles`` 5 and ``tx_latency_cycles`` 21. In release 1.1 the sign-off bench check passes
in 144 s within the whole sign-off run ``signoff-3``, and coverage reaches 97.7% of lines and 95.4% of branches
(96.4% in release 1.0, What coverage leaves out).

===============  ================  =======  ======  ===========  ==========================
release          mutants           counted  caught  survived     proved equivalent, redrawn
===============  ================  =======  ======  ===========  ==========================
1.0              all modules       30       29      1 (7)        1
1.0              control logic     20       18      2 (94, 106)  4
1.1              all modules       30       28      2 (7, 21)    0
1.1              control logic     20       19      1 (94)       5
1.3              all modules       30       29      1 (7)        0, 1 set aside (21)
1.3              control logic     20       19      1 (94)       5
1.5, mended RTL  all modules       30       29      1 (7)        0, 1 set aside (21)
1.5, mended RTL  control logic     20       18      2 (94, 106)  4
===============  ================  =======  ======  ===========  ==========================

In release 1.3 (run signoff-5) the command set mutant 21 aside by its rule, since the test enable that it inverts is
now ``scan_en`` and it changes scan mode alone, and the bench passes with 97.8% of lines and 95.4% of branches. A run
of the mutation check alone (``--only mutants``) drew the same mutants as the whole run of releases 1.0 and 1.1. Its
own proofs take the whole block and give up on every survivor. Taken unit by unit, 106 is proved equivalent, and 94
and 7 rest on simulation alone (Known weaknesses). Survivor 21 of release 1.1 inverts the test enable at the cell of
one clock gate (``u_array.g_unit[2].u_cmac.u_stage_1_gate``), which then passes every edge. Its registers load the
same values in every cycle as behind the closed gate, so no port shows it, and the bound rule
``gate_passes_its_enable`` catches it: with the test enable inverted in the wrapper, that gate's checker reports an
edge passed with its enable low at 5 ns of the ``host`` run, with those of the other 41 gates.

Invariants bound into units
---------------------------

Each survivor changes logic whose effect a rule inside its unit hides, and the clock gates of release 1.1 must open
in every cycle in which their registers load, which no port shows until a value is lost. ``tb/im2c_invariants.sv``
binds one checker for each rule into its unit from the bench side, so the RTL holds no assertion.

==================================  =========  ======================================================================
assertion                           unit       rule
==================================  =========  ======================================================================
``software_swap_only_in_idle``      scheduler  ``software_swap`` is clear in every state but ``IDLE``
``unit_count_zero_outside_config``  solver     ``unit_count`` is zero in every state but ``IDLE`` and ``CONFIG``
``operand_select_stable_in_wait``   rsqrt      in every ``WAIT`` cycle, ``step``, ``y`` and ``f`` hold their values of
                                               the last ``ISSUE``, so the operand they select does not move before
                                               the product is taken
``gate_passes_its_enable``          every      each high phase of the clock passes the gate exactly when the
                                    gate       enable or the test enable was high as the phase began
``solver_clock_stops_at_rest``      solver     while the solver's gate is closed, no read is pending, the operand,
                                               readout and ``u_mat`` pipelines are empty, the factor engine is idle,
                                               and no pulse output (done, abort, tap write, macro enables) is high
``snapshot_read_kept``              solver     a snapshot read issued in a pass is kept in the next cycle, unless
                                               a stop ends the pass
==================================  =========  ======================================================================

Note that ``unit_count`` is not zero in ``CONFIG``, where it counts the units, and not always in ``IDLE``, because it
has no reset and a stop in ``CONFIG`` leaves it where it was. The mutant differs only in the other states, so the
rule that matters leaves out both.

The sign-off design check refuses a bench that reaches inside the design (item ``bench/inside``, one place for each
``bind``), so the checkers are not part of the sign-off bench. ``make invariants`` (``tests/mutants/invariants.sh``)
runs ``workload`` and ``host`` in the four-state simulator with the file bound in, and fails on a broken rule and on a
rule that was judged in no cycle. A checker counts the cycles in which its rule applied and prints the count each time
it reaches a power of ten, for example ``INVARIANT software_swap_only_in_idle, cycles checked: 10000``. It prints
nothing at the end, so the last line of a run stays ``BENCH PASS``. The highest counts were:

==============  ===========  ===========  ==========  ==========  ===========  ===========
run             scheduler    solver       rsqrt       gates       solver rest  read kept
==============  ===========  ===========  ==========  ==========  ===========  ===========
``workload``    100,000      100,000      1,000       100,000     10,000       10,000
``host``        10,000       1,000        none        100,000     100,000      100
==============  ===========  ===========  ==========  ==========  ===========  ===========

The gates' rule counts, for each of the 42 gates apart, the cycles in which it was closed, and the table gives the
highest of them.

Only the runs that start an update leave the idle states. In release 1.0, with the file bound into all twelve runs in
Verilator,
``gaps`` and ``idle`` reached 10,000 and 100,000 cycles of the scheduler's rule as well, the other eight judged
nothing, and no rule broke. Verilator gave the same counts as the four-state simulator.

Every assertion was seen to fail on a copy of its unit that breaks its rule. ``tests/mutants/broken_copies.sh`` edits
a copy of each unit under ``build/mutants/broken``, runs one bench run with the copy in place of the original in the
four-state simulator, and passes only when that run fails on the assertion. Verilator stopped on the same assertion
at the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - unit
     - broken copy
     - run
     - first failure
   * - scheduler
     - ``software_swap`` is kept when the swap boundary leaves ``IDLE``
     - ``host``
     - 85,825 ns: software_swap set outside idle
   * - solver
     - ``unit_count`` stays at 3 at the end of ``CONFIG``
     - ``workload``
     - 23,347 ns: unit_count is 3 outside the idle and configuration states
   * - rsqrt
     - ``y`` follows the rounded product in every wait cycle of the third Newton step and takes it once more at the
       end
     - ``workload``
     - 97,990 ns: step 2, y 01fb710, f 86330c moved from 458000086330c before the product
   * - clock_gate
     - the cell's test enable takes the inverse of ``test_enable``, so every gate stays open in functional mode
     - ``host``
     - ``u_tx_snap0.u_clock_gate`` passed an edge with its enable low
   * - solver
     - ``DRAIN_CYCLES`` is 0, so the clock stops as the solver returns to ``IDLE``
     - ``workload``
     - the solver clock stopped with work in its pipelines
   * - solver
     - the snapshot is read in every cycle of a pass, as in release 1.0
     - ``workload``
     - a snapshot read was issued for a slot that did not keep it

The broken rsqrt copy still ends with ``BENCH PASS``. Its ``y`` moves during the wait but is loaded with the right
product at the end, so no port shows the change and only the assertion does.

Known weaknesses
----------------

The mutation check mutates the block as Yosys reads it. ``tests/mutants/prove_survivors.py`` rebuilds each survivor
at the level of its unit, from the list in ``tests/mutants/survivors.json``. It reads the unit with the same Yosys
passes, finds the cell that the check forced by its type, its source span and the signal on its pin, and forces the
same net. The same rule applied to the flat design that the check wrote finds exactly the cell that the check forced
(``$procmux$7706``, ``$procmux$1405_CMP0`` and ``$procmux$2756_CMP0``). The changes are:

* 106 (``scheduler.sv:74``): the value that ``software_swap`` keeps in every state but ``IDLE`` is stuck at 0, so the
  mutant clears the flag whenever the scheduler is not idle.
* 94 (``solver.sv:385``, ``solver.sv:425`` in release 1.1): the ``IDLE`` case match in the logic of ``unit_count``
  is stuck at 1, so a solver start clears the count in every state but ``CONFIG``.
* 7 (``rsqrt.sv:128``): the ``ISSUE`` case match in the logic of ``operand_a`` is stuck at 1, so the mutant reloads
  the operand from ``step``, ``y`` and ``f`` in every cycle.

Each mutant is synthesized, and its netlist is proved equal to the mutant as written, which takes 3 s or less. The
netlist is then proved against the unit as read without the mutant, from one cycle of reset with registers free
(``tools/prove_mutant.sh``). The equivalence checker takes no assumption on internal state, only inputs held
constant, so the invariant cannot be given to it as such. We gave it instead as one more output, which the unit
computes from the rule and the mutant holds at 1, so that one pass would prove the rule and the equivalence together.
As a second opinion, the open tools prove the same pair from a start of zeros, as the mutation check's own proofs do:
Yosys builds the miter, and ABC runs signal correspondence and then property-directed reachability. The solver is
proved with its factor engine, read-out and slot table as black boxes compared at their pins.

=======  =========  ===========================  ===========================  ==============================
mutant   unit       equivalence checker          with the rule as an output   open tools, from zeros
=======  =========  ===========================  ===========================  ==============================
106      scheduler  equivalent, 1 s              equivalent, 1 s              proved, under 1 s
94       solver     no answer, 1,859 s of 3,600  no answer, 540 s of 600      undecided at the 1,200 s limit
7        rsqrt      no answer, 3,061 s of 3,600  no answer, 1,487 s of 1,800  undecided at the 1,200 s limit
=======  =========  ===========================  ===========================  ==============================

"No answer" is the checker's exit 2: its search found no relation between the registers of the two units. The solver
gave no answer either when the registers that no reset sets were taken to start alike in both (540 s each way). Both
tools were seen to fail on a bad input: with the scheduler's net stuck at 1 instead of 0, the checker finds the units
different (exit 1) and ABC finds a difference, and the checker finds the broken scheduler copy above different too.

* 106 is proved equivalent to the scheduler at its ports. In ``python3 tests/mutants/prove_survivors.py --only 106``
  every proof ends equivalent (exit 0) with its certificate checked, and ``--control`` also proves the scheduler as
  read equal to its RTL.
* 94 and 7 are not proved. That they change no port rests on simulation alone: the twelve runs, which pass with
  either mutant, and the bound assertions of their rules, which held on the RTL in every cycle the runs reached.

These unit proofs ran on the RTL of release 1.0, whose source lines ``tests/mutants/survivors.json`` gives. They were
not run again for release 1.1, in which the solver runs behind its clock gate and 94 stands at line 425, so 94 and 7
still rest on simulation, and 106 was not drawn. The RTL with the mended receive path (runs block-9 and compact-5)
draws 106 again, and ``prove_survivors.py --only 106`` on that RTL again ends equivalent in every proof (exit 0).

What coverage leaves out
------------------------

Coverage passes with 97.7% of lines and 95.4% of branches (release 1.1, run signoff-3). The branches that no run
reaches, by module:

=====================  ======================================================================================
module                 branches not reached, and why
=====================  ======================================================================================
``ahb_bridge``         The answer path while an earlier request is still pending in the core after
                       ``hresetn`` (lines 94, 103, 105, 182). Reachable, but no run resets the bus in that
                       window. The ``default`` arm of its fully decoded state machine (122) is unreachable.
``scheduler``          An update start while solved taps wait for their swap (130). Reachable, not yet run.
                       The state machine's ``default`` arm (140) is unreachable.
``snapshot``           The tag self-check (135): base words and receive words always arrive in tag order, so a
                       mismatch does not occur.
``rsqrt``              Seed entries 12 and 13 and the saturation of the result: the normalized pivots of the
                       cases never fall in those ranges. The ``default`` arm is unreachable.
``solver``,            The limits of the block shift and the saturation of the factor and of read-out words,
``solver_factor``,     which the cases' data never reach, the bound-length compare of equal bounds (485), and the
``solver_readout``     ``default`` arms of the state machines and of the slot tables.
``tap_bank``           Writes to tap indexes 12 to 15, which the register file refuses before they reach the
                       bank, and the else arms of the write and copy enables behind the two clock gates.
``cmac``,              The else arm of each load enable that its registers keep behind a clock gate opened by
``cmac_array``,        that same enable: the operand register, both accumulator pairs, the delay line, the
``snapshot``,          adder tree register, the snapshot history and the solver's operand registers. The gate
``solver``             clocks them only when the enable is high.
=====================  ======================================================================================

Planted faults
--------------

Each high- and medium-severity case of the design review whose covering test is a run has a planted fault: a patch
under ``tests/faults/`` that puts the case's fault back into the RTL, and the run or check that must fail on it
(Rajshahi-IM2C design review, the planted fault column). The sign-off faults check plants each in a copy of the
project. All fifteen were caught in run ``signoff-2``.

Three findings came from planting them, and they stay open:

* The frozen NCO of R2 passes every run of the top-level bench, because no run both sets ``NCO_FREQ`` and has
  transmit gaps. Only the transmit-path unit bench catches it.
* The ``starts`` run never needs the fill correction of S2. None of its six starts on substitute strobes adds or
  withholds a read, at 3300 ps or with the release moved by one cycle, so the S2 fault is caught by ``gaps`` alone,
  through the words that it slips during gaps.
* The crossing check catches the asynchronous reset of S3 only where it crosses into the core from the receive side.
  An asynchronous reset edge into the core's own flops is not judged by that check, and a zero-delay simulation does
  not show it.
