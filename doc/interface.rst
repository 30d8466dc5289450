Rajshahi-IM2C interface
=======================

The block is seen at its ports and through its registers. This document gives what a user or a testbench observes there,
cycle by cycle where it matters. All counts of cycles are ``clk_core`` cycles unless stated otherwise.

Ports
-----

===================================  ======  ==========  =========================================================
port                                 dir     clock       function
===================================  ======  ==========  =========================================================
``clk_core``                         in      --          core clock, 1.0 GHz
``rx_fclk``                          in      --          forwarded receive clock, 245.76 MHz, both edges used
``hclk``                             in      --          AHB clock, 250 MHz
``rst_core_n``                       in      async       core reset, active low, asserted asynchronously
``rx_rst_n``                         in      async       receive reset, active low, asserted asynchronously
``hresetn``                          in      ``hclk``    AHB reset, active low, released on ``hclk`` by the fabric
``rx_data[15:0]``                    in      rx_fclk     I on the rising edge, Q on the falling edge
``rx_frame``                         in      rx_fclk     frame marker, sampled on both edges
``tx0_i[15:0]``, ``tx0_q[15:0]``     in      core        carrier 1 transmit reference
``tx0_valid``                        in      core        carrier 1 sample valid
``tx1_i[15:0]``, ``tx1_q[15:0]``     in      core        carrier 2 transmit reference
``tx1_valid``                        in      core        carrier 2 sample valid
``ul_i[15:0]``, ``ul_q[15:0]``       out     core        cancelled uplink sample
``ul_valid``                         out     core        one-cycle pulse for each uplink sample
``ul_frame``                         out     core        frame marker of the receive word, with ``ul_valid``
AHB-Lite slave signals               in/out  ``hclk``    ``hsel`` to ``hresp``, 12-bit address, 32-bit data
``scan_en``                          in      --          0 in functional mode, 1 in scan shift, 0 in a scan capture
``scan_mode``                        in      --          0 in functional mode, 1 in scan shift and capture
``scan_in[9:0]``, ``scan_out[9:0]``  in/out  --          ten scan chains (8 in ``clk_core``, 1 in ``hclk``, 1 in ``rx_fclk``)
===================================  ======  ==========  =========================================================

Receive port
------------

Each sample occupies one period of ``rx_fclk``. The value on ``rx_data`` at the rising edge is I, and the value at the
following falling edge is Q, both 16-bit two's complement. ``rx_frame`` marks the first sample of a radio frame and must be
high at both edges of that sample; a word is flagged only when both samples of ``rx_frame`` are high. Data is
center-aligned: it is valid from 200 ps before to 200 ps after each edge at the pins.

Transmit reference
------------------

The transmit front end presents one sample of each carrier on ``clk_core``. A sample is offered in any cycle in which
``tx0_valid`` or ``tx1_valid`` is high; a carrier whose valid is low contributes zero to that sample. Offered samples
normally arrive 4 or 5 cycles apart, 3125/768 cycles on average, because the sample rate is 245.76 MHz.

An offered sample is accepted unless it arrives fewer than 4 cycles after the last accepted sample, or fewer than 3
cycles after a substitute strobe (below). A refused sample is dropped whole, ``STATUS.drop_seen`` is set and the drop
count in ``TX_EVENTS`` increments. A sample refused only for following a substitute strobe still restarts the
substitute timing, as an accepted sample does. Substitute strobes that began out of phase with the transmit grid (after
a reset with transmit idle) therefore fall into phase at the next sample.

Every accepted sample is a sample strobe. When no sample is accepted for 5 cycles, the block makes substitute strobes by
itself at the average rate of 3125/768 cycles, counted from the last accepted sample, until the next one is accepted. A
substitute strobe carries zero for both carriers. The NCO and the regressor delay line advance on every strobe, so after
four strobes with no transmit the estimate is exactly zero and the output equals the receive input.

Strobes run from the release of the core reset on, whether or not the uplink stream runs.

Uplink output
-------------

