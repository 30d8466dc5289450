Release 1.4: the compact derivative
===================================

The compact derivative ``im2c-compact`` is the block in an outline of 226.260 x 113.130 um, 82% of release 1.3's
area, for a chip whose slot between the neighbours is narrower. It is built from the same synthesized netlist, the
same constraints and the same flow as the block, with the settings of ``flow/settings_compact.tcl`` and the
floorplan that the specification plans for it (Rajshahi-IM2C specification, Compact derivative). The plan was fixed,
with its pin table, and reviewed by reading before the first placement (Design review, Release 1.4). The block itself
is built byte for byte as in release 1.3: its placed DEF equals release 1.3's (the checksum that ``make ci`` holds),
and a rebuild of its final DEF and GDS at the first commit of this work gave release 1.3's checksums.

Trials
------

Every trial ran the whole flow from the block's synthesized netlist at 8 threads, in a build folder of its own. The
figures are the flow's own, on its extraction, unless a sign-off check is named. The block's placement stage reads
-20.9 ps of setup at SS on the same flow.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - trial
     - change
     - why
     - result
   * - 1
     - the plan as specified: two macro rows, placement density 0.74
     - the first placement of the plan
     - 67.7% at placement, setup -16.1 ps at placement and +42.7 ps on the global routes, 62 tracks of overflow left
       by the global router (13,088 in its first routes), 0 router violations, setup +38.0 ps and hold +15.0 ps
       routed, 1,069 hold buffers. The sign-off's slack check read setup +46.6 ps and hold +14.6 ps.
   * - 2
     - routability-driven global placement
     - the overflow at the foot of the middle band
     - a placement identical to trial 1's, byte for byte: the placer's own estimate found nothing to spread. Dropped.
   * - 3
     - 200 congestion passes of the global router in place of its default
     - the same overflow
     - the same 62 tracks. Dropped.
   * - 4
     - a placement density cap of 55% over the foot of the middle band (45 to 78 um by 46 to 80 um), taken off
       again before legalization
     - the hot spot of the congestion map, where the transmit snapshot buses rise to the array
     - 35 tracks of overflow, but setup at placement -25.2 ps, worse than the block's -20.9 ps. Dropped.
   * - 5
     - the macros clocked straight from their clock gates, and a route-stage hold margin of 29 ps on the macro
       pins
     - finding H1, with the setup room of over 440 ps on every macro input and gate enable in release 1.3
     - the gate (``ICGx1``) driving a macro clock pin without the buffer after it took 193 ps at SS, so the macros
       came about 110 ps after their drivers, and hold buffers rose to 1,724. Dropped.
   * - 6
     - trial 1 with a route-stage hold margin of 24 ps on the macro pins
     - the macro pins of trial 1 lost up to 13.9 ps of hold slack from the route stage to the sign-off extraction
       (``u_mat``), so 24 ps keeps 10 ps at sign-off
     - setup +39.5 ps and hold +14.9 ps routed, 1,361 hold buffers, 0 router violations. Taken for the first
       recorded run.
   * - 7
     - a trunk buffer for each array unit's six clock gates, fed from the deepest net that the gates share once the
       tree is built, and the tree evened out again
     - finding H3
     - the gates of each unit share only the root's net, and the tree could not be evened out again (skew 81 ps,
       1,789 hold buffers). The worst tree offset on the 100 worst setup paths was 41.6 ps. Dropped.
   * - 8
     - the same trunk buffers put in before the tree is built, fed from the clock port
     - finding H3
     - skew 17.7 ps over the registers, insertion 280.9 ps, worst tree offset 34.1 ps against trial 6's 42.0 ps, setup
       +49.1 ps routed against +39.5 ps, hold +14.0 ps, but 1,474 hold buffers against 1,361. Left for a later
       revision, as the findings table says.
   * - 9
     - the FIFO's write side (storage, write pointer, overflow flags, read-pointer synchronizer and the receive
       reset's synchronizer) joins the capture fence in the column between the fence and ``u_tx_snap0``
     - the first recorded run failed the view check on the receive ports (below): the FIFO's storage stood at x 196 to
       205 um beside its read side, so the ``rx_fclk`` tree reached 191 ps against 92 ps at the capture flops
     - ``rx_fclk`` insertion 102.7 ps, setup -18.9 ps at placement and +46.6 ps routed, hold +13.4 ps, 1,360 hold
       buffers, but the receive reset's port buffer, whose pin lies at the foot of the column, was legalized more than
       10 um away (floorplan check). Dropped.
   * - 10
     - trial 9 with that port buffer in the fence from the floorplan on
     - the floorplan check of trial 9
     - the view check passed, but the placement changed: setup -25.6 ps at placement, worse than the block's, and
       +19.1 ps routed, on the adder tree into ``est_q``. Dropped.
   * - 11
     - trial 9 with that port buffer joining the fence after global placement, so that global placement sees trial
       9's input
     - trial 10's loss at placement
     - setup -18.2 ps at placement and +40.4 ps routed, hold +13.5 ps, but 1,523 hold buffers, over the 1,500
       allowed, 806 of them on 425 macro pins at the 24 ps margin. Dropped.
   * - 12
     - trial 11 with each macro's own margin from its worst drift on trial 1 (``u_mat`` 24, ``u_tx_snap1`` 23,
       ``u_tx_snap0`` and ``u_tx_snap2`` 21, ``u_fac`` and ``u_tx_snap3`` 20, ``u_rx_snap1`` 19, ``u_rx_snap0``
       17 ps)
     - trial 11's hold buffers
     - setup -18.2 ps at placement and +40.6 ps routed, hold +13.8 ps, 1,424 hold buffers, the view check passed.
       Taken for the second recorded run.

