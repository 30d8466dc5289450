Streaming arithmetic and timing
===============================

The transmit path turns the two carriers' reference samples into one estimate ``d`` of the IM2 product per
sample strobe. Every strobe passes through the same fixed pipeline: ``tx_ingress`` decides the strobe,
``regressor_builder`` forms the base word (a, b, c) on one shared complex multiplier, ``cmac_array`` multiplies
the twelve regressors with the active taps in three reserved cycles and sums them, and ``canceller_out``
subtracts the result. The reference model (``model/stream.py``) follows the rules below bit for bit and uses
integers only.

Formats
-------

=====================  =======  ============================================================================
quantity               bits     format
=====================  =======  ============================================================================
``x1``, ``x2``         16 + 16  carrier samples (``tx0``, ``tx1``), I and Q, two's complement
``a``, ``b``           16       squared magnitudes, signed, real
``c``                  16 + 16  rotated cross product, signed
``theta``, NCO step    32       unsigned fraction of a turn
cosine, sine           16       signed, 32767 stands for 1.0
taps ``h``             24 + 24  signed, 16 fractional bits
products, sums         48       signed, wrapping
``d``                  16 + 16  signed, the same scale as the receive samples
=====================  =======  ============================================================================

Rounding
--------

All rounding in the path is one operation, applied componentwise::

   r16(v, s) = sat16((v + 2^(s-1)) >> s)

The shift is arithmetic (towards minus infinity), so halves round up: r16(3, 1) = 2 and r16(-3, 1) = -1.
``sat16`` clips to [-32768, 32767]. Saturation does occur. A carrier at (-32768, -32768) gives
i^2 + q^2 = 2^31, and a = r16(2^31, 16) = 32767.

Base words and regressors
-------------------------

For a strobe with samples x1 = (i1, q1) and x2 = (i2, q2) and NCO phase theta::

   a   = r16(i1^2 + q1^2, 16)
   b   = r16(i2^2 + q2^2, 16)
   c16 = (r16(i1 i2 + q1 q2, 16), r16(q1 i2 - i1 q2, 16))           c16 = x1 conj(x2), rounded
   c   = (r16(c16r cos - c16i sin, 15), r16(c16r sin + c16i cos, 15))

A carrier whose valid is low contributes zero samples. A substitute strobe has the base word
(0, 0, 0, 0), so four substitute strobes in a row bring ``d`` exactly to zero. The base word is published as
``base_word = {a, b, cr, ci}`` with ``a`` in bits 63:48.

The twelve regressors of strobe n come from the base words of strobes n to n-3. For delay k = 0 to 3,
index 3k is a[n-k], 3k+1 is b[n-k] and 3k+2 is c[n-k]. The delay line starts at zero after a core reset.

The estimate is::

   d = sat16((sum over i of h_i phi_i + 2^15) >> 16)        re and im separately, sum in 48 bits

With 24-bit taps and 16-bit regressors the sum stays below 2^43, so the 48-bit wrap never acts on it.
``CTRL.cancel_en`` low forces ``d`` to zero.

NCO
---

The phase starts at zero after a core reset. Strobe n uses theta_n, and the phase then advances by the
``NCO_FREQ`` value present in that strobe's cycle, so theta_n is the sum of the steps of strobes 0 to n-1,
modulo 2^32. Substitute strobes advance the phase too, which keeps the rotation in step with the radio
timebase across gaps.

We take cosine and sine from a table rather than a CORDIC. The top ten bits of theta select one of 1,024
points on the circle, and the table holds one octant of them (128 entries of cosine and sine). Each entry
is taken at the middle of its step, entry j at the angle (2j + 1) pi / 1024, scaled by 32767 and rounded
half up. For a step p = theta[31:22], with quadrant q = p[9:8], half h = p[7] and index j = p[6:0]:

=========  ====================================
h          octant values (c0, s0)
=========  ====================================
0          (C[j], S[j])
1          (S[127 - j], C[127 - j])
=========  ====================================

=========  ==============================
q          (cos, sin)
=========  ==============================
0          (c0, s0)
1          (-s0, c0)
2          (-c0, -s0)
3          (s0, -c0)
=========  ==============================

The phase error is at most pi/1024 (0.18 degrees), and the table values are within half an LSB of 32767 times
the exact values, so the rotation error stays near -50 dB of the cross product, far below the residual that
the block aims for. The model computes the table from integer series. The unit testbench sweeps
``NCO_FREQ = 2^22 + 3`` so that consecutive strobes step through the table.

Sample strobe
-------------

Samples at the ``tx*`` ports in cycle P are registered at the pins in P+1, and the decision is taken in P+2.
An offered sample (either valid high) is accepted unless it is fewer than 4 cycles after the last accepted
sample or fewer than 3 cycles after the last substitute strobe. Each accepted sample is a strobe in
S = P + 3. A refused sample is dropped whole and pulses ``tx_drop`` in the cycle its strobe would have had.

