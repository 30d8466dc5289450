===================
Rajshahi-IM2C ECO 1
===================

ECO 1 makes release 1.2 of ``im2c`` from the routed layout of release 1.1, in metal alone. Every cell of release 1.1
stays where it is with its base layers, and the outline, the pins and the abstract stay as they are. The change wires
seven of the spare cells that release 1.1 placed (Rajshahi-IM2C spare cells) and moves seven pins of the scan control
trees.

Why
===

The ECO makes two changes.

The first (E1) adds ``STATUS.done_seen``, bit 13 of ``STATUS``, a write-1-to-clear flag like bits 8 to 12. It is set
in every cycle in which an update completes, which is the event that ``UPDATES[15:0]`` counts, also once that counter
has saturated. A write of 1 to bit 13 or a core reset clears it, a completion in the cycle of the clearing write leaves
it set, and ``CMD.clear_stats`` leaves it alone. Software that clears the flag and later reads it set knows that an
update has completed in between, whatever the counter shows (Rajshahi-IM2C interface, Registers).

The second (E2) moves the clock gates' test enable from ``scan_mode`` to ``scan_en``. In release 1.1 each of the 42
clock gates takes ``scan_mode`` as its test enable, and ``scan_mode`` stays at 1 throughout test, so a scan capture
passes every clock whatever the gate's enable is. A defect that holds an enable low, such as the solver's or a macro's
``ce``, then escapes scan while every update would hang in the field. This is finding G2 of the review of release 1.1
(Rajshahi-IM2C design review, Release 1.1: clock gating), which that release left open. ``scan_en`` and ``scan_mode``
are both 0 in ``func`` and both 1 in ``shift``, so neither signed-off mode changes. In a capture cycle (``scan_mode``
1, ``scan_en`` 0) every gate now follows its own enable.

The change list and the plan were reviewed before any routing, and the cases E1 to E10 of that review stand in
Rajshahi-IM2C design review, Release 1.2: ECO 1.

How it is made
==============

Frozen start
------------

The design of release 1.1 stays as it is, and ``make`` still builds it. The changes of the RTL, of the top-level
bench and of the register file's unit bench are patches in ``eco/``. ``make eco-src`` applies the first two to copies
of ``rtl/`` and ``tb/`` under ``build/flow/eco1/src``, with a design description that names the copies, and the unit
targets apply the third to a copy of the unit bench. The ECO's layout targets read the final layout of release 1.1
in ``build/flow`` and write under ``build/flow/eco1``.

In the RTL, each ``test_enable`` port of the units and of the macro wrappers takes ``scan_en`` in place of
``scan_mode``, and the register file gains the flag, which ``STATUS`` reads in bit 13::

    always_ff @(posedge clk) begin
        if (rst) begin
            done_seen <= 1'b0;
        end else if (update_done) begin
            done_seen <= 1'b1;
        end else if (write_now && op_addr == ADDR_STATUS && op_wdata[13]) begin
            done_seen <= 1'b0;
        end
    end

The flag is clocked by ``clk_core`` outside the register file's transfer gate, because it must see a completion in
any cycle, also while the bus is idle.

The plan
--------

``make eco-plan`` runs ``eco/eco1.py`` on the final netlist and DEF of release 1.1, with the Liberty function of each
cell and the spare list of the spare stage. The script holds no name of a net or cell that the layout made. It finds
every object of the change by query:

* Registers by their RTL names, which synthesis keeps with a suffix: ``u_scheduler.update_done``,
  ``u_regs.op_wdata[13]``, ``u_regs.rdata[13]``, ``u_regs.busy``, ``u_regs.op_write`` and ``u_regs.op_addr``.
* Logic nets by the function that they compute over the registers. The script gives every register and port 8,192
  random values, with ``op_addr`` on the ``STATUS`` word in half of them, evaluates the netlist's logic, and takes
  the net whose values equal the function wanted. In this way it finds the ``STATUS`` write and the ``STATUS``
  select (both inverted), and it stops when more or fewer than one net computes one of them. It then proves each of
  the two over every state of the registers in its cone (23 and 10 of them), so a net that matches the random values
  by chance is never taken.
* Nets that carry one register's value through buffers: ``busy`` from the register's output and the inverted core
  reset from the output of the core reset synchronizer, each through buffers and inverters alone. Of these nets the
  script takes the one nearest the spare that reads it.
* The clock leaf, a net that the ``clk_core`` port reaches through buffers alone and that clocks flops. A
  clock gate is not a buffer, so a gated clock is never taken (review case E1). Of these
  leaves the one nearest the spare flop is used.
