Both layouts of the mended receive path closed
==============================================

The first layouts of the mended receive path (runs ``block-8`` and ``compact-4``, run record "Receive path mended")
fell short of release 1.5 in five ways: the block's hold check failed on five padded worst setup endpoints, its
workload power was 51.63 mW against the 50.5 mW target, the derivative missed the 40 ps setup goal by 0.8 ps, its hold
at FF was +8.2 ps against the 10 ps goal, and the README still gave release 1.5's figures. This record traces the
first four to their causes and gives the runs that closed them.

Causes
------

**The synthesis draw.** Synthesis builds the netlist in the order in which it meets the gates, and any change of the
RTL draws that order anew. For the mended RTL the single build at high effort put the array's accumulators 36 ps
short of the clock by its own estimate of the layout. Both first layouts bought
that back with setup repair on the routes: the block at a price of 30% of area for 1% of the period, which added
7,100 cells (84,892 placed against 77,779 in release 1.5) and its power above the target. The derivative reached
+39.2 ps at the same price. Built four times from other seeds with the best kept by the estimate, synthesis put the
accumulators 0.9 ps short (``tools/excerpts``, synthesis draws):

=========================  =======  ===========  ====================  ===========
synthesis                  cells    area (um2)   accumulator estimate  SLVT cells
=========================  =======  ===========  ====================  ===========
high effort, one build     65,355   14,986.3     -36.3 ps              12.5%
max effort                 65,754   15,088.5     -1.9 ps               17.3%
high effort, best of 4     65,284   14,975.6     -0.9 ps               12.1%
high effort, best of 8     65,284   14,975.6     -0.9 ps               12.1%
=========================  =======  ===========  ====================  ===========

Eight draws kept the same one as four, and max effort bought its timing with 40% more SLVT cells, so the flow takes
the best of four. The placed netlist of that draw was proved equal to the RTL (794 of 794 compare points, 17 s).

