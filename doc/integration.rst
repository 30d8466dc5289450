Rajshahi-IM2C integration
=========================

The chip carries four instances of ``im2c``, one for each receive chain. Each instance is a hard block with its pins
on the outline and its supply on M9 straps, and it is handed off as the views that ``make views`` builds from the
routed design. The figures here are those of the block's layout of releases 1.3 and 1.4, from the recorded sign-off
run signoff-5 (commit 8c5673f), and they change only with a new recorded run. A chip with a narrower slot takes the
compact derivative instead (Compact derivative, below). The block's outline and every pin are those of release 1.0,
so a chip planned around release 1.0 takes release 1.3 without a change to its floorplan: the pin table below and the
abstract's pin shapes are checked against release 1.0's in every sign-off run (``make pin-shapes``).

Release 1.3
-----------

Release 1.3 is a new layout on new base layers, with the RTL of release 1.2. For the chip it changes the following
against release 1.2:

* Every mask is made again. The outline, the pins and the abstract do not change, so the chip's floorplan and its
  routing around each instance stay valid. The views are written again from the new layout.
* ``STATUS.done_seen`` behaves as in release 1.2 (Rajshahi-IM2C interface, Registers). Its register now stands on
  scan chain 5, so it is loaded and unloaded in test like every other register.
* The clock tree is balanced across the clock gates, so the block's clock depth changes (Clocks, below).
* ``scan_en`` is timed in shift mode against each clock, with a protocol for the capture cycle (Scan, below), and the
  shift views carry its checks.
* The views of both modes carry the block's derates on their clock-to-output and clock tree arcs.

Compact derivative
------------------

Release 1.4 adds the compact derivative for a chip whose slot is narrower. It is the same design as the block, built
from the same netlist with the same constraints, and it is handed off as views of its own (``make signoff
VARIANT=compact``, into ``build/compact/views``). For the chip, the following differ from the block:

* The outline is 226.260 x 113.130 um (25,597 um2), against 249.48 x 124.74 um, with its origin at the south-west
  corner as in the block.
* The pins stand on the same edges in the same order, at the same pitches and on the same layers, at the positions
  of the derivative's pin table (Rajshahi-IM2C specification, Compact derivative; the routed abstract's table is
  generated into ``doc/pins_compact.rst``). ``clk_core`` enters at x = 118.620 um, ``hclk`` at 163.788 um and
  ``rx_fclk`` at 3.996 um on the south edge. The uplink pins stand on the east edge from y = 18.060 to 51.036 um,
  below the north macro row, and the AHB pins on the north edge from x = 67.644 to 114.156 um.
* The clock pins load the chip more than the block's on ``clk_core``, because the root buffer of its tree stands
  farther inside: ``clk_core`` 10.59 and 11.05 fF at SS and FF (block 8.06 and 8.51), ``hclk`` 3.22 and 3.68 fF
  (5.01 and 5.46), ``rx_fclk`` 0.67 and 0.75 fF (4.72 and 5.26). Release 1.5 changed them from release 1.4's
  13.82 / 14.28, 11.12 / 11.58 and 5.27 / 5.80 fF: ``rx_fclk`` now drives only the capture branch's first buffer
  beside the pin, and the other trees were built again. The data pins keep their port buffers; the lanes read 0.73
  to 0.84 fF at SS (release 1.4: 0.71 to 0.86) and ``scan_en`` 0.73 fF (0.72).
* The clock insertion inside the derivative is 266.4 / 155.9 ps for ``clk_core`` at SS and FF (release 1.4: 290.1 /
  172.0), and 90.5 / 48.9 ps for ``rx_fclk`` at the capture flops (92.3 / 48.8), so the chip's trees balance the
  derivative's instances to those figures, not the block's. The other ``rx_fclk`` registers follow the capture flops
  by 29 to 44 ps at SS, and the SRAM clocks stand within the ``clk_core`` figures above (macro clock table,
  ``doc/macro_clocks_compact.rst``).
* The supply pins are the M9 straps of its own mesh, 10 for VDD and 11 for VSS, 1.6 um wide and running over the
  whole core height, at the positions of its abstract. Its static drop is 0.75% (5.2 mV) per rail, so the chip keeps
  2.25% of the 3% budget. The workload draws 49.83 mW and streaming alone 43.91 mW at TT.
