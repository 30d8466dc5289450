Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, working concrete cases through it. The
table keeps each fault that was shown with a failing case, the fix taken, and the test or run that covers it. A second
review of the plan later added the cases marked S1 to S5.

The last column names the fault that the sign-off faults check plants for the case: a patch that puts the fault back
into the RTL, and the run or check that must then fail. Where no patch can plant the fault, it gives the reason.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 16 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - planted fault
   * - R1
     - TX valids and RX words each arrive with their own 4- and 5-cycle patterns. Pairing by arrival time meets a word
       with the next sample's estimate in about 6 of 14 samples, moving with the ``rx_fclk`` phase and after resets, while
       both latency figures stay constant.
     - high
     - Pairing by count: reads are paced by the sample strobe, one word ``rx_align`` cycles after each strobe once the
       FIFO holds the start fill. Visibility offsets are reported for calibration.
     - Bench runs ``phases`` at five ``rx_fclk`` phases, ``resets`` and ``align_short`` (every word against the model,
       ``rx_align`` one short pairs with the previous estimate).
     - ``r1_arrival_pairing``: a running stream reads each word as it becomes visible. Fails ``phases`` at every
       phase, ``align_short`` and ``resets``.
   * - R2
     - With both valids low for 10 us the last estimate is subtracted from 2,458 samples that no longer carry it, and
       the NCO falls one step behind for every missing sample.
     - high
     - One sample strobe from accepted valids, running on at 3125/768 cycles after 5 cycles without one. A strobe
       without a valid carries zero samples.
     - Bench run ``gaps`` (one missing valid, one too close, gaps of 2,000 and 10,000 cycles) and the transmit-path
       unit bench (the NCO through substitute strobes).
     - ``r2_no_substitute``: no substitute strobes. Fails ``gaps`` and every other run but ``workload``.
       ``r2_nco_frozen``: the NCO stands still on substitute strobes. Every bench run passes with it, because no
       run sets ``NCO_FREQ`` and leaves gaps in transmit, so the transmit-path unit bench must catch it.
   * - R3
     - ``rx_rst_n`` alone clears only the write pointer, and the read side replays 11 stale words. With ``rst_core_n``
       alone the write side keeps writing into a FIFO whose reader is in reset.
     - high
     - The FIFO clears on either reset, each brought into both sides through that side's own reset synchronizer.
     - Bench run ``resets`` (each reset alone in mid-traffic with the read pointer away from zero).
     - ``r3_fifo_core_reset_only`` (read side cleared by the core reset alone) and ``r3_fifo_rx_reset_only``
       (write side cleared by the receive reset alone). Both fail ``resets``.
   * - R4
     - An internal reset synchronizer on ``hresetn`` holds the bridge for two cycles, so the first transfer after the
       release completes OKAY without effect. A transfer pending at a core reset waits for ever.
     - high
     - The bridge uses ``hresetn`` as the fabric delivers it, timed as an AHB input. A pending transfer ends with ERROR
       when the core enters reset.
     - Bench run ``host`` (write at the first ``hclk`` edge after release and read back, core reset in each cycle of a
       write and of a read).
     - ``r4_hresetn_synchronized`` (two-stage synchronizer on ``hresetn`` in the bridge) and ``r4_pending_waits``
       (a waiting transfer ignores the core reset). Both fail ``host``.
   * - R5
     - An idle carrier leaves its entries of R and p at zero, the loading is shifted out by the block exponent, the
       pivot is zero and saturated taps are swapped in.
     - medium
     - Loading added after normalization, at least one LSB. A pivot at or below ``pivot_min`` aborts the update, keeps
       the active taps and is counted.
     - Model accuracy script (idle-carrier and no-transmit cases) and bench run ``idle``.
     - ``r5_loading_lost`` (no loading reaches the factorization) and ``r5_no_pivot_check`` (only a negative pivot
       aborts). Both fail ``idle``.
   * - R6
     - The bench figures were defined at internal points that the sign-off bench cannot see.
     - medium
     - Every figure is defined from port events (Rajshahi-IM2C interface, Pairing and latencies).
     - Every bench run prints and asserts the figures.
     - None. The case is about where the figures are defined, which no change of the RTL can undo.
   * - R7
     - Entries finished before the block exponent is known need 8,448 bits of flops.
     - medium
     - A first pass accumulates bounds of every entry, so the exponent is known before any other entry finishes.
     - Solver unit bench (``u_mat`` against the model) and the trial synthesis.
     - None. The fault is the flop count of a solver that was never built, and no bench measures area.
   * - R8
     - The east outputs had no port buffer, which fails the electrical check at every switching port.
     - high
     - A buffer at every port, inputs included.
     - Sign-off electrical check and the floorplan check in CI.
     - None. The port buffers come from the floorplan stage and not from the RTL, so a plant needs a new layout.
   * - R9
     - The outline arithmetic gave 52.1%, not 54%, and a 2:1 core inside equal margins is not a 2:1 die.
     - medium
     - The die is 2:1 and the core follows from the trial synthesis at 54%.
     - Utilization script on the placed trial design.
     - None. The outline is a layout setting fixed by the locked limits, and the floorplan check's own mutations
       (``narrow_die``, ``die_grown_at_same_aspect``, ``sparse_placement``) plant its faults.
   * - S1
     - ``rst_core_n`` resets ``rx_align`` while both streams run, so the stream restarts with the default value, and a
       later write of the calibrated value does not move the pairing.
     - high
     - Any write of ``ALIGN`` flushes the FIFO and restarts the stream with the new values.
     - Bench run ``resets`` (core reset, then ``ALIGN`` written, pairing against the calibrated one).
     - ``s1_align_no_flush``: an ``ALIGN`` write neither flushes nor restarts. Fails ``resets`` and every other
       run, since each calibrates by writing ``ALIGN``.
   * - S2
     - A stream started while transmit is idle runs on free strobes whose phase is set by the reset. The first valid
       realigns the strobe and the pairing can end one sample away from a start with transmit running.
     - high
     - At the read instant of the first accepted valid after substitute strobes, the fill is compared with the start
       fill, and one read is added or withheld. A fill two or more words off restarts the stream (case F1 below).
     - Bench runs ``starts`` (streams started on substitute strobes at eight reset release phases) and ``gaps``
       (a word slipped in and one slipped out during transmit gaps), and the unit test ``drift``.
     - ``s2_no_fill_correction``: no extra or withheld read. Fails ``gaps``, where the words slipped during the
       gaps find no correction. ``starts`` passes with it, because none of its streams at 3300 ps needs a
       correction, with or without the fault.
   * - S3
     - A reset synchronizer asserts asynchronously into flops with synchronous reset, so its edge can land inside their
       setup window and leave counters and control state wrong.
     - high
     - Each reset synchronizer is followed by two plain synchronizer stages, and only their output resets the domain.
     - Crossing check of the sign-off run and the bench run ``resets``.
     - ``s3_async_into_domain``: the domain reset comes from the second stage. A zero-delay simulation has no
       setup window, so every bench run passes. On the synthesized netlist the crossing check fails, because the
       receive reset state reaches the core from a stage that the reset clears asynchronously. Inside one domain
       the check does not see the fault.
   * - S4
     - One missing valid puts a substitute strobe 3 cycles before the next valid, and the builder needs 4 cycles of the
       shared multiplier per strobe.
     - high
     - A substitute strobe issues no products, because its samples are zero. Every unit sustains strobes 3 cycles
       apart, which is the closest a substitute and a valid on the sample grid can fall.
     - Bench run ``gaps`` and the transmit-path unit bench (its ``resume`` case: a refused valid after a substitute
       strobe restarts the ticks but not the 4-cycle spacing).
     - ``s4_substitute_issues``: a substitute strobe issues products. The builder's assertion stops ``gaps`` and
       most other runs. ``s4_substitute_spacing``: a substitute strobe starts the 4-cycle spacing. Fails ``gaps``.
   * - S5
     - A clearance of two cycles on both sides of the visibility offsets cannot be met at most ``rx_fclk`` phases.
     - medium
     - Calibration sets ``rx_align`` so that only bits 1 to 3 of ``VISIBLE`` are set, which keeps every read instant
       at least one whole reported cycle from a word becoming visible. Where its step of 4 leaves another bit set,
       the procedure is repeated once from the new value.
     - Bench runs ``phases`` (calibration from ``VISIBLE`` at each phase). The visibility report was changed from
       an offset against the strobe to the age of the newest word at each read instant, since the offset and the read
       instant both move with the strobe pattern and the first form excluded every setting at most phases.
     - ``s5_visibility_at_strobe``: the ages are taken at each strobe. Fails ``phases`` at 0, 1000, 2000 and 3000
       ps.

