Rajshahi-IM2C scan and reset checks
===================================

Every flop of im2c is a scan flop except the six set-reset flops of the three ``reset_sync`` instances, which have no
scan twin in ASAP7. The scan swap turns each ``DFFHQN`` and ``DFFLQN`` into the ``SDFH`` or ``SDFL`` of the same drive
and threshold voltage (9,071 flops), and the stitch stage orders them by location after a first global placement
(``flow/scan.py``, ``flow/scan_stitch.tcl``). The ASAP7 scan flops have only a ``QN`` output, so each one inverts the
data it passes on, and placement may also put inverters into a chain when it buffers a ``QN`` net. A chain therefore
delivers the complement of its input whenever it holds an odd number of inversions in all.

Chains
------

=====  ============  ======  ==================  ========================================
chain  clock         flops   falling-edge flops  region
=====  ============  ======  ==================  ========================================
0-3    ``clk_core``  1,078   0                   southern half, west to east in quarters
4-7    ``clk_core``  1,078   0                   northern half, west to east in quarters
8      ``hclk``      129     0                   the AHB bridge
9      ``rx_fclk``   318     17                  capture and the FIFO write side
=====  ============  ======  ==================  ========================================

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The order of the flops is written by the stitch stage into
``build/flow/scan_chains.tsv``, which both checks below read.

Shift mode
----------

In shift mode ``scan_en`` and ``scan_mode`` are held at 1 and each clock runs at 100 MHz from its own port.
``reset_ctrl`` then takes both reset ports directly instead of through the synchronizers. The resets have no other
role in shift, so the checks hold them released. Since no chain crosses a clock domain, the three clocks can be pulsed
together.

The ``rx_fclk`` chain holds the 17 falling-edge capture flops first. A bit driven after a rising edge is taken by them
half a cycle later, so this chain needs one rising edge fewer than its length (317 cycles) to bring a bit to
``scan_out[9]``.

Scan shift check
----------------

``scripts/scan_shift.py`` takes the netlist as its argument, so it serves the placed netlist now and the routed one
later::

    python3 scripts/scan_shift.py build/flow/3_2_place.v

It first traces every chain through the netlist, from the scan input port through buffers and inverters to each
flop's ``SI`` pin and on to ``scan_out``, and requires the flops to match the chain plan in number and order. The
trace also gives each chain's clock port, the edge of each flop and the number of inversions. From these the script
computes, for every chain, the cycle in which an input bit appears at ``scan_out`` and its polarity there.

The testbench ``tests/scan/scan_shift_tb.sv`` then shifts every chain at once, from X, with the kit's cell models
and no timing (the fakeram model is ``tb/models/fakeram_256x64.sv``). Each chain receives zeros for its own length,
then ones for its length, a walking one with growing gaps, and random bits. Every cycle after the first bit has
reached ``scan_out`` is compared, so a bit lost, added, inverted or stuck anywhere in a chain shows as a mismatch, and
an unknown value counts as one as well. In each shift cycle the inputs change 2.5 ns after the rising edge and
``scan_out`` is sampled 1 ns before the next one.

Result on the placed netlist of the current flow (3,746 shift cycles, under 2 s of simulation and 3.5 s in all):

=====  ============  ======  =========  ==============  =============  ==========
chain  clock         flops   inverters  latency cycles  bits compared  mismatches
=====  ============  ======  =========  ==============  =============  ==========
0      ``clk_core``  1,078   98         1,078           2,668          0
1      ``clk_core``  1,078   126        1,078           2,668          0
2      ``clk_core``  1,078   132        1,078           2,668          0
3      ``clk_core``  1,078   82         1,078           2,668          0
4      ``clk_core``  1,078   100        1,078           2,668          0
5      ``clk_core``  1,078   102        1,078           2,668          0
6      ``clk_core``  1,078   94         1,078           2,668          0
7      ``clk_core``  1,078   60         1,078           2,668          0
8      ``hclk``      129     0          129             3,617          0
9      ``rx_fclk``   318     2          317             3,429          0
=====  ============  ======  =========  ==============  =============  ==========