* The views are named apart: ``im2c_compact.gds``, ``im2c_compact.lef``, ``im2c_compact_ss.lib`` and
  ``im2c_compact_ff.lib`` with the shift mode's ``im2c_compact_shift_ss.lib`` and ``im2c_compact_shift_ff.lib``,
  the netlist, the SPEF and the SDC of each mode. The cell inside each is still ``im2c``, since the function and the
  ports are the block's. The two abstracts and the two sets of Liberty views describe cells of the same name and
  different outlines, so they must never meet in one library or one design: a chip uses the block or the derivative.
* The derivative's Liberty views hold one early and one late clock tree delay for each clock, from its earliest and
  latest register. Since release 1.5 the earliest ``rx_fclk`` registers are the capture flops and the rest follow
  them, so every port that counts from the mean ``rx_fclk`` arrival reads within 35 ps of flat timing, inside the 2%
  of the period that the view check allows (``doc/view_timing_compact.rst``), and the chip may time the derivative
  from its views. The SRAM clock pins count as register clocks in those views.

The function, the registers, the timing budgets of every port, the clocks and their uncertainties, the resets, the
scan chains and their protocol, and the test modes are the block's, and everything below holds for both, except the
figures that name the block's outline, pins, insertion, supply straps and power, which the list above replaces.

Outline and placement
---------------------

The outline is 249.48 x 124.74 um (31,120 um2), so the four instances take 124,480 um2 before any channel. Its origin
is the south-west corner, and the abstract is a block with no symmetry statement. Every instance is placed unrotated
(R0). The pin sides, the lane matching and the supply connection below assume that orientation, and a rotation by 90
degrees would turn the pins' M4 and M5 against their preferred directions.

The block's M4 and M5 tracks start 0.012 um from its origin with a pitch of 0.048 um, as the platform's track plan has
them. The origin of each instance is therefore placed on a multiple of 0.048 um in x and y, so that every pin lies on
a track of the chip.

Data enters on the west edge and leaves on the east edge. The AHB-Lite slave is on the north edge, and the clocks,
resets and scan ports are on the south edge. The receive lanes sit at the south end of the west edge, and
``rx_fclk`` at the west end of the south edge, 6.9 um from the lowest lane around the corner, so that the chip can
bring a lane group and its clock to the same place.

Pins
----

.. include:: pins.rst

Each instance decodes 12 address bits, so the chip's AHB decoder gives it a window of 4 KB and its own ``hsel``.

Blockages and layers
--------------------

The block's signals use M1 to M7. The router took M2 to M7 for signals and M4 to M7 for the clock trees, and M1 holds
the cells' pins. The supply uses followpin rails on M1 and M2, straps on M7 at a pitch of 5.4 um, a mesh on M8
(east-west) and M9 (north-south), and vias from M4 to M7 for the macros' own supply pins. On M8 and M9 a strap 1.6 um
wide stands every 10.8 um, alternating VDD and VSS, and nothing else lies on those layers.

The abstract obstructs M1 to M9 and the threshold-voltage implant layers over the whole outline. The chip therefore
places no cell and routes no wire or via on M1 to M9 over an instance, and only the Pad layer above M9 is free. A
route across the block between the mesh straps would need an abstract that shows the gaps.

The block needs no halo outside its outline. Its cells, macros and supply grid lie inside its core, which stands
1.998 um in from the west and east edges and 1.89 um in from the south and north edges, and only the pins' own wires
cross that ring. The eight macros and their 2 um halos are inside the core. Every pin is reached from outside on its
own layer, so the chip keeps the M4 tracks in front of the west and east rows and the M5 tracks in front of the north
and south rows free of its own blockages. The north row is the densest, with 94 pins at 0.5 um.

Supply
------

