Rajshahi-IM2C scan and reset checks
===================================

Every flop of im2c is a scan flop except the six set-reset flops of the three ``reset_sync`` instances, which have no
scan twin in ASAP7. The scan swap turns each ``DFFHQN`` and ``DFFLQN`` into the ``SDFH`` or ``SDFL`` of the same drive
and threshold voltage (10,757 flops in release 1.1), and the stitch stage orders them by location after a first global placement
(``flow/scan.py``, ``flow/scan_stitch.tcl``). The ASAP7 scan flops have only a ``QN`` output, so each one inverts the
data it passes on, and placement may also put inverters into a chain when it buffers a ``QN`` net. A chain therefore
delivers the complement of its input whenever it holds an odd number of inversions in all.

Chains
------

=====  ============  ============  ==================  ========================================
chain  clock         flops         falling-edge flops  region
=====  ============  ============  ==================  ========================================
0-3    ``clk_core``  1,288, 1,289  0                   southern half, west to east in quarters
4-7    ``clk_core``  1,288, 1,289  0                   northern half, west to east in quarters
8      ``hclk``      129           0                   the AHB bridge
9      ``rx_fclk``   318           17                  capture and the FIFO write side
=====  ============  ============  ==================  ========================================

Chains 0 and 4 hold 1,288 flops and the other six ``clk_core`` chains 1,289. The spare flops stand on no chain, since
their clocks are tied low and they serve only a later fix in metal (Rajshahi-IM2C spare cells). Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, through
an AND with ``scan_mode`` ahead of the port buffer, so that ``scan_out`` is low in functional mode as the RTL ties it. The order of the flops is written by the stitch stage into
``build/flow/scan_chains.tsv``, which both checks below read.

Shift mode
----------

In shift mode ``scan_en`` and ``scan_mode`` are held at 1 and each clock runs at 100 MHz from its own port. The test
enable of every clock gate is ``scan_mode`` in release 1.1 and ``scan_en`` from release 1.2 (Rajshahi-IM2C ECO 1).
Both are 1 in shift, so in either release each gate passes its clock and every flop behind a gate shifts in every
cycle, as the flops on a free clock do. ``reset_ctrl`` then takes both reset ports directly instead
of through the synchronizers. The resets have no other
role in shift, so the checks hold them released. Since no chain crosses a clock domain, the three clocks can be pulsed
together.

The ``rx_fclk`` chain holds the 17 falling-edge capture flops first. A bit driven after a rising edge is taken by them
half a cycle later, so this chain needs one rising edge fewer than its length (317 cycles) to bring a bit to
``scan_out[9]``.

Capture
-------

A capture cycle holds ``scan_mode`` at 1 and ``scan_en`` at 0 and pulses the clocks once, so that every scan flop
takes its functional input. In release 1.1 the gates' test enable is ``scan_mode``, so every gate passes the capture
edge and the registers behind a gate capture whatever the gate's enable is. No capture can then see an enable held
low by a defect (Rajshahi-IM2C design review, Release 1.1: clock gating, G2). From release 1.2 the test enable is
``scan_en``, so in a capture cycle each gate passes the edge only when its own enable is high, as in functional mode.
A register behind a closed gate keeps the value that shift loaded, and a pattern that expects it to load tests the
enable. In shift and in functional mode nothing changes.

``make capture-check`` runs ``scripts/capture_check.py`` on the routed netlist of ECO 1. It finds every clock gate
(the count must be 42) and simulates the netlist without delays, with ``scan_mode`` at 1 and the three clocks run
together from one 100 MHz clock, as in shift. Each gate's enable is forced, and over 16 rising edges each gate must
pass no edge with its enable and ``scan_en`` at 0, every edge with its enable at 1, and every edge with ``scan_en``
at 1. ``make capture-selftest`` runs the same check on the routed netlist of release 1.1, where every gate takes
``scan_mode`` as its test enable, and passes only when all 42 gates fail the first case.

The flop that holds ``STATUS.done_seen`` from release 1.2 is a spare flop on no chain (Rajshahi-IM2C spare cells).
Shift cannot load it, so it powers up unknown in test, and a pattern that reads ``STATUS`` unloads an unknown in
``rdata[13]``. The few faults of the flag's logic can be tested only in sequence.
This is a weakness of release 1.2 (Rajshahi-IM2C releases, Release 1.2).

Neither signed-off mode times ``scan_en`` in capture, because both hold it constant. Before a capture edge,
``scan_en`` must have fallen at every gate's test enable, with the gate's setup time, before that edge reaches the
gate, and it must stay low until after the edge. The same holds for the scan enable of every scan flop, which
release 1.1 already left untimed. The block gives no figure for the delay of the ``scan_en`` tree, since no mode
times it. A tester must therefore change ``scan_en`` only while the clocks are stopped, let it settle at every gate
before it pulses the capture clock, and raise it again only after the capture pulse has ended at every gate. A whole
shift period (10 ns at 100 MHz) on each side of the capture pulse is the natural choice, but it rests on no timing
report.