* The spares. For each function the script takes the free spare of its kind whose distances to the nearest pin of
  each net that it taps, plus a quarter of its distance to the middle of the change, add up to the least.

The flag and its read are then built from the spares as::

    done_seen next  =  !reset & update_done  |  !reset & done_seen & !(STATUS write & wdata[13])
    rdata[13] next  =  rdata[13] next of release 1.1  |  busy & STATUS selected & done_seen

For the test enables the script walks the ``scan_mode`` tree below the port's own buffer. A buffer of that tree that
takes its input from the nearest ``scan_en`` net carries ``scan_en`` to its whole branch, and the other loads of that
branch, which are reset bypasses of ``reset_ctrl``, must then move to a ``scan_mode`` net that stays, since the reset
bypass belongs to ``scan_mode``. The script tries every set of buffers and takes the one of least cost, counting 10 um
for each pin that changes and the length of each new connection. It moves four buffers (``rebuffer717``,
``rebuffer718``, ``rebuffer720`` and ``rebuffer721``), which carry all 42 gates between them (9, 11, 12 and 10), and
it moves the three reset bypasses of those branches to the ``scan_mode`` net beside them. That makes 7 pin changes, no
gate moves alone and no buffer is left without loads.

Route and final stage
---------------------

``make eco-route`` loads the final database of release 1.1 and makes the plan's edits. Each spare input that the plan
uses is cut from its tie net and joined to its new net. The spares are held against any change by the flow, so each
one that the plan wires is freed for the edit and held again after it. The route then runs the detailed router alone,
without an incremental global route, because a net whose pins change in such a session loses all its wires. The
detailed router keeps every sound wire, adds only the wire that the new connections need and removes what reached
the cut pins. The new nets, and the tapped nets whose wires lie no higher than M4, are held to M2 to M4 where the
router can. A tapped net with wires above M4 keeps them, since a layer range would have it routed anew. The stage
fails on any wiring fault and on any change of the cell count.

``make eco-final`` runs the flow's own final stage on that database, which it reads under the name of the fill
stage's database. The final stage writes the ECO's database, netlist, parasitics and reports under the file names of
release 1.1, so every check of a final layout runs on the ECO with ``BUILD=build/flow/eco1``, and ``make eco-<target>``
runs any of them (``make eco-views``, ``make eco-measure`` and so on). ``make eco-gds`` writes the GDS.

The plan also writes the change list as a table, and ``make eco-table`` copies it into the documents, so the table
below is generated and never edited by hand.

.. include:: eco1_changes.rst

Spares, nets and masks
======================

Spares used
-----------

The ECO uses 7 spares, 6 gates and 1 D flip-flop, and leaves 700 (Rajshahi-IM2C spare cells, Spares used by ECO 1).
Five of them (the flop, the inverter, the AO22, the AO21 and one NOR2) stand in the cluster of ``spare_tie_118``, at
113 to 116 um east and 112.6 um north, beside ``u_regs.rdata[13]``. The
NOR2 that holds the flag stands in the cluster of ``spare_tie_119`` and the NOR2 of the ``STATUS`` select in that of
``spare_tie_101``. The flop ``spare_dff_78`` takes its clock from ``clknet_leaf_162_clk_core``, a leaf of the free
``clk_core`` tree. No spare is added, removed or moved.

Nets touched
------------

The change list has 31 pin changes on 26 nets:

==============================  =====  ================================================================================
group                           nets   names
==============================  =====  ================================================================================
new nets of the flag            7      ``eco1_update_done``, ``eco1_done_clear``, ``eco1_done_hold``,
                                       ``eco1_done_seen_next``, ``eco1_done_seen_n``, ``eco1_status_done``,
                                       ``eco1_rdata13_next``
nets that the flag taps         8      ``update_done`` and ``op_wdata[13]`` inverted (``_010560_``, ``_001531_``), the
                                       ``STATUS`` write and select inverted (``_048056_``, ``_048047_``), ``busy``
                                       (``_020427_``), the old next state of ``rdata[13]`` (``_070253_``), the inverted
                                       core reset (``net4261``), the clock leaf ``clknet_leaf_162_clk_core``
tie nets of the spares used     3      ``spare_tie_net_101``, ``spare_tie_net_118``, ``spare_tie_net_119``
``scan_en`` tree                4      ``net553``, ``net581``, ``net589``, ``net707``
``scan_mode`` tree              4      ``port_net_scan_mode``, ``net716``, ``net717``, ``net16294``
==============================  =====  ================================================================================

