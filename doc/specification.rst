Rajshahi-IM2C specification
===========================

Rajshahi-IM2C removes the second-order intermodulation (IM2) of the radio's own dual-band transmit leakage from one
uplink stream. Each transmit sample gives twelve regressors, a streaming estimate is formed from them with twelve
complex taps, and the estimate is subtracted from the receive sample paired with it by count. In the background the
block captures 1,024 aligned samples, solves the least-squares problem for new taps by Cholesky factorization, and
swaps the taps in at a snapshot boundary. The block is one flat level, ``im2c``, in ASAP7 at 1.0 GHz, with about 50,000
instances and eight ``fakeram_256x64`` macros. The SoC carries four copies, one per receive chain.

What is seen at the ports and registers is specified in the Rajshahi-IM2C interface document. This document is the
plan behind it: data flow, arithmetic, schedule, clocking, resets, modes and floorplan.

Data flow
---------

.. code-block:: text

   tx0_*, tx1_* --> tx_ingress --> regressor_builder --> cmac_array --------> canceller_out --> ul_*
                    (strobe)       (one complex mult,   (4 units, reserved    (subtract,
                        |           delay line)          slots, adder tree)    saturate)
                        |               |                     ^    ^               ^
                       nco              v                     |    |               |
                                    snapshot <----------- solver   tap_bank        |
                                   (6 macros)              |  (u_mat, u_fac)       |
   rx_data, rx_frame --> rx_capture --> rx_fifo --> read control ------------------+
   AHB --> ahb_bridge (hclk) --> regs (clk_core)

Every unit in the sample rate runs on one sample strobe made in ``tx_ingress``. The strobe is each accepted transmit
valid, and substitute strobes keep the rate through transmit gaps (Rajshahi-IM2C interface, Transmit reference). For
every strobe the builder forms the base regressors of the transmit sample with one shared complex multiplier, the
array multiplies the twelve regressors by the active taps in three reserved issue cycles, and the estimate reaches the
subtractor 21 cycles after the sample was at the port. The receive word paired with the strobe is read from the FIFO
``rx_align`` cycles after the strobe and meets the estimate at the subtractor.

The remaining issue cycles of the array, 1.069 per sample period on average, belong to the solver. It reads the
snapshot, accumulates the normal equations, factors them and writes new taps into the shadow bank.

Units
-----

=====================  ===============================================================================================
unit                   job
=====================  ===============================================================================================
``tx_ingress``         TX input registers, accept and drop rules, substitute strobes, strobe count
``nco``                32-bit phase accumulator, cosine and sine of each strobe's phase
``regressor_builder``  shared 16x16 complex multiplier, base words ``a``, ``b`` and ``c``
``cmac``               complex multiply-accumulate, 24x24-bit operands, 48-bit streaming and background accumulators
``cmac_array``         ``NUM_UNITS`` copies of ``cmac``, regressor delay line, reserved slots, adder tree and rounding
``tap_bank``           active and shadow taps, swap at a snapshot boundary
``rx_capture``         DDR capture of 16 lanes and the frame lane on ``rx_fclk``
``rx_fifo``            8 x 33-bit asynchronous FIFO with Gray pointers
``rx_read_ctrl``       read instants, start fill, underflow, realignment, visibility and fill reports
``canceller_out``      estimate register, subtract, saturate, output register
``snapshot``           capture of 1,024 pairs into six macros and read-back for the solver
``scheduler``          update start and abort, background grants, snapshot boundaries, tap swap requests
``solver``             accumulation passes, normalization, loading, Cholesky, substitutions, tap write
``rsqrt``              reciprocal square root of the Cholesky pivots
``ahb_bridge``         AHB-Lite slave in ``hclk`` with a request and acknowledge crossing
``regs``               register file in ``clk_core``
``reset_ctrl``         reset synchronizers of both domains and the scan bypass
wrappers               ``sram_256x64``, ``clock_gate``, ``sync_cell`` and ``reset_sync``, the only kit cells named
=====================  ===============================================================================================

