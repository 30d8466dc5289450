Scan shift hold and scan_out in functional mode
===============================================

Run d left two faults in scan. Sign-off timing missed hold in shift mode from
``scan_in[2]`` to ``u_solver.bound_length[0][3]`` by 16 to 17 ps at every corner,
and the four-state reset check failed on the netlist because six chains end on
registers without reset, so their ``scan_out`` stayed unknown in functional mode.
Run e (``scan-shift-hold`` in the table of runs) is the same flow with both fixed,
built from synthesis to GDS and the views
(``make final views BUILD=build/flow3``).

Shift hold
----------

The path was a port buffer straight into the first flop's scan input. The shift
stage had read 15 ps of hold there on placement estimates, and the global routes
gave 4.7 ps, yet sign-off found -16.9 ps at FF with 0.53 fF on the port buffer's
output and no wire delay at all. The sign-off timing logs show why:

.. code-block:: text

   [WARNING STA-1650] .../parasitics/FF.spef ..., net port_buffer_scan_in\[2\] not found.
   [WARNING STA-1648] .../parasitics/FF.spef ..., instance port_buffer_scan_in\[2\]:Y not found.

The floorplan named the port buffers it adds after their ports, brackets included
(``port_buffer_scan_in[2]``). The database keeps such a name unescaped, so the
parasitics no longer match the netlist, and sign-off timed the 18 nets of these
buffers (the scan inputs and the unread AHB inputs) without wires. The floorplan
now names them without brackets (``port_buffer_scan_in_2``), and sign-off reads
parasitics on every net of run e.

The shift repair also moved behind the global route (``5_2_shift_hold``), where
it times the routes instead of placement estimates. Every cell already placed is
held during this repair. Without that, a trial on run d's global route resized
functional cells (a ``rebuffer`` cell from BUFx3 down to BUFx2) because shift mode
has setup to spare everywhere, and the shift session does not time the functional
paths. With the cells held, run e found 3 scan inputs under the 15 ps margin
(worst -1.2 ps) and added 40 buffers. The stage writes the worst hold from each
scan input and every scan flop input under 0 ps into
``reports/shift_hold.scan.txt``. The log lines are kept with the tools.

scan_out in functional mode
---------------------------

The stitch stage now drives each ``scan_out`` through an AND2 with ``scan_mode``
ahead of the port buffer, so ``scan_out`` is 0 in functional mode as in the RTL.
The scan shift check and the floorplan check trace a chain through such a gate
only when its other input comes from ``scan_mode`` through buffers.

Results
-------

Run d's figures are from build ``flow2`` and its sign-off
(``signoff run --only slack``). Run e's sign-off was the same command on
``build/flow3``. Hold in shift mode at sign-off now ends on flop-to-flop scan paths
that the functional mode shares, so both modes give the same worst figure.

=========================================  =====================  ==================
figure                                     run d                  run e
=========================================  =====================  ==================
sign-off hold in shift, SS / TT / FF (ps)  -15.8 / -16.4 / -16.9  35.6 / 22.3 / 12.0
sign-off hold from scan_in, worst FF (ps)  -16.9 (scan_in[2])     22.5 (scan_in[3])
sign-off hold from scan_in, worst SS (ps)  -15.8 (scan_in[2])     63.4 (scan_in[3])
nets without parasitics at sign-off        18                     0
sign-off setup SS (ns)                     0.044                  0.034
setup WNS, flow extraction (ns)            0.036                  0.029
hold WNS, flow extraction (ns)             0.013                  0.012
cells                                      80,639                 81,138
SLVT share                                 4.4%                   3.4%
utilization                                57.1%                  58.5%
global route edges over adjusted capacity  107                    50
router violations                          0                      0
scan shift, routed netlist                 not run                pass
reset check, placed netlist                fail (scan_out)        pass
reset check, routed netlist                not run                pass
equivalence, routed netlist                not run                pass
=========================================  =====================  ==================

The sign-off slack check passed all 45 items on run e. The per-port figures come
from a separate timing run on sign-off's own database and parasitics, since its
reports list only the worst paths. The own measurements (``make measure``) pass
at both corners, with 24.7 ps of ``clk_core`` skew and 248.1 ps of insertion at SS.
The scan shift check shifted all ten chains of the routed netlist, clock trees
included, with no mismatch.

The checks were seen to fail on broken copies. The scan shift check reported
"chain 4 ends" when the enable of chain 4's gate was tied to 1, although the
simulation then passed. The floorplan check failed ``chain_4`` when that enable was
unhooked in the placed DEF. The equivalence job did not pass (exit 2, no proof
after 14 minutes) on a copy of the routed netlist with one AND2 turned into an
OR2. The ``make signoff`` collector went on after a failed step and failed at the
end.

Open
----

The floorplan check on the final DEF fails utilization at 58.5% against the
54 +- 3% band, which the placed design meets. Synthesis of the current sources
estimated a 70 ps miss of the clock, against 8 ps for run d, so runs d and e are
not the same RTL. Sign-off was run with ``--only slack``, and the whole sign-off
has not been run on run e. The equivalence of the routed netlist leaves the 4,251
tap cells out of the comparison.
