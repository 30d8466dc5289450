Pipelined multiplier at placement
=================================

The first placement missed the 1.0 GHz clock by 144 ps at SS. Every failing path ended
in the first stage of the 24 x 24 multipliers of ``cmac``, which formed a 24 x 12 half
product in one cycle. Two other groups followed closely: the reciprocal square root's
multiply (-131 ps) and the streaming adder tree, whose first add reads accumulators
that sit apart on the die (-129 ps)::

  u_array.g_unit[2].u_cmac.xr[1] -> u_array.g_unit[2].u_cmac.rr_high[34]     -144 ps
  u_solver.u_factor.u_rsqrt.operand_b[10] -> ...u_rsqrt.partial_middle[34]  -131 ps
  u_array.g_unit[1].u_cmac.stream_acc_im[16] -> u_array.pair01_im[47]        -129 ps

We gave the complex product a third stage: 24 x 8 partial products against the three
bytes of y, then the sum of each real product, then the complex combine with the
negation, then the accumulate. The background latency grows from 4 to 5 cycles and
the estimate reaches the subtractor one cycle later, 21 cycles after the TX port
(22 allowed). The adder tree now reduces the four accumulators and the rounding
constant to a carry-save pair in its first stage and does the full add in the second.
The rsqrt multiply is split over 7-bit slices into three stages. The arithmetic is
unchanged: the transmit unit bench matched the model for 4, 5 and 6 units, the solver
unit bench passed at latency 5 (86,094 update cycles), and 35,056 rsqrt pivots
matched the model.

=====================  ==================  ==================
figure                 before              after
=====================  ==================  ==================
setup WNS / TNS at SS  -144 ps / -35.3 ns  -43.5 ps / -0.9 ns
hold WNS (ideal)       +30 ps              +30 ps
cells                  68,800              73,986
registers              9,077               10,567
cell area              10,084 um2          10,976 um2
core area              28,392 um2          30,222 um2
SLVT share             8.7%                7.6%
utilization            55.7%               55.3%
=====================  ==================  ==================

The worst paths are now the stage-2 sums of ``cmac`` (-43.5 ps, built as ripple
carries), the background accumulator (-20.7 ps), the output stage's ``result_q``
(-19.3 ps) and the builder's multiplier (-17 ps). Placement has no timing repair of
its own beyond the placer's, so these are left to the repair after the clock tree.
The margin is thin: a change that wrote the stage-2 sums without sign extension
improved synthesis's own estimate but moved the placed worst path to -69 ps, so it
was not kept. The equivalence check, the floorplan check and the top-level testbench
were not run in this run.