Findings answered without a change
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - finding
     - reason
   * - The cell limit of 100,000 allows 150,000 synthesized cells.
     - It is a ceiling at twice the estimate, because synthesis settings alone move the count by half. Area is held by
       ``NUM_UNITS``, set from the trial count, and by the utilization at the fixed outline.
   * - ``clk_core`` skew and insertion as goals on the sign-off figures.
     - Those figures count registers only and leave out the macros' clock pins, so our own script measures skew and
       insertion over every sink.

Release 1.1: clock gating
-------------------------

The clock gating of release 1.1 changes the clocking of the plan, so the power plan (Rajshahi-IM2C power and clock
gating) and the RTL change were reviewed the same way before the release, from the requirements, the plan, the
power plan and the change alone. The review worked every gate against the next-state function of its registers in release 1.0, the snapshot read
schedule for four to six units, scan, timing, reset, equivalence and mutation. It found the gates' coverage, the
read schedule (no kept read is skipped, and the update time is unchanged), shift and the reset check sound, and
showed the three cases below. No patch plants G1 to G3: the bench cannot see any of them at the ports.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 26 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A stop during the reciprocal square root of a pivot resets the factor engine but not ``rsqrt``, whose root
       takes about 58 cycles. The solver's gate closes 16 cycles after the stop and leaves ``rsqrt`` frozen in
       ``WAIT`` until the next update, whose first root restarts it. No port shows it, but the gate closed on
       registers that still had to change.
     - low
     - A stop resets ``rsqrt`` as well, and the bound rule ``solver_clock_stops_at_rest`` includes its state.
     - Solver unit bench, mode ``rootabort``: an abort three cycles into the first root, then a second update. It
       failed with the clock stopped and ``rsqrt`` in ``WAIT`` before the fix, and passes after it.
   * - G2
     - Every gate takes ``scan_mode`` as its test enable, and ``scan_mode`` stays at 1 in test, so a scan capture
       passes every clock whatever the gate's enable is. A defect that holds an enable low (the solver's, or a
       macro's ``ce``) cannot be found by scan, while every update would hang in the field.
     - medium
     - None in this release. The change request names ``scan_mode`` as the test enable, and the block defines no
       capture mode and no test patterns beyond the scan shift check. Taking ``scan_en`` instead would let a capture
       cycle test the enables, and stays open as a weakness for a later test mode.
     - Not covered: listed in the known weaknesses of the release.
   * - G3
     - A gate whose enable is wider than needed (an enable tied to 1) passes every bench run and every bound rule,
       since its registers load the same values. Only the power check sees it, and a small bank lies below its
       resolution.
     - low
     - None. A widened gate costs power and no function. The streaming-only power check shows the large gates: with
       the solver, the macros and the snapshot idle, any of them held open would raise that figure.
     - The power check of the workload and of its streaming-only window (``make signoff``, step
       ``power-streaming``). A small gate held open is not covered.