Each strobe of the running stream reads one receive word and produces one output word, so in steady state ``ul_valid``
pulses once per receive sample period, with no backpressure. ``ul_i`` and ``ul_q`` hold
``e = sat16(y - d)``, where ``y`` is the receive word and ``d`` the estimate of the strobe that read it
(see the specification for the arithmetic). ``ul_frame`` carries the frame flag of ``y``. Between pulses the output
values hold their last value.

Pairing and latencies
---------------------

The receive words pass an asynchronous FIFO of 8 words. A word becomes visible to the core side when its write pointer
has passed the two-stage synchronizer. The core side pairs words with strobes by count:

* The read instant of a strobe is ``rx_align`` cycles after the strobe.
* While the stream is stopped, the first read instant at which at least ``start_fill`` words are visible starts the
  stream and reads one word. From then on every strobe reads one word at its read instant, apart from the fill check
  below.
* The stream stops and waits for the start fill again after a FIFO underflow (no word visible at a read instant), a FIFO
  overflow (a ninth word written), a restart by the fill check, a write of ``ALIGN``, a core reset or a receive reset.
  Underflow and overflow are counted in ``FIFO_EVENTS`` and flagged in ``STATUS``. Overflows are seen only while
  ``clk_core`` runs, so after a stop of ``clk_core`` the stream can skip words uncounted until the next ``ALIGN`` write
  (Receive path, FIFO).

Substitute strobes run at the block's own rate, so over a transmit gap they drift against the receive words. At the
read instant of the first accepted sample after one or more substitute strobes, with the stream running, the fill f is
therefore checked against the start fill s (``start_fill``, where 0 acts as 1):

============================  ==========================================================================================
fill f                        action
============================  ==========================================================================================
s                             One word is read, as at every read instant.
s + 1                         The read instant takes the older word, which leaves uncancelled (``d = 0``), and a second
                              read one cycle later takes the paired word, whose output follows one cycle after the first.
s - 1                         That strobe reads nothing and produces no output. This takes precedence over the underflow,
                              so with s = 1 a fill of 0 is a withheld read.
0, with s of 2 or more        Underflow, as at any read instant.
s + 2 or more, or 1 to s - 2  Restart. The FIFO is flushed as on an ``ALIGN`` write, the stream stops, and that strobe
                              reads nothing and produces no output. The stream then restarts at the start fill exactly as
                              after an ``ALIGN`` write.
============================  ==========================================================================================

The extra read, the withheld read and the restart are counted in ``TX_EVENTS[31:16]`` and flagged in
``STATUS.align_fix_seen``, and none of them counts as an overflow or underflow. An extra or withheld read corrects a
drift of one word either way and a restart corrects a larger one, so every case ends with the pairing of a stream
started with transmit running.