The router may move a few neighbours to make way, so the sign-off bounds the rerouted nets at these 26 and a tenth
more (below).

Masks
-----

The new nets and the taps of the flag keep to M1 to M4, except on three nets that already had wires on M5, which no
layer range held. The ``update_done`` tap gained an M5 branch, and so did two ``scan_en`` nets on their way to moved
buffers. The ``scan_mode`` tree lost its branches to the four moved buffers (on ``net716``, ``net717``,
``port_net_scan_mode`` and ``net16294``), and those ran on M5 and M6. The router removed them with the cut pins, which
is why M6 changes although no new wire reaches it.

===============================  =======  ==================================================================
layers                           changed  by
===============================  =======  ==================================================================
base layers, V0, cells' own M1   no       held by the frozen check
M1 to M4, V1 to V3               yes      the new nets, the taps and the moved pins
M5, V4                           yes      new wire on three nets that had M5 before, ``scan_mode`` branches removed
M6, V5                           yes      the ``scan_mode`` branches removed
M7 to M9, V6 to V9, Pad          no       held by the frozen check
===============================  =======  ==================================================================

.. figure:: eco1_layout_routed.png

   The routed layout of ECO 1, as that of release 1.1 but for the wires of the change.

Masks M1 to M6 and V1 to V5 are made again for release 1.2. The supply, whose rails lie on M1 and M2 and whose straps
and mesh lie on M7 to M9, is unchanged, and so are the pins on M4 and M5.

Sign-off configuration
======================

``signoff/im2c-eco1.toml`` is the ECO's own configuration. It takes the locked limits of release 1.1, the changed RTL
and bench of ``build/flow/eco1/src``, and the ECO's DEF, GDS and synthesis. Its modes, macro, inserted scan, allowed
inputs and crossings are those of release 1.1, and ``signoff/im2c-eco1-streaming.toml`` measures the power of the
stream alone in the window of release 1.1 (``make eco-power-streaming``). Its frozen table holds the ECO to the final
DEF of release 1.1:

=======  ==============================================================================================
key      value
=======  ==============================================================================================
start    the final DEF of release 1.1
keep     ``placement``, ``base_layers``, ``pins``, ``pin_order``, ``outline``, ``ports``, ``clock_tree``
layers   ``M7``, ``M8``, ``M9``, ``V6``, ``V7``, ``V8``, ``V9``, ``Pad``
except   ``spare_dff_78``, the new sink on the ``clk_core`` leaf nearest to it
=======  ==============================================================================================

The sign-off command reads ``layers`` as the layers held unchanged, so the list names those above M6 and not the ones
that the ECO may change. Its goals are these:

==================  ========================================================
figure              goal
==================  ========================================================
``cells_added``     0
``cells_removed``   0
``cells_moved``     0
``cells_resized``   0
``nets_rerouted``   at most 29, the 26 nets of the change list and a tenth more
``power_mw``        at most 58.0 mW, as for release 1.1
==================  ========================================================

Results of run ``signoff-4``:

=========================================  =======================================================================
check                                      result
=========================================  =======================================================================
frozen                                     pass, 16 of 16 items, the spare flop the one excepted clock sink
cells added, removed, moved, resized       0, 0, 0, 0
nets rerouted                              28 (goal at most 29)
slack                                      pass, setup +16.7 ps (SS, ``func``), hold +6.8 ps (FF)
electrical, clocks                         pass
size, placement, crossings, grid           pass
structure                                  pass
rtl                                        pass, 1,721 of 32,959 points resting on random runs
=========================================  =======================================================================

The test enables gain no new load. Each of the four moved buffers keeps its gates, 9, 11, 12 and 10 of them, so only
its own input moves from a ``scan_mode`` net to a ``scan_en`` net, and each ``scan_en`` net gains that one buffer
input while the ``scan_mode`` nets lose it. The electrical check passed on every pin in both modes at SS, TT and FF,
the ``scan_en`` and ``scan_mode`` trees among them: the worst slew of the layout is 222 ps at SS (limit 320 ps) and
the worst load 10.2 fF at FF (limit 23.0 fF). Neither the Liberty views nor the constraints limit fanout.

Equivalence
===========

