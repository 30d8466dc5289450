First routed design
===================

These runs took the design from placement through clock trees, routing and fill to a
GDS, with repair at the slow and the fast corner. Every stage now runs under make
(``make final views measure``), and a whole pass from synthesis to the hand-off
views takes about 5 minutes on 6 threads: synthesis and placement 1.5, clock trees
and shift hold 1, global route 0.3, detailed route 0.25, GDS 1.5, views 0.5. The RTL
changed under these runs, as the ``cmac`` pipeline was reworked. Synthesis missed
1 ns by 88 ps in runs a and b and by 8 ps in runs c and d, so only runs c and d
compare directly. The log lines quoted here are kept with the tools.

Clock trees
-----------

The first tree put each SRAM clock pin on the leaf net of its nearest flop. A
fakeram clock pin loads 25 fF, as much as a whole leaf of 44 flops, so the macros
were clocked up to 45 ps after their own flops. Each macro now gets a leaf buffer of
its own on the branch of that flop, and the eight macros sit inside the register
spread (210 ps against 201 to 220 at SS).

The balanced ``rx_fclk`` tree clocked the capture flops at 180 ps, which left 45 ps
of hold at the lane pins. The capture column now has its own two-buffer branch from
the pin (about 90 ps at SS), so setup and hold at the pins each keep about 100 ps.
The rest of the domain keeps its tree, and hold repair pads the capture to FIFO
paths.

Repairs
-------

Run a had no hold repair in scan shift, and the sign-off timing failed hold from
``scan_in[3]`` to the first flop of its chain by 22 ps at every corner. The functional
constraints bound that path only by a maximum delay, so a stage (``4_2_shift_hold``)
now repairs hold with the shift constraints. In run c the sign-off still found 19 ps
at ``scan_in[2]``. Run d holds the 24 buffers of that stage against the functional
repairs that follow, and the sign-off still finds 16 ps at the same pin. The stage
reads 15 ps of hold there on placement estimates, so the miss comes from the wires
and the clock tree as routed. This is open: the shift repair should move behind
the global route, or keep a wider margin on the scan inputs.

Run c freed SLVT cells for the repairs behind the tree. The same RTL with SLVT barred
reached the same slack (40.1 against 40.7 ps after extraction) at 4.3% SLVT against
16.0%, so the bar stays. Sign-off on run c also found 12 pins behind repeaters at
342 ps of slew against 320, which the flow's own extraction did not show, so the
repair on the global routes now keeps 10% of each slew limit in hand.

Results
-------

Slack is from the flow's extraction of the final layout at both corners, in ns.
The sign-off rows are ``signoff run --only slack,electrical``, whose hold misses
are all in scan shift. Its electrical check failed run c on slew and passed run d.

==================  ========  ========  ========  ========
figure              run a     run b     run c     run d
==================  ========  ========  ========  ========
setup WNS (ns)      -0.019    -0.020    0.041     0.036
setup TNS (ns)      -0.5      -0.2      0.0       0.0
hold WNS (ns)       0.003     0.014     0.014     0.013
sign-off setup SS   -0.014    n/a       0.043     0.044
sign-off hold       -0.023    n/a       -0.019    -0.016
cells               n/a       80,861    77,343    80,639
SLVT share          n/a       5.4%      16.0%     4.4%
utilization         n/a       58.3%     55.8%     57.1%
router violations   0         0         0         0
==================  ========  ========  ========  ========

Runs a to d give global routes with 36 to 107 gcell edges one track over the
capacity as reduced by the 25% adjustment, in the middle band of the ``cmac``
array, and none over the real capacity. The detailed router ended each run with no
violation and no antenna fault.

The own measurements of run d (``make measure``) pass at SS and FF:

=====================================  ========  ========  =======
figure                                 SS        FF        limit
=====================================  ========  ========  =======
clk_core skew, 10,317 sinks (ps)       18.7      18.6      80
clk_core insertion (ps)                219.9     137.2     350
rx_fclk insertion, capture (ps)        88.9      47.4      350
lane delay, worst offset (ps)          +5.3      +2.9      40
lane clock-to-data, worst offset (ps)  -8.1      -2.8      40
lane setup slack, worst (ps)           93.6      101.4     0
lane hold slack, worst (ps)            108.0     147.5     0
=====================================  ========  ========  =======

The measurement was seen to fail with a skew limit of 10 ps and a lane limit of
2 ps, with one macro clock pin taken out of its table and with one lane's setup
slack set to -4.2 ps.

Not checked
-----------

The fakeram has no drawn layout in the platform, so its cell in the GDS keeps only
the pins and outline of its LEF. DRC, LVS, IR drop and equivalence of the routed
netlist were not run. Figures that rest on the fakeram timing are estimates, since
its view is typical only.
