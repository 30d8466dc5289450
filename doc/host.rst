Host interface
--------------

The AHB-Lite slave (``ahb_bridge``) runs in ``hclk`` and holds no register of the block. Every register lives once, in
the register file (``regs``) in ``clk_core``, and the bridge passes each transfer to it across the clock boundary. The
bridge checks size and alignment itself. The register file decodes the address and answers with the read data and an
error bit, which the bridge turns into an OKAY or ERROR response. The register map and the rules for requests that meet
are those of the Rajshahi-IM2C interface (AHB-Lite slave, Registers, Requests that meet).

Handshake
~~~~~~~~~

We use a toggle handshake with held data. To send a request, the bridge loads ``write``, ``addr`` and ``wdata`` and
inverts ``req`` in the same cycle. The register file sees the request when its synchronized copy of ``req`` differs
from ``ack``. It takes the fields into registers in that cycle, decodes and executes in the next, and then inverts
``ack`` together with ``rdata`` and ``error``. The bridge sees the answer when its synchronized ``ack`` equals ``req``.
Each side holds its fields until the other side has answered, so only ``req`` and ``ack`` need synchronizers. One
request is sent per transfer and only one is ever outstanding.

======================  =============  =============  ==========================================================
signal                  from           to             crossing
======================  =============  =============  ==========================================================
``req``                 bridge         register file  ``sync_cell``, inverted once per request
``write``, ``addr``,    bridge         register file  held from the change of ``req`` until ``ack`` answers, taken
``wdata``                                             only in the cycle that the synchronized ``req`` enables
``ack``                 register file  bridge         ``sync_cell``, equals ``req`` once the request is answered
``rdata``, ``error``    register file  bridge         held from the change of ``ack`` until the next request,
                                                      taken only in the cycle that the synchronized ``ack`` enables
``core_down``           register file  bridge         ``sync_cell``, set by the core reset
``down_seen``           bridge         register file  ``sync_cell``, the bridge's echo of ``core_down``
======================  =============  =============  ==========================================================

The held fields are sampled at least two cycles of the receiving clock after they last changed. A maximum delay of one
``clk_core`` period on the held paths of both directions is therefore enough, and it is far more than their length
needs.

Wait states and access time
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high. A read is sent to the core at the end of its
address phase. A write is sent one cycle later, when ``hwdata`` is taken. ``hreadyout`` is low from the first data phase
cycle until the answer is back, and the last data phase cycle has ``hreadyout`` high with ``hresp`` low and, for a read,
the data on ``hrdata``. A new address phase may be presented in that cycle and is taken at once, so transfers can follow
each other without idle cycles.

The table gives the data phase length in ``hclk`` cycles, including the last cycle, as the unit testbench measured it
with a random phase between the clocks. A read at the nominal clocks takes 4 or 5 cycles (3 or 4 wait states), and a
write one cycle more. Each synchronizer can add one cycle of its own clock when its first stage goes metastable, which
gives a worst case of 6 cycles for a read and 7 for a write at the nominal clocks.

===========  ============  ===========  ============
``hclk``     ``clk_core``  read         write
===========  ============  ===========  ============
250 MHz      1 GHz         4 to 5       5 to 6
1 GHz        250 MHz       16 to 19     17 to 21
250 MHz      250 MHz       7 to 8       8 to 9
1 GHz        1 GHz         7 to 8       8 to 9
===========  ============  ===========  ============

ERROR responses
~~~~~~~~~~~~~~~

An ERROR takes two cycles: ``hresp`` high with ``hreadyout`` low, then ``hresp`` high with ``hreadyout`` high. The
master may present the next address phase in the second cycle, or cancel it there. No register changes on a transfer
that ends with ERROR.

==============================================  ============================  ==========================================
cause                                           found by                      data phase
==============================================  ============================  ==========================================
``hsize`` other than word (2)                   bridge, in the address phase  ERROR at once, no wait state
``haddr[1:0]`` not zero                         bridge, in the address phase  ERROR at once, no wait state
core in reset, as the bridge sees it            bridge, in the address phase  ERROR at once, no wait state
address not in the register map                 register file                 wait states of a transfer, then ERROR
write to ``SHADOW_RE`` or ``SHADOW_IM`` while   register file                 wait states of a transfer, then ERROR
``update_busy`` or ``swap_pending`` is high
core reset while the transfer waits             bridge                        ERROR within the bound below
==============================================  ============================  ==========================================

Tap indexes 12 to 15 and the upper half of each tap page (0x180 to 0x1FC, 0x280 to 0x2FC) are unmapped. Writes to
read-only registers and to ``TAP_RE``, ``TAP_IM`` answer OKAY and change nothing.

Core reset
~~~~~~~~~~