Release 1.2: ECO 1
------------------

ECO 1 adds ``STATUS.done_seen`` and moves the clock gates' test enable to ``scan_en``, in metal alone on the layout
of release 1.1 (Rajshahi-IM2C ECO 1). Its change list and plan were reviewed before any routing, from the
requirements, the interface document, the scan and spare cell documents and the change list alone, without the RTL
or the layout. The review found the priority of reset, completion and clear sound, as well as each reset alone, a
read in the first cycle after a reset, the write values, ``CMD.clear_stats``, aborted updates, the gates' behaviour
when ``scan_en`` changes in either clock phase, functional and shift mode, the chains and power. It showed the cases
below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 26 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A spare flop hung on the nearest clock leaf can sit behind one of the 42 gates, for example the solver's. An
       update sets the flag, the solver's gate closes after its drain, and a later clearing write or core reset never
       reaches the flop, so the flag stays set.
     - high
     - The plan takes only a leaf that the ``clk_core`` port reaches through buffers and inverters alone, never
       through a clock gate, and the nearest such leaf to the spare flop.
     - The plan's log names the leaf. The bench clears the flag long after each update, with the solver idle, and a
       copy of the RTL with the flag behind the register file's gate fails the workload, idle and gaps runs.
   * - E2
     - A flag written inside the register file's gated block sees no completion while the bus is idle, and a flag
       whose clear wins over a completion in the same cycle loses that update. The ports show neither the cycle of a
       completion nor that of a write's execution, so a bench that writes near a completion by chance passes both.
     - medium
     - The RTL change clocks the flag free of the gate. The bench waits for each completion with the bus idle and
       places clearing writes before, across and after it.
     - The bench catches the gated copy. The same-cycle case rests on the equivalence of the routed netlist with the
       changed RTL and on the register file's unit bench, which drives a completion into the cycle of the write.
   * - E3
     - ``UPDATES[15:0]`` saturates only after 65,535 updates, which no simulation reaches. A flag set by the
       counter's saturating increment would stop after that many updates, and every run would pass.
     - medium
     - The flag takes the scheduler's ``update_done`` register directly, ahead of the counter, in the RTL and in
       the layout.
     - Equivalence of the routed netlist with the changed RTL. Saturation itself is not simulated.
   * - E4
     - The four-state reset check read only ``ID`` after reset, so a flag left without its reset would pass it.
     - medium
     - The check also reads ``STATUS`` after every reset and fails on any unknown bit.
     - ``make eco-reset-check`` on the changed RTL and the ECO's netlist, and ``make eco-reset-selftest``, which
       must see a copy without the flag's reset fail on ``STATUS[13]``.
   * - E5
     - The interface did not say when an update completes, nor what ``CMD.update_abort`` does once the shadow bank
       is written and the swap waits for its boundary.
     - medium
     - The interface now says that an update completes at the boundary where its taps become active, that a swap
       asked by ``CMD.swap_taps`` is not counted, and that an abort in that wait has no effect. This is the
       behaviour of release 1.1.
     - The bench's completion checks expect the count and the flag at the swap's boundary.
   * - E6
     - With the gates' test enable on ``scan_en``, the time from a change of ``scan_en`` to the next clock edge at
       each gate matters in a capture, and neither signed-off mode times it, since both hold ``scan_en`` constant.
     - medium
     - None in this release: the block defines no capture mode. The scan document states the margin that a tester
       must leave between ``scan_en`` and the capture edge.
     - Not covered: listed in the known weaknesses of the release.
   * - E7
     - The spare flop is on no chain, so it powers up unknown in test and a pattern that reads ``STATUS`` unloads an
       unknown in ``rdata[13]``. The few faults in the flag's logic can be tested only in sequence.
     - low
     - None. The change request asks for a plain spare flop. Listed as a weakness.
     - Not covered: listed in the known weaknesses of the release.
   * - E8
     - The changed registers of the flag have no partner by name in the routed netlist, which the equivalence must
       still prove.
     - low
     - None needed in the design. The guide of the equivalence checker pairs ``u_regs.done_seen`` with the
       inverted output of its spare flop.
     - ``make eco-equiv-final``: every compare point proved.
   * - E9
     - The frozen check and the spare check would fail on the used spares and on the new clock sink.
     - low
     - The frozen table excepts the spare flop on the clock tree by name, and the spare check takes the ECO's change
       list and holds each used spare to it.
     - The ECO's sign-off run (frozen) and ``make eco-spare-check`` with ``make eco-spare-selftest``.
   * - E10
     - A write in flight when ``hresetn`` falls has no stated outcome. This is older than the ECO.
     - low
     - None in this release.
     - Not covered: listed in the known weaknesses of the release.