The sign-off command's ``equiv`` check compares the final netlist with the configuration's synthesized netlist,
register by register. A new synthesis of the changed RTL does not serve there. It builds some logic anew, a
multiplier of the array among it, so the layout, which keeps every cell of release 1.1, no longer matches it gate for
gate, and in a trial the check left 278 points undecided. ``make eco-netlist`` therefore writes the netlist that the
layout realizes: ``eco/patch_netlist.py`` applies the change list to the synthesized netlist of release 1.1. It adds
the seven spares under their layout names, takes the clock leaf at the ``clk_core`` port and the inverted core reset
at an inverter on the reset synchronizer's output (the synthesized netlist has neither the tree nor the buffers),
moves the ``D`` pin of ``rdata[13]`` to the new net and puts the 42 gates' test enables on ``scan_en``. That copy is
the configuration's synthesis, and the ``rtl`` check and the proof below tie it and the layout to the changed RTL.

The ``rtl`` check compares the final netlist with the RTL itself and cannot pair ``done_seen``, which the layout holds
in the spare flop ``spare_dff_78``. The configuration lists ``u_regs.done_seen`` under ``[[retimed]]``, so what the
flag feeds (``rdata[13]`` of the register file) rests on the check's random runs.

``make eco-equiv-final`` proves the routed netlist against the changed RTL with the equivalence checker, every compare
point. The stages of a new synthesis describe another netlist than the layout's, so the checker is guided by the
stages of the synthesis of release 1.1, changed the same way as the layout: ``tools/eco_guide.py`` writes
``done_seen`` as a register on ``clk_core`` with its read into ``rdata[13]`` into every stage, moves the test
enable of all 42 gates to ``scan_en``, and pairs ``u_regs.done_seen`` with the inverted output of ``spare_dff_78``.
This proof carries the priority of a completion over a clearing write in the same cycle, and the flag's independence
from the saturation of ``UPDATES``, which no simulation reaches (review cases E2, E3 and E8).

Checks of the ECO
=================

``make signoff`` runs the steps of release 1.1 and then the same steps on the ECO's layout, with the checks below.
``make ci`` applies the patches and runs the lock, design and bench checks of the ECO's configuration.

==================  ================================  ============================================================
check               target                            what it shows, and the failure it must see
==================  ================================  ============================================================
bench               the ECO's sign-off run            The patched bench clears the flag before each completion,
                                                      across it and after it, with the bus idle, and reads it kept
                                                      over ``CMD.clear_stats``, over writes of 0 and of 1 to the
                                                      other bits and over ``hresetn``. A copy with the flag behind
                                                      the register file's gate fails (review case E1).
unit bench          ``make eco-unit``,                The register file's unit bench drives a completion into the
                    ``make eco-unit-selftest``        cycle of the clearing write and the cycles around it. The
                                                      self-test lets the clear win, and every run must fail.
capture             ``make capture-check``,           In the routed netlist, with ``scan_mode`` at 1, each gate
                    ``make capture-selftest``         passes no edge with its enable and ``scan_en`` low, and every
                                                      edge with either high. All 42 gates of release 1.1 must fail.
reset               ``make eco-reset-check``,         Every bit of ``STATUS`` is known after each reset, in the
                    ``make eco-reset-selftest``       changed RTL and the routed netlist. A copy without the flag's
                                                      reset must fail on ``STATUS[13]`` (review case E4).
scan shift          ``make eco-scan-shift``           All ten chains shift through the routed netlist.
spares              ``make eco-spare-check``,         Each used spare has every pin on the net of the change list,
                    ``make eco-spare-selftest``       every other spare is tied and in its place of release 1.1.
                                                      Copies that give a used input another net or put it back on
                                                      its tie net must fail (review case E9).
invariants          ``make eco-invariants``           The units' bound rules hold in the bench runs on the changed
                                                      RTL, the clock gates' among them.
==================  ================================  ============================================================

The capture and reset checks are described in Rajshahi-IM2C scan and reset checks.

Not checked
-----------

* The timing of ``scan_en`` in capture. Both signed-off modes hold ``scan_en`` constant, so the path from its pin
  to the gates' test enables is timed in neither (review case E6, and Rajshahi-IM2C scan and reset checks, Capture).
* The saturation of ``UPDATES``, which no simulation reaches. The flag takes the scheduler's ``update_done``
  register ahead of the counter, and the equivalence of the routed netlist carries that (review case E3).
* The rule that a completion in the cycle of the clearing write leaves the flag set, at the ports. The ports show
  neither cycle, so the rule rests on the unit bench and on the equivalence (review case E2).
* The spare flop of the flag in test. It is on no chain, so it powers up unknown in test and its logic can be
  tested only in sequence (review case E7).
