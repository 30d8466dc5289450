Rajshahi-IM2C verification
==========================

The top-level testbench ``im2c_tb`` (``tb/im2c_tb.sv``) drives the block only through its ports and checks only what
the ports and registers show, as the Rajshahi-IM2C interface document specifies them. It was written from that
document and from the reference model, not from the RTL. Every run reads its stimulus and expected values from
``tests/cases/``, which ``model/cases.py`` writes from the model (``model/stream.py`` for the strobes, base words and
estimates, ``model/solver.py`` for the tap updates). The bench reads files with ``$readmemh`` and writes none.

How the bench works
-------------------

The clocks come from one reference, as in the radio. ``clk_core`` has the period given by ``+period_ns`` (1.0 ns),
``rx_fclk`` is exactly 3125/768 core periods, and ``hclk`` runs 0.1% slower than 4 core periods, so its phase sweeps
against the core clock. Transmit slot n falls in core cycle 64 + ceil(3125 n / 768), which gives the 4- and 5-cycle
spacing. The receive words follow the same timebase, offset by ``+rx_phase_ps``. The lanes are center-aligned, with I
around the rising edge and Q around the falling edge, and the data changes halfway between edges.

Transmit and receive tables are one period of 1,024 slots. Where a run updates the taps, the signals are periodic in
that period and the NCO step (30.0 MHz, ``NCO_FREQ`` = 125 x 2^22) is too, so the normal equations of a capture do not
depend on where in the period the capture starts. The generator checks that the solver's block exponent does not
either. Once the bench has seen the pairing, it shifts the receive table so that strobe n meets table entry n, which is
the pairing the model's snapshot uses.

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
* The word index minus the strobe index (the pairing) is the same through the whole run, across every reset. A write
  of ``ALIGN`` with a new ``start_fill`` moves it by the change in fill. A new ``rx_align`` may move it by one.
* ``ul_i``, ``ul_q`` and ``ul_frame`` equal ``sat16(y - d)`` and the frame flag of y, with d from the model.
* Pulses are at least 4 cycles apart, except 3 cycles behind a substitute strobe and 1 cycle for the extra word of a
  realignment.
* Between pulses the outputs hold their values, and no pulse comes while either reset holds its logic.

Latency figures
---------------

Both figures are measured at the ports, as the interface defines them (Pairing and latencies). For each output whose
estimate is not zero, the bench searches the strobes two either side of the read strobe for the one whose estimate
gives the output value. When exactly one does, and it is a transmit slot, the output is at cycle U and that sample was
at the ports in cycle P:

* ``tx_latency_cycles`` = U - 2 - P,
* ``rx_latency_cycles`` = U - (P + 3 + ``rx_align``).

The first such output at ``rx_align`` = 15 sets the figures, and every later one must give the same values, whatever
resets and restarts came between. At ``rx_align`` 14 and 16 the TX figure must be ``rx_align`` + 6. A run fails when no
output could be measured. All runs use ``rx_align`` = 15, so the spread across runs must be zero.

``update_cycles`` runs from the output of the capture's first strobe to the first output cancelled with the new taps.
Capture starts at the first boundary after ``CMD.update_start``, and boundaries fall every 1,024 strobes from the
strobe of the stream's first read. The bench issues every command at least 64 strobes before a boundary, so it knows
which boundary takes it. The new taps are recognized at the boundary whose output no longer matches the old taps but
matches the model's solve.

The NCO step is written after slot 1,200. The first strobe that advances by it can be any of the next six, so the
generator solves for each of them, and the bench takes the solve that the output matches. It then reads back the
active taps, which must equal that solve bit for bit.

Runs
----

Each run is selected by ``+test=NAME``, has a watchdog, and ends with ``BENCH PASS`` or ``BENCH FAIL``. Every run
prints ``FIGURE rx_latency_cycles`` and ``FIGURE tx_latency_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 14 56 12 18

   * - run
     - what it checks
     - review case
     - figures
   * - ``workload``
     - Both carriers with the NCO running, one full update started by ``CMD.update_start``, the solved taps in the
       output stream and in ``TAP_RE`` and ``TAP_IM``, ``UPDATES``, no drops and no FIFO events. It gives the activity
       for power.
     - R6
     - latencies, ``update_cycles``
   * - ``phases`` at 3 phases
     - Calibration clearance from ``VISIBLE`` at ``rx_align`` = 15, taps loaded through the shadow bank, then each
       reset alone in mid-traffic: ``hresetn`` (a write in its first cycle, taps kept), ``rx_rst_n`` (stream
       restarts with the same pairing), ``rst_core_n`` (taps and ``ALIGN`` return to reset values, pairing comes back).
     - R1, R3, R6, S5
     - latencies
   * - ``align_short``
     - ``rx_align`` = 13 pairs each word with the previous strobe's estimate. ``ALIGN`` writes in mid-stream restart
       the pairing, a start fill of 5 moves it by one word, ``rx_align`` 14 and 16 keep the TX figure at
       ``rx_align`` + 6. A 60-cycle pause of ``rx_fclk`` underflows the FIFO, which is counted and flagged.
     - R1, R6
     - latencies
   * - ``gaps``
     - One missing valid, a valid 2 cycles after an accepted one, one 1 cycle after a substitute strobe, gaps of 2,000
       and 10,000 cycles (zero estimate from the fourth strobe in, exact outputs after), a receive reset in the long
       gap so the stream starts on substitute strobes, and the drop count and ``STATUS.drop_seen``.
     - R2, S4
     - latencies
   * - ``resets``
     - Four receive resets in mid-traffic with the pointers away from zero (no repeated or lost word, the first word
       after the release), a core reset followed by the calibrated ``ALIGN`` write, and a bus reset.
     - R3, S1, S3
     - latencies
   * - ``idle_start``
     - Six core resets during transmit gaps, so the stream starts on free strobes. The first accepted valid must
       bring back the pairing of a start with transmit running, with an extra word or a withheld read where needed.
     - S2
     - latencies
   * - ``release_phases``
     - Core resets released at eight successive cycles against the slot grid. Transmit must be accepted again after
       each.
     - R2, S2
     - latencies
   * - ``host``
     - Register reset values, read-only and read-write fields, ERROR for size, alignment and unmapped addresses,
       ``cancel_en``, a shadow write refused during a pending swap, update start and abort, a write at the first
       ``hclk`` edge after ``hresetn``, and a core reset in each of 28 cycles of a write and of a read (ERROR, reset
       values after, a transfer in the first cycle after the release).
     - R4
     - latencies
   * - ``idle``
     - An update with carrier 2 idle (the model gives zero taps for it), then carrier 2 back with no clipped output,
       then an update with no transmit at all (the model aborts it, and the abort is counted).
     - R5
     - latencies