The block reports how the read instants fall against the moments at which words become visible. At every read
instant, ``VISIBLE`` bit k is set when the newest visible word became visible k cycles earlier (bit 0: in the read
instant's own cycle, bit 7: seven or more cycles earlier). Read instants before the first word has become visible
since a reset set bit 7. The start decision is taken at a read instant, so a read instant in the cycle in which a word
becomes visible (bit 0) makes the pairing after a restart depend on the synchronizer. A read instant 4 or more cycles after the newest word comes within a cycle of the next one. Calibration
therefore moves every set bit to between 1 and 3. The set bits form one run of adjacent ages, which can wrap from the
longest age (4, or 5 where strobes are 5 cycles apart) round to 0, because the next word becoming visible in the read
instant's own cycle is the age after the longest. With the run starting at bit b and no more than three bits long,
calibration adds ``1 - b`` to ``rx_align``, and adds or takes 4 more to stay in the pairing window. A step of 4 is a
little less than one word period (4.069 cycles), so where a gap of 5 cycles falls between two words it moves every age
by one. If any bit other than 1 to 3 is then set, calibration is repeated once from the new value. Examples: with
``rx_align = 17`` and bits 0, 1 and 2 set, the new value is 18, and bits 1, 2 and 3 are then set. With bits 3, 4 and 0
set (``0x19``) the run starts at 3, so ``rx_align`` 17 becomes 15. A run of four or more bits means that the two
clocks' edges nearly coincide, and no setting is clear.

Latencies, defined from port events:

* ``rx_latency_cycles``: from the read instant (strobe cycle plus ``rx_align``) to the cycle in which the output word is
  on the ``ul_*`` ports with ``ul_valid`` high: 5 cycles, constant.
* ``tx_latency_cycles``: from the cycle in which the transmit sample is at the ``tx*`` ports to the first cycle in
  which the subtractor can take a receive word with that sample's estimate. The subtractor takes a word 3 cycles after
  its read instant, which is 2 cycles before its ``ul_valid`` pulse, and a strobe comes 3 cycles after its sample is at
  the port, so the figure is ``6 +`` the smallest ``rx_align`` at which words meet their own strobe's estimate. The
  estimate of a strobe reaches the subtractor 21 cycles after its sample is at the port, so that smallest value is 15
  and the figure is 21. With ``rx_align = 14`` every word meets the previous strobe's estimate.

The subtractor holds the last two estimates with their strobe numbers and takes the one of the strobe that read the
word. A word therefore meets its own estimate for any ``rx_align`` from 15 to 20 (the pairing window), since the
estimate of the second strobe after it arrives at least 6 cycles later. The calibrated value moves the read instant
but not the TX latency.

Both figures are fixed by the pipeline and do not depend on the FIFO fill, the phase of ``rx_fclk`` or the history of
resets.

Snapshots and tap updates
-------------------------

Snapshot boundaries fall only while the stream runs, every 1,024 strobes from its latest start. The strobe of the
first read is strobe 0, and the first boundary is strobe 1,024. A capture or a swap asked for while the stream is
stopped waits for a boundary after the next start. An update is started by ``CMD.update_start``, and its capture
begins at the next boundary. With ``CTRL.auto_update`` set, each completed update starts another, whose capture
begins at the boundary after the swap (an aborted update starts none). A capture stores 1,024 consecutive pairs of
transmit base words and receive words (a strobe that read nothing stores ``y = 0``). The solver then computes new taps
in the background and writes them into the shadow bank. The banks swap at the next boundary after the shadow bank is
complete: outputs of strobes from that boundary on use the new taps. ``UPDATES`` counts completed and aborted updates.
A tap whose value exceeds the 24-bit range (an IM2 gain above 128) is written saturated.

An update aborts, keeping the active taps, when a Cholesky pivot is at or below ``SOLVE.pivot_min``, on
``CMD.update_abort``, when the stream stops or restarts during capture, and on a core reset.

Resets
------

========================  ===================================================================================
reset asserted alone      effect
========================  ===================================================================================
``rst_core_n``            All core state clears: registers take their reset values, taps go to zero (the output
                          equals the input), the solver stops, the FIFO is flushed on both sides, transmit valids
                          are ignored. A transfer pending in the bridge ends with ERROR, and new transfers get ERROR
                          until the bridge sees the core out of reset.
``rx_rst_n``              Capture and the FIFO clear on both sides. The output stream pauses and restarts at the start
                          fill with the same latencies and pairing. A capture in progress is aborted and counted.
                          Registers and taps are kept.
``hresetn``               Only the bridge clears. The core keeps its configuration and taps.
========================  ===================================================================================

No port accepts a transfer while the logic behind it is in reset: ``ul_valid`` stays low, transmit samples are ignored
and AHB transfers get ERROR (core reset) or are not seen (``hresetn`` low, ``hreadyout`` high).

The bridge sends a write to the register file at the ``hclk`` edge that ends the first cycle of its data phase, where
it takes ``hwdata``. From that edge on ``hresetn`` cannot call the write back. When ``hresetn`` falls during a write,
the first ``hclk`` edge that samples it low decides the outcome:

=====================================================  ===========================================================
first edge with ``hresetn`` low                        outcome
=====================================================  ===========================================================
the edge that ends the first cycle of the data phase   The write is dropped. It never reaches the register file,
                                                       and no register changes.
any later edge of the data phase                       The write executes in the register file exactly once.
=====================================================  ===========================================================

In both cases the data phase ends at that edge without a response, because the bridge is idle from it on with
``hreadyout`` high and ``hresp`` low. When an interrupted write executes is not fixed. It may be before or after
``hresetn`` falls or rises, depending on the crossing. Its order against later transfers is fixed, because the bridge
holds every transfer taken after the release until the core has answered the interrupted request. Software sees no
response, so it learns the outcome by reading the register back once ``hresetn`` has risen. The read returns the
written value if the write executed and the old value if it was dropped. A command or a write of 1 to clear a flag
therefore acts once or not at all. A read is sent at the end of its address phase and changes no register, so a
bus reset during a read has no effect on the core.

A transfer taken while an interrupted request is still unanswered waits in the bridge and is sent at the first edge
after the answer arrives, a write no earlier than the end of its first data phase cycle. If ``hresetn`` falls again
before that edge, the transfer is dropped, and once it is sent it executes exactly once. When the answer arrives
depends on the crossing, so either outcome can occur and software must allow for both. Requests always execute in the
order in which the bridge took them, and none executes twice. These rules hold while the core stays out of reset.

AHB-Lite slave
--------------

Only 32-bit transfers to word-aligned addresses are served. A transfer is taken when ``hsel``, ``hready`` and
``htrans[1]`` are high. The bridge passes each transfer to the core register file by a handshake and holds ``hreadyout``
low until the core has answered, so every transfer has wait states. ``hburst``, ``hprot`` and ``hmastlock`` are
accepted and ignored. The response is ERROR (two cycles, ``hresp`` high with ``hreadyout`` low and then high) for a
transfer of another size, an unaligned address, an unmapped address, a write to a shadow tap while an update is busy or a
swap is pending, and any transfer while the core is in reset. A write to a read-only register has no effect and
answers OKAY.

A write in the first ``hclk`` cycle after ``hresetn`` rises is taken.

Registers
---------

==========  ==================  ======  ==============  =====================================================
offset      name                access  reset           fields
==========  ==================  ======  ==============  =====================================================
0x000       ``ID``              R       0x494D3243      block identifier
0x004       ``CTRL``            RW      0x00000001      [0] cancel_en, [1] auto_update
0x008       ``CMD``             W       --              [0] update_start, [1] update_abort, [2] clear_stats,
                                                        [3] swap_taps; reads 0
0x00C       ``STATUS``          R/W1C   0               [0] running, [1] update_busy, [2] swap_pending (read only);
                                                        [8] overflow_seen, [9] underflow_seen, [10] drop_seen,
                                                        [11] abort_seen, [12] align_fix_seen, [13] done_seen
                                                        (write 1 to clear; bit 13 from release 1.2)
0x010       ``NCO_FREQ``        RW      0               32-bit phase step per strobe
0x014       ``ALIGN``           RW      0x0000040F      [4:0] rx_align, [10:8] start_fill (1 to 5; 0 acts as 1)
0x018       ``SOLVE``           RW      0x0000010C      [4:0] load_shift, [31:8] pivot_min (unsigned)
0x01C       ``VISIBLE``         R       0               [7:0] ages of the newest word at read instants since clear
0x020       ``FILL``            R       0x00000F00      [3:0] now, [11:8] least, [19:16] most fill since clear
0x024       ``FIFO_EVENTS``     R       0               [15:0] overflows (one for each run of dropped words
                                                        until a word is written again), [31:16] underflows
0x028       ``TX_EVENTS``       R       0               [15:0] dropped samples, [31:16] alignment fixes
0x02C       ``UPDATES``         R       0               [15:0] completed updates, [31:16] aborted updates
0x100+8i    ``TAP_RE[i]``       R       0               active tap i, real part, 24-bit sign-extended (i = 0..11)
0x104+8i    ``TAP_IM[i]``       R       0               active tap i, imaginary part
0x200+8i    ``SHADOW_RE[i]``    RW      0               shadow tap i, real part (bits above 23 ignored on write)
0x204+8i    ``SHADOW_IM[i]``    RW      0               shadow tap i, imaginary part
==========  ==================  ======  ==============  =====================================================

Bits not named read 0 and ignore writes. Counters saturate at all ones. ``CMD.clear_stats`` clears the counters,
``VISIBLE``, the least and most figures of ``FILL``, and nothing else, so the flags of ``STATUS`` keep their values.
An event in the cycle of ``clear_stats`` counts one. An event in the cycle of a W1C write leaves its flag set. The
least and most fill are tracked only while the stream runs. Shadow taps read back sign-extended like the active ones.
Tap indexes 12 to 15 are unmapped. Tap index i is 3k for ``a`` at delay k, 3k+1 for ``b`` and 3k+2 for the cross
product, k = 0..3. Taps have 16 fractional bits.

An update completes at the boundary where its taps become active, and ``UPDATES[15:0]`` counts it there. A swap that
``CMD.swap_taps`` asked for is no update and is not counted. ``STATUS.done_seen`` (from release 1.2) is set in every
cycle in which that count would advance, also once it has saturated. Software that clears the flag and later reads it
set knows that at least one update has completed in between, whatever the counter shows. Release 1.1 reads 0 in
bit 13.

Requests that meet
------------------

==============================================  ===========================================================================
case                                            outcome
==============================================  ===========================================================================
``NCO_FREQ`` written while the stream runs      The new step is used from the next strobe's phase advance on. The phase is
                                                not reset.
``ALIGN`` written while the stream runs         The FIFO is flushed, the stream stops and restarts at the start fill with
                                                the new values. A capture in progress is aborted and counted.
``CMD.update_start`` during an update           Ignored. The running update continues.
``CMD.update_start`` while a swap is pending    Deferred. Capture starts at the boundary after the swap.
                                                ``update_busy`` stays low until the swap, and an abort leaves the
                                                deferred start in place.
``CMD.update_start`` and ``update_abort`` in    Each acts on the state before the write. Idle, the update starts. Busy,
one write                                       it aborts and none starts. With a swap pending, the start is deferred
                                                and the abort has no effect.
``CMD.update_abort`` while idle                 No effect.
``CMD.update_abort`` once the solver has        No effect. The update completes at the boundary and is counted in
written the shadow bank (``swap_pending``       ``UPDATES[15:0]``, and ``STATUS.done_seen`` is set there.
set, ``update_busy`` clear)
Write of 1 to ``STATUS[13]`` in the cycle in    ``STATUS.done_seen`` stays set, as for every W1C flag.
which an update completes
``CMD.swap_taps``                               The shadow bank, as software wrote it, becomes active at the next boundary.
                                                Ignored while an update is busy.
``CMD.update_start`` with ``swap_taps`` set     The swap is taken first, and the update starts its capture at the boundary
in one write                                    after the swap.
A ``CMD`` pulse in the cycle of a boundary      The pulse does not take that boundary. A start captures from the next one,
strobe                                          and a swap asked for then is taken at the next one, unless a swap already
                                                pending is taken at this one, in which case no second swap follows.
Shadow tap write during an update or a          ERROR response, nothing is written.
pending swap
Solver's shadow write and a software read of    The read returns the value held when the core takes the request. Each 32-bit
a tap                                           word is read atomically; the two halves of a tap can come from either side
                                                of a swap.
Any transfer while ``rst_core_n`` is low, or    ERROR response within 3 core and 6 ``hclk`` cycles of the fall, unless
pending when it falls                           the core had already answered it. Such a transfer ends OKAY within 3
                                                core and 4 ``hclk`` cycles of the fall, and a read returns the value from
                                                before the reset.
``CTRL.auto_update`` cleared during an update   The running update completes. No further one starts.
==============================================  ===========================================================================