Congestion at global route
--------------------------

The congestion map sets the router's wires against its adjusted capacity (the tracks less those that macros, the
grid and the 25% layer adjustment block), gcell by gcell and by named region (``make congestion-map``). The block's
map was made on release 1.3's build, the derivative's on its recorded layout (trial 6, run ``compact-1``).

========================  ===================  ===================
region                    release 1.3, H / V   compact, H / V
========================  ===================  ===================
middle band               46.1% / 28.2%        47.5% / 38.1%
east column or east band  26.8% / 19.3%        34.8% / 25.4%
centre column             --                   45.9% / 35.9%
snapshot channels         19.4% / 23.5%        21.6% / 26.5%
whole core                30.4% / 20.0%        34.7% / 25.6%
========================  ===================  ===================

The middle band carries about the same horizontal load as the block's, against the 55% that the plan feared,
because the placer drew unit 1 and the solver's logic into the west column and the centre column (the budget table in
the specification gives the area placed in each region). The hot spot lies at the foot of the middle band over the
gap between the transmit pairs, as in the block, and over the east end of ``u_tx_snap3``, where only M6 is free.
The router's first routes overflowed by 13,088 tracks (release 1.3: 16,874) and it stopped at 62 (release 1.3: 97),
all of them there. Three attempts (trials 2, 3 and 4) did not remove them without a loss elsewhere. Detailed routing
finished with no violation, as it did for release 1.3. The requirement of no overflow at global route is therefore
not met, by 62 tracks of 817,267 used (0.008%).

.. figure:: ../doc/congestion_compact.png

   Congestion of the derivative's global routes, the worse direction of each gcell.

Findings of the review of release 1.3
-------------------------------------

H1, the macros' hold. On release 1.3's build the macro clock table (``make macro-table``) gives the 447 padded macro
pins their cause. Every macro input asks for 50 ps of hold with the 10% derate of the typical-only view, and no
clock offset covers that: ``u_mat`` and ``u_fac`` are clocked 11 to 13 ps before the registers that feed them, the
receive macros 1 to 4 ps after and the transmit macros 2 to 5 ps before. Their inputs and gate enables keep at
least 445.5 ps of setup at SS, so the setup side could pay for an earlier clock. But the buffer between each macro's
gate and its clock pin is what drives the pin: without it (trial 5) the gate took 193 ps at SS and the macro came
110 ps late. The pads therefore stay. The macro pins lost up to 18.3 ps of hold slack from the route stage to
sign-off in release 1.3 and up to 13.9 ps in the derivative's first layout, against about 2 ps at the flops, so the
derivative's macro pins are repaired on the routes to a margin of their own, 24 ps, set through a larger hold
uncertainty at their clock pins during that repair alone. The derivative's recorded run gives its macro table
(``doc/macro_clocks_compact.rst``).

H2, the exception counts. The exceptions check counts each exception command once across the modes (a loop's body
once) and adds, for each call, the endpoints that it covers at SS, without merging them. Release 1.3 removed the case
analysis on ``scan_en`` in shift mode, which takes the count from 12 to 11. The shift mode's crossing loop bounds every
pair of clocks with a ``set_max_delay`` and a ``set_false_path -hold``, and each of the 10,800 ``scan_en`` pins (10,758
scan flop enables and 42 clock gates) is reached by two copies of ``scan_en`` timed against foreign clocks, each
counted by both lines: 4 x 10,800 = 43,200, the whole rise from 1,218 to 44,418. The exceptions check run alone on
the release 1.3 build gives 12 and 1,218 with release 1.2's shift constraints, and again with the case analysis put
back. In ``func`` every entry covers what its reason says. In shift mode the false hold paths also hide the
capture-edge hold of the functional crossings: with the clocks pulsed together, 83 ``clk_core`` flops that take data
from ``rx_fclk`` (38) and ``hclk`` (45) would miss hold by up to 58.0 ps at SS and 42.9 ps at FF. The constraints'
comment assumes the tester pulses the clocks apart, while the integration note let them be pulsed together. The note
and the scan document now require ``clk_core`` apart in capture, and no constraint changes, so the block keeps its
checksums.