``NUM_UNITS`` sets most of the area. Four units are planned and four to six are accepted; units beyond the fourth take
no reserved slots and work for the solver in every cycle.

Memories
--------

================================  ===============================================================
macro instances                   contents
================================  ===============================================================
``u_tx_snap0`` to ``u_tx_snap3``  base words of snapshot sample n in macro n mod 4 at address n/4
``u_rx_snap0``, ``u_rx_snap1``    receive words y of the snapshot, two to a 64-bit word
``u_mat``                         R and p after block normalization
``u_fac``                         the factor L, the reciprocal pivots and the forward solution z
================================  ===============================================================

Each macro's clock passes a clock gate in its wrapper that opens only in cycles with ``ce_in`` high, since the clock
pin draws most of the macro's power on every edge. The kit model drives X on ``rd_out`` in any cycle with ``ce_in``
low, so read data is taken into a register only in the cycle after a read. Each word is written once per capture, because the kit model ORs a write into the stored word. The
Liberty view is typical only (218 ps clock to output, 50 ps setup and hold), so every SRAM timing figure is an estimate
and carries a 10% derate.

Latency
-------

Both latencies are fixed pipelines with no handshakes, so they do not depend on the FIFO fill, the forwarded-clock
phase or the history of resets.

==================================================  ======
TX reference port to subtractor                     cycles
==================================================  ======
input register, accept decision, strobe             3
builder, the rotated product is the last regressor  7
transport to the array                              1
three reserved slots, multiplier, last accumulate   8
adder tree, rounding, transport to the subtractor   2
total, against 22 allowed                           21
==================================================  ======

=================================  ======
RX FIFO read instant to east port  cycles
=================================  ======
FIFO read register                 1
transport east                     2
subtract and saturate              1
output register                    1
total, against 8 allowed           5
=================================  ======

The subtractor takes a receive word 3 cycles after its read instant, and the strobe comes 3 cycles after the port.
With the estimate at the subtractor 21 cycles after the port, the TX latency seen at the ports is 6 plus the smallest
``rx_align`` at which words meet their own strobe's estimate, 15. The subtractor keeps the last two estimates, so any
``rx_align`` from 15 to 20 pairs each word with its own strobe's estimate (Rajshahi-IM2C interface, Pairing and
latencies).

Clocks, resets and modes
------------------------

============  =================================  ========  ==========================
clock         source                             period    setup and hold uncertainty
============  =================================  ========  ==========================
``clk_core``  chip PLL, south edge, centre       1.000 ns  30 ps, 8 ps
``rx_fclk``   transceiver, south edge, west end  4.069 ns  100 ps, 8 ps
``hclk``      SoC fabric, south edge             4.000 ns  100 ps, 8 ps
============  =================================  ========  ==========================

The three clocks are asynchronous to each other. Every crossing is a two-stage synchronizer, a Gray-coded pointer or a
handshake with held data. ``rst_core_n`` and ``rx_rst_n`` are asserted asynchronously and released through
``reset_sync``. Each reset synchronizer is followed by two plain synchronizer stages, and only their output resets the
domain, so the asynchronous assertion edge never reaches flops with synchronous reset in the middle of a cycle. Flops
use synchronous reset because no ASAP7 scan flop has an asynchronous one. ``hresetn`` arrives released on ``hclk`` and
resets the bridge as it is, so a transfer in the first cycle after its release is served.

Most registers of ``clk_core`` and all eight macros are clocked through clock gates that open only in the cycles in
which they load or are read (Rajshahi-IM2C power and clock gating). Every gate takes ``scan_en`` as its test enable, so
that a scan capture tests the gates' enables. Release 1.1 took ``scan_mode``, and release 1.2 moved the gates to
``scan_en`` in metal alone (Rajshahi-IM2C ECO 1).

