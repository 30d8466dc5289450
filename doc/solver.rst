Solver arithmetic and schedule
==============================

The background solve turns one snapshot of 1,024 paired samples into twelve new taps. It runs in
four steps: capture into the six snapshot macros, accumulation passes that build the normalized
R and p in ``u_mat``, a Cholesky factorization with forward and back substitution into ``u_fac``,
and the swap of the shadow bank at a snapshot boundary. Every step is integer arithmetic with the
rounding given here, and ``model/solver.py`` follows it bit for bit. All multiply-accumulates run
in the array's background slots, so the solve never disturbs the streaming estimate.

Formats
-------

All values are two's complement. A readout takes a 48-bit accumulator, divides it by
``2^s`` with rounding half up (``floor((acc + 2^(s-1)) / 2^s)``, or ``acc * 2^-s`` for s <= 0) and
saturates it to 24 bits. The shift s is clamped to [-24, 48] first. Every value below that comes
from an accumulator is made by a readout.

================  ========================================================================  ======
value             format                                                                    bits
================  ========================================================================  ======
base word         {a, b, Re c, Im c}, a in [63:48]                                          4 x 16
y                 {I, Q}                                                                    2 x 16
unit operands     signed, snapshot values sign-extended from 16 bits                        24
accumulator       sum of full products, wraps at 48 bits (the bounds keep it in range)      48
R', p', L, z      Q.22 (value times 2^22)                                                   24
one               2^22, the operand that loads a Q.22 value into an accumulator             24
reciprocal pivot  mantissa m (Q0.23, up to 2^23 - 1) and exponent q (0 to 11),              24 + 4
                  so 1/sqrt(pivot) = m 2^(q-23)
w and taps        tap units, 16 fractional bits                                             24
================  ========================================================================  ======

Words of ``u_mat`` and ``u_fac`` hold the real part sign-extended in [63:32] and the imaginary part
in [31:0]. A reciprocal pivot word holds m in [55:32] and q in [3:0].

Snapshot
--------

The scheduler arms the capture at a boundary strobe and passes its tag (``capture_tag``). The
snapshot takes base words and receive words by tag, not by arrival, from that strobe on. Base
word n (n = 0 to 1,023) is written to ``u_tx_snap(n mod 4)`` at address n/4. Receive words go two
to a word: y[2m] in [63:32] and y[2m+1] in [31:0], pair m in ``u_rx_snap(m mod 2)`` at address
m/2, written once when the odd sample arrives. Every macro address is therefore written exactly
once per capture. The three base words before the first sample are shifted through registers
until the first sample arrives and then held until the next capture. A missing or repeated tag
after the first sample ends the capture with ``capture_error``.

A read of step n (-3 to 1,023) reads the four tx macros at the addresses of samples n to n-3
and one rx macro, and returns base words n, n-1, n-2, n-3 and y[n] three cycles later. Samples
below zero come from the registers, and y is zero for n < 0. Read data is registered beside each
macro in the cycle after the read.

Passes
------

Each pass reads the whole snapshot once, one step per background slot, and every unit
accumulates one slot of the pass table. A slot names four operand components (real and
imaginary parts of x and y), conjugation of x and the ``u_mat`` address of the result.

The first pass runs over steps -3 to 1,023 and accumulates the four bounds:
A = sum a^2 and B = sum b^2 over the 1,027 stored samples, C = sum abs(c)^2 likewise, and
Y = sum abs(y)^2 over the 1,024 samples. Every diagonal entry of R is a sum of 1,024 of the terms
of A, B or C, so by Cauchy-Schwarz every entry of R is at most max(A, B, C), and every entry of p
is at most sqrt(max(A, B, C) Y).

The later passes run over steps 0 to 1,023 and take the 72 entry slots in this order:

===================  =====  =========================================================
kind                 slots  unit operation
===================  =====  =========================================================
R with a c factor    42     conj(phi_i) phi_j, one complex entry
real by real R       18     x = (phi_i, phi_j), y = (phi_k, 0): phi_i phi_k in the real
                            part, phi_j phi_k in the imaginary part, two entries