H3, the tree offset. A common trunk buffer for each array unit's six clock gates was tried twice (trials 7 and 8).
Fitted after the tree, the unit's gates shared only the root's net, and the tree could not be evened out again.
Fitted before the tree, the builder balanced it, and the worst tree offset on the 100 worst setup paths fell from
42.0 ps to 34.1 ps, the worst of them no longer inside a multiplier, with routed setup from +39.5 to +49.1 ps. The
hold buffers rose from 1,361 to 1,474, and the change was left for a later revision.

H4, the power by unit. The power table now gives a renamed cell the unit that the layout picture gives it (the unit
of most of its neighbours by net), so that the combinational power no longer stands in the top level.

Recorded run
------------

Run ``compact-1`` is ``make signoff VARIANT=compact`` with ``--record`` from an empty build folder at commit
``853dc8b`` (trial 6), in a fresh clone at 8 threads. The sign-off command passed::

    PASS  slack        45 of 45 items passed, 579 s
    PASS  clocks       22 of 22 items passed, 2510 s
    PASS  faults       15 of 15 items passed, 446 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS im2c-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Of the 27 own steps of ``make signoff``, 26 passed. The check of the hand-off views against flat timing failed::

    FAIL ss func rx_rst_n in setup: model 1790.10 ps, flat 1696.80 ps, difference +93.30 ps, more than 81 ps
    FAIL ss shift rx_data[0] to rising capture hold: model 5.46 ps, flat 95.63 ps, difference -90.17 ps, more than 81 ps
    FAIL ss shift rx_fclk insertion early: model 71.82 ps, flat 162.24 ps, difference -90.42 ps, more than 81 ps

A Liberty model has one early and one late clock tree delay for each clock, the earliest and the latest register.
For ``rx_fclk`` the earliest are the capture flops on their short branch (72 ps at SS) and the latest the FIFO's write
side, which the placer had put at the east end of the die beside the read side (x 196 to 205 um, 191 ps). A port
budget that counts from the mean arrival therefore reads up to 93 ps apart in the model and flat, against the 81 ps
(2% of the period) that the check allows. In release 1.3 the same spread was 90 to 145 ps and the difference 53 ps.
The port hold check (``make port-hold``, added after this run) was run on this build with the run's own extraction
and passed: +27.2 ps from the transmit reference, +30.7 ps from ``tx0_valid``, +14.4 ps from the AHB inputs
(``haddr[4]``), +146.5 ps from the lanes, and +58.4 and +54.9 ps to the AHB and uplink outputs at FF.

Trials 9 to 12 fenced the FIFO's write side beside the capture fence, as the plan has it, which brought the views
within 1 ps of flat timing. Run ``compact-2`` is the second recorded run, at commit ``96fcdb4`` (trial 12). It was
stopped once two sign-off checks had failed::

    FAIL  electrical   4 of 13 items passed, 766 s
        fail slew/func/SS: 26 pins over; worst rebuffer679/A 1.037 ns (at most 0.32)
        fail capacitance/shift/SS: 1 pins over; worst hold22310/Y 45.11 fF (at most 23.04)
    FAIL  slack        43 of 45 items passed, 770 s
        fail hold/shift/FF: -0.004408 ns (at least 0), rx_data[2] to u_capture.rise_data[2]$_DFF_P_/D

With the FIFO in the corner, the registers that the shift budgets of the receive ports count from are clocked at 42
ps at FF, against 48 ps at the capture flops, so the lanes' input data arrives too early for their hold, and the
lanes' nets are held against repair to keep them equal. The repair of the ``scan_en`` tree also left its port net
driving 26 buffers with a slew of 1.04 ns. Neither can be mended without a new layout and a new recorded run, so the
fence was switched off again in commit ``8549fcd``, which builds the layout of ``compact-1`` byte for byte (the same
6_final.def). The view check stays open in ``signoff/pending``, with its figure.

Figures of the recorded run
---------------------------

The figures of ``compact-1`` against release 1.3's recorded run ``signoff-5``. The own figures come from the steps of
``make signoff`` on its build.