The modes are ``func`` and ``shift``. In ``shift`` all three clocks run at 100 MHz from their ports, ``scan_mode`` is
held at 1, clock gates pass their clocks through the test enable while ``scan_en`` is high, and the reset synchronizers
are bypassed. ``scan_en`` is timed in this mode as an input of each clock, so that its fall before a capture edge is
checked (Rajshahi-IM2C scan and reset checks, Scan enable in capture). Chains never mix clocks: eight chains in
``clk_core``, one in ``hclk``, one in ``rx_fclk`` with its falling-edge flops first. No chain ends on a synchronizer's
first stage.

Clock tree, scan order and hold
-------------------------------

The ``clk_core`` tree reaches about 10,300 registers and the eight macro clock pins. 42 clock gates stand between the
trunk and 8,700 of these sinks, and the other 1,600 hang on free-running leaves. The tree builder takes each gate as a
sink of the trunk, builds the gate's own sub-tree below it and balances the two. In release 1.1 it was allowed 40 ps of
skew and built with the data paths in view, and the routed tree came out with 30.6 ps of skew at SS. We now build the
tree for balance alone with a limit of 15 ps, which the builder reaches at about 14 ps on the placed design. The routed
tree must stay within 25 ps at SS over every sink, the macros' clock pins included, and its insertion within the 350 ps
limit. The clock measurement fails above 25 ps.

Balance does not remove all that the tree costs a setup path. The 5% derate applies to every stage of the clock path
that launch and capture do not share, late on one side and early on the other, so two branches that split right after
the root lose about 13% of their unshared latency, some 40 ps at SS, even at equal mean arrival (Clock gate branches of
clk_core, tree offset). Most of the setup that release 1.3 wins back over release 1.2 comes from the hold buffers that
left the D pins of the worst paths. Hanging the gates of one multiplier under a common trunk buffer would return
about 12 ps more on its paths, and is left for a later revision because the setup goal is met without it.

A scan hop is a hold path from one flop's output to the next flop's scan input, with almost no logic between them, so
any difference in clock arrival between the two flops must be padded. The chains are therefore ordered by clock branch.
The branch of a flop is the first clock gate on the way from its clock pin to the port, or the free-running tree. The
flops of one branch stand together in a chain, in serpentine order over rows 5.4 um high, and the branches follow each
other in serpentine order of their centres over bands 40 um high. The eight ``clk_core`` chains are equal pieces of
that one sequence, so a chain changes branch only where one branch's flops end, about 35 times over the eight chains,
and each such hop lies between two branches that the tree balances. The receive capture flops count as a branch of
their own, since the tree gives them a short branch from the port, so chain 9 runs through its falling and then its
rising capture flops before it leaves them once for the FIFO's write side. The placement check fails a chain that
enters a branch twice.

Hold is repaired after the tree on placement estimates and again on the global routes, at SS and FF, in ``func``, and
then in ``shift`` on the global routes. The repair aims 15 ps past zero (Hold slack on the global routes and at
sign-off gives the measured difference between the route stage and sign-off). At FF the 132 endpoints that the repair
left within 2 ps of that margin read at most 1.9 ps less at sign-off, so 15 ps keeps the 10 ps target with about 3 ps
in reserve. Endpoints between 17 and 20 ps lost up to 5.9 ps, and one repaired exactly to the margin with that loss
would read 9.1 ps, so the sign-off, not the margin, is what holds the target. The repair may use the ASAP7 delay cells
``HB1xp67`` to ``HB4xp67``, which the platform's congestion list bars elsewhere, because one delay cell gives the delay
of three or four small buffers. Most of the padding serves hold that the tree cannot remove: the 50 ps hold time of the
macros' inputs behind their write registers, and the transmit reference inputs, whose registers are clocked later than
the mean arrival that the port budgets count from. The scan inputs that are still padded lie almost all within one
branch. A hop whose two flops hang on different leaves of the same branch has about 13 ps of hold slack at FF with no
skew at all, which is under the margin. A buffer that pads a scan hop must drive only the scan input, never a net that
also carries a functional path, so after the last repair a buffer that serves both gets a twin on the same input that
takes the scan inputs over, and the hold check fails on any buffer that still reaches both (Hold buffers). Hold buffers
that the repairs put between an input pin and its port buffer are moved behind the port buffer in the same step.
A hold buffer before the D pin of one of the 100 worst setup endpoints costs that path its delay, so the repair on the
global routes keeps 80 ps of setup slack at every end that it pads, more than those endpoints have, and the repair in
``shift``, which does not time functional setup, leaves the nets that lead only to data pins of flops as the route
stage left them. The hold check fails on a hold buffer before any of those endpoints.

