Receive path, pairing and resets
================================

The receive path takes the DDR samples from the transceiver on ``rx_fclk``, carries them across to ``clk_core``
through an 8-word FIFO, pairs each word with one sample strobe and subtracts that strobe's estimate on its way to the
east port. The pairing is by count and the pipeline behind the FIFO has no handshakes, so the receive latency and the
pairing do not depend on the FIFO fill, the phase of ``rx_fclk`` or the history of resets.

Capture
-------

``rx_capture`` has two flops a lane. The rising-edge flop takes I and the falling-edge flop takes Q of the same
sample, and ``rx_frame`` is taken on both edges in the same way. A word is flagged as a frame start only when both
samples of ``rx_frame`` are high. The falling-edge flops are kept in a process of their own, because scan places
them first in the ``rx_fclk`` chain. The capture flops have no reset. They sample the lanes on every edge, so the
first word written after a reset is already a real sample.

The 17 lanes and their 34 flops sit in a fenced column at the south-west corner, next to the lane pins and to the
``rx_fclk`` pin, which keeps the forwarded-clock tree short and the lane routes equal.

FIFO
----

``rx_fifo`` holds 8 words of 33 bits (I, Q and the frame flag). At each rising edge of ``rx_fclk`` the write side
stores the word formed by the previous rising edge and the falling edge between, so one word enters every sample
period (4.069 ns). The pointers are 4-bit binary counters with a Gray copy. Each Gray pointer crosses to the other
side through a two-stage ``sync_cell``, and the core side converts it back to binary. A word is *visible* to the
core side in the first cycle in which the synchronized write pointer shows it. The fill is the number of visible
words not yet read.

The write side compares its pointer with the synchronized read pointer. When it holds 8 words a new word is dropped,
and a toggle tells the core side once for each such overflow. With ``clk_core`` stopped and ``rx_fclk`` running, the
write side can start two overflows (a word dropped against the late read pointer while six words are held, two words
written when it arrives, then full for the rest of the stop), and the toggle is back at its old value when
``clk_core`` runs again. Overflows are seen only while ``clk_core`` runs. After ``clk_core`` has been stopped with
``rx_fclk`` running, the stream can skip words with no overflow counted, until the ``ALIGN`` write of the
calibration.

The core side flushes the FIFO by moving its read pointer to the visible write pointer, which discards every visible
word. A word that is still in the synchronizer when the flush happens arrives afterwards as an ordinary new word. A
flush happens on an overflow, on a write of ``ALIGN`` and on a restart by the fill check (Read control).

The Gray copy of the read pointer (``read_gray``) changes by at most one count in each ``clk_core`` cycle, so each of
its changes is one bit. In normal reading it equals the read pointer. A flush moves the read pointer, and with it the
core side's fill and reads, at once, while ``read_gray`` follows one count a cycle until it has caught up, at most 8
cycles later. The functional constraints bound the skew between the pointer bits to one core cycle, so the write side
never samples a mix of old and new bits. While the copy lags, the write side counts the flushed words as still held,
but never more than it would have counted had the stream gone on reading, because the copy advances one count every
core cycle, faster than any read. A flush therefore never makes the write side see a full FIFO, and no overflow is
counted for it.

A clear sets ``read_gray`` to zero in its first cycle. The write side's own clear, from the same reset, follows within
two ``rx_fclk`` cycles and wipes whatever it decoded before. ``read_gray`` stays at zero while the core side is held
after the clear (Resets, below) and follows the read pointer one count a cycle once the hold ends.

Because the write side sees the read pointer two to three ``rx_fclk`` cycles late, it counts about three words more
than the read side. At a ``start_fill`` of 7 the testbench saw an overflow every 37 cycles or so. At 5 and below, with
strobes and receive words at the same rate, it saw none with the design's synchronizer. With the synchronizer model of
the unit testbench, which can take a bit that changed within a core cycle of the edge one edge late, a start fill of 5
still overflowed at matched rates (166 and 152 overflows in the ``flush`` runs of seeds 1 and 2 with the start fill
set to 5, and 192 and 187 with the FIFO of release 1.5), while 4 never did. A start fill of 4 or less therefore keeps a word of margin against a late
synchronizer, and 5 does not.

Read control
------------