Release 1.3: clock tree, chains and hold
----------------------------------------

Release 1.3 rebuilds the layout with ECO 1 in the RTL, a clock tree built for balance across the 42 clock gates,
scan chains ordered by clock branch and hold repair that may use delay cells (Rajshahi-IM2C specification, Clock
tree, scan order and hold). The plan was reviewed from the requirements, the scan document, the specification's plan
and the worst paths and hold buffer counts of release 1.2, and then worked through a trial build of it. Found sound:
the 34 hops between branches and where they fall, chain 9 with its falling-edge flops first, the chain ends, the skew
and insertion of the trial tree, the macros' hold, the hold of the transmit ports and the drift of hold slack from the
route stage to sign-off. The cases below were shown. The open items E3, E6, E7 and E10 of release 1.2 are closed by
this release: the register file's unit bench drives ``UPDATES`` to saturation, ``scan_en`` is timed in shift mode,
``done_seen`` is a register of the register file on a scan chain, and the interface states the outcome of a write in
flight when ``hresetn`` falls.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 26 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The plan said that equal branch latencies give the worst paths back their setup. On the trial build the
       branch means were within a few ps, yet the worst paths kept a tree offset of up to 40 ps, because the 5%
       derate falls late on the launch branch and early on the capture branch over every stage that the two do not
       share. Most of the setup regained came from the hold buffers that left the D pins of those paths.
     - medium
     - The specification now gives the derate on the unshared clock path as the cause and the hold buffers as the
       gain. Hanging the gates of one multiplier under a common trunk buffer, about 12 ps more, is left for a later
       revision, since the 40 ps goal is met without it.
     - The clock branch table (``make branch-table``), with the tree offset of each of the 100 worst paths, and the
       sign-off's goal on setup slack.
   * - T2
     - With ``scan_en`` free in shift mode, its copy referenced to ``hclk`` reaches the receive flops, and the two
       clocks had no exception between them, so a path that no tester makes was timed as if the clocks were one. The
       protocol did not say when ``scan_en`` may fall before a capture edge of the falling-edge capture flops.
     - medium
     - The shift constraints bound ``hclk`` and ``rx_fclk`` to one shift period like every other pair of clocks. The
       scan document gives the protocol for both edges and the settling time that the layout needs.
     - The sign-off in shift mode at SS and FF, and ``make scan-enable`` with its self-test.
   * - T3
     - The scan and integration documents still said that ``scan_en`` is untimed and held during shift alone.
     - low
     - Both documents now give the capture protocol and the measured settling time.
     - Read against ``make scan-enable`` of the recorded run.
   * - T4
     - Chain 9 entered the receive capture branch three times, since the capture flops hang on a short branch of
       their own from the port while the stitching took them as free-running leaves. The placement check read them
       the same way and passed.
     - low
     - The stitching and the placement check both take the capture flops as a branch of their own, and chain 9 runs
       through the falling and then the rising capture flops before it leaves them.
     - The placement check of every build, whose chain test fails a chain that enters a branch twice, and the
       mutant ``chain_branches_interleaved``.
   * - T5
     - The plan said that padded scan hops are hops between branches. On the trial build almost all padded scan
       inputs lie within one branch: two flops on different leaves of one branch have about 13 ps of hold slack at
       FF with no skew, under the 15 ps margin.
     - low
     - The specification now says so. The padding is small, and a lower margin would not leave 10 ps at sign-off.
     - The hold buffer table (``make hold-check``) and the hold margin table (``make hold-margin``).
   * - T6
     - The rule that padding for a scan hop never sits on a functional net was only counted, so a build could break
       it and pass.
     - low
     - The hold check now fails on any hold buffer that leads both to scan inputs and to other pins, and on more
       than 1,500 hold buffers.
     - ``make hold-check`` in ``make signoff``, and ``make hold-table-selftest`` with a netlist in which a padding
       buffer also drives an inverter.
   * - T7
     - The 25 ps skew target of the balanced tree was checked by nothing, since the requirements' limit is 80 ps.
     - low
     - The clock measurement fails above 25 ps at SS.
     - ``make measure`` in ``make signoff``.
   * - T8
     - The scan document still gave the chains of release 1.1, said that ``done_seen`` is on no chain, and placed
       the chain ends by the scan outputs, which the serpentine by branch no longer does.
     - low
     - The scan document gives the chains of release 1.3 from the recorded run.
     - Read against the chain report of the recorded run.