Receive lane budget
-------------------

The lanes are valid from 200 ps before to 200 ps after each edge at the pins, so the input delay against the pin is 0.2
ns to 1.8345 ns on both edges of the 4.069 ns clock (half period 2.0345 ns). Setup has 200 ps minus the 100 ps
uncertainty, 100 ps in all, for the capture flop's setup time and the data path minus the clock insertion. Hold has 200
ps minus 8 ps for the hold time and the clock insertion minus the data path. A short ``rx_fclk`` tree of about 100 ps
with lane routes of equal length fits both at SS and FF. Each lane's pin-to-flop delay must lie within 40 ps of the
group mean.

Floorplan
---------

Data enters west and leaves east. The outline is the die, twice as long east-west as north-south.

.. code-block:: text

    north: AHB pins                     +----------+
    +-----------------------------------| mat  fac |--------+
    | builder   scheduler   regs         +----------+  solver|
    | nco        cmac array (middle band)      rsqrt   taps  |  east:
    | tx_ingress                                  adder tree |  ul_*
    |          +--------+--------+--------+       subtract   |
    | capture  |tx0  tx1|tx2  tx3|rx0  rx1|      out regs    |
    +----------+--------+--------+--------+------------------+
      south: rx_fclk (west end), clk_core, hclk, resets, scan

The six snapshot macros stand upright along the south edge in three facing pairs, one of each pair mirrored, so each
pair's pins face a shared channel of about 12 um that holds their address, write and read registers. ``u_mat`` and
``u_fac`` form a fourth pair at the north edge above the solver. Macros are flush with the core edge and have 2 um
halos. The capture column sits in a fence at the south-west corner next to the lanes, and an 8 um column beside it
is kept for the FIFO's write side. The block leaves that side to the placer, which put the FIFO's storage beside its
read side at the south edge (x 160 to 174 um), so the ``rx_fclk`` tree reaches 145 ps there against 90 ps at the
capture flops. The compact derivative fences it in the column (Compact derivative, below), and the block keeps its
layout until a later revision. Signals
route on M1 to M7. The power mesh is on M8 and M9 with followpin rails on M1 and M2, and a macro grid reaches every
macro's M4 supply pins. Supply block pins are on M9.

The eight macros take 8 x 16.72 x 42 um = 5,618 um2. The core area follows from the trial synthesis at 54% utilization
(standard cells, taps and macros over the core area), and the outline is frozen at RTL freeze. At RTL freeze the
synthesized cells take 9,451 um2, and with the area that the scan flops add (784 um2), the port buffers, the macros and
the taps the core needs 29,666 um2 at 54%. The die is 249.48 x 124.74 um, exactly 2:1, with the core 1.998 um inside
it on the west and east and 1.89 um on the south and north (245.48 x 120.96 um, 29,694 um2, 448 rows). This is
larger than the plan's 220 x 110 um because the standard cells came to about a third more than its estimate of
7,000 um2. Placement ends at 55.5%, and the clock trees and repairs take the routed design to 57.1%.