The supply pins are the M9 straps of the block's mesh, 11 for VDD and 12 for VSS, each 1.6 um wide and running from
y = 1.881 um to 122.859 um (the table under Pins gives their positions). The chip's grid must connect to every strap
of both nets, with vias from above at regular intervals along its length, and leave none of them floating. The
block's IR figure below was computed with every strap held at the supply over its whole length, so any drop in the
chip's grid up to a point on a strap belongs to the chip's share.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - one instance
     - four instances
   * - power in the workload run, TT
     - 50.1 mW
     - 200.4 mW
   * - of it in the eight macros (typical view, an estimate)
     - 23.6 mW
     - 94.2 mW
   * - power while streaming, no update running, TT
     - 44.2 mW
     - 176.7 mW
   * - current at 0.7 V, workload
     - 72 mA
     - 286 mA
   * - static IR drop per rail, block
     - 0.75% (5.2 mV)
     - --
   * - left for the chip of the 3% budget, per rail
     - 2.25% (15.8 mV)
     - --

The IR analysis takes 2.5 mW for each macro, as the block's sign-off limits set it, and both the drop and the power
rest on the fakeram's typical-only view. The budget of 3% of the 0.7 V supply is 21.0 mV per rail. The block takes
5.2 mV of it inside its own grid, so the chip's grid must deliver each instance's current to its straps with no
more than 15.8 mV of drop on VDD and on VSS. The clock gates of the macros and of most register banks hold
the workload at 50.1 mW, and an instance that only streams draws 44.2 mW (Rajshahi-IM2C power and clock
gating, Results). A radio runs an update now and then, so the streaming figure is the one to budget for most of the
time and the workload figure the peak.

Clocks
------

The three clocks are asynchronous to each other, and every crossing between them lies inside the block. The chip
therefore balances none of them against another.

============  =================  ==============================  =================  ============  ===============
clock         pin, south (x um)  source                          period             uncertainty,  pin load,
                                                                 (func, shift)      setup, hold   SS, FF (fF)
============  =================  ==============================  =================  ============  ===============
``clk_core``  134.652            chip PLL                        1.000 ns, 10 ns    30 ps, 8 ps   8.06, 8.51
``rx_fclk``   3.996              the chain's transceiver, with   4.069 ns (both     100 ps, 8 ps  4.72, 5.26
                                 its lanes                       edges), 10 ns
``hclk``      192.444            SoC fabric                      4.000 ns, 10 ns    100 ps, 8 ps  5.01, 5.46
============  =================  ==============================  =================  ============  ===============

Inside the block, the clocks reach their sinks after these delays from the pin (Receive lanes and clocks):

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - sinks
     - count
     - SS (ps)
     - FF (ps)
   * - ``clk_core``, every sink
     - 10,323
     - 257.6 to 278.0
     - 148.4 to 163.8
   * - ``clk_core``, macro clock pins
     - 8
     - 261.8 to 271.1
     - 148.4 to 156.8
   * - ``hclk``
     - 129
     - 149.4 to 151.6
     - 95.0 to 97.6
   * - ``rx_fclk``, capture flops
     - 34
     - 82.1 to 90.4
     - 44.9 to 48.0
   * - ``rx_fclk``, every sink
     - 320
     - 82.1 to 145.1
     - 44.9 to 92.8

The port budgets count from the mean arrival of the clock at the block's registers, not from its pin. The chip's tree
for ``clk_core`` and ``hclk`` must therefore take each instance's clock pin as a sink that is already 258 to 278 ps
deep at SS and 148 to 164 ps deep at FF for ``clk_core``, and 149 to 152 ps and 95 to 98 ps for ``hclk``, and balance
the chip's registers that talk to the block against that depth. The block clocks most registers and every macro
through clock gates, which its tree balances with the free registers, so this depth already includes them and the
chip sees no gate. Release 1.3's ``clk_core`` is about 20 ps deeper than release 1.2's (234 to 264 ps at SS), so a
chip balanced to release 1.2 must be balanced again. The Liberty views carry the insertion as minimum and maximum
clock tree path arcs, so a clock tree tool that reads them can balance against it directly. Because the block's
insertion shrinks by about 114 ps from SS to FF, the balance must be checked at both corners.

``rx_fclk`` is not balanced against anything on the chip. It must instead stay matched to its lanes, as below.

Receive lanes
~~~~~~~~~~~~~