A tick accumulator counts in units of 1/768 cycle. Every cycle it adds 768, and when it reaches 3125 it
issues a substitute strobe and subtracts 3125. An accepted sample sets it to zero, and a sample wins over a
tick in the same cycle. A sample refused only because it came fewer than 3 cycles after a substitute strobe
also sets it to zero, but the 4-cycle spacing still counts from the last accepted sample. For example, with
the sample at 12 missing and a stray one at 14 (strobe decision one cycle after the substitute at 16), the
one at 14 is refused and the sample at 16 is accepted, 3 cycles after the substitute. After the last accepted sample the first substitute strobe therefore comes 5 cycles
later and the next ones 4 or 5 cycles apart. The accumulator also starts at zero when the core reset is
released, so strobes run from then on whether or not the transmit front end sends anything.

``strobe_count`` numbers every strobe from zero after reset and wraps at 1,024. ``strobe_first_after_sub``
marks the first accepted sample after one or more substitute strobes.

A worked example, with valids at P = 0, 4, 8, 16, 20, 24, 53, 56 and 60 (the sample at 12 is missing, and
there is a gap from 24 to 53):

============  ===============  ==========  =================================================
valid at P    strobe S         count       note
============  ===============  ==========  =================================================
0, 4, 8       3, 7, 11         0 to 2      accepted
(12 missing)  16 (substitute)  3           5 cycles after the strobe of P = 8
16            19               4           3 after the substitute, accepted, first after one
20, 24        23, 27           5, 6        accepted
(gap)         32 to 52         7 to 12     substitutes every 4 cycles
53            56               13          4 after the substitute at 52, accepted
56            (59, dropped)                3 after the strobe at 56
60            (63, dropped)                2 after the substitute at 61
============  ===============  ==========  =================================================

On the exact 3125/768 grid a sample falls on a tick or one cycle before it, so strobes are never closer
than 3 cycles (a substitute followed by a sample). Every unit downstream sustains that spacing.

Timeline
--------

The pipeline from the ports to the subtractor has no handshakes. The offsets below are the constants of
``im2c_pkg`` (``STROBE_OFFSET``, ``BASE_OFFSET``, ``RESERVED_OFFSET``, ``EST_OFFSET`` and ``BG_LATENCY``).

===========  ======================================================================================
cycle        what happens
===========  ======================================================================================
P            sample at the ``tx*`` ports
P+1          pin registers
P+2          accept or drop, tick
S = P+3      ``strobe``, ``strobe_count``, ``x1``, ``x2`` (held until the next strobe). First issue
             x1 conj(x2). The octant table is read at theta_n.
S+1          second issue x1 conj(x1)
S+2          third issue x2 conj(x2), cosine and sine registered
S+3          c16 leaves the multiplier and goes straight back in as the fourth issue c16 (cos + j sin)
S+4, S+5     a and b leave the multiplier
S+6          c leaves the multiplier, the base word is registered
S+7          ``base_valid``, ``base_word``, ``base_tag``. The delay line shifts at the end of the cycle.
S+8 to S+10  reserved issue cycles. Unit k takes (h[3k], a[n-k]), (h[3k+1], b[n-k]), (h[3k+2], c[n-k]).
S+11         operand register of the last issue, products against the three bytes of y
S+12         sums of the bytes into the four real products
S+13         complex combine with negation
S+14         last product added to the streaming accumulators
S+15         carry-save reduction of the four accumulators and the rounding constant
S+16         carry-propagate sum, shift, saturation, ``cancel_en``
S+17         ``est_valid`` with ``est_i``, ``est_q``
S+18         ``d`` held in ``canceller_out``
===========  ======================================================================================

Each unit multiplies in three stages, because a full 24 x 24 product does not fit one cycle at the slow
corner. The first stage multiplies x by the three bytes of y (the two low bytes unsigned, the top byte
signed), the second adds the three partial products of each real product, and the third forms the real and
imaginary parts with the negations of ``op_conj`` and ``op_neg``. Because the four streaming accumulators
sit apart on the die, the stage after them only reduces them and the rounding constant 2^15 to a
carry-save pair. The long carry comes one cycle later, in the stage that also shifts and saturates.

The shared multiplier of the builder has three stages (half products against the two bytes of y, their
signed sum, rounding and saturation). Only accepted samples issue products, and they are at least 4 cycles
apart, so the four issues of one sample never meet those of the next.

Array background port
---------------------

A background operation is issued by raising ``bg_issue[u]`` with its operands in a cycle that is not
reserved. It forms x y, or conj(x) y with ``bg_conj``, negated with ``bg_neg``, and adds it to the unit's
background accumulator, or loads the accumulator with it when ``bg_clear`` is set. The accumulator shows the
result ``BG_LATENCY`` = 5 cycles after the issue (operand register, three multiplier stages and the
accumulator). ``bg_free_ahead[j]``, for j from 0 to 4, is high in cycle t when cycle t+j is free for units 0 to 3. Units 4
and 5, when ``NUM_UNITS`` is 5 or 6, have no reserved cycles.

Taps
----

The solver and software write the shadow bank. A ``swap_at_strobe`` pulse in the cycle S of a boundary strobe
copies the shadow bank into the active bank at the end of S+7, the last cycle before the array reads that
strobe's taps. Strobes from the boundary on therefore use the new taps and earlier strobes the old ones.
After a swap both banks hold the same values. ``swap_busy`` is high from S+1 to S+7, and a shadow write in
that window is copied as well, so the register file refuses shadow writes while it is high.