================================================  ==============================  ==============================
figure                                            release 1.3, block              compact derivative
================================================  ==============================  ==============================
die area                                          31,120.1 um2                    25,596.8 um2
utilization, placed and routed                    55.7% and 58.0%                 67.7% and 70.9%
setup slack, ``func``, SS                         +53.0 ps                        +46.5 ps
hold slack, SS / TT / FF                          +33.9 / +21.2 / +13.4 ps        +34.6 / +21.8 / +14.6 ps
``clk_core`` skew over the registers, SS / FF     20.5 / 15.4 ps                  19.3 / 17.8 ps
``clk_core`` insertion, SS / FF                   278.0 / 163.8 ps                290.1 / 172.0 ps
worst tree offset, 100 worst setup paths, SS      39.3 ps                         42.0 ps
``rx_fclk`` to the capture flops, SS / FF         90.4 / 48.0 ps                  92.3 / 48.8 ps
hold buffers                                      1,000                           1,361
macro pins padded                                 447                             573
scan chain hops between clock branches            35                              35
spare cells                                       708                             705
placed cells                                      77,779                          78,302
power, workload and streaming only, TT            50.09 and 44.17 mW              49.67 and 43.72 mW
static IR drop per rail                           0.75% (5.2 mV)                  0.88% (6.2 mV)
SLVT share                                        5.0%                            4.2%
wire length                                       510,600 um                      482,383 um
DRC stock-rule markers (not judged)               54,438                          47,796
``scan_en`` settling before a capture edge, SS    1,374.5 ps                      1,294.6 ps
================================================  ==============================  ==============================

The hold buffers rise by 361, and the macro pins padded by 126: the macro pins are repaired to 24 ps on the routes
against 15 ps in release 1.3, and they take 830 buffer counts on 573 pins (Clocks, setup and hold at the SRAM macros,
in ``doc/macro_clocks_compact.rst``). On the recorded layout the worst macro pin lost 17.1 ps from the route stage
to sign-off (``u_mat.u_ram/addr_in[1]``), more than the 13.9 ps of trial 1 that set the margin, and still held +32.5
ps at sign-off, since the repair leaves the macro pins above the margin. The hold buffer table is
``doc/hold_buffers_compact.rst``.

The five worst setup paths at SS and hold paths at FF, from ``make worst-paths`` with the sign-off's extraction
(slack, start, end, launch and capture clock in ps)::

    setup, SS, func
     46.1  u_array.g_unit[2].u_cmac.yi[17]$_DFFE_PP_ -> u_array.g_unit[2].u_cmac.ri_part[2][25]$_DFF_P_/D  287.1 / 238.2
     46.3  u_array.g_unit[2].u_cmac.yi[17]$_DFFE_PP_ -> u_array.g_unit[2].u_cmac.ri_part[2][29]$_DFF_P_/D  287.1 / 238.2
     47.8  u_array.g_unit[2].u_cmac.yr[11]$_DFFE_PP_ -> u_array.g_unit[2].u_cmac.rr_part[1][25]$_DFF_P_/D  286.2 / 234.9
     48.4  u_array.g_unit[2].u_cmac.yi[3]$_DFFE_PP_ -> u_array.g_unit[2].u_cmac.ii_part[0][30]$_DFF_P_/D  286.4 / 238.6
     48.5  u_array.g_unit[2].u_cmac.yi[17]$_DFFE_PP_ -> u_array.g_unit[2].u_cmac.ri_part[2][28]$_DFF_P_/D  287.1 / 238.2
    hold, FF, func
     14.6  u_array.g_unit[1].u_cmac.ir_part[1][1]$_DFF_P_ -> u_array.g_unit[1].u_cmac.ir_part[1][0]$_DFF_P_/SI  142.6 / 167.8
     14.7  u_solver.delta[18]$_DFFE_PP_ -> u_solver.mat_wd[1]$_DFFE_PP_/SI  139.5 / 166.2
     14.7  u_array.g_unit[2].u_cmac.ri[0]$_DFF_P_ -> u_array.g_unit[2].u_cmac.ri[12]$_DFF_P_/SI  137.5 / 160.6
     14.8  u_array.g_unit[2].u_cmac.ri_part[0][8]$_DFF_P_ -> u_array.g_unit[2].u_cmac.ii_part[1][0]$_DFF_P_/SI  136.5 / 159.0
     14.8  u_solver.u_factor.column_rinv[23]$_DFFE_PP_ -> u_solver.u_factor.issue_yr[11]$_DFFE_PP_/SI  136.5 / 162.7

The worst setup paths lie inside array unit 2's multiplier, launched about 49 ps later on the clock than they are
captured, and the worst hold paths are scan hops inside one branch.

.. figure:: ../doc/layout_routed_compact.png

   The routed derivative.

.. figure:: ../doc/clock_tree_compact.png

   The derivative's ``clk_core`` tree by clock gate branch.

Not run or not checked: the hold margin table of the derivative (``make hold-margin``) was not made; the trials'
figures other than trial 1's sign-off slack check are the flow's own; the port hold check ran after the recorded run
on its build, not inside it.