Scan shift check
----------------

``scripts/scan_shift.py`` takes the netlist as its argument, so it serves the placed netlist now and the routed one
later::

    python3 scripts/scan_shift.py build/flow/6_final.v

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

Result on the routed netlist of release 1.1 (``make dft`` on the build of run ``signoff-3``, 4,379 shift cycles,
2.0 s of simulation):

=====  ============  ======  =========  ==============  =============  ==========
chain  clock         flops   inverters  latency cycles  bits compared  mismatches
=====  ============  ======  =========  ==============  =============  ==========
0      ``clk_core``  1,288   216        1,288           3,091          0
1      ``clk_core``  1,289   124        1,289           3,090          0
2      ``clk_core``  1,289   180        1,289           3,090          0
3      ``clk_core``  1,289   32         1,289           3,090          0
4      ``clk_core``  1,288   110        1,288           3,091          0
5      ``clk_core``  1,289   114        1,289           3,090          0
6      ``clk_core``  1,289   54         1,289           3,090          0
7      ``clk_core``  1,289   50         1,289           3,090          0
8      ``hclk``      129     0          129             4,250          0
9      ``rx_fclk``   318     2          317             4,062          0
=====  ============  ======  =========  ==============  =============  ==========

``make eco-scan-shift`` runs the same check on the routed netlist of ECO 1, whose chains are those of release 1.1.

To see that the check can fail, ``--cut 4`` runs it on a copy of the netlist in the build folder in which the middle
flop of chain 4 (``u_array.g_unit[0].u_cmac.ir[14]``) takes its scan input from a constant 0. The trace reports that
chain 4 ends early, and the simulation finds bits wrong at ``scan_out[4]`` while the other nine chains pass. The
``dft-selftest`` target repeats this on every run of ``make dft``.

Reset check
-----------

``scripts/reset_check.py`` simulates the RTL of ``design.json`` with the fakeram model, or a netlist given with
``--netlist``, in four states from X with the testbench ``tests/reset/reset_check_tb.sv``::

    python3 scripts/reset_check.py
    python3 scripts/reset_check.py --netlist build/flow/6_final.v

The three clocks run at their functional rates and the receive lanes carry a counting pattern, so the output stream
runs. All three resets are asserted from time zero and released as the interface describes them: ``rst_core_n`` and
``rx_rst_n`` between clock edges, ``hresetn`` just after an ``hclk`` edge. After 600 core cycles of running, each
reset is asserted alone for 40 core cycles (10 ``hclk`` cycles for ``hresetn``) and followed by 300 cycles of running.
The ``ID`` and ``STATUS`` registers are read after every reset. Every bit of ``STATUS`` must be known, and
``done_seen`` must read 0, since the check starts no update. ``make eco-reset-check`` runs the check on the changed
RTL and on the routed netlist of ECO 1, and ``make eco-reset-selftest`` must see a copy of that RTL without the
flag's reset fail on ``STATUS[13]``.

From 30 ns on, while the power-on resets are still held, ``ul_valid``, ``ul_frame``, ``hreadyout``, ``hresp`` and
``scan_out`` are sampled on every falling edge of ``clk_core`` and must never be unknown. The interface gives no
reset value for ``ul_i``, ``ul_q`` and ``hrdata``, so these must be known only with ``ul_valid`` and when a read
completes. The check starts during reset because the interface defines ``ul_valid`` and ``hreadyout`` there too.

=====================  ==========  ======================================================
design                 result      unknown samples
=====================  ==========  ======================================================
RTL                    pass        none, all control outputs known by 4 ns, 4 reads
routed netlist         pass        none, control outputs known by 3 ns, ``scan_out`` by 1 ns
RTL, ``ul_frame``      fail        ``ul_frame`` unknown after reset
reset removed
=====================  ==========  ======================================================

Each run takes under 4 s of simulation. The last line is the failure test of the check itself, run with
``--drop-reset rtl/canceller_out.sv:ul_frame`` on a copy of the RTL in the build folder. The make targets
``scan-shift``, ``reset-check`` and ``dft-selftest`` run both checks and both failure tests, and ``make dft`` runs
all of them.

The placed netlist once failed here on ``scan_out``: six chains ended on registers without a reset, so their outputs
stayed unknown in functional mode while the block was idle. The stitch now gates every ``scan_out`` with
``scan_mode``, and the netlist passes.

Clock trees in a zero-delay netlist
-----------------------------------

Both checks run the cells without delays. On the routed netlist a flop deep in the clock tree could in principle take
the new value of a flop nearer the root in the same edge. Before the tree existed we ran the scan shift check on a copy
of the placed netlist in which every scan flop's clock passed through 0 to 12 random buffers (53,929 in all), and all
ten chains shifted without a mismatch. The routed netlist, with its real tree, passes as well (above).