Release 1.4: compact derivative
-------------------------------

Release 1.4 adds the compact derivative, the same design in an outline of 25,596.8 um2 (Rajshahi-IM2C
specification, Compact derivative). The request for it was reviewed from the requirements, the specification, the
run records of release 1.3 and both limits files, and fixed before it was taken up (C1 to C5). Its floorplan plan was
then reviewed by reading, before the first placement, against the data flow, the budgets and the mode changes (C6 to
C9). Found sound in that reading: the outline and rows, the macro channels and the free column, the length of every
bus against release 1.3 (within about 4%), the receive corner with its fence and ``rx_fclk``, the clock entry and the
reach of the farthest sink, the pin counts, layers and order, the M7 strap pitch in the channels, the scan chains and
capture fence in shift mode, and the area budget's arithmetic. The clock branches whose flops now lie in both macro
rows (the snapshot unit's history, read and port gates) were noted to watch in the branch table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 26 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Tapping the macro clocks earlier could break a 25 ps skew goal that counted the macro clock pins, while the
       pads on their inputs cover 50 ps of hold, and macro pins drift up to 18 ps in hold from the route stage to
       sign-off where flops drift under 2 ps.
     - high
     - The 25 ps goal covers the registers, and the macro clock pins stay within the specification's 80 ps. The
       macro pins get a route-stage hold margin of their own.
     - The macro clock table (``make macro-table``) and the clock measurement (``make measure``).
   * - C2
     - Feasibility rested on averages: the 23% mean route usage of release 1.3 hides the middle band, whose first
       routes overflowed, and keeping the six-macro row would take the whole lost width out of the east column.
     - high
     - A regional area budget from release 1.3's placement, a congestion map of the global routes judged by region
       against the adjusted capacity, and a starting utilization of 68 +- 3%.
     - The derivative's floorplan check, and the congestion map at global route.
   * - C3
     - The lock bounds only the area, so a trial could move the die and the pins after the chip had planned the
       slot.
     - medium
     - The outline and the planned pin table are fixed in the specification before the first placement.
     - The derivative's floorplan check, with the mutant ``block_outline_in_settings``.
   * - C4
     - CI ran nothing of the derivative, so a landing that broke its floorplan, or moved a byte of the block, was
       first seen in a whole sign-off.
     - medium
     - CI runs the derivative's floorplan, placement, checks, equivalence and early sign-off beside the block's, and
       holds the block's placed layout to release 1.3's checksum.
     - ``make ci``.
   * - C5
     - Keeping the block byte for byte would have shipped a wrong exception in both configurations, since they build
       from the same constraint files.
     - medium
     - A constraint found wrong is corrected in both, and the block then gets new checksums and a sign-off of its
       own.
     - The trace of the exception counts of release 1.3 in the derivative's run record.
   * - C6
     - The latency figures disagreed. The specification's data flow said the estimate reaches the subtractor 20
       cycles after the port, and the receive document had ``est_valid`` at S+16 and a pairing window of 14 to 19,
       against 21 cycles and a window of 15 to 20 in the interface, the streaming timeline and the bench.
     - medium
     - Both documents now give 21 cycles, ``est_valid`` at S+17 and the window of 15 to 20. No layout change.
     - The bench run ``align_short``, which pairs every word with the previous estimate one below the window.
   * - C7
     - The first budget put all 318 um2 of clock, hold and spare cells into the middle band, so the east band and
       the macro channels read about 2 points lighter than they are, and the north channels can spill only into the
       east band.
     - medium
     - Those cells are shared out by free area, and the specification states the spill and the east band's load.
     - The area budget (``make compact-plan``) against the placed density and the congestion map by region.
   * - C8
     - The grid was said to carry ten straps of each net on M9, where the first layout had 11 VSS and 10 VDD with the
       last VSS strap 0.54 um past the core edge, and the drop of the smaller outline was not stated for the chip.
     - low
     - The mesh offsets are set for the compact core so that its 21 M9 straps and 10 M8 straps stand evenly inside
       it. The integration note gives the measured drop.
     - The derivative's sign-off (grid and IR drop).
   * - C9
     - The specification said the derivative starts at 68%, which is the placed figure; its floorplan report gives
       66.1% at the start.
     - low
     - The specification gives both figures.
     - The floorplan report and the floorplan check at placement.

The findings of the review of release 1.3 are closed in release 1.4 as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 26 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - 447 SRAM input pins carried hold buffers in release 1.3, almost half of the 1,000, untraced. The macros are
       clocked up to 12 ps before the registers that feed them, and every input asks for 50 ps of hold with the 10%
       derate, while its pins lose up to 18.3 ps of hold slack from the route stage to sign-off (``u_mat``), where
       flops lose under 2 ps.
     - medium
     - The macro clock table gives each macro's clock against its drivers, the setup room of its inputs and gate
       enable, and the drift of its pins. Clocking the macros straight from their gates was tried and dropped: the
       gate's cell cannot drive the macro's clock pin, which came 110 ps late. The pads stay, and the macro pins
       get a route-stage hold margin of their own from the measured drift (24 ps in the derivative). Release 1.5
       closes the finding with the pads kept: the fakeram's clock pin sets the Liberty model's early ``clk_core``
       tree delay once it is the earliest clock pin (78.75 ps at FF with one macro's gate and buffer at zero delay,
       against 108.03 ps at the earliest register), so an earlier macro clock would spend the view check's 20 ps
       before it could save the pads. Each macro's margin is now 10 ps plus its own drift on the fenced layout (15
       to 24 ps).
     - The macro clock tables of both configurations (``make macro-table``), the hold buffer table and the macro
       view probe (``make macro-view-probe``), run ``compact-3``.
   * - H2
     - The run record of release 1.3 left untraced the rise of excepted endpoints from 1,218 to 44,418 and the fall
       of exceptions from 12 to 11. The trace found both in the shift constraints, and found that the shift mode's
       false hold paths between the clocks also hide the capture-edge hold of 83 ``clk_core`` flops that take data
       from the other domains, while the integration note let the tester pulse the clocks together in capture.
     - medium
     - The rise is the 10,800 ``scan_en`` enable pins, each counted four times, and the fall is the case analysis on
       ``scan_en`` that release 1.3 removed. No functional path is covered by an exception in ``func``. The
       integration note and the scan document now require ``clk_core`` to be pulsed apart from ``hclk`` and
       ``rx_fclk`` in capture, or those flops masked, which is what the constraints assume. No constraint changed.
     - Reruns of the exceptions check on the release 1.3 build with the shift constraints of release 1.2 and with
       the case analysis restored (12 and 1,218 both), and a hold query in shift without the false hold paths.
   * - H3
     - The worst setup paths still lost up to 39.3 ps of tree offset to the derate on the unshared clock path.
     - low
     - A trunk buffer for each array unit's six gates was tried in the derivative. Fed from the tree after it was
       built, the gates of a unit shared only the root, and the tree could not be evened out again (81 ps of skew).
       Built in before the tree, it took the worst offset on the 100 worst paths from 42.0 to 34.1 ps and setup on
       the routes from +39.5 to +49.1 ps, with skew 17.7 ps, but hold buffers rose from 1,361 to 1,474, near the
       1,500 ceiling. It is left for a later revision with its own sign-off, since the setup goal is met without it.
     - The trial builds and their branch tables (run record of release 1.4).
   * - H4
     - The power table by unit was not made for release 1.3, and most combinational power stood in the top level,
       since synthesis renames the cells.
     - low
     - The table is made for release 1.3 and the derivative from their sign-off workload runs, with each renamed
       cell in the unit that the layout picture gives it.
     - ``make power-table`` on the recorded runs (Rajshahi-IM2C power and clock gating).

