Rajshahi-IM2C scan and reset checks
===================================

Every flop of im2c is a scan flop except the six set-reset flops of the three ``reset_sync`` instances, which have no
scan twin in ASAP7. The scan swap turns each ``DFFHQN`` and ``DFFLQN`` into the ``SDFH`` or ``SDFL`` of the same drive
and threshold voltage (10,758 flops in release 1.3), and the stitch stage orders them after a first global
placement (``flow/scan.py``, ``flow/scan_stitch.tcl``). The ASAP7 scan flops have only a ``QN`` output, so each one
inverts the data it passes on, and placement may also put inverters into a chain when it buffers a ``QN`` net. A chain
therefore delivers the complement of its input whenever it holds an odd number of inversions in all.

Chains
------

A scan hop is a hold path with almost no logic, so any difference in clock arrival between two neighbours of a chain
must be padded with delay. From release 1.3 the chains are therefore ordered by clock branch. The branch of a flop is
the first clock gate on the way from its clock pin to the clock port, or the free-running leaves where there is none.
The receive capture flops form a branch of their own, since the tree gives them a short branch from the port. The
order rule is:

* the flops of one branch stand together, in serpentine order over rows 5.4 um high, so each hop is short;
* the branches follow each other in serpentine order of their centres over bands 40 um high;
* the eight ``clk_core`` chains are equal pieces of that one sequence, so a chain changes branch only where a
  branch ends, and each such hop lies between two branches that the tree balances;
* chain 8 orders the ``hclk`` flops the same way;
* chain 9 runs through the 17 falling-edge capture flops, then the rising-edge capture flops, and then leaves the
  capture branch once for the FIFO's write side.

The placement check of every build fails a chain that enters a branch twice. Over the ten chains there are
35 hops between branches (3,416 in release 1.1, whose chains were ordered by place alone):

=====  ============  =====  ==================  ========  ==========================
chain  clock         flops  falling-edge flops  branches  hops between branches
=====  ============  =====  ==================  ========  ==========================
0      ``clk_core``  1,288  0                   5         4
1      ``clk_core``  1,289  0                   5         4
2      ``clk_core``  1,289  0                   12        11
3      ``clk_core``  1,289  0                   5         4
4      ``clk_core``  1,289  0                   2         1
5      ``clk_core``  1,289  0                   5         4
6      ``clk_core``  1,289  0                   4         3
7      ``clk_core``  1,289  0                   4         3
8      ``hclk``      129    0                   1         0
9      ``rx_fclk``   318    17                  2         1
=====  ============  =====  ==================  ========  ==========================

``STATUS.done_seen`` is a register of the register file from release 1.3 and stands on chain 5. The
spare flops stand on no chain, since their clocks are tied low and they serve only a later fix in metal
(Rajshahi-IM2C spare cells). Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, through an AND with
``scan_mode`` ahead of the port buffer, so that ``scan_out`` is low in functional mode as the RTL ties it. The order
of the flops is written by the stitch stage into ``build/flow/scan_chains.tsv``, which both checks below read.

Shift mode
----------

In shift mode ``scan_en`` and ``scan_mode`` are 1 and each clock runs at 100 MHz from its own port. Every clock gate
takes ``scan_en`` as its test enable, so each gate passes its clock and every flop behind a gate shifts in every
cycle, as the flops on a free clock do. ``reset_ctrl`` then takes both reset ports directly instead of through the
synchronizers. The resets have no other role in shift, so the checks hold them released. Since no chain crosses a
clock domain, the three clocks can be pulsed together.

The ``rx_fclk`` chain holds the 17 falling-edge capture flops first. A bit driven after a rising edge is taken by them
half a cycle later, so this chain needs one rising edge fewer than its length (317 cycles) to bring a bit to
``scan_out[9]``.

Capture
-------

A capture cycle holds ``scan_mode`` at 1 and ``scan_en`` at 0 and pulses the clocks once, so that every scan flop
takes its functional input. Each clock gate then passes the capture edge only when its own enable is high, as in
functional mode. A register behind a closed gate keeps the value that shift loaded, and a pattern that expects it to
load tests the enable.

In capture ``clk_core`` is pulsed apart from the other two clocks. Like the functional constraints, the shift
constraints check no hold between the clocks, and 83 ``clk_core`` flops take data from ``hclk`` or ``rx_fclk`` flops:
the first stages of the FIFO's write-pointer synchronizers, the register file's request fields and the synchronizers
of the bridge's toggles. With the clocks pulsed together their hold would fail by up to 58.0 ps at SS and 42.9 ps at
FF, because the ``clk_core`` tree is about 145 ps longer than the ``hclk`` tree there. A tester that must pulse them
together masks those flops.

``make capture-check`` runs ``scripts/capture_check.py`` on the routed netlist. It finds every clock gate (the count
must be 42) and simulates the netlist without delays, with ``scan_mode`` at 1 and the three clocks run together from
one 100 MHz clock, as in shift. Each gate's enable is forced, and over 16 rising edges each gate must pass no edge with
its enable and ``scan_en`` at 0, every edge with its enable at 1, and every edge with ``scan_en`` at 1.
``make capture-selftest`` runs the same check on copies of the netlist in which every gate takes ``scan_mode`` or a
tie as its test enable, and passes only when all 42 gates fail.