The transceiver's 17 lanes (``rx_data[15:0]`` and ``rx_frame``) are valid from 200 ps before to 200 ps after each edge
of ``rx_fclk``, a window of 400 ps (Rajshahi-IM2C interface, Receive port). The block's constraints place that window
at its own pins, so whatever the chip adds between the package balls and the west pins is taken from the block's
margins. Of the 200 ps before the edge, the block keeps 100 ps as setup uncertainty and leaves 100 ps for the flop's
setup time and the data path minus the clock insertion. Of the 200 ps after the edge, it keeps 8 ps as hold
uncertainty and leaves 192 ps for the hold time and the clock insertion minus the data path. Every lane runs from its
pin through one port buffer to its two capture flops, 43 to 47 ps at SS, and the lanes lie within 3.1 ps of their
mean (Receive lanes and clocks). The lane table shows what the worst lane has left:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - corner
     - setup slack, worst lane
     - hold slack, worst lane
   * - SS
     - 98.0 ps (``rx_data[14]``, falling edge)
     - 106.2 ps (``rx_data[13]``, falling edge)
   * - FF
     - 104.0 ps (``rx_data[14]``, falling edge)
     - 146.9 ps (``rx_data[13]``, falling edge)

A lane whose route from its ball to its pin is d slower than the route of ``rx_fclk`` sees its window d later against
the clock edge. It loses d of setup slack and gains d of hold slack, and a faster lane does the reverse. For every one
of the 17 lanes, the chip must therefore keep the ball-to-pin delay of the lane minus that of ``rx_fclk`` between
-106 ps (the hold slack at SS) and +98 ps (the setup slack at SS), at both corners. As an example, a lane routed
30 ps slower than the clock leaves 68.0 ps of setup slack at SS and 74.0 ps at FF. The Q lanes hold by less than the I
lanes at SS, because the falling-edge scan flop needs 26.7 ps of hold against 9.8 ps for the rising-edge one.

The constraints take the falling edge of ``rx_fclk`` exactly half a period (2,034.5 ps) after the rising edge at the
pin. Any duty-cycle distortion that the chip's clock route adds moves the falling edge against the Q samples, and it
counts against the same bounds.

Resets
------

==============  =======  ==============================  ===================================================
reset           pin,     assertion and release           effect when asserted alone
                south x
==============  =======  ==============================  ===================================================
``rst_core_n``  193.452  asserted asynchronously,        All core state clears. Registers take their reset
                         released through a              values, taps go to zero (the output equals the
                         synchronizer in ``clk_core``    input), the solver stops and the FIFO is flushed.
                                                         Transmit valids are ignored, and AHB transfers get
                                                         ERROR.
``rx_rst_n``    5.004    asserted asynchronously,        Capture and both sides of the FIFO clear. The
                         released through                output stream pauses and restarts at the start fill
                         synchronizers in ``rx_fclk``    with the same latencies and pairing. Registers and
                         and ``clk_core``                taps are kept.
``hresetn``     194.412  synchronous to ``hclk``, an     Only the bridge clears. The core keeps its
                         AHB input                       configuration and taps.
==============  =======  ==============================  ===================================================

Every flop of the block resets synchronously, because no ASAP7 scan flop has an asynchronous reset. A reset therefore
acts only while its clocks run. An asserted ``rst_core_n`` reaches the core's flops at the third ``clk_core`` edge
after its fall. The fourth edge after its rise is the last that loads reset values, so the cycle that it begins is the
first that runs. ``rx_rst_n`` does the same in ``rx_fclk`` for the capture and the FIFO's write side, and in
``clk_core`` for the FIFO's read side.

After power-up, the chip holds all three resets low while all three clocks run, for at least three cycles of each
clock (about 12.2 ns for ``rx_fclk``). The reset check held them for about 40 ns. The resets may then be released in
any order. The FIFO's read side waits until it has seen its write side's reset end, and the bridge answers ERROR until
it sees the core out of reset. In the testbench the first OKAY read ended 36 to 52 ns after the release of
``rst_core_n`` (Host interface, Core reset), so software either waits that long or retries on ERROR.