The core reset sets ``core_down`` in the register file, and the bridge sees it through a synchronizer. From then on the
bridge answers every new transfer with ERROR at once, ends a waiting transfer with ERROR and clears ``req``. It echoes
the flag back on ``down_seen``, and ``core_down`` stays set until the echo arrives, even after the core reset has ended.
Because of this, even a core reset shorter than one ``hclk`` cycle is seen by the bridge. ``ack`` is cleared only
together with ``core_down``, when the bridge has already cleared ``req``. If the reset cleared ``ack`` at once, the bridge
could see the new ``ack`` a cycle before ``core_down`` and take it for an answer.

A transfer still in its data phase when ``rst_core_n`` falls ends with ERROR no later than 3 ``clk_core`` cycles plus 6
``hclk`` cycles after the fall. The 3 ``clk_core`` cycles are those of the core reset path (``reset_sync`` and its two
plain stages, then ``core_down``). At the nominal clocks this is 27 ns, within 7 ``hclk`` cycles, and the testbench
measured at most 22.8 ns. The exception is a transfer that the core had already answered when its reset took effect.
That transfer ends OKAY no later than 3 ``clk_core`` plus 4 ``hclk`` cycles after the fall, and a read returns the value
from before the reset.

After ``rst_core_n`` rises, transfers get ERROR until the bridge sees ``core_down`` fall. At the nominal clocks the first
OKAY read ended 36 to 52 ns after the rise in the testbench, including the read itself. Registers then hold their reset
values, and a request that was in flight at the reset is never executed afterwards.

Two core resets very close together are the one case that the echo cannot cover. If the second one falls within about
one ``hclk`` cycle plus 3 ``clk_core`` cycles after the bridge has seen the first one end, a request sent in that gap is
executed after the second reset and ends OKAY. Nothing is lost or executed twice.

Bridge reset
~~~~~~~~~~~~

``hresetn`` is a synchronous reset of the bridge alone. From the first ``hclk`` edge with ``hresetn`` low, the bridge is
idle with ``hreadyout`` high and ``hresp`` low, and a transfer in its data phase is dropped without a response. ``req``
and the held fields are left as they are, since a request may already be on its way to the core. That request executes
exactly once. A transfer taken after the release, which can be in the first ``hclk`` cycle after ``hresetn`` rises, waits
for the answer to that request before its own is sent.

Register file behaviour
~~~~~~~~~~~~~~~~~~~~~~~

The register file reads the tap bank's flat outputs of the active and shadow taps (12 taps of 24 bits for each part) and
returns them sign-extended to 32 bits. A shadow write sends the whole tap to the tap bank, with the other part taken from
the shadow bank. This is safe because the write is refused whenever the solver or a swap owns the shadow bank.

Event inputs are one-cycle pulses. An event in the same cycle as a write of 1 to its ``STATUS`` flag leaves the flag set.
An event in the cycle in which ``CMD.clear_stats`` takes effect counts one. ``VISIBLE`` is a mask with bit k set once
``vis_valid`` has come with offset k, and offsets of 8 to 15 set bit 7. For example, words seen at offsets 1, 2 and 9
read as 0x86. A ``VISIBLE`` sample in the clearing cycle sets its bit in the new mask, and a ``FILL`` sample there while
the stream runs starts the new least and most. ``FILL.now`` is the fill of the cycle before the register file executes
the read, and the least and most take that previous cycle's fill in every cycle in which ``running`` is high.

The configuration fields are plain register outputs. ``CMD`` and ``ALIGN`` writes give one-cycle pulses
(``cmd_update_start``, ``cmd_update_abort``, ``clear_stats``, ``cmd_swap_taps`` and ``align_write``) in the cycle
after the write, together with the new ``ALIGN`` fields. A write of 1 to a ``STATUS`` flag acts in the write's own
cycle.

Verification
~~~~~~~~~~~~

The unit testbench drives both modules with an AHB-Lite master of its own and stands in for the tap bank and the status
sources. Its synchronizer model takes a change close to the sampling edge one cycle late at random, as a metastable first
stage may. It checks the reset value and access of every register, the W1C flags, the counters up to saturation, the
visibility mask (offsets 0 to 12) and the least and most fill, the taps, every ERROR case, runs of back-to-back transfers with and without cancelling after an
ERROR, a transfer in the first cycle after ``hresetn`` rises, ``hresetn`` in the middle of a command write, and the core
reset asserted in each cycle of a write and of a read with pulses down to 1 ps. It runs in the simulator and in
Verilator, at the clock pairs of the table above and with ``hclk`` at 125 MHz, where a core reset is shorter than one
``hclk`` cycle.

The same runs also pass with the design's own ``sync_cell`` in place of the model. No gate-level netlist of the two
modules was simulated.