**Hold buffers before worst setup endpoints.** Two repairs could pad the D pin of a worst setup endpoint. The block's
shift-mode hold repair, which does not time functional setup, was free to pad nets that lead only to data pins (the
derivative's settings already held them). The route stage's functional hold repair kept only 0 ps of setup slack in
hand, so it padded any end that kept positive setup. On trial C1, with the hold repair bound to the 40 ps setup goal,
it still padded the derivative's worst endpoint (``u_array.g_unit[3].u_cmac.ir[42]``), which then read +57.2 ps.
The hold repair on the routes now keeps 80 ps of setup slack at every end that it pads, above the 100 worst
endpoints of both layouts, and the block holds its data-pin nets in shift mode as the derivative does.

**The derivative's hold at FF.** On trial C1 the worst hold was the receive lanes in shift mode at FF, +6.6 ps. Their
hold is the mean ``rx_fclk`` arrival less the capture flops' arrival, plus the port buffer, less the hold time and the
8 ps of uncertainty. The tree builder gave the rest of the domain a root and one level of leaves, so its mean came only
6 ps after the capture flops at SS, against the planned window of 20 to 60 ps:

.. code-block:: text

   trial C1, shift, SS   clkbuf_capture_0 31.6   clkbuf_0_rx_fclk 62.4   leaf 88.4   mean 90.1 ps
                         clkbuf_capture_0 36.5   clkbuf_capture_1 80.1                                capture 84.1 ps
   trial C3, shift, SS   clkbuf_capture_0 26.4   clkbuf_capture_rest_0 56.1   clkbuf_0_rx_fclk 86.2   leaf 110.2   mean 111.5 ps
                         clkbuf_capture_0 30.2   clkbuf_capture_1 68.9                                capture 72.2 ps

One buffer between the branch's shared buffer and the rest of the tree (``capture_rest_buffers``) put the mean 39 ps
after the capture flops at SS, and the lanes dropped out of the worst hold paths.

Trials
------

Every trial ran from the best-of-four netlist at 8 threads in a build folder of its own, to the final stage, and was
judged by the sign-off command's slack check and ``make hold-check`` on its build. The overflow is that of the global
routes after the route stage's repairs.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - trial
     - change from the settings of ``block-8`` and ``compact-4``
     - result
   * - block B1
     - new synthesis, shift-mode data-pin nets held, hold repair keeping 40 ps of setup
     - setup +59.8 ps, hold +14.1 ps, 80,102 cells, overflow 5 tracks, no padded worst endpoint
   * - block B2
     - B1 with the tool's own repair price
     - setup +65.7 ps, hold +13.2 ps, 79,912 cells, overflow 5 tracks, no padded worst endpoint
   * - block B3
     - B2 with the hold repair keeping 80 ps of setup
     - the same layout as B2 (equal final figures); power 50.38 mW. Taken.
   * - compact C1
     - new synthesis, hold repair keeping 40 ps of setup
     - setup +63.8 ps, hold +6.6 ps (lanes, shift, FF), 79,276 cells, overflow 128 tracks, worst endpoint padded
   * - compact C2
     - C1 with the hold repair keeping 80 ps of setup
     - setup +64.4 ps, hold +6.6 ps, overflow 128 tracks, no padded worst endpoint
   * - compact C3
     - C2 with one buffer ahead of the rest of the ``rx_fclk`` tree and the tool's own repair price
     - setup +57.9 ps, hold +14.1 ps, 76,434 cells, 986 hold buffers, overflow 110 tracks, no padded worst endpoint.
       Taken.

Recorded runs
-------------

Run ``block-9`` (``make signoff --record`` from a clean clone of ``8b74bda``, 8 threads, 46 min) built trial B3 byte
for byte (equal placed and final DEFs) and gave **SIGNOFF PASS im2c: 29 passed**, the lock compared. Run
``compact-5`` (``make signoff VARIANT=compact --record`` from a clean clone of ``f7c015d``, 50 min) built trial C3 byte
for byte and gave **SIGNOFF PASS im2c-compact: 29 passed**, the lock compared. All 31 own steps passed in each, the
hold check among them:

.. code-block:: text

   block-9    hold buffers 1079 ... mixed 0, endpoints with hold buffers 0 of 100
   compact-5  hold buffers 986 ...  mixed 0, endpoints with hold buffers 0 of 100

======================================  =============  =============  =============  =============  =============  =============
figure                                  block, 1.5     block-8        block-9        compact, 1.5   compact-4      compact-5
======================================  =============  =============  =============  =============  =============  =============
setup slack, ``func``, SS               +53.0 ps       +44.0 ps       +65.7 ps       +55.1 ps       +39.2 ps       +57.9 ps
hold slack, worst (FF)                  +13.4 ps       +13.5 ps       +13.2 ps       +13.7 ps       +8.2 ps        +14.1 ps
hold slack, SS / TT                     --             +36.2 / +22.9  +37.2 / +23.2  +30.6 / +20.4  +34.1 / +21.8  +34.4 / +22.2
power, workload / streaming, TT         50.09 / 44.17  51.63 / 45.69  50.38 / 44.42  49.83 / 43.91  49.99 / 44.09  49.34 / 43.48
padded worst setup endpoints            0              5              0              0              0              0
overflow at global route                97 tracks      2 tracks       5 tracks       117 tracks     89 tracks      110 tracks
cells placed                            77,779         84,892         79,912         78,938         80,146         76,434
utilization, routed                     58.0%          60.2%          58.9%          71.4%          71.3%          70.4%
hold buffers                            1,000          1,432          1,079          1,081          1,302          986
``clk_core`` skew, SS (all sinks)       20.5 ps        23.6 ps        22.2 ps        21.7 ps        21.0 ps        23.9 ps
``clk_core`` insertion, SS / FF         278.0 / 163.8  297.4 / 172.5  266.6 / 157.9  266.4 / 155.9  283.6 / 168.1  279.4 / 162.3
``rx_fclk`` capture insertion, SS / FF  90.4 / 48.0    90.3 / 48.2    90.8 / 47.8    90.5 / 48.9    90.2 / 48.7    80.1 / 43.1
lane delay from the group mean, SS      3.1 ps         0.6 ps         4.0 ps         2.5 ps         1.5 ps         1.8 ps
SLVT share                              5.0%           4.0%           3.5%           4.1%           4.6%           3.6%
static IR drop                          0.75%          0.88%          0.79%          0.75%          0.82%          0.69%
``scan_en`` settling, SS                1,374.5 ps     1,406.6 ps     1,518.5 ps     785.5 ps       733.0 ps       831.7 ps
AHB input hold, FF                      +17.0 ps       +14.8 ps       +14.5 ps       +14.2 ps       +13.1 ps       +13.8 ps
======================================  =============  =============  =============  =============  =============  =============

Both kept DRC 0 (54,270 and 47,932 stock-rule markers not judged), equivalence 794 of 794, coverage 97.8% and 95.4%,
faults 15 of 15, latencies 5 and 21 cycles, an update of 87,500 cycles, the views within flat timing, every scan chain
without a mismatch, and 42 of 42 clock gates in capture. The mutation check drew mutant 106 (``scheduler.sv:74``)
among the control mutants on this RTL and counted it a survivor, 18 of 20 caught against 19 in release 1.5; its unit
proof (``prove_survivors.py --only 106``) ends equivalent on this RTL as on release 1.0's. The layout pictures and
the tables of the documents (view timing, lanes, clock branches and trees, hold buffers and margins, macro clocks,
congestion, spares, clock gates) are made from these two builds, and ``make place-check`` now holds CI to the placed
DEF of ``block-9``.

Not run, and open
-----------------

* No release was made; the views of both configurations changed, and their checksums are not in the releases
  document, which still describes release 1.5.
* The block's 1,079 hold buffers stand above the goal of 1,000 (369 end at macro input pins, 144 at scan inputs).
* The global routes keep 5 tracks of overflow in the block and 110 in the derivative, against the goal of none.
* The block's workload power keeps 0.12 mW to its target of 50.5 mW.
* The power tables by unit were not made again for either layout.

``.ci/run`` passed on a clean clone of ``c4f42bd`` with an empty HOME (exit 0), the placed layout equal to that of
``block-9``.

After the runs, the two buffer chains of the clock tree stage were made one procedure. Run again from the placed
databases of ``block-9`` and ``compact-5``, the stage wrote clock tree databases equal byte for byte to theirs, so
the later stages did not run again.