``hresetn`` is timed as an AHB input, so it must arrive between 0 and 1,600 ps after the ``hclk`` edge at the bridge's
registers, on assertion and on release alike. The fabric is expected to drive it from a register in ``hclk``. A chip
that makes it from an asynchronous source must synchronize it to ``hclk`` first.

Scan
----

The block has ten scan chains, each from ``scan_in[k]`` to ``scan_out[k]``, and no chain crosses a clock domain. Each
chain keeps the flops of one clock branch together (Rajshahi-IM2C scan and reset checks, Chains).

=====  ============  =====  ==================  ==================  ==================================
chain  clock         flops  falling-edge flops  polarity at output  clock branches
=====  ============  =====  ==================  ==================  ==================================
0      ``clk_core``  1,288  0                   as shifted in       5
1      ``clk_core``  1,289  0                   inverted            5
2      ``clk_core``  1,289  0                   inverted            12
3      ``clk_core``  1,289  0                   inverted            5
4      ``clk_core``  1,289  0                   inverted            2
5      ``clk_core``  1,289  0                   inverted            5, ``STATUS.done_seen`` among them
6      ``clk_core``  1,289  0                   inverted            4
7      ``clk_core``  1,289  0                   inverted            4
8      ``hclk``      129    0                   inverted            1, the AHB bridge
9      ``rx_fclk``   318    17, at its head     as shifted in       2, capture and the FIFO write side
=====  ============  =====  ==================  ==================  ==================================

The polarity follows from the flops and inverters of each chain, since every ASAP7 scan flop passes its data on
inverted. The 17 falling-edge flops of chain 9 come first, so a bit reaches ``scan_out[9]`` after 317 rising edges.
Every other chain needs one rising edge for each flop, so a full load takes 1,289 shift cycles, 12.9 us at 100 MHz.

In shift mode ``scan_en`` and ``scan_mode`` are both 1, and each of the three clocks runs at 100 MHz from its own
pin. In shift the clocks may be pulsed together or apart. Every clock gate takes ``scan_en`` as its test enable, so in shift
every gate passes its clock. ``scan_mode`` bypasses the reset synchronizers, so the reset ports then drive the resets
directly, and the scan check held them released during shift. In functional mode both are held at 0, and every
``scan_out`` is then gated low. ``scan_mode`` is a constant in each mode, and the chip changes it only while the
clocks are stopped.

In a capture cycle ``scan_mode`` stays at 1 and ``scan_en`` falls, so each gate passes the capture edge only when its
own enable is high and a capture can test the enables. The shift constraints time ``scan_en`` as an input of each
clock with the shift budget below, so ``scan_en`` falls between 0 and 3 ns after the last shift edge and rises again
between 0 and 3 ns after the capture edge, both counted from the mean arrival of each clock. The falling-edge capture
flops of chain 9 capture at the falling edge of ``rx_fclk`` that follows, and every other flop at the next rising
edge (Rajshahi-IM2C scan and reset checks, Capture). The chip's own ``scan_en`` tree must deliver it to each instance
within that budget, and the shift views carry the checks for it.

In a capture cycle ``clk_core`` must be pulsed apart from ``hclk`` and ``rx_fclk``, one capture pulse per domain, or
else the patterns must mask the 83 ``clk_core`` flops that take data from the other two domains (the first stages of
the FIFO's write-pointer synchronizers, the register file's request fields and the synchronizers of the bridge's
toggles). Like the functional constraints, the shift constraints bound each crossing between the clocks and check no
hold across it. Pulsed together, those flops would see their source change on the same edge and miss hold by up to
58 ps at SS (Rajshahi-IM2C scan and reset checks, Capture).

In shift mode every port has a budget of 3.0 ns in and out, counted from the mean arrival of its own domain's clock.
The ports of chains 0 to 7 and the core ports count from ``clk_core``, those of chain 8 and the AHB ports from
``hclk``, and those of chain 9 and the receive ports from ``rx_fclk``. The routed netlist shifted all ten chains
without a mismatch (Rajshahi-IM2C scan and reset checks, Scan shift check).

Port budgets
------------

