Release 1.5: the compact derivative closed
==========================================

Release 1.4 shipped the compact derivative ``im2c-compact`` with **SIGNOFF PASS** from the sign-off command, but one
own step failed: its Liberty views read the ports counted from ``rx_fclk`` up to 93.3 ps apart from flat timing,
against the 81 ps that the view check allows, because the FIFO's write side stood beside its read side at the east
end and the ``rx_fclk`` registers spread from 72 to 191 ps at SS. Fencing that write side beside the capture column
(run ``compact-2``) closed the views but failed hold in shift mode from ``rx_data[2]`` by 4.4 ps at FF and the slew
limit behind the ``scan_en`` port net. This release lays the derivative out again with the write side fenced, a
one-sided ``rx_fclk`` tree and a planned ``scan_en`` tree (Rajshahi-IM2C specification, Compact derivative), and
signs it off at every target but one, the overflow at global route, which stays listed with its cause. The block is
untouched: its settings leave every change off, its placed DEF keeps release 1.3's checksum, and a rebuild of its
views from commit ``8376fe8``'s flow gave release 1.3's six checksums.

Trials
------

Every trial ran the whole flow from the block's synthesized netlist at 8 threads, in a build folder of its own, and
was judged by the flow's own reports and, where named, by the sign-off command's slack and electrical checks
(``signoff run ... --only slack,electrical``) and the own view check on its build. The numbering follows release
1.4's trials 1 to 12.

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 32

   * - trial
     - change
     - why
     - result
   * - 13
     - trial 12 built again: the FIFO's write side in the fence, the receive reset's port buffer joining it after
       global placement, each macro's margin from trial 1's drift
     - the layout that section 1 of the request starts from, mapped before any change to its routing
     - the same figures as run ``compact-2``: setup -18.2 ps at placement, 125 tracks of overflow left by the global
       router, setup +40.6 ps and hold +13.8 ps on the flow's extraction
   * - 14
     - trial 13 with the rest of the ``rx_fclk`` tree hung on the capture branch's first buffer, and a planned
       ``scan_en`` tree built on the global placement (leaves of at most 12 enable pins, at most 6 buffers on a net
       above them, the port net held)
     - the view miss and the lanes' shift hold (findings V1, D2), and the ``scan_en`` slew and hold (D5)
     - setup -17.6 ps at placement, 117 tracks of overflow, setup +45.9 ps and hold +14.1 ps on the flow's
       extraction. Sign-off slack and electrical checks passed: setup +54.1 ps, hold +13.5 ps (``hwdata[9]`` at FF),
       13 of 13 electrical items. The view check passed in both modes. ``rx_fclk``: capture flops 83.7 to 90.4 ps at
       SS and 47.2 to 48.8 ps at FF, the other 286 registers 119.4 to 127.9 ps and 70.3 to 75.7 ps. Hold buffers
       1,099, but one of them (``hold21329``) stood before the D pin of the worst setup endpoint,
       ``u_array.g_unit[2].u_cmac.ri[43]``.
   * - 15
     - trial 14 with the FIFO's read multiplexer (120 cells, 16.1 um2: every cell before the read word whose inputs
       reach only the storage and the read pointer) fenced with the storage
     - congestion attempt 1: the request's first option, one read word crossing instead of eight storage words
     - 156 tracks of overflow against trial 14's 117, and setup +33.6 ps on the flow's extraction. On trial 14 the
       placer had already kept 254 of the 264 storage nets within 30 um of the corner, so the storage did not cross.
       Dropped; the fence of the multiplexer stays in the flow, off.
   * - 16
     - trial 14 with the placement density target at 0.71 in place of 0.74
     - congestion attempt 2: the overflowing gcells lie where the tap bank, the solver and array unit 1 meet at
       the neck between the two macro rows, so spreading the cells there
     - 153 tracks of overflow, setup -19.3 ps at placement. Dropped.
   * - 17
     - trial 14 with 10 um macro channels in place of 12, which widens the centre column from 17 to 25 um
     - congestion attempt 3: the channels are the least used regions (about 21% horizontal and 25% vertical) and
       the centre column the most
     - 189 tracks of overflow, setup -15.0 ps at placement. Dropped before routing, since it also moves pins.
   * - 18
     - trial 14 with a setup margin of 50 ps on the route stage's hold repair
     - the hold buffer before the worst setup endpoint
     - a final DEF equal to trial 14's byte for byte: the buffer came from the shift mode's hold repair, not the
       route stage's. Dropped.
   * - 19
     - trial 14 with the shift mode's hold repair leaving alone the 10,528 nets that lead only to data pins of
       flops, whose hold the route stage had repaired in functional mode
     - trial 18's finding: the shift session does not time functional setup
     - 117 tracks of overflow, setup +48.9 ps and hold +13.9 ps on the flow's extraction; hold buffers 1,098, none
       before a worst setup endpoint. Sign-off slack and electrical checks passed (setup +55.9 ps, hold +13.9 ps),
       and the view check. Its hold margin table set the macros' margins of trial 20.
   * - 20
     - trial 19 with each macro's route-stage margin at 10 ps plus its own worst drift on trial 19: ``u_rx_snap0``
       24, ``u_rx_snap1`` 23, ``u_tx_snap2`` and ``u_tx_snap3`` 22, ``u_mat``, ``u_tx_snap0`` and ``u_tx_snap1``
       19, ``u_fac`` 15 ps (the flops' margin)
     - finding D3: margins from the new layout's drift, no higher
     - 117 tracks of overflow, setup +49.5 ps and hold +14.3 ps on the flow's extraction, hold buffers 1,081.
       Sign-off slack and electrical checks passed (setup +55.1 ps, hold +13.7 ps), and the view check. Taken for
       the recorded run.

The unit trunks of trial 8 (finding H3) were the planned recovery for setup. Setup stayed above +54 ps at sign-off
without them on every trial from 14 on, so they were not tried on this layout; their figures are those of release
1.4's trial 8 on the unfenced layout.

The receive corner
------------------

The one-sided tree puts the first buffer of the capture branch, beside the pin, in front of both the capture flops
(through the branch's second buffer) and the rest of the tree. On trial 20 the rest came 29 to 44 ps after the
capture flops at SS and 21 to 29 ps at FF, inside the specification's window of 20 to 60 ps and 10 to 40 ps. The mean
that the shift budgets count from then lies after the capture flops, and the lanes' shift hold at FF read 17.0 to
19.2 ps on trial 19 with the sign-off extraction, 0.2 to 0.6 ps less than on the global routes. No lane needed a
delay cell.

The ``scan_en`` tree as built has five buffers from the port to every enable pin. The repairs after it took out or
added a few, so the scan enable check counts 2 to 6; the nearest pin was 114.5 ps from the port at FF on trial 19,
about twice the floor, and ``scan_en`` held +80.6 ps in shift mode at FF with no hold buffer on its tree. Its
settling time before a capture edge rose from 1,294.6 ps (run ``compact-1``) to 780.9 ps at SS on trial 19, against
the budget of 3,000 ps.

Macro clocks
------------

``make macro-view-probe`` writes the FF functional model of trial 14 twice, as laid out and with ``u_rx_snap0``'s
clock gate and buffer given zero delay in the timing session::

    as laid out: earliest clk_core pin u_array.g_unit[0].u_cmac.rr_part[2][7]$_DFF_P_/CLK at 108.03 ps, the macro
      at 109.98 ps; model early tree delay 113.71 ps (108.02 ps derated)
    macro earlier: earliest clk_core pin u_rx_snap0.u_ram/clk at 78.75 ps, the macro at 78.75 ps; model early tree
      delay 82.89 ps (78.75 ps derated)
    PASS the model's early clk_core tree delay follows the earliest clock pin, and a macro clocked first sets it

So the fakeram's clock pin counts as a register clock in the views, and a macro clocked earlier than the registers
sets the model's early ``clk_core`` delay. The early-side ``clk_core`` rows of the view check would move by as much,
and they keep about 8 ps of their 20 ps bound at FF, where dropping the macro pads needs some 20 ps. Finding H1
therefore closes with the pads kept, and the margins come from the drift of the fenced layout.

Congestion at global route
--------------------------

Trial 13, the fenced layout as release 1.4 left it, ended global routing with 125 tracks of overflow, its worst gcell
on M6 over the east end of ``u_tx_snap3``. Trial 14 ended with 117. Its 70 gcells over the adjusted capacity lie
on M6 (56), M4 (13) and M2 (1), almost all at x 110 to 130 um and y 40 to 60 um, at the neck where the middle band's
south-east corner meets the east band's north-west corner across the centre column, between the two macro rows. The
223 nets with an x span of 20 um or more that pass those gcells join the east band and the middle band (62), the
centre column and the east band (58), two points of the east band (40), the transmit channels and the column (23) and
the column and the middle band (17). By unit (a cell that synthesis renamed takes the unit of its named neighbours),
they are the solver's own nets (41), array unit 1's (34), array unit 3's (18), the tap bank's (18), the adder tree's
(13) and the snapshot unit to the solver (19). The receive words, ``rst_core_n``, ``scan_en`` and chain 9, which
crossed the transmit row in run ``compact-2``, are no longer among them: the placer kept the FIFO's read multiplexer
by its storage (254 of 264 storage nets within 30 um of the corner), and the planned ``scan_en`` tree has three nets
there.

On M6 a gcell has 8.9 tracks, of which 3.5 to 3.8 are kept back: 2.2 by the router's 25% adjustment and about 1.5
by the via stacks from the M7 straps down to the rails, in the open core and over the macros alike. Over a macro M6 is
the only horizontal layer. After the route stage's repairs the router reports 68 gcell edges over the adjusted
capacity by one track each, all with free tracks, and detailed routing ends with no violation.

Three attempts on this layout (trials 15, 16 and 17) each raised the overflow, to 156, 153 and 189 tracks. The
requirement of no overflow at global route is therefore not met; the best figure is 117 tracks, the recorded layout's
(117 tracks in run ``compact-3``, with 68 gcell edges one track over the adjusted capacity after its repairs), and what limits it is the traffic of the units that straddle the neck, on the one horizontal
layer that the macros leave, with some 40% of its tracks kept back. A cure would move a macro row or a unit, which is
a new floorplan with a new pin table.

.. figure:: ../doc/congestion_compact.png

   Congestion of the recorded layout's global routes, the worse direction of each gcell.

Recorded run
------------

Run ``compact-3`` is ``make signoff VARIANT=compact`` with ``--record`` from an empty build folder at commit
``4282d15`` (trial 20), in a fresh clone at 8 threads (84 min 45 s). The sign-off command passed every check::

    PASS  electrical   13 of 13 items passed, 706 s
    PASS  slack        45 of 45 items passed, 722 s
    PASS  clocks       22 of 22 items passed, 1480 s
    PASS  drc          3 of 3 items passed, 1982 s
    PASS  faults       15 of 15 items passed, 442 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS im2c-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

All 29 own steps of ``make signoff`` passed, the view check among them. The later commits up to the release commit
change the placement stage's supply check and the receive tree's script without moving a byte: a rebuild of each
gave the placed and final DEF of ``compact-3`` (``1c9b88c4...`` for the final DEF). The tables and pictures of the
derivative in ``doc/`` were made from this build (``make lane-table macro-table hold-table branch-table
tree-picture congestion-map hold-margin pin-table spare-table worst-paths macro-view-probe VARIANT=compact``). The
power table by unit was not made again: it compares with a before build whose sign-off power report this machine no
longer holds, so ``doc/power_units_compact.rst`` still gives ``compact-1``.

The five worst setup paths at SS and hold paths at FF (``make worst-paths``, the sign-off's extraction; slack, start,
end, launch and capture clock in ps)::

    setup, SS, func
     49.5  u_array.g_unit[0].u_cmac.yr[2]$_DFFE_PP_ -> u_array.g_unit[0].u_cmac.rr_part[0][31]$_DFF_P_/D
     50.4  u_array.g_unit[3].u_cmac.clear_3$_DFF_P_ -> u_array.g_unit[3].u_cmac.bg_acc_im[47]$_DFFE_PP_/D
     50.6  u_array.g_unit[3].u_cmac.clear_3$_DFF_P_ -> u_array.g_unit[3].u_cmac.bg_acc_im[22]$_DFFE_PP_/D
     52.1  u_array.g_unit[3].u_cmac.clear_3$_DFF_P_ -> u_array.g_unit[3].u_cmac.bg_acc_im[46]$_DFFE_PP_/D
     52.4  u_array.g_unit[0].u_cmac.xi[0]$_DFFE_PP_ -> u_array.g_unit[0].u_cmac.ir_part[1][30]$_DFF_P_/D
    hold, FF, func
     14.3  hwdata[1] -> u_ahb_bridge.transfer_wdata[1]$_DFFE_PP_/D                        - / 80.7
     14.4  hwdata[27] -> u_ahb_bridge.transfer_wdata[27]$_DFFE_PP_/D                      - / 80.2
     14.4  u_solver.u_factor.u_rsqrt.mantissa[23]$_SDFFE_PP0P_ -> ...mantissa[17]$_SDFFE_PP0P_/SI  124.7 / 149.0
     14.5  u_array.g_unit[3].u_cmac.ri_part[0][0]$_DFF_P_ -> u_array.g_unit[3].u_cmac.ri[0]$_DFF_P_/D  127.0 / 154.3
     14.5  u_array.g_unit[1].u_cmac.ii[8]$_DFF_P_ -> u_array.g_unit[1].u_cmac.rr[14]$_DFF_P_/SI      128.3 / 152.0

The sign-off's own worst hold, +13.7 ps at FF, is an AHB input as well; the tool of ``make worst-paths`` reads
those ports 0.6 ps higher. The worst setup paths lie inside the array units' multipliers and accumulators, and the
worst tree offset on the 100 worst setup paths is 39.4 ps (``doc/clock_branches_compact.rst``).

.. figure:: ../doc/layout_routed_compact.png

   The routed derivative of run ``compact-3``.

.. figure:: ../doc/clock_tree_compact.png

   The derivative's ``clk_core`` tree by clock gate branch.

Figures of the recorded run
---------------------------

The figures of ``compact-3`` against ``compact-1`` (release 1.4's recorded derivative). The own figures come from
the steps of ``make signoff VARIANT=compact`` on each build.

================================================  ==============================  ==============================
figure                                            ``compact-1`` (release 1.4)     ``compact-3`` (release 1.5)
================================================  ==============================  ==============================
setup slack, ``func``, SS                         +46.5 ps                        +55.1 ps
hold slack, SS / TT / FF                          +34.6 / +21.8 / +14.6 ps        +30.6 / +20.4 / +13.7 ps
hold of the ``tx0_valid`` and AHB inputs, FF      +30.7 and +14.4 ps              +36.6 and +14.2 ps
view check, worst difference against its bound    +93.3 ps against 81 (failed)    -34.9 ps against 81 (passed)
``rx_fclk`` capture flops, SS / FF                92.3 / 48.8 ps                  90.5 / 48.9 ps
``rx_fclk`` registers, earliest to latest, SS     72 to 191 ps                    the capture flops, then 29 to 44 ps after them
``clk_core`` skew over the registers, SS / FF     19.3 / 17.8 ps                  21.7 / 18.4 ps
``clk_core`` insertion, SS / FF                   290.1 / 172.0 ps                266.4 / 155.9 ps
worst tree offset, 100 worst setup paths, SS      42.0 ps                         39.4 ps
hold buffers                                      1,361                           1,081
macro pins padded                                 573                             529
hold buffers before a worst setup endpoint        0                               0
``scan_en`` settling before a capture edge, SS    1,294.6 ps                      785.5 ps
power, workload and streaming only, TT            49.67 and 43.72 mW              49.83 and 43.91 mW
static IR drop per rail                           0.88% (6.2 mV)                  0.75% (5.2 mV)
utilization, routed                               70.9%                           71.4%
placed cells                                      78,302                          78,938
SLVT share                                        4.2%                            4.1%
wire length                                       482,383 um                      494,408 um
overflow at global route                          62 tracks                       117 tracks
DRC and router violations                         0                               0
================================================  ==============================  ==============================

The hold buffers fall by 280 from ``compact-1``: each macro is repaired to its own measured drift and no more, 529
macro pins are padded against 573, and the ``scan_en`` tree needs none. Above release 1.3's 1,000 the count is
explained by two groups: the macro pins, repaired to 15 to 24 ps where the block's take
15 ps (``doc/macro_clocks_compact.rst``), and the transmit ingress flops' 100 (``doc/hold_buffers_compact.rst``).

Not run or not checked: the power table by unit (above); the trials' figures other than those named as sign-off
checks are the flow's own; trial 17 stopped at global route; the unit trunks were not tried on this layout.

Release runs
------------

After the release commit ``5d1d69a`` (tag ``v1.5``), ``make signoff SIGNOFF_FLAGS=--release`` and ``make signoff
VARIANT=compact SIGNOFF_FLAGS=--release`` ran from clean checkouts at 8 threads, side by side (92 min 5 s and 90 min
29 s)::

    SIGNOFF PASS im2c: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS im2c-compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each compared 20 of 20 recorded figures, passed all 29 own steps, built the six view checksums of its
configuration in the releases document, and left no tracked file changed.