To see that the check can fail, ``--cut 4`` runs it on a copy of the netlist in the build folder in which the middle
flop of chain 4 (``u_array.g_unit[3].u_cmac.xi[10]``) takes its scan input from a constant 0. The trace reports that
chain 4 ends after 539 flops, and the simulation finds 1,448 of 2,668 bits wrong at ``scan_out[4]`` while the other
nine chains pass.

Reset check
-----------

``scripts/reset_check.py`` simulates the RTL of ``design.json`` with the fakeram model, or a netlist given with
``--netlist``, in four states from X with the testbench ``tests/reset/reset_check_tb.sv``::

    python3 scripts/reset_check.py
    python3 scripts/reset_check.py --netlist build/flow/3_2_place.v

The three clocks run at their functional rates and the receive lanes carry a counting pattern, so the output stream
runs. All three resets are asserted from time zero and released as the interface describes them: ``rst_core_n`` and
``rx_rst_n`` between clock edges, ``hresetn`` just after an ``hclk`` edge. After 600 core cycles of running, each
reset is asserted alone for 40 core cycles (10 ``hclk`` cycles for ``hresetn``) and followed by 300 cycles of running.
The ``ID`` register is read after every reset.

From 30 ns on, while the power-on resets are still held, ``ul_valid``, ``ul_frame``, ``hreadyout``, ``hresp`` and
``scan_out`` are sampled on every falling edge of ``clk_core`` and must never be unknown. The interface gives no
reset value for ``ul_i``, ``ul_q`` and ``hrdata``, so these must be known only with ``ul_valid`` and when a read
completes. The check starts during reset because the interface defines ``ul_valid`` and ``hreadyout`` there too.

=====================  ==========  ========================================================================
design                 result      unknown samples
=====================  ==========  ========================================================================
RTL                    pass        none, all control outputs known by 4 ns, 381 output words, 4 reads
placed netlist         fail        ``scan_out`` only: chains 0, 1, 2, 4, 5, 6 never known, chains 3, 7 and 9
                                   known within 30 ns of the release, chain 8 after the first bus transfer
RTL, ``ul_frame``      fail        ``ul_frame`` in 51 samples, until 81 ns
reset removed
=====================  ==========  ========================================================================

Each run takes under 2 s of simulation. The last line is the failure test of the check itself, run with
``--drop-reset rtl/canceller_out.sv:ul_frame`` on a copy of the RTL in the build folder. The make targets
``scan-shift``, ``reset-check`` and ``dft-selftest`` run both checks and both failure tests (``tests/README.rst``).

On the placed netlist the functional outputs behave as in the RTL, but ``scan_out`` is the ``QN`` of the last flop of
each chain, which the RTL ties low. Six chains end on registers that have no reset and load only during a capture or an
update (``u_snapshot.tx_data``, ``u_snapshot.rx_data``, ``u_solver.operand_xi``, ``u_solver.operand_xr`` and
``u_solver.u_factor.y_im``), so their scan outputs stay unknown in functional mode for as long as the block is idle.
Either ending every chain on a flop with a reset or gating each ``scan_out`` with ``scan_mode`` would remove this.
Until one of them is made, the netlist reset check stays open.

Clock trees in a zero-delay netlist
-----------------------------------

Both checks run the cells without delays, and the placed netlist has no clock tree yet. Once a netlist has one, a flop
deep in the tree could in principle take the new value of a flop nearer the root in the same edge. To see whether the
simulator orders such events correctly, we ran the scan shift check on a copy of the placed netlist in which every
scan flop's clock passes through 0 to 12 buffers, chosen at random (53,929 buffers in all). All ten chains still
shifted without a mismatch. The check has not yet been run on a netlist with a real clock tree or on the routed one.