Every input was timed with a ``BUFx4_ASAP7_75t_R`` driving it, and every output with a load of 5 fF. Budgets count
from the mean arrival of the clock at the block's registers. An input budget of 0 to 450 ps means that the chip's data
must reach the pin no earlier than 0 ps and no later than 450 ps after that edge. An output budget of 0 to 500 ps
means that the chip's path from the pin to its own register may take up to 500 ps, setup included, and must cover
that register's hold time by itself, since the output may change right at the edge.

==================  ========================================  =====  ==============  ===========================
interface           ports                                     side   clock           budget
==================  ========================================  =====  ==============  ===========================
transmit reference  ``tx0_*``, ``tx1_*``                      west   ``clk_core``    in, 0 to 450 ps
uplink              ``ul_*``                                  east   ``clk_core``    out, 0 to 500 ps
AHB-Lite            ``hsel``, ``haddr``, ``htrans``,          north  ``hclk``        in, 0 to 1,600 ps
                    ``hwrite``, ``hsize``, ``hburst``,
                    ``hprot``, ``hmastlock``, ``hwdata``,
                    ``hready``, ``hresetn`` (south)
AHB-Lite            ``hrdata``, ``hreadyout``, ``hresp``      north  ``hclk``        out, 0 to 1,600 ps
receive lanes       ``rx_data[15:0]``, ``rx_frame``           west   ``rx_fclk``,    valid from 200 ps before
                                                                     both edges      to 200 ps after each edge,
                                                                                     at the pins
resets              ``rst_core_n``, ``rx_rst_n``              south  none            asynchronous
scan control        ``scan_mode``                             south  none            constant in each mode
scan shift          every port but the clocks and             all    the port's      in and out, 0 to 3.0 ns
                    ``scan_mode``                                    domain, all
                                                                     three for
                                                                     ``scan_en``
==================  ========================================  =====  ==============  ===========================

Inside the block, the constraints bound the path from each reset pin to the flops it reaches at 2.0 ns. In functional
mode ``scan_in`` reaches only deselected scan inputs and is bounded to 1.0 ns inside the block, so its level does not
matter there.

Spare cells
-----------

The layout holds 708 spare cells for a later fix in metal alone: NAND2, NOR2, inverters, buffers, AO21, AO22, OA21,
OA22 and plain D flip-flops, with their inputs on tie-low cells and their outputs open. They stand in 118 clusters on
a grid of about 20 um over the core, four to a tile over the array and the solver, where most logic is
(Rajshahi-IM2C spare cells, which lists each with its place). They are on no scan chain and no clock net, so the
chip's scan and clock plans do not see them.

A metal-only change of this block may touch the signal wires and vias of M1 to M7 (V1 to V6) and nothing else. The
cells' base layers, V0 and the cells' own M1 shapes stay, and so do the supply rails on M1 and M2, the straps on M7
and the mesh on M8 and M9 with the supply pins. The pins and the abstract do not change in such a fix, so the chip's
floorplan and routing around the instance stay valid, but the views and the block's sign-off are made again. ECO 1 of
release 1.2 changed M1 to M6 and V1 to V5 (Rajshahi-IM2C ECO 1, Masks).

Software
--------

``rx_align`` sets the cycle in which each strobe reads its receive word, and it must be calibrated against the phase
of ``rx_fclk`` (Rajshahi-IM2C interface, Pairing and latencies). After a core reset and after power-up, ``ALIGN``
holds its reset value (``rx_align`` 15, start fill 4), and software calibrates in this order:

#. Wait until transfers answer OKAY, write the configuration (``CTRL``, ``NCO_FREQ``, taps) and wait for
   ``STATUS.running``.
#. Write ``CMD.clear_stats``, let the stream run for a few hundred cycles, and read ``VISIBLE``.
#. Find the run of set bits and its first bit b, reading a run that wraps from the longest age to bit 0 as the
   interface describes (Rajshahi-IM2C interface, Pairing and latencies). A run of four or more bits means that no
   setting is clear, and the calibration is repeated later.
#. Add ``1 - b`` to ``rx_align``, and add or take 4 until the value lies from 15 to 20.
#. Write ``ALIGN`` with the new ``rx_align`` and a start fill of 4. The write flushes the FIFO and restarts the
   stream.