p                    12     conj(phi_i) y
===================  =====  =========================================================

The 36 real-by-real entries (products of a and b regressors) pair up two to a slot with a shared
factor, which saves 18 slots. The pairing is the table ``REAL_PAIRS`` of the model and the same
table in ``solver_slot_table``. Slot s runs in pass 1 + floor(s / NUM_UNITS) on unit
s mod NUM_UNITS.

=========  ======  ================
NUM_UNITS  passes  idle unit slots
=========  ======  ================
4          19      0
5          16      3
6          13      6
=========  ======  ================

Normalization
-------------

With ``bitlen`` the number of bits of a non-negative integer (0 for 0), the exponents are
e_R = bitlen(max(A, B, C)), e_Y = bitlen(Y) and e_P = ceil((e_R + e_Y) / 2). At the end of each
pass every unit is read out with s = e_R - 22 for R entries and s = e_P - 22 for p entries, so
every stored entry is below 1.0 in Q.22 and no entry waits for the exponent. For example, the
reference scenario below has max(A, B, C) between 2^27 and 2^28, so e_R = 28 and R' = R / 2^6.

Loading and pivots
------------------

The largest diagonal entry of R' is tracked as the entries are written. The loading
delta = max(maxdiag >> load_shift, 1) is added to each diagonal entry as it is read, saturating at
2^23 - 1. A pivot is the readout (s = 22) of the accumulator (R'_jj + delta) x one - sum abs(L_jk)^2.
A pivot at or below ``pivot_min`` aborts the update and no tap is written. ``pivot_min`` is
unsigned. A pivot of zero or below always aborts, ``pivot_min`` 0 accepts every positive pivot, and
2^23 or more aborts every update. The solver reads ``SOLVE`` while it runs, so software writes it
only while no update is busy. With no transmit at all every entry is zero, the first pivot is
exactly delta = 1, and the reset ``pivot_min`` of 1 aborts it. An idle carrier leaves its rows of R
and p exactly zero, the loading keeps its pivots at delta, and its taps come out exactly zero.

Reciprocal square root
----------------------

The pivot is shifted left by an even amount into f in [1, 4) as Q2.22 (f = pivot 2^(22-E), E the
position of its leading one rounded down to even), and q = 11 - E/2. The seed is
``y0 = T[f[23:20] - 4] 2^15`` with T = 241, 218, 201, 187, 176, 166, 158, 151, 145, 139, 134, 130
(256 / sqrt of the middle of each quarter interval). Three Newton steps follow, each with exact
rounding::

    square = (y * y + 2^22) >> 23
    scaled = (f * square + 2^21) >> 22
    y      = (y * (3 * 2^23 - scaled) + 2^23) >> 24

and m = min(y, 2^23 - 1). Over all tested pivots the relative error is below 2^-21. The unit uses
one 26 x 26 multiplier in two stages and takes about 40 cycles.

Factorization and substitution
------------------------------

Every entry below is one dot product in unit 0: the initial value times one with ``bg_clear``,
the earlier products subtracted with ``bg_neg``, a readout with s = 22, then the product with m
and a final readout.

==============  ================================================  ==========================  =============
result          accumulator                                       final readout               u_fac address
==============  ================================================  ==========================  =============
pivot j         (R'_jj + delta) x one - sum abs(L_jk)^2, k < j    rsqrt of the readout        j(j+1)/2 + j
L_ij, i > j     conj(R'_ji) x one - sum conj(L_jk) L_ik, k < j    s m_j, shift 23 - q_j       i(i+1)/2 + j
z_i             p'_i x one - sum L_ik z_k, k < i                  t m_i, shift 23 - q_i       78 + i
w_i             the same product as z_i                           shift 29 + e_R - e_P - q_i  102 + i
tap h_i         w_i x one - sum conj(L_ki) h_k, k > i             u m_i, shift 23 - q_i       90 + i
==============  ================================================  ==========================  =============

Here s, t and u are the readouts (s = 22) of the accumulators.

The order is column by column for the factor (pivot j, then rows j+1 to 11), rows 0 to 11 for z
and rows 11 down to 0 for the taps. The w values are z in tap units: since R' = R 2^-e_R and
p' = p 2^-e_P, the taps are 2^(16 + e_P - e_R) times the solution of R' h = p', and the back
substitution runs directly in tap units. Each tap goes to the shadow bank as it is found. An abort
during the back substitution leaves the taps already found in the shadow bank.

Note that a tap that saturates, which needs an IM2 gain beyond 128, is written saturated and the
remaining back substitution can wrap. No abort is raised for it.

Schedule
--------

Each unit issues one operation a cycle, and 1.069 of every 4.069 cycles are background cycles, so
a pass of 1,024 steps takes 1,024 x 4.069 / 1.069 = 3,898 cycles. The snapshot is read only in a
cycle whose slot four cycles on is free (``grant_ahead[4]``), and the read is kept when that slot is
still granted in the next cycle (``grant_ahead[3]``), else it is read again. Only a stop that ends
the pass leaves a read unkept, so the snapshot macros are clocked in 1.069 cycles of every 4.069.
The operands are then registered in the solver, and the array sees a register-to-register
transfer. After the last issue of a pass the units are read out one every two cycles, which
adds about 20 cycles a pass.

The factor engine works one operation at a time: two ``u_fac`` reads, a wait for a free slot, the
issue, and after the last product a wait of ``BG_LATENCY`` cycles before the readout. Its 430 issues
for the factor and 180 for the substitutions, 204 readouts and 12 reciprocal square roots take
about 6,850 cycles at a ``BG_LATENCY`` of 4 in the unit testbench.

The block is built with ``BG_LATENCY`` = 5 (Rajshahi-IM2C streaming, Array background port). With
strobes every 3125/768 cycles and three reserved cycles per strobe, it takes these times from the
boundary strobe of the first captured sample. The banks swap at the first boundary after the last
tap, so the first output with the new taps follows up to one boundary interval later.

=========  ===================  ==============================
NUM_UNITS  to the last tap      to the first output, new taps
=========  ===================  ==============================
4          about 86,100         about 87,500
5          about 74,400         about 75,020
6          about 62,650         about 66,690
=========  ===================  ==============================

The wait for the swap boundary and the pipeline to the east port add up to 4,170 cycles to the
last tap, so an update takes at most about 90,300 cycles for four units against the 110,000
allowed.

Accuracy
--------

``model/accuracy.py`` solves a reference scenario and compares the residual IM2 on 16,384 later
samples with a double-precision solve of the same loaded normal equations. The carriers are
band-limited complex Gaussian signals of 20 MHz (rms 5,000 and 4,000 LSB), the cross product is
rotated by a 30.72 MHz NCO, and the IM2 passes a known 12-tap model to about 53 dB (LSB^2),
with a wanted uplink signal of rms 60 LSB and noise of rms 12 LSB added. The taps are applied as
the streaming estimate does, with 16-bit rounding.

=================================  ================  =================  ==============
case (load_shift 12, 4 units)      fixed point (dB)  double solve (dB)  result
=================================  ================  =================  ==============
reference                          -32.5             -32.5              taps written
carrier 2 idle for the snapshot    -35.9             -35.9              b and c taps 0
no transmit                        --                --                 aborted, pivot
=================================  ================  =================  ==============

Residuals are relative to the uncancelled IM2. The fixed-point solve is within 0.02 dB of the
double-precision one in both cases, and both are limited by the wanted signal and the noise in
the 1,024 samples. The script prints these figures and exits with an error when the reference
case is above -30 dB or more than 1 dB from the double solve.

Verification
------------

The unit testbench (``tests/unit/solver_tb.sv``) runs the scheduler, snapshot, solver and rsqrt
with behavioural stand-ins of the array's background port and of the memory macros. It compares
all 90 words of ``u_mat``, all 114 words of ``u_fac`` and the twelve taps with the model, checks
that each snapshot address is written once, and runs a pivot abort and a command abort in the
middle of the passes. ``tests/unit/solver_run.py`` runs it in Verilator for four, five and six
units and for ``BG_LATENCY`` of 4 and 6. The same bench passes in the four-state simulator. The
real array and the macro model were not part of these runs.