``rx_read_ctrl`` decides, cycle by cycle, whether the core side reads a word. Every strobe enters a delay line of 31
stages, so its *read instant* comes ``rx_align`` cycles after the strobe (``rx_align`` = 0 is the strobe's own cycle).
The delay line carries the strobe, its ``strobe_first_after_sub`` flag and the low four bits of its tag. A strobe in
the line is at most 10 strobes old, because strobes are at least 3 cycles apart, so the whole tag is the current
``strobe_count`` minus the difference of the low bits. The tag of each read goes on with the word as ``word_tag`` (four
bits), so the output stage knows which strobe read it.

At a read instant the fill ``f`` is compared with the start fill (``start_fill``, where 0 acts as 1):

================================================  ================================================================
case at a read instant                            action
================================================  ================================================================
stream stopped, ``f`` at least the start fill     read one word and start the stream (``stream_start``, ``start_tag``)
stream stopped, ``f`` below the start fill        nothing
running, ``f`` not zero                           read one word
running, ``f`` = 0                                underflow: stop and wait for the start fill again (``fifo_udf``)
running, first valid after substitutes,           read the older word now, uncancelled (``d`` = 0), and the paired
``f`` = start fill + 1                            word in the next cycle (``align_fix``)
running, first valid after substitutes,           read nothing for this strobe (``align_fix``). The snapshot gets
``f`` = start fill - 1                            ``y`` = 0.
running, first valid after substitutes,           restart: flush the FIFO (``flush``), stop and read nothing for this
``f`` = start fill + 2 or more, or 1 to start     strobe (``align_fix``)
fill - 2
================================================  ================================================================

At a first valid after substitutes the last three rows take precedence over the running rows above them, and the
withheld read over the underflow, so with a start fill of 1 a first valid with ``f`` = 0 is a withheld read. A first
valid with ``f`` equal to the start fill reads one word, and one with ``f`` = 0 and a start fill of 2 or more is an
underflow. A restart is counted neither as an overflow nor as an underflow.

A write of ``ALIGN`` (``align_write``) flushes the FIFO and stops the stream. The delay line keeps running and is tapped
at the new ``rx_align`` from the cycle of ``align_write`` on, so read instants go on while the FIFO refills and the
stream restarts at exactly the start fill, as after an underflow. An earlier version emptied the line. The first read
instant then came ``rx_align`` cycles or more after the flush, by which time five words could be visible with a start
fill of 4 (seen at ``rx_align`` 16), and the stream started one word deep. A strobe whose instant moves across the write
can get a second instant or none, which does no harm because the stream is stopped then. An overflow and a restart
flush and stop in the same way, so a restart gives the pairing of a stream started with transmit running.

Every event is registered, so it is seen one cycle after the read instant:

=====================  =====  ====================================================================================
signal                 width  meaning
=====================  =====  ====================================================================================
``running``            1      the stream is running
``stream_start``       1      pulse, the stream started at the read instant one cycle earlier
``start_tag``          10     ``strobe_count`` of the strobe whose read started the stream, held
``snap_y_valid``       1      pulse for each running strobe's read, or for a withheld read
``snap_y``             32     {I, Q} of the word paired with the strobe, 0 for a withheld read
``snap_y_tag``         10     ``strobe_count`` of that strobe
``fifo_ovf``           1      pulse, overflow (the FIFO was flushed)
``fifo_udf``           1      pulse, underflow
``align_fix``          1      pulse, an extra read, a withheld read or a restart
``vis_valid``          1      pulse, one cycle after each read instant
``vis_offset``         4      cycles from the newest word's visibility to that read instant (0: same cycle, at most 15)
``fill_now``           4      the fill of the previous cycle, 0 while the FIFO is held in reset
=====================  =====  ====================================================================================

``snap_y_valid`` comes one cycle after the read instant, except at a realignment with one word too many, where the
paired word is read one cycle later and ``snap_y_valid`` follows one cycle later as well.

Worked example
~~~~~~~~~~~~~~

Take ``rx_align`` = 15 and a start fill of 4, with strobes every 4 cycles at 96, 100, 104 and so on, and the FIFO
just out of reset. The first words become visible at 102, 106, 110 and 114 (a visibility offset of 2).

* Strobe 96 has its read instant at 111. Three words are visible, so nothing happens.
* Strobe 100 has its read instant at 115. Four words are visible, so the stream starts and the word visible since
  102 is read and paired with strobe 100. ``stream_start`` is high at 116 with the tag of strobe 100.
* Strobe 104 has its read instant at 119. Words visible at 106, 110, 114 and 118 make a fill of 4 again, and the word
  visible since 106 is read.

From then on the fill at every read instant is 4 and each strobe takes the next word. The read instants fall 3
cycles after the last strobe and the words become visible 2 cycles after it, which is the clearance that the
``VISIBLE`` register lets calibration check. Suppose transmit then stops and substitute strobes run for a while at a
slightly different rate from the receive words. If, at the first valid after the gap, the fill is 5, the read instant
takes the older word, which leaves with ``d`` = 0, and the next cycle takes the word that belongs to the valid. The
fill is then back at 4 and the pairing is the same as that of a stream started with transmit running. A longer gap
drifts further. With ``clk_core`` 105 ppm fast against the radio's timebase, a transmit gap of 87 us moves the
substitute strobes about 2.25 words ahead, so the fill at the first valid is 2, two below the start fill, and the
block restarts the stream. The FIFO is flushed and the stream starts again at a fill of 4, as after an ``ALIGN``
write.

Output stage and latency
------------------------

``canceller_out`` keeps the last two estimates with the low four bits of their strobe numbers. It numbers the estimates
itself by counting ``est_valid``, which comes exactly once for every strobe, in order, and clears with the core reset
like ``strobe_count``. An estimate loaded from ``est_valid`` (cycle S+17) can be used from S+18. Each word takes the
estimate whose number equals its ``word_tag``. When neither matches, its own estimate has not arrived yet and it takes
the latest one. The word read at R passes the stages below. ``ul_valid`` is a one-cycle pulse for each word, and
``ul_i``, ``ul_q`` and ``ul_frame`` hold their last values between pulses. ``CTRL.cancel_en`` = 0 and the older word
of a realignment both use ``d`` = 0.

====================================================  =====================
stage                                                 cycle the word is in
====================================================  =====================
read decision at the read instant                     R
FIFO read register                                    R+1
transport, first register                             R+2
transport, second register (subtractor input)         R+3
``e = sat16(y - d)``, result register                 R+4
output register, on ``ul_*`` with ``ul_valid``        R+5
====================================================  =====================

The receive latency from the read instant to the port is therefore 5 cycles, against 8 allowed. The subtractor takes
the word in R+3 = S + ``rx_align`` + 3. Its own estimate is there when S+18 <= R+3, so from ``rx_align`` = 15. It is
still one of the two held when the estimate of the second strobe after it has not replaced it, that is R+3 < S''+18
with S'' >= S+6, so up to ``rx_align`` = 20. The second read of a realignment reaches the subtractor one cycle later,
and the strobe after a first valid following substitutes comes at least 4 cycles later, so S'' >= S+7 keeps it inside
the same window. With ``rx_align`` = 14 every word meets the previous strobe's estimate.

Resets
------

``rst_core_n`` and ``rx_rst_n`` are asserted asynchronously and released through ``reset_sync``. A plain two-stage
synchronizer without any clear follows every ``reset_sync``, and only its output is used as a synchronous reset, so
the asynchronous edge of the assertion never reaches a flop with a synchronous reset part way through a cycle. The
FIFO uses the AND of both reset ports, brought through its own ``reset_sync`` on each side. In scan shift
(``scan_mode`` = 1) the synchronizers are bypassed and the ports drive the resets.

==============================  ==============================  =============================================
reset                           asserted by                     clears
==============================  ==============================  =============================================
core reset (``clk_core``)       ``rst_core_n``                  read control, delay line, estimate, output
                                                                stage (``ul_*`` at zero)
FIFO core side (``clk_core``)   ``rst_core_n`` or ``rx_rst_n``  read pointer, synchronized write pointer,
                                                                running stream
FIFO write side (``rx_fclk``)   ``rst_core_n`` or ``rx_rst_n``  write pointer, synchronized read pointer,
                                                                overflow state
==============================  ==============================  =============================================

The two sides leave reset at different times, because ``rx_fclk`` is four times slower, and a short reset pulse can
end on the core side before the write side has even seen it. If the core side then read on, it would see the old
write pointer and deliver stale words. After every clear the core side therefore holds its read pointer at the
visible write pointer, reads nothing, and waits until it has seen the write side's own reset begin and end through a
``sync_cell``. The testbench fails with repeated and stale words when this wait is removed.

``rx_reset_event`` is a one-cycle pulse in ``clk_core`` when the FIFO's reset begins while the core is not in reset,
so the snapshot can abort a capture. After ``rx_rst_n`` alone the registers, taps and strobes carry on, and the stream
restarts at the start fill with the same latency and pairing. Words already past the FIFO when a receive reset
begins still leave through the output stage.

Verification
------------

The model ``model/rxpath.py`` gives the read decisions, events and output words cycle by cycle from the strobes, the
cycles in which words become visible, the estimates, the ``ALIGN`` writes, the overflows and the reset intervals. The
unit testbench runs the capture, FIFO, read control and output stage with ``rx_fclk`` at a random phase and a
frequency offset against ``clk_core``, and checks every output word, snapshot word and event against the model. It
also checks by itself that every ``ul_valid`` comes exactly 5 cycles after a read, that visible words arrive in order
and unchanged, and that output words follow each other without a repeat or a gap except after a flush or a reset.
Every test runs in two builds. The second replaces ``sync_cell`` with a model that takes each bit that changed less
than a core cycle (999 ps) before a sampling edge from either side of its change, at random, which is the skew that
the crossing's bound allows. In every run the testbench checks that each read pointer the write side decodes is one
that ``read_gray`` held between the two ``rx_fclk`` edges before the one that loaded it, except from a reset's assertion
to the end of the write side's clear.

=============  ======================================================================  ========================
test           stimulus                                                                shown
=============  ======================================================================  ========================
steady         transmit and receive at the same rate                                   pairing, latency 5
underflow      strobes 2,500 ppm fast                                                  3 underflows a run
overflow       strobes 2,500 ppm slow                                                  4 or 5 overflows a run
reset_core     ``rst_core_n`` pulses of 0.3 to 1.5 ns, 20 to 90 ns and 3 to 12 ns      restart, no stale word
reset_rx       ``rx_rst_n`` pulses of the same widths                                  restart, no stale word
align          four ``ALIGN`` writes (``rx_align`` 14, 0, 31, 16)                      flush and restart
realign        16 transmit gaps, receive 1,500 ppm off either way                      extra and withheld reads
early          ``rx_align`` 13 with 16 transmit gaps                                   previous estimate
late           ``rx_align`` 19 with 16 transmit gaps                                   own of the last two
drift          transmit on the receive words' own grid, radio 2,500 ppm slow for half  a restart at every gap,
               the run and fast for the other (start fill 4 and 2), 8 transmit gaps    the pairing after each
               that drift 2.2 to 2.8 words                                             gap equal to that before
flush          4,000 ``ALIGN`` writes 50 to 100 cycles apart, start fill 4, receive    no overflow, no dropped
               30 ppm off                                                              word, every decoded read
                                                                                       pointer one that
                                                                                       ``read_gray`` held
=============  ======================================================================  ========================

``make rx-unit`` runs each test with seeds 1 to 3 in both builds in Verilator (about 25 s), and all 66 runs matched
the model and passed their own checks. The ``drift`` runs restarted 8 times each, at fills of 1, 2, 4 and 5 (two and
three words off either start fill), and every pairing after a gap equalled the one before it. ``make rx-unit-selftest``
puts the two faults of release 1.5 back into copies of the RTL. Without the restart all six ``drift`` runs lose the
pairing at the first gap, two or three words off. With a Gray copy that jumps with a flush all three ``flush`` runs of
the second build count overflows at matched rates (3, 5 and 7) and decode read pointers that ``read_gray`` never held,
while the first build, without skew, passes. In the simulator the first nine tests ran with seed 1, and ``realign``
also with seed 2, and all matched. The ``late`` runs fail against an output stage that
holds only the latest estimate, and the ``align`` runs fail against a read control that empties its delay line on an
``ALIGN`` write. The strobe
generator of the testbench lets a refused valid restart the substitute timing. Without that, a transmitter
that resumes within 3 cycles after a substitute strobe is refused at every sample, and the testbench saw every valid
of a run refused in this way.
