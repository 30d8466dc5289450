First placement of the full design
==================================

This is the first run of the flow on the complete RTL, from synthesis through
timing-driven placement, with the functional constraints. Four placements of the
same netlist were made, and they settled how placement treats SLVT cells, port
buffers and the lowest signal layer. The flow was run from a clean build folder with
``make ci-flow`` in 54 s on 8 threads (synthesis 11 s, the five layout stages about
30 s, equivalence 20 s).

Synthesis
---------

Synthesis at the slow corner gave 62,808 cells, 9,077 of them registers, and
14,349 um2 with the macros (8,846 um2 of standard cells). Its own estimate of the
layout already missed the 1 ns clock by 202 ps, on the path from
``u_array.g_unit[1].u_cmac.yr[4]`` to ``u_array.g_unit[1].u_cmac.rr_low[35]``. The
lines of its log are kept with the tools.

The register record shows 98 register bits removed as unread or constant, and six
set-reset flops in the reset synchronizers, which have no scan twin and stay outside
the chains.

Floorplan
---------

The outline follows from the synthesized area, the area that the scan twins add
(661 um2 for 9,071 flops), the port buffers, the macros and an estimate of the taps,
all at 54%::

  core needed at 54%            28308.7 um2
  die 244.080 x 122.040 um, core 1.998 1.890 242.082 120.150
  core 240.084 x 118.260 um = 28392.3 um2, 438 rows

The die is 244.08 x 122.04 um, larger than the plan's 220 x 110 um, because the
standard cells came to 8,846 um2 against the plan's 7,000. Placement ended at 55.7%
once repair buffers and the scan enable tree were in, inside the 54 +- 3 band of
the floorplan check.

Decisions
---------

With repairs free to use every Vt (run b), timing-driven placement turned most LVT
cells into SLVT. The share rose from 14% after synthesis to 27%, close to the 32%
limit with the clock tree and hold repair still to come. Placement now bars SLVT from
its repairs (run a), which costs 28 ps of WNS at this stage.

Global placement pulls the port buffers towards the logic they serve. On an earlier
netlist of the same day 28 of them stood more than 10 um from their pins, so the
place stage moves every port buffer back to its pin, legalizes and fixes it. In
run a that move came after ``repair_design``, and the wire from the end of chain 7
to the ``scan_out[7]`` buffer on the south edge was left unbuffered (825 ps of slew
at ``_122600_/A`` against 320 ps). Run c repairs after the move, and its chains run
from north to south, so they end near the scan outputs. No slew, load or fanout limit
fails now, but the WNS path moved to another multiplier and reads 35 ps worse.

Runs a to c gave the placer M1 to M7 for its routing estimate, while the floorplan
settings name M2 as the lowest signal layer. Run d uses M2 to M7, as routing will,
and is the flow as it stands now.

==================  ========  ========  ========  ========
figure              run a     run b     run c     run d
==================  ========  ========  ========  ========
setup WNS (ns)      -0.138    -0.110    -0.173    -0.144
setup TNS (ns)      -36.7     -15.1     -36.8     -35.3
hold WNS (ns)       0.030     0.030     0.030     0.030
cells               68,780    68,265    68,738    68,800
SLVT share          8.7%      27.1%     8.7%      8.7%
utilization         55.7%     55.7%     55.7%     55.7%
slew faults         3         n/a       0         0
==================  ========  ========  ========  ========

Timing after placement
----------------------

Slack is at SS with ideal clocks, the 5% derates and the uncertainty of the
constraints. Every failing path ends in the 24 x 24 multipliers of ``cmac``, whose
first stage holds a full partial-product tree in one cycle::

  u_array.g_unit[2].u_cmac.xr[1]$_DFFE_PP_ -> u_array.g_unit[2].u_cmac.rr_high[34]$_DFF_P_
  -143.99 slack (VIOLATED)

Placement cannot recover this, so the multiplier needs another pipeline stage or a
different split between its two stages. The receive lanes meet setup by 6 to 15 ps
before the clock tree, with a BUFx4 port buffer (48 ps) and the SDFL setup time
(43 ps) in the 100 ps that the window leaves.

Checks
------

All placement checks pass: no unconstrained endpoint, eight legal macros, both
supplies connected with every cell pin on them, legal placement, a buffer on every
port and 8.7% SLVT. The placed netlist is equivalent to the RTL with scan_en and
scan_mode held low, with registers free rather than paired one to one. The early
sign-off run on the DEF of run a passed lock, placement, exceptions, constrained and
sdc.

The floorplan check fails chains 3 and 8. Its walk along each chain stops at a flop
whose QN also drives an output port through an inverter and a port buffer (``u_out.ul_i[3]``,
``u_ahb_bridge.hrdata[10]``), and the check counts that port as a second scan load.
The chains themselves are whole: every SI is on exactly one net from the flop before
it.

Not checked
-----------

Clock tree, routing, hold at the fast corner, IR drop and DRC are later stages. Hold
slack here is with ideal clocks and means little. Figures that rest on the fakeram
timing are estimates, since its view is typical only.