* Devices in the layout. ASAP7 has no LVS deck, so no check extracts devices, as in release 1.1.

Views
=====

``make eco-views`` writes the hand-off views from the ECO's layout, and ``make eco-check-views`` checks them against
the ECO's flat timing and writes the table below. The LEF abstract is byte for byte that of release 1.1.

Views against flat timing
-------------------------

.. include:: eco1_view_timing.rst

Figures
=======

Release 1.1 is run ``signoff-3``, and release 1.2 is run ``signoff-4``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.1
     - release 1.2
   * - power, workload at TT
     - 50.00 mW
     - 49.98 mW
   * - power, streaming only at TT
     - 44.32 mW
     - 44.32 mW
   * - setup slack, ``func``, SS, 5% OCV
     - +16.7 ps
     - +16.7 ps
   * - hold slack, every mode and corner
     - +6.9 ps (FF)
     - +6.8 ps (FF)
   * - ``clk_core`` skew, every sink, SS / FF
     - 30.6 / 21.0 ps
     - 30.6 / 21.0 ps
   * - ``clk_core`` insertion, SS / FF
     - 264.5 / 154.7 ps
     - 264.5 / 154.7 ps
   * - ``rx_fclk`` insertion to the capture flops, SS / FF
     - 108.1 / 55.0 ps
     - 108.1 / 55.0 ps
   * - lane pin-to-flop delay from the group mean, SS / FF
     - 2.8 / 1.6 ps
     - 2.8 / 1.6 ps
   * - lane setup and hold slack, worst lane, SS
     - 114.8 and 89.2 ps
     - 114.8 and 89.2 ps
   * - lane setup and hold slack, worst lane, FF
     - 108.9 and 140.2 ps
     - 108.9 and 140.2 ps
   * - static IR drop per rail
     - 0.76%
     - 0.76%
   * - SLVT share
     - 5.1%
     - 5.1%
   * - utilization, placed and routed
     - 55.6% and 58.7%
     - 55.6% and 58.7%
   * - cells added, removed, moved, resized
     - --
     - 0
   * - nets rerouted
     - --
     - 28
   * - masks changed
     - --
     - M1 to M6, V1 to V5
   * - routed netlist against the RTL
     - 794 of 794
     - 794 of 794
   * - coverage, lines and branches
     - 97.7% and 95.4%
     - 97.8% and 95.4%
   * - mutants caught, all and control
     - 28/30 and 19/20
     - 29/30 and 19/20

Setup slack is that of release 1.1, and hold slack is 0.07 ps less. The mutants differ from those of release 1.1 because
the sign-off draws them from the changed RTL. Its draw set aside one mutant by rule, since it changed only scan mode,
and the two survivors are ``rsqrt.sv:128`` and ``solver.sv:425``, as in release 1.1. The ECO keeps the clock tree of
release 1.1, which sets the setup margin (Rajshahi-IM2C releases, Release 1.2, Known weaknesses).

A later change in metal
=======================

Once release 1.2 was out, ECO 1 was folded into the RTL and the benches, and its make targets and patches were
removed. Its checks now run on the design itself: ``make unit`` and ``make unit-selftest`` (the register file's unit
bench, whose self-test lets the clearing write win), ``make capture-check`` and ``make capture-selftest``, and
``make reset-check`` with ``make dft-selftest``, which must see a copy of the RTL without the reset of
``done_seen`` fail on ``STATUS[13]``. The unit bench now also counts ``UPDATES[15:0]`` up to all ones and reads the
flag set by completions past that point, which the list above left to the equivalence.

``eco/`` keeps what a later change in metal reuses. ``eco/eco_lib.py`` reads the routed netlist, its DEF and the Liberty
functions, finds registers by their RTL names and logic nets by the function that they compute, proves each net over its
cone, follows buffer trees, picks the free spare of a kind nearest to the nets that it taps, and writes the edit
commands, the change list and its table. A later change needs a short plan script of its own on that library, as
``eco/eco1.py`` is for ECO 1, run on the final netlist and DEF of the release that it starts from and on that build's
spare list. ``eco/eco_route.tcl`` loads the database that ``ECO_START`` names, makes the edits of the file that
``ECO_EDITS`` names and routes the changed nets as Route and final stage above describes, with ``ECO_TOP_LAYER`` as the
highest layer of the new wires, and the flow's final stage then runs on its result. The make targets of release 1.2 show
how these were chained. ``eco/patch_netlist.py`` and the equivalence guide name the nets of ECO 1, so a later change
adapts copies of them.
