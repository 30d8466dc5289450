Receive path mended: a restart after a long transmit gap, and a read pointer that crosses one count at a time
=============================================================================================================

Two faults of the receive path's read side were mended in the RTL after release 1.5, and both configurations were
laid out again from the new synthesis and signed off. The first fault: at the first accepted sample after a transmit
gap, read control corrected only a fill one word above or below the start fill, so a gap with two or three words of
drift between the substitute strobes and the receive words left the uplink paired two or three samples off for good,
with nothing counted. The second: a flush moved the read pointer's Gray copy by several counts at one ``clk_core``
edge, so the write side could sample a mix of old and new bits, decode a full FIFO, drop a word and count a false
overflow. The mends are in Rajshahi-IM2C receive (FIFO, Read control) and in design review cases F1 and F2.

Tests of the mend
-----------------

The receive path's unit testbench got two tests and a second build (Rajshahi-IM2C receive, Verification). ``drift``
runs transmit on the receive words' own grid with ``clk_core`` 2,500 ppm off either way and eight gaps of 2.2 to 2.8
words of drift. ``flush`` makes 4,000 ``ALIGN`` writes at a start fill of 4 with the rates matched. The second build
replaces ``sync_cell`` with a model that takes each bit that changed less than a core cycle before an edge from
either side of its change, and every run checks that the write side decodes only read pointers that ``read_gray``
held.

============================  ===========================================================================
run                           result
============================  ===========================================================================
old RTL, ``drift``            all 6 runs fail at the first gap: ``pairing 0 after gap 1, 510 before it``
                              (2 words off at seeds 1 and 3, 3 at seed 2)
old RTL, ``flush``, model     all 3 runs fail: 3, 5 and 7 overflows at matched rates, 420 to 475 decoded
                              pointers that ``read_gray`` never held
old RTL, ``flush``, plain     passes (no skew, no mixed sample)
new RTL, all 11 tests         66 of 66 runs pass (seeds 1 to 3, both builds), 25 s
new RTL, ``drift``            8 restarts a run at fills of 1, 2, 4 and 5, no pairing off after any gap
============================  ===========================================================================

``make rx-unit-selftest`` puts both faults back into copies of the RTL and passes only when the runs above fail with
those messages. Both targets run in ``make ci`` and ``make signoff``.

The model also showed a weakness that the change does not touch (design review W1). With the synchronizer model and
the start fill set to 5, the ``flush`` runs overflowed 166 and 152 times at seeds 1 and 2, and 192 and 187 times
with the FIFO of release 1.5, so 5 keeps no margin against a synchronizer that resolves one edge late. At 4 there was
none. The integration note's calibration uses 4.

The sign-off command's lock, design, bench, mutant and coverage checks passed on commit ``c8e425e`` (bench 17 of 17,
mutants 2 of 2, 11 min 29 s at 4 threads), and the locked bench's expected values did not change.

First layout at release 1.5's settings
--------------------------------------

Run ``block-6`` (``make signoff --record`` at ``c8e425e``) laid the block out with release 1.5's settings. The
synthesis of the mended RTL differed across the whole block, not only in the FIFO: 65,355 cells against 65,585 for
release 1.5's RTL on the same tool, with 317 fewer SLVT full adders and 197 fewer ``AO222x2``. The layout passed
every check of the sign-off command but two and every own step:

.. code-block:: text

   FAIL  goals        7 of 8 items passed, 0 s
           fail setup_slack_ns: 0.02489 (at least 0.04)
   ERROR faults       14 of 15 items passed, 546 s
           error s1_align_no_flush: patch exited with 1: 1 out of 1 hunk FAILED

The worst setup paths were the array units' partial products and accumulators and the builder's multiplier, all
within 3 ps of each other, so no one path was at fault. The global routes ended 45 tracks over the adjusted capacity
on M6 at x 100 um, y 57 to 66 um, in the array's part of the middle band (release 1.5's block ended with 97). The
setup repair on the global routes stopped at +11.5 ps against its 40 ps margin with a third of the core free: the
router's report says each further step cost more area than it gained at the tool's own price.

The planted fault S1 takes the ``ALIGN`` write out of the read control's flush, and its patch named the old line. It
now names the new one (commit ``1c6b6db``).

Trials
------

Every trial ran from the same synthesized netlist at 8 threads in a build folder of its own, was judged at global
route, and where named by the sign-off command's slack check on its routed build. The overflow is the final one,
after the route stage's repairs.

.. list-table::
   :header-rows: 1
   :widths: 8 34 32 26

   * - trial
     - change
     - why
     - result
   * - block A
     - cells swollen where the placer's route estimate passes 90% of the capacity
     - the worst 1% of gcells stood at 1.24 times the placer's target in the array's band
     - overflow 4 tracks, setup +9 ps on the routes
   * - block B
     - placement density 0.62 to 0.60
     - the same band, with 40% of the core free
     - overflow 32 tracks
   * - block C
     - A and B
     -
     - overflow 0, setup +11.5 ps at sign-off
   * - block F
     - C with setup repair allowed 10% of area for 1% of the period
     - the repair stopped on its price, not on room
     - overflow 0, setup +38.9 ps, 81,964 cells
   * - block I
     - C with 20%
     -
     - overflow 1 track, setup +32.7 ps, 82,999 cells
   * - block H
     - C with 30%, the top of the range that the tool gives for a core with room
     -
     - overflow 2 tracks, setup +44.0 ps, 84,892 cells. Taken (commit ``8e0cc67``).
   * - compact 21
     - release 1.5's settings on the new synthesis
     -
     - overflow 88 tracks, setup +38.2 ps
   * - compact 22
     - cells swollen from 90% as in block A
     -
     - overflow 93 tracks. Dropped.
   * - compact 23
     - repair price 10
     -
     - overflow 106 tracks, setup on the flow's extraction unchanged (+31 ps). Dropped.
   * - compact 24
     - repair price 30
     -
     - overflow 89 tracks, setup +39.2 ps. Taken (commit ``cfbcdc0``).
   * - compact 25
     - repair price 30 with a route margin of 50 ps
     - the repair prices steps near its target lower
     - overflow 78 tracks, setup +37.9 ps. Dropped.