#. Wait for ``STATUS.running``, clear the statistics again and read ``VISIBLE``. Only bits 1 to 3 may be set. If any
   other bit is set, repeat steps 3 to 6 once from the new value.

The calibrated value is kept. After each later core reset, software writes it back to ``ALIGN`` before it relies on
the pairing, because a start at the reset value can pair one word off. It calibrates again whenever either clock has
been stopped, restarted or retuned, because the phase between them may then differ. Overflows are seen only while
``clk_core`` runs, so after a stop of ``clk_core`` with ``rx_fclk`` running the stream can skip words uncounted until
the ``ALIGN`` write of that calibration. After ``rx_rst_n`` alone, the registers are kept and the stream restarts with
the same pairing, so nothing is written. ``hresetn`` alone leaves the core untouched (Rajshahi-IM2C interface,
Resets).

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` from the routed design. There are Liberty views of both
modes at both corners, each written from its mode's constraints without their port drivers and with the routed
parasitics, in a session of its own. Every arc carries the block's derates (5% on cells and wires, 10% on the SRAM's
own delays). The model writer puts them into the setup and hold checks but writes the clock-to-output and clock tree
delays without them, so ``make views`` scales each of those tables afterwards by the ratio of the derated to the
plain delay that the timer gives at its pin. The chip therefore sets the derate of each instance to 1.0 and derates
only its own cells and wires, or the block's paths would be derated twice.

The shift views (``im2c_shift_ss.lib`` and ``im2c_shift_ff.lib``) serve the chip's scan shift timing at 100 MHz. In
the chip's shift mode they are linked in place of the functional views, with ``scan_mode`` held at 1. They carry the
setup and hold checks from each ``scan_in`` to the first flop of its chain, the clock-to-output arc from the last flop
to its ``scan_out``, the checks of the reset pins, which reach the flops through the reset bypass in this mode, and
the clock tree delays, and the checks of ``scan_en`` against each clock. With them the chip times the wires that join
the chains of its four instances to each other and to its test pins, and its own ``scan_en`` tree up to each
instance. The budgets behind these arcs are the 3.0 ns of the shift constraints (Scan, above).

=====================  ===================================  ==================  ========================================
view                   used for                             corner              resting on an estimate
=====================  ===================================  ==================  ========================================
``im2c.lef``           placement and routing of the chip    --                  --
``im2c_ss.lib``        the chip's setup timing              SS, 0.63 V, 100 C   SRAM paths, from the fakeram's
                                                                                typical-only view with a 10% derate
``im2c_ff.lib``        the chip's hold timing               FF, 0.77 V, 0 C     SRAM paths, as above
``im2c_shift_ss.lib``  the chip's shift setup timing        SS, 0.63 V, 100 C   as above
``im2c_shift_ff.lib``  the chip's shift hold timing         FF, 0.77 V, 0 C     as above
``im2c.v``             chip netlist, simulation, scan and   --                  --
                       flat timing (with tap cells, no
                       fillers)
``im2c.spef``          flat timing of the chip              every corner        --
``im2c_func.sdc``      the block's functional constraints,  --                  --
                       as read on the built trees
``im2c_shift.sdc``     the block's shift constraints, the   --                  --
                       same way
``im2c.gds``           the chip's GDS merge, DRC and LVS    --                  The fakeram cells hold only their LEF
                                                                                pins and outline. LVS traced metal and
                                                                                vias to the cells' pins and extracted
                                                                                no device.
=====================  ===================================  ==================  ========================================

The SPEF serves every corner, because the kit has one set of extraction rules. In the SDC views the mean arrival of
each clock stands as the clock pin of one register, the one that stays nearest the mean at both corners. The DRC deck
ran on 65 of 325 of the block's windows, and 54,438 markers lie in 16 rules that stock blocks break too. A chip DRC with
the same deck will report them over each instance.

Views against flat timing
-------------------------

The Liberty views stand in for the netlist and its parasitics when the chip is timed. The table compares the views of
each mode with the flat timing of the same routed design in that mode, at the same corners.

.. include:: view_timing.rst