The shift constraints time ``scan_en`` as an input of each of the three clocks, with the shift port budget of 0 to
3 ns, so the sign-off checks its setup and hold at every clock gate's test enable and every scan flop's scan enable,
at SS, TT and FF, and its slew and capacitance with every other net. Like every shift budget, the times count from
the mean arrival of each clock at the block's registers (Rajshahi-IM2C integration, Clocks). The tester protocol is:

* ``scan_en`` falls between 0 and 3 ns after the rising edge of the last shift cycle;
* the falling-edge capture flops of chain 9 take their functional input at the next falling edge of ``rx_fclk``, 5 ns
  after that rising edge, and every other flop at the next rising edge of its clock, 10 ns after it;
* ``scan_en`` rises again between 0 and 3 ns after that capture edge, and shift resumes at the next rising edge.

``make scan-enable`` measures, for every enable pin at SS and FF on the routed layout, how long before a capture edge
at the clock port ``scan_en`` must be stable at its own port, and how long after that edge it must stay. On the build
of run signoff-5 the ``scan_en`` tree reached 10,800 enable pins (42 clock gates and 10,758 scan flops) on 492 nets, up
to 15 buffers from the port:

======  ============  ======  =================================  ========================
corner  clock         pins    settling time before the edge      hold time after the edge
======  ============  ======  =================================  ========================
SS      ``clk_core``  10,353  1,374.5 ps (a macro's clock gate)  137.4 ps (a scan flop)
SS      ``hclk``      129     1,021.9 ps                         none (-473.9 ps)
SS      ``rx_fclk``   318     1,264.0 ps                         none (-70.2 ps)
FF      ``clk_core``  10,353  677.2 ps                           102.7 ps
FF      ``hclk``      129     557.3 ps                           none (-232.0 ps)
FF      ``rx_fclk``   318     689.6 ps                           none (-15.3 ps)
======  ============  ======  =================================  ========================

The protocol leaves the falling-edge capture flops 5 ns less 3 ns and the mean arrival of ``rx_fclk`` (0.13 ns at
SS), 1.87 ns, between the latest fall of ``scan_en`` and their capture edge, against the 1.26 ns that they need, and
every other flop about 6.7 ns against at most 1.37 ns. A tester that drives ``scan_en`` within these windows needs no
other figure. The sign-off checks these windows in shift mode (worst setup slack of ``scan_en`` about 0.6 ns at SS,
on the falling-edge capture flops' scan enables).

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

Result on the routed netlist of release 1.3 (``make dft`` on the build of run signoff-5, 4,379 shift cycles,
2.9 s of simulation):

=====  ============  ======  =========  ==============  =============  ==========
chain  clock         flops   inverters  latency cycles  bits compared  mismatches
=====  ============  ======  =========  ==============  =============  ==========
0      ``clk_core``  1,288   80         1,288           3,091          0
1      ``clk_core``  1,289   94         1,289           3,090          0
2      ``clk_core``  1,289   128        1,289           3,090          0
3      ``clk_core``  1,289   72         1,289           3,090          0
4      ``clk_core``  1,289   60         1,289           3,090          0
5      ``clk_core``  1,289   296        1,289           3,090          0
6      ``clk_core``  1,289   148        1,289           3,090          0
7      ``clk_core``  1,289   60         1,289           3,090          0
8      ``hclk``      129     0          129             4,250          0
9      ``rx_fclk``   318     2          317             4,062          0
=====  ============  ======  =========  ==============  =============  ==========

To see that the check can fail, ``--cut 4`` runs it on a copy of the netlist in the build folder in which the middle
flop of chain 4 (``u_solver.u_factor.u_rsqrt.state[0]``) takes its scan input from a constant 0. The trace reports that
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
``done_seen`` must read 0, since the check starts no update. ``make dft-selftest`` must see a copy of the RTL
without the flag's reset fail on ``STATUS[13]``.

From 30 ns on, while the power-on resets are still held, ``ul_valid``, ``ul_frame``, ``hreadyout``, ``hresp`` and
``scan_out`` are sampled on every falling edge of ``clk_core`` and must never be unknown. The interface gives no
reset value for ``ul_i``, ``ul_q`` and ``hrdata``, so these must be known only with ``ul_valid`` and when a read
completes. The check starts during reset because the interface defines ``ul_valid`` and ``hreadyout`` there too.

=====================  ==========  ======================================================
design                 result      unknown samples
=====================  ==========  ======================================================
RTL                    pass        none, all control outputs known by 4 ns, 4 reads
routed netlist         pass        none, control outputs known by 3 ns, ``scan_out`` by 1 ns, 4 reads
RTL, ``ul_frame``      fail        ``ul_frame`` unknown after reset
reset removed
=====================  ==========  ======================================================

On the build of run signoff-5 the RTL took 0.5 s of simulation and the routed netlist 11.7 s. The last line is the failure test of the check itself, run with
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