In the derivative the worst setup path after trial 24 is one path of array unit 1, from ``xi[13]`` to
``ir_part[1][31]``, at +39.2 ps. Its launch clock passes one leaf buffer more than its capture clock before the unit's
operand gate, which costs it 48 ps of tree offset less 20 ps of common path. The next endpoint is at +40.3 ps. The
unit trunks of release 1.4's trial 8 address exactly this offset, but they cost the derivative 113 hold buffers then
and were not tried again. The 0.8 ps to the goal stand in ``signoff/pending``.

Recorded runs
-------------

Run ``block-8`` (``make signoff --record`` from a clean clone of ``1c6b6db``, 8 threads, 85 min) built trial H
byte for byte (its final DEF has trial H's checksum) and gave **SIGNOFF PASS im2c: 29 passed**, the lock compared.
29 of its 31 own steps passed. ``hold-check`` failed, and its self-test with it, since that pads one path more:

.. code-block:: text

   hold buffers 1432 (... HB1xp67_ASAP7_75t_R 981, HB2xp67_ASAP7_75t_R 146, HB3xp67_ASAP7_75t_R 65, HB4xp67_ASAP7_75t_R 205)
   mixed 0, endpoints with hold buffers 5 of 100
   FAIL 5 of the 100 worst setup endpoints have hold buffers before their pins

The five are accumulator bits of array units 0 and 2 at +38.2 to +54.3 ps on the flow's extraction. Three of the
buffers came from the shift-mode hold repair, which the block's settings let pad nets that lead only to data pins
(the derivative holds them), and two from the route stage's functional hold repair. The block was not laid out again
for it; the row stands in ``signoff/pending``.

Run ``compact-4`` (``make signoff VARIANT=compact --record`` from a clean clone of ``30dfa17``, 87 min) built trial 24
and gave **SIGNOFF OPEN im2c-compact: 28 passed; open: goals**, the setup goal's row being the pending one, and all 31
own steps passed.

======================================  =============  =============  =============  =============
figure                                  block, 1.5     block-8        compact, 1.5   compact-4
======================================  =============  =============  =============  =============
setup slack, ``func``, SS               +53.0 ps       +44.0 ps       +55.1 ps       +39.2 ps
hold slack, worst (FF)                  +13.4 ps       +13.5 ps       +13.7 ps       +8.2 ps
hold slack, SS / TT                     --             +36.2 / +22.9  +30.6 / +20.4  +34.1 / +21.8
power, workload / streaming, TT         50.09 / 44.17  51.63 / 45.69  49.83 / 43.91  49.99 / 44.09
overflow at global route                97 tracks      2 tracks       117 tracks     89 tracks
cells placed                            77,779         84,892         78,938         80,146
utilization, routed                     58.0%          60.2%          71.4%          71.3%
hold buffers                            1,000          1,432          1,081          1,302
``clk_core`` skew, SS (all sinks)       20.5 ps        23.6 ps        21.7 ps        21.0 ps
``clk_core`` insertion, SS / FF         278.0 / 163.8  297.4 / 172.5  266.4 / 155.9  283.6 / 168.1
``rx_fclk`` capture insertion, SS / FF  90.4 / 48.0    90.3 / 48.2    90.5 / 48.9    90.2 / 48.7
lane delay from the group mean, SS      3.1 ps         0.6 ps         2.5 ps         1.5 ps
SLVT share                              5.0%           4.0%           4.1%           4.6%
static IR drop                          0.75%          0.88%          0.75%          0.82%
``scan_en`` settling, SS                1,374.5 ps     1,406.6 ps     785.5 ps       733.0 ps
AHB input hold, FF                      +17.0 ps       +14.8 ps       +14.2 ps       +13.1 ps
======================================  =============  =============  =============  =============

Both kept DRC 0 (52,269 and 47,227 stock-rule markers not judged), equivalence 794 of 794, coverage 97.8% and
95.4%, mutants 29 of 30 and 19 of 20, faults 15 of 15, latencies 5 and 21 cycles, an update of 87,500 cycles, the
views within flat timing, every scan chain without a mismatch, and 42 of 42 clock gates in capture. The layout
pictures and view timing tables of both are made from these builds, and the block's congestion map from run
``block-8``.

Not run, and open
-----------------

* No release was made. The views of both configurations changed and their checksums were not entered in the
  releases document, which still describes release 1.5.
* The derivative misses the 40 ps setup goal by 0.8 ps (above). The limit of 0 is met.
* The derivative's hold at FF is +8.2 ps against the 10 ps goal; the limit of 0 is met.
* The block's hold check fails on five padded worst setup endpoints (above).
* The block's workload power, 51.63 mW, is above release 1.3's target of 50.5 mW, for the 7,100 cells that the setup
  repair bought; the limit of 58 mW is met.
* Hold buffers rose to 1,432 and 1,302, within the 1,500 allowed and above the 1,000 goal.
* The block's global routes keep 2 tracks of overflow, the derivative's 89 tracks, against the goal of none.
* The power tables by unit were not made again for either layout.
* A start fill of 5 keeps no margin against a late synchronizer (W1).