Release 1.5: the compact derivative closed
------------------------------------------

The request for release 1.5 was reviewed by reading before work began, against the run record of release 1.4, the
specification's compact section and the derivative's view timing and macro clock tables. Its five cases (D1 to D5)
and the view miss that release 1.4 left open (V1) are closed as follows. The run that closes each is the recorded run
``compact-3`` (run records, release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 26 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The derivative's views read the ports counted from ``rx_fclk`` up to 93.3 ps apart from flat timing against
       81 ps, since its registers spread from 72 to 191 ps while the shift budgets count from their mean.
     - high
     - The FIFO's write side is fenced beside the capture column in every build, and the rest of the ``rx_fclk``
       tree hangs on the capture branch's first buffer, so no register comes before the capture flops and the rest
       follow within the window that the specification states.
     - The view check in both modes at SS and FF (``make check-views``), and the clock measurement.
   * - D1
     - Cells added to the fence before global placement changed its input and cost 21 ps of setup at placement
       (trial 10).
     - high
     - The receive reset's port buffer and the ``scan_en`` tree join after global placement; no lane delay was
       needed. Setup at SS is judged at sign-off against the +40 ps goal; the unit trunks were not needed.
     - Setup at SS in the derivative's sign-off.
   * - D2
     - A lane delay budgeted against the whole lane setup would leave a lane under the goal, since delay cells are
       twice as slow at SS, and a reference register earlier than the capture flops takes more.
     - high
     - The one-sided tree puts the mean reference after the capture flops, which gives the lanes their shift hold
       at FF without any delay cell; the lanes keep their equal nets.
     - The lane table at SS and FF, and hold in shift mode at FF in the sign-off.
   * - D3
     - An earlier macro clock would break the view check before it saved the macro hold pads, if the fakeram's
       clock pin counts as a register clock in the Liberty model.
     - high
     - Confirmed on the views with one macro clocked first; the pads stay and each macro's route-stage margin comes
       from the fenced layout's drift. The hold buffers stay within 1,500, none mixed and none before a worst setup
       endpoint, which the hold check now enforces.
     - The macro view probe, the view check, and the macro clock and hold buffer tables.
   * - D4
     - The overflow work aimed at release 1.4's first layout, where the fenced layout overflows more and elsewhere.
     - medium
     - The fenced layout was mapped first and its overflowing gcells traced to the nets that cross them. Three
       attempts on it (the FIFO's read multiplexer fenced with its storage, a lower placement density, narrower
       macro channels) each raised the overflow, so it stays listed with its best figure and cause.
     - The congestion map at global route of the recorded layout.
   * - D5
     - A ``scan_en`` tree sized for slew alone reaches its nearest pins straight from the port, so hold repair pads
       whole leaf groups or the port net.
     - medium
     - A planned tree with the same number of buffers to every enable pin, leaves of at most 12 pins and the port
       net held against repair; its delay to the nearest pin at FF is about twice the floor that the specification
       derives.
     - Slew, capacitance and hold in shift mode in the sign-off, and ``make scan-enable``.

Receive path after release 1.5
------------------------------

Two faults of the receive path's read side were shown with failing cases against release 1.5, and the change that
mends them was worked through the same cases, and through the FIFO's clear, before it was laid out. A third weakness
came out of the unit testbench's synchronizer model and is listed without a change. The block's new synthesis then
needed its own placement and repair settings (L1).

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 26 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``clk_core`` 105 ppm fast against the radio, a transmit gap of 87 us: the substitute strobes drift 2.25 words,
       the fill at the first accepted sample is the start fill less 2, which read control read as usual, and every
       later word paired two samples off with nothing counted.
     - high
     - A fill two or more words off the start fill at that read instant (other than an empty FIFO, which stays an
       underflow) flushes the FIFO, stops the stream and counts an alignment fix, so the stream restarts at the start
       fill with the pairing of a fresh start.
     - Unit test ``drift`` (restarts at fills two and three off either way, pairing equal before and after each
       gap), and ``make rx-unit-selftest``, whose copy without the restart loses the pairing in all six runs.
   * - F2
     - A flush moved the read pointer and its Gray copy by up to eight counts at one edge. An ``rx_fclk`` edge that
       sampled the changing bits at different times could decode a full FIFO (10 to 14 read as 9), drop a word and
       count a false overflow, which flushed the stream once more.
     - high
     - The Gray copy follows the read pointer one count a core cycle, so every change is one bit and the crossing's
       one-cycle bound covers its skew. A clear takes it to zero before the write side's own clear, which wipes what
       the write side decoded meanwhile, and it waits there while the core side holds.
     - Unit test ``flush`` with the synchronizer model (4,000 ``ALIGN`` writes, no overflow, every decoded pointer
       one that ``read_gray`` held), the read pointer check in every run, and the self-test's copy with the jumping
       pointer, which fails all three runs.
   * - W1
     - With the synchronizer model, which can take a changing bit one edge late, a start fill of 5 overflowed at
       matched rates (166 and 152 times in 4,000 flushes; 192 and 187 with the FIFO of release 1.5), since the write
       side then counts a fourth word of lag.
     - medium
     - None in the RTL. The calibration of the integration note uses a start fill of 4, which never overflowed, and
       the receive document states that 5 keeps no margin.
     - Unit test ``flush`` at a start fill of 4.
   * - L1
     - The synthesis of the mended RTL differed across the block (230 cells fewer, 317 fewer SLVT full adders).
       At release 1.5's settings its layout overflowed the global routes by 45 tracks in the array's part of the
       middle band and read +24.9 ps of setup at sign-off, below the 40 ps goal.
     - high
     - Synthesis keeps the best of four draws, whose accumulators the estimate puts 1 ps short of the clock against
       36 ps for the single build. The block's placement runs at a density of 0.60 with cells swollen where the
       route estimate passes 90% of the capacity, and setup repair on the routes keeps the tool's own price.
     - The recorded sign-off runs of both configurations and the congestion maps of their global routes (run record
       "Both layouts of the mended receive path closed").
