Release 1.2: ECO 1 in metal alone
=================================

ECO 1 adds ``STATUS.done_seen`` from spare cells and moves the 42 clock gates' test enable from ``scan_mode`` to
``scan_en``, on the routed database of release 1.1 (Rajshahi-IM2C ECO 1). The layout of release 1.1 was built again
from its commit and gave the GDS checksum of release 1.1 (``cd64a1d0...``) before any ECO stage ran on it.

Plan and route
--------------

The plan found the nets that the flag taps by query on the final netlist and DEF of release 1.1. A first version took
the inverted core reset as the net whose random-pattern signature equalled it, and the net that it found,
``_048331_``, was a logic net that matched by chance. The plan now follows the reset and ``busy`` through buffers and
inverters from their sources, and proves the two decoded nets over every state of their cones::

    status_address_n and status_write_n proved over every state of their 10 and 23 inputs
    taps: update_done_n=_010560_, wdata13_n=_001531_, status_write_n=_048056_, status_address_n=_048047_,
      rdata13_next=_070253_, busy=_020427_, reset net4261, clock clknet_leaf_162_clk_core
    test enables: 42 gates, 42 behind 4 moved buffers (rebuffer717, rebuffer718, rebuffer720, rebuffer721),
      0 moved alone, cost 80.7 um
    31 pin changes on 26 nets

The route stage ran the detailed router alone on the edited database, with the new nets and the tapped nets that lay
no higher than M4 held to M2 to M4. It finished with no router violation and no open net, and the frozen check later
counted 28 rerouted nets. The aim was no layer above M4, and two things took the change to M6. Three tapped nets
(the ``update_done`` tap and two ``scan_en`` nets) already had wires on M5. A layer range on such a net makes the
router route it anew, so those nets were left free and gained M5 branches. The ``scan_mode`` branches to the four
moved buffers ran on M5 and M6, and the router removed them with their cut pins. Masks M1 to M6 and V1 to V5 therefore
change, and no wire or via on M7 and above.

Equivalence
-----------

The change request takes ``files.synth`` from a synthesis of the patched RTL. That synthesis builds the multipliers of
array unit 3 in another form than release 1.1, so the sign-off's ``equiv`` check, which pairs the layout with that
netlist register by register, could not decide them (run ``eco-resynth-trial``, 811 s)::

    ERROR equiv  registers: 278 of 10772 registers' next states are undecided: u_array.g_unit[3].u_cmac.ii_part[0][10],
      u_array.g_unit[3].u_cmac.ii_part[0][13], ...

The layout keeps every cell of release 1.1, so the configuration now takes the synthesized netlist of release 1.1
with the change list applied (``make eco-netlist``), and the ``equiv`` check passed on it.

``make eco-equiv-final`` proves the routed netlist against the patched RTL with the stages of release 1.1 as the
checker's guide. With the change written into the three middle stages alone (run ``eco-equiv-a``), the ladder left
one compare point, ``rdata[13]``, undecided, because the other 22 stages of the ladder still read it as release 1.1
does, and the search without the ladder found no relation between the registers::

    hints: data only. With them: ladder: budget-exhausted: 1 compare points are not decided: _5132_[13]@1
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

With the change written into all 25 stages (run ``eco-equiv-b``), every point was proved in 25 s::

    compare points proved equivalent: 794
    Verdict: EQUIVALENT (exit 0)

The recorded run
----------------

``signoff-4`` ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``cbd385b`` with an empty build
folder and 8 threads, in 77 minutes. It built release 1.1 to its views, ran its configuration and own steps, then
built ECO 1 on that database and ran the ECO's configuration and steps. All 44 steps passed, and the clone's work tree
was unchanged afterwards but for ``runs/signoff.csv``, so the generated change list, view table and pictures equal the
committed ones. The sign-off command's verdicts::

    SIGNOFF PASS im2c: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS im2c-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

and the frozen check and goals of the ECO::

    PASS  frozen       16 of 16 items passed, 258 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        12 of 12 items passed, 0 s

The lock check was not applicable in that clone, which had no locked copy beside it, and the ECO's configuration
lists no planted fault. The release run repeats the whole sign-off with ``--release``.

==========================================  ==================  ==================
figure                                      release 1.1         ECO 1
==========================================  ==================  ==================
setup slack, ``func``, SS                   +16.7 ps            +16.7 ps
hold slack, worst (FF)                      +6.9 ps             +6.8 ps
power, workload at TT                       50.00 mW            49.98 mW
power, streaming only at TT                 44.32 mW            44.32 mW
``clk_core`` skew, SS / FF                  30.6 / 21.0 ps      30.6 / 21.0 ps
``clk_core`` insertion, SS / FF             264.5 / 154.7 ps    264.5 / 154.7 ps
lane setup and hold, worst, SS              114.8 and 89.2 ps   114.8 and 89.2 ps
IR drop per rail                            0.76%               0.76%
wire length                                 487,362 um          487,466 um
cells added, removed, moved, resized        --                  0, 0, 0, 0
nets rerouted                               --                  28 (goal 29)
routed netlist against the RTL              794 of 794          794 of 794
coverage, lines and branches                97.7% and 95.4%     97.8% and 95.4%
mutants caught, all and control             28/30 and 19/20     29/30 and 19/20
clock gates following their enable          0 of 42             42 of 42
==========================================  ==================  ==================

The ECO's mutants are drawn from the changed RTL. The draw set aside the clock gate's inverted test enable by rule,
since that enable is now ``scan_en`` and the mutant changes scan mode alone, and ``rsqrt.sv:128`` and
``solver.sv:425`` survived as in release 1.1.

Not checked
-----------

The timing of ``scan_en`` in a capture cycle, the saturation of ``UPDATES`` in simulation, and the spare flop in
test stay open (Rajshahi-IM2C ECO 1, Not checked). The capture check and the unit bench run without delays.