Compact derivative
------------------

A second radio-unit chip carries the same four receive chains in a narrower slot, so it takes the block as the
compact derivative ``im2c-compact``. The derivative is the same design: the frozen RTL, the testbench, both
constraint files, the clocks, modes, port budgets and every target of the block. Only the outline, the floorplan, the
pin positions along the same edges, the power grid and the layout built on them change, and they are fixed here
before its first placement.

The outline is again twice as long east-west as north-south. With the block's core insets (1.998 um west and east,
1.89 um south and north) and whole rows and sites, the die is 226.260 x 113.130 um (25,596.8 um2, 82% of the
block's 31,120.1 um2) and the core 222.264 x 109.350 um (24,304.6 um2, 405 rows). The synthesized cells with their
scan twins, the port buffers, the taps and the macros fill 66.1% of this core at the floorplan, and the placed cells,
taps and macros of release 1.3 come to 68% of it, against 54% in the block. The floorplan check therefore holds the
derivative's placement to 68 +- 3%.

The block's arrangement does not fit. Its six snapshot macros stand in one row of 148 um along the south edge, with
the matrix pair on the north edge east of them. In the compact core that row would keep its width, so the middle band
above it would shrink from 77 to 65 um and the whole 23 um of lost width would come out of the east column, which
holds the solver, the taps, the adder tree and the output and would lose about a third of its area. We therefore
split the macros into two rows of two pairs each. The transmit macros (``u_tx_snap0`` to ``u_tx_snap3``) stay on the
south edge, east of the capture fence and the FIFO column, as in the block. The receive pair (``u_rx_snap0``,
``u_rx_snap1``) moves to the north edge, beside the matrix pair, and that row stands flush with the east end of the
core. The two rows do not overlap east-west, and a column 17 um wide between them stays free from the south edge to
the north edge. Every north-south cut through the core then has 65 um of logic height, and the free area splits into
a west part over the transmit row and an east part under the north row.

.. code-block:: text

    north: AHB pins                    +---------------+---------------+
    +----------------------------------| rx0       rx1 | mat       fac |
    | builder    cmac units 0, 1        +---------------+---------------+
    | tx_ingress   regs        taps,      cmac units 2, 3, solver      |  east:
    |              scheduler   adder tree                  out regs     |  ul_*
    |      +-----------+-----------+      (gap column)                  |
    | capt | tx0   tx1 | tx2   tx3 |                                    |
    +------+-----------+-----------+------------------------------------+
      south: rx_fclk (west end)     clk_core (in the gap)  hclk, resets, scan

Each pair keeps its shared 12 um channel with its address, write and read registers, one macro of each pair mirrored
so that their pins face the channel. ``u_mat`` and ``u_fac`` stay beside the solver, which sits in the east band
under them. The receive words reach the receive pair from the FIFO read side through the centre column, which also
holds the tap bank and the adder tree, the two units that every multiplier reads or feeds. The capture column stays fenced at the
south-west corner next to the lanes, and the FIFO's write side (its storage, write pointer and read-pointer
synchronizer, and the receive reset's synchronizer) joins that fence in the 6 um column between it and the first
transmit macro, so the ``rx_fclk`` tree ends in that corner. ``clk_core`` enters at the
foot of the free column, near the middle of the south edge, and the other south pins follow east of it in the
block's order.

.. figure:: compact_plan.png

   Planned floorplan of the compact derivative, with the regions of the area budget.

The area budget takes the cells of each unit from the routed layout of release 1.3 (run signoff-5, as its layout
picture assigns cells to units) and sets them into the region that the data flow gives them. The free area of a
region is its core area less the macros and their 2 um halos.

.. include:: compact_budget.rst

The east band and the channels carry the most, about 75% at the routed area of release 1.3. Placement starts some 6%
below the routed area, since the clock tree and the repairs add their cells later. The snapshot registers that do
not fit the north channels spill into the east band below them. The west column is light, and the placer is free to
draw the nearer multiplier into it.

The routing demand comes from the congestion map of release 1.3's global routes, against the router's adjusted
capacity (Rajshahi-IM2C run records, release 1.4). Its middle band over the snapshot row used 46% of the horizontal
and 28% of the vertical capacity, with 9% of its gcells over 80%, the most of any region, while the east column used
27% and 19% and the rest of the core less. The buses that cross the block from west to east run through that band.
In the compact core every north-south cut has 65 um of logic height, against 77 um in the block's middle band, so
the same horizontal traffic reads about 55% of the capacity there. The east band, which now holds two multipliers
and the solver together, is expected near the block's middle band. The middle band, the east band, the free column
and the gaps between the macros are therefore the spots judged at global route, and no gcell may overflow.

The pins stay on the block's edges in the block's order, at the same pitches (1 um on the west, east and south edges,
0.5 um on the north edge), on M4 on the west and east edges and on M5 on the north and south edges. Only their
positions move with the outline. The receive lanes stay centred on the capture fence with ``rx_fclk`` 6.9 um from the
lowest lane, the AHB pins stay west of the north row, and the uplink pins stand on the free span of the east edge
below ``u_fac``. The table below is the planned pin table. It changes after this only with a reason from a run or a
review, and the derivative's abstract is held to its own committed pin shapes once its first sign-off passes.

.. include:: compact_pins.rst

The power grid keeps the block's straps and pitches: followpin rails on M1 and M2, M7 straps every 5.4 um over
every row and macro, and the M8 and M9 mesh with 1.6 um straps, VDD and VSS alternating 10.8 um apart. The mesh is
laid again for the compact core, with its first straps 6.07 um (M8) and 3.13 um (M9) inside the core edges so that
the 10 straps on M8 (five of each net) and the 21 on M9 (11 VSS, 10 VDD) stand evenly inside the core. The M9 straps
carry the supply pins. The macro grid joins every macro's M4 supply pins to the M7 straps above it. The static drop
must stay under 3% per rail, as in the block. The same current flows through a core of 82% of the block's area, so
the drop is expected somewhat above the block's 5.2 mV, and the integration note gives the measured figure, which
the chip must add to its own share.

Receive clock tree of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the FIFO's write side fenced in the corner, the ``rx_fclk`` tree that the builder makes for it is short: on the
placement estimates its 286 registers came 82 to 89 ps after the pin at SS, and the 34 capture flops on their branch
of two buffers 91 to 97 ps, so the capture flops were no longer the earliest registers by construction. Two things
count from the ``rx_fclk`` registers. A Liberty view carries one early and one late clock tree delay, from the
earliest and the latest register. The shift mode's port budgets count from the mean arrival of all 320 registers. A
port budget therefore reads the mean in flat timing and the earliest register in the view, and the view check allows
2% of the functional period, 81 ps. In shift mode the lanes' hold at FF is the mean less the capture flops' arrival,
plus the data path less the hold time and the 8 ps of uncertainty; the fenced layout of release 1.4 had the mean 6 ps
before the capture flops and read -4.4 ps, so the path term is about +1.6 ps.

The tree is therefore one-sided. The first buffer of the capture branch, at the pin, drives both the second buffer of
the branch, which drives the capture flops, and a buffer of its own (``clkbuf_capture_rest_0``) that drives the root of
the rest of the tree. Every other register then has the shared buffer, that buffer and a tree of its own behind them,
so none comes before the capture flops. The builder gives the rest a root and one level of leaves, which alone would
come only some 6 ps after the capture flops at SS, and the buffer of its own moves it into the planned window of 20 to
60 ps after the latest capture flop at SS and 10 to 40 ps at FF. Its lower end gives the lanes +10 ps of shift hold at FF with the path term, and the rest, with 286 of the 320
registers, sets the mean. Its upper end keeps the mean within 50 ps of the earliest capture flop at SS, so that the
views stay at least 30 ps inside their 81 ps. The lane nets are held against repair from placement on, so their
drift from the global routes to sign-off is that of their wires: 0.2 to 0.6 ps at FF on the first layout built this
way (run records, release 1.5). No lane therefore needs a delay cell, and the lanes keep their equal nets.

Scan enable tree of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` reaches 10,800 enable pins: 10,758 scan flops and the 42 clock gates. In shift mode its hold at each
pin counts from the mean register arrival of that pin's clock, so the delay from the port to a pin must cover how much
later than that mean the pin's clock comes, the hold time of the enable, the 8 ps of uncertainty and the 10 ps goal.
The latest ``clk_core`` registers come up to 25 ps after the mean at FF and the enable's hold time is up to about 10 ps,
so each ``clk_core`` enable needs about 45 to 55 ps from the port at FF; the ``hclk`` registers lie within 10 ps of
their mean and the ``rx_fclk`` registers within 25 ps, which asks for 35 to 55 ps. A tree sized for slew alone, as the
repair builds it, reaches some pins straight from the port buffer, and hold repair then pads whole leaf groups or the
port net itself. The derivative therefore builds its own tree on the global placement, after the cells of placement
are fixed: the port buffer beside the pin; leaf buffers (``BUFx2``) each for at most 12 enable pins, whose load one
hold buffer could still drive; and levels of ``BUFx4`` with at most 6 buffers on a net, up to the port buffer. Groups
are made by halving each set of pins at the median of its longer side, so every pin stands behind the same number of
buffers, five from the port as built, which puts the floor in the tree. The repairs after it take out or add a few
buffers (2 to 6 from the port on the first layout built this way), and the nearest pin was still 114 ps from the port
at FF, twice the floor. Enable pins inside the capture fence get leaves of their own inside it. The port net and the net of
the port buffer are held against repair, so no repair can hang a buffer on them. The scan enable check (``make scan-enable``)
gives the depths, the delays, the hold slack and the settling time before a capture edge as laid out.

Macro clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs keep their clock gates and the buffer after each gate, as in the block. The fakeram's clock pin counts as a
register clock in the Liberty views: with one macro clocked first, the model's early ``clk_core`` tree delay follows
that macro (``make macro-view-probe``). An earlier macro clock, which the macros' 50 ps hold time would welcome, would
therefore move the views' early ``clk_core`` rows by as much, and those rows have about 8 ps of their 20 ps bound left
at FF, where dropping the macro hold pads would need some 20 ps. Each macro's input pins are instead repaired on the
global routes to 10 ps plus the most hold slack that any of its pins loses from there to sign-off, measured on the
fenced layout.

Detailed sections
-----------------

The arithmetic and timing of each path are specified in further documents of this set: Rajshahi-IM2C streaming
arithmetic and timing (the strobe, the NCO, the regressors and the estimate), receive path, pairing and resets,
solver arithmetic and schedule, host interface, power and clock gating, spare cells, ECO 1, and scan and reset
checks. The design is one flat level, so the timing of that level is the block's flat timing.

Status
------

The RTL was frozen at commit 220603d, and from then on an RTL change needs a reason from a report, a review or a
failing test. Release 1.1 changes it for power only, as the power plan (Rajshahi-IM2C power and clock gating, sections
Where the power went in release 1.0 and Clock gates) gives the reasons. No behaviour at the ports changes. Release 1.2
is ECO 1, made in metal alone on the layout of release 1.1. It adds ``STATUS.done_seen`` and takes ``scan_en`` as the
clock gates' test enable, and the reasons stand in Rajshahi-IM2C ECO 1, Why. The outline above joins the targets. Release
1.4 keeps the block's layout of release 1.3 and adds the compact derivative above, with its own outline goal, which
changes no RTL. The figures of every run stand in the project's run records.
