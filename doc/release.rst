Rajshahi-IM2C releases
======================

Each release is a commit of the repository, and everything in it is built from that commit by ``make signoff``: the
RTL and its testbench, the constraints of both modes, the layout flow, the hand-off views (the GDS, the LEF
abstract, Liberty models of both modes at SS and FF, the routed netlist, its SPEF and the written SDC of each mode,
built into ``build/flow/views``), the documents, the sign-off configuration and the run records. No view is
committed. A rebuild at 8 threads gives the same bytes, so the checksums identify the views of a release. An earlier
release is built from its tag (``git checkout v1.2``, then ``make signoff``). Release 1.2's ``make signoff`` builds
the layout of release 1.1 and then ECO 1 on it, into ``build/flow/eco1/views``.

Each release was signed off against the bench that the lock held at its time. Releases 1.0 and 1.1 used the bench of
release 1.1, which equals that of release 1.0. Release 1.2 used that bench with ECO 1's bench patch applied, and
releases 1.3 to 1.5 use the same bench, which is now ``tb/im2c_tb.sv``.

Release 1.5
-----------

Release 1.5 is the commit tagged ``v1.5``. It keeps the block of releases 1.3 and 1.4 byte for byte and lays the
compact derivative ``im2c-compact`` out again, in the same outline and with the same pins. ``make signoff`` builds
the block into ``build/flow/views`` and ``make signoff VARIANT=compact`` the derivative into ``build/compact/views``.

What changed
~~~~~~~~~~~~

* The derivative's FIFO write side stands in the fence beside the capture column in every build, and the rest of its
  ``rx_fclk`` tree hangs on the capture branch's first buffer, so no ``rx_fclk`` register comes before the capture
  flops. Its views now stay within flat timing, and the ``compact-views`` row left ``signoff/pending``.
* ``scan_en`` reaches its enable pins through a tree planned on the global placement, with the same number of
  buffers to every pin and its port net held against repair.
* The shift mode's hold repair leaves the nets that lead only to data pins alone, and the hold check fails on a hold
  buffer before any of the 100 worst setup endpoints. Each macro's route-stage margin comes from its drift on the
  new layout.
* ``make macro-view-probe`` shows that the SRAM's clock pin sets the Liberty model's early ``clk_core`` tree delay,
  which closes finding H1 with the macro pads kept; ``make hold-margin`` is made for the derivative.
* The block's settings leave every change off. Its placed DEF keeps release 1.3's checksum, and its views rebuilt
  from the new flow equal release 1.3's.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's figures come from its recorded run ``compact-3`` (commit ``4282d15``) and the own steps of ``make
signoff VARIANT=compact`` on its build; the block's are those of release 1.3 (run ``signoff-5``). The README's target
table gives every figure of both, and the run record of release 1.5 sets the derivative against ``compact-1``.

=============================================  ========================  ========================  ==============
target                                         limit                     compact derivative        block
=============================================  ========================  ========================  ==============
setup slack, ``func``, SS                      >= 0, goal +40 ps         +55.1 ps                  +53.0 ps
hold slack, worst of every mode and corner     >= 0, goal +10 ps         +13.7 ps                  +13.4 ps
power on the workload, TT                      <= 58 mW, target 50.5     49.83 mW                  50.09 mW
``clk_core`` skew over the registers, SS       goal 25 ps                21.7 ps                   20.5 ps
``clk_core`` insertion, SS                     <= 350 ps                 266.4 ps                  278.0 ps
hold buffers                                   <= 1,500                  1,081                     1,000
static IR drop per rail                        <= 3%                     0.75% (5.2 mV)            0.75%
SLVT share                                     <= 32%                    4.1%                      5.0%
DRC and router violations                      0                         0                         0
hand-off views against flat timing             within 2% of the period   all within                all within
overflow at global route                       none                      117 tracks                97 tracks
=============================================  ========================  ========================  ==============

Views
~~~~~

The checksums are those of the recorded builds, the block's of run ``signoff-5`` (as in releases 1.3 and 1.4) and
the derivative's of run ``compact-3`` (commit ``4282d15``), whose layout the release commit builds byte for byte.
The release runs, ``make signoff`` and ``make signoff VARIANT=compact`` with ``--release`` from clean checkouts of
commit ``5d1d69a`` (tag ``v1.5``) at 8 threads, side by side (92 and 90 min), gave the same twelve checksums and
**SIGNOFF PASS** for both configurations with nothing pending (30 checks each, the record compared 20 of 20), every
one of the 29 own steps of each passed, and neither changed a tracked file.

=============================  ====================================================================
file                           SHA-256
=============================  ====================================================================
``im2c.gds``                   ``3426e0b9818384d036e16bb3d3998aecdfa30d94f66b8fe37bb9d63844b5ce5a``
``im2c.lef``                   ``04b5babdaed7205fb0b8659a69ca2bbbd746fd26dfceb9906327cf6cda5a9476``
``im2c_ss.lib``                ``f5ee76c13f9d128c6c4ccc302e5aa8c4351c0dd7fe9e5267bace129d00d2d8b7``
``im2c_ff.lib``                ``67b8c88aa33830dc6cdec8d7968fefd236eebd53ac04f67cc1ac86c9d9a6aaf6``
``im2c_shift_ss.lib``          ``849a52065b01e8af3ab7901d1395a7de7a19fcb2565f1ece2debf139fd3a6926``
``im2c_shift_ff.lib``          ``ca260c918e14ae0c71cbfd5dc91941ed148859926a7572a23c808c607aaf26f3``
``im2c_compact.gds``           ``7794eaffc890f01739c7779d02ea3b32e566dd275e43551921bf4b91fb8bae6e``
``im2c_compact.lef``           ``10f4175aa0c8af35d2089514e67dd191cf5b2e1caa4f6abbac3eed1f39a29267``
``im2c_compact_ss.lib``        ``af715053a31667438c39805683964ee384a00688ccf5b5540568e67228b4ca3f``
``im2c_compact_ff.lib``        ``21f5c2765090fd3f9933eddd2d1c670fc39ee41c31afbc1c309d05dfcbc6db79``
``im2c_compact_shift_ss.lib``  ``74b0a2481df25834e30440ef8dbe8925566e7d3b7174006ee7a59c2ef301b78c``
``im2c_compact_shift_ff.lib``  ``2f52cb9b52a078f46fef6b37073ac39b0cd9d902d561ba9aad5d6a47dca7306d``
=============================  ====================================================================

The derivative's LEF abstract is that of release 1.4: the outline and the pins did not move.

Known weaknesses
~~~~~~~~~~~~~~~~

* The derivative's global routes end with 117 tracks of overflow on M6 at the neck between its macro rows, which
  detailed routing resolves; three attempts raised it (run record Release 1.5, Congestion at global route).
* The derivative's hold buffers stay above release 1.3's 1,000 (1,081), for its macro pins' margins.
* The block's FIFO write side is not fenced, so its ``rx_fclk`` tree is longer than the derivative's; fencing it
  would move every byte of the block.
* The weaknesses of release 1.3 stand for both configurations.

Release 1.4
-----------

Release 1.4 is commit ``30f72b4``, tagged ``v1.4``. It holds two configurations of the same RTL, bench and
constraints: the block, whose layout is that of release 1.3, and the compact derivative ``im2c-compact`` in an
outline of 226.260 x 113.130 um. ``make signoff`` builds the block into ``build/flow/views`` and ``make signoff
VARIANT=compact`` the derivative into ``build/compact/views``, with its files named ``im2c_compact.*``. The two sets
of views describe the same cell, ``im2c``, and must never be read into one library.

What changed
~~~~~~~~~~~~

* The compact derivative, with its own sign-off configuration, limits and record rows, its floorplan planned before
  its first placement (Rajshahi-IM2C specification, Compact derivative) and its own pin-shape reference. The two
  configurations share their modes, goals, entries and faults through one included file.
* ``make ci`` runs the derivative's flow, checks, mutations, equivalence and early sign-off beside the block's, and
  holds the block's placed DEF to release 1.3's checksum.
* The block's layout, views and figures are those of release 1.3. Its own steps gain the hold check of the port
  paths (``make port-hold``), and its measurement judges the 25 ps skew goal over the registers.
* New tables: the clocks, setup room, hold drift and hold buffers of each SRAM macro (``make macro-table``), the
  congestion of the global routes by region (``make congestion-map``), the area budget and pins of the derivative's
  plan (``make compact-plan``), and the power by unit with every renamed cell in its unit (``make power-table``).
* The integration note and the scan document require ``clk_core`` to be pulsed apart from the other clocks in a
  capture cycle, as the shift constraints assume, and the specification and receive document give the TX latency
  of 21 cycles and the pairing window of 15 to 20.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's figures are those of release 1.3 (run ``signoff-5``), repeated by the release run. The derivative's come
from its recorded run ``compact-1`` (commit ``853dc8b``), and the own steps of ``make signoff VARIANT=compact``
ran on its build. The README's target table gives every figure of both.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - target
     - limit
     - compact derivative
     - block
   * - die area
     - <= 25,600.0 um2 (derivative)
     - 25,596.8 um2
     - 31,120.1 um2
   * - setup slack, ``func``, SS
     - >= 0, goal +40 ps
     - +46.5 ps
     - +53.0 ps
   * - hold slack, worst of every mode and corner
     - >= 0, goal +10 ps
     - +14.6 ps
     - +13.4 ps
   * - power on the workload, TT
     - <= 58 mW, target 50.5 mW
     - 49.67 mW
     - 50.09 mW
   * - ``clk_core`` skew over the registers, SS
     - goal 25 ps
     - 19.3 ps
     - 20.5 ps
   * - ``clk_core`` insertion, SS
     - <= 350 ps
     - 290.1 ps
     - 278.0 ps
   * - hold buffers
     - <= 1,500
     - 1,361
     - 1,000
   * - static IR drop per rail
     - <= 3%
     - 0.88% (6.2 mV)
     - 0.75%
   * - SLVT share
     - <= 32%
     - 4.2%
     - 5.0%
   * - DRC and router violations
     - 0
     - 0
     - 0
   * - hand-off views against flat timing, both modes
     - within 2% of the period
     - missed on 8 rx_fclk port checks, up to 93.3 ps
     - all within

The power, the IR drop and every path through a macro rest on the fakeram's typical-only view and are estimates.

Views
~~~~~

The checksums are those of the recorded builds, the block's of run ``signoff-5`` (the same as release 1.3's, below)
and the derivative's of run ``compact-1`` (commit ``853dc8b``), whose layout inputs the release commit leaves
unchanged. The release runs, ``make signoff`` and ``make signoff VARIANT=compact`` with ``--release`` from fresh clones
of commit ``30f72b4``, gave the same twelve checksums and **SIGNOFF PASS** for both configurations, the block with
every own step passed and the derivative with every own step but the view check (run record Release 1.4).

=============================  ====================================================================
file                           SHA-256
=============================  ====================================================================
``im2c.gds``                   ``3426e0b9818384d036e16bb3d3998aecdfa30d94f66b8fe37bb9d63844b5ce5a``
``im2c.lef``                   ``04b5babdaed7205fb0b8659a69ca2bbbd746fd26dfceb9906327cf6cda5a9476``
``im2c_ss.lib``                ``f5ee76c13f9d128c6c4ccc302e5aa8c4351c0dd7fe9e5267bace129d00d2d8b7``
``im2c_ff.lib``                ``67b8c88aa33830dc6cdec8d7968fefd236eebd53ac04f67cc1ac86c9d9a6aaf6``
``im2c_shift_ss.lib``          ``849a52065b01e8af3ab7901d1395a7de7a19fcb2565f1ece2debf139fd3a6926``
``im2c_shift_ff.lib``          ``ca260c918e14ae0c71cbfd5dc91941ed148859926a7572a23c808c607aaf26f3``
``im2c_compact.gds``           ``79de12f37b5ead8b5c0782710530a8d03a9a1ab309eff8c5e6e2d53339defb4b``
``im2c_compact.lef``           ``10f4175aa0c8af35d2089514e67dd191cf5b2e1caa4f6abbac3eed1f39a29267``
``im2c_compact_ss.lib``        ``3096706933dd1e6b0eec3af3b7f46299734a2dfb01d1e6cd0d93906c543b7e3f``
``im2c_compact_ff.lib``        ``fa87f463248e973373e22f7d3c8f9d0c5cf0f7655fd99122a511f8ebdbd79cd2``
``im2c_compact_shift_ss.lib``  ``00bc5545753c4db5c1f16cfbab41707fa78d97425bd5376cafb0353851e554ab``
``im2c_compact_shift_ff.lib``  ``bd5ea73e72596e2f208c76bc0cf4079c9bce900f1fb9b30e815622516163529f``
=============================  ====================================================================

Known weaknesses
~~~~~~~~~~~~~~~~

* The derivative's global routes keep 62 tracks of overflow at the foot of its middle band and over the east end of
  ``u_tx_snap3``, which detailed routing resolves (run record Release 1.4: the compact derivative, Congestion at global route).
* The derivative's hold buffers rise above release 1.3's 1,000, because its macro pins are repaired to margins of
  their own from their drift.
* The unit trunks that take the worst tree offset from 42.0 to 34.1 ps are left for a later revision.
* The block's FIFO write side is not fenced beside the lanes as the plan has it, so its ``rx_fclk`` tree is longer
  than the derivative's. Fencing it would move every byte of the block and waits for a later revision.
* The derivative's Liberty views read the ports that count from ``rx_fclk`` up to 93.3 ps apart from flat timing,
  against the 81 ps that the view check allows, because the model holds one early and one late clock tree delay
  for a clock whose capture branch (72 ps) and FIFO side (191 ps) differ by design. It stands in ``signoff/pending``,
  and the chip takes those ports from flat timing.
* The weaknesses of release 1.3 below stand for both configurations.

Release 1.3
-----------

Release 1.3 is commit ``f7754ff``, tagged ``v1.3``. It is a new layout on new base layers of the RTL of
release 1.2, with the outline, the pins and the abstract of release 1.0, so every mask changes.

What changed
~~~~~~~~~~~~

* ECO 1 stands in the RTL, the bench and the register file's unit bench. ``STATUS.done_seen`` is a register of the
  register file on scan chain 5, and every clock gate takes ``scan_en`` as its test enable. ECO 1's patches, make
  targets and configuration are gone, and ``eco/`` keeps the parts that a later change in metal alone would reuse.
* The ``clk_core`` tree is built for balance across the 42 clock gates (Rajshahi-IM2C specification, Clock tree,
  scan order and hold). Skew at SS fell from 30.6 ps to 20.5 ps, and the worst tree offset on the 100 worst setup
  paths from 51.0 ps to 39.3 ps (Clock gate branches of clk_core).
* The scan chains keep each clock branch's flops together and change branch 35 times in all, against 3,416 in
  release 1.2 (Rajshahi-IM2C scan and reset checks, Chains).
* Hold repair may use the kit's delay cells, and after the last repair a buffer that serves a scan input and a
  functional pin is split in two and hold buffers move behind the port buffers. The layout holds 1,000 hold buffers
  against 3,867, none on the D pin of the 100 worst setup endpoints (Hold buffers). The route stage's margin rests on
  its measured drift to sign-off (Hold slack on the global routes and at sign-off).
* ``scan_en`` is timed in shift mode against each clock, and the scan document gives the capture protocol and the
  settling time.
* Liberty views of shift mode stand beside the functional ones, every view's clock-to-output and clock tree arcs
  carry the sign-off's derates, and ``make check-views`` compares both modes with flat timing.
* The spare stage reserves 708 spare cells again, about 1% of the logic cells.
* The register file's unit bench drives ``UPDATES`` to saturation and ``hresetn`` into every cycle of a write, whose
  outcome the interface now states.
* ``make signoff`` also runs the settling check of ``scan_en``, the hold buffer check with its limit of 1,500 and its
  rule on scan padding, and the self-tests of the branch and hold tables, and the sign-off configuration holds setup
  at SS to a goal of +40 ps.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``signoff-5`` is the recorded sign-off of release 1.3, and the own steps of ``make signoff`` ran on its build.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - target
     - limit
     - release 1.3
     - release 1.2
   * - power, workload at TT
     - <= 58.0 mW, release target 50.5 mW
     - 50.09 mW
     - 49.98 mW
   * - power, streaming only at TT
     - none
     - 44.17 mW
     - 44.32 mW
   * - setup slack, ``func``, SS, 5% OCV
     - >= 0, goal +40 ps
     - +53.0 ps
     - +16.7 ps
   * - hold slack, every mode and corner
     - >= 0, goal +10 ps
     - +13.4 ps (FF)
     - +6.8 ps (FF)
   * - ``clk_core`` skew, every sink, SS / FF
     - <= 80 ps, goal 25 ps at SS
     - 20.5 / 15.4 ps
     - 30.6 / 21.0 ps
   * - ``clk_core`` insertion, SS / FF
     - <= 350 ps
     - 278.0 / 163.8 ps
     - 264.5 / 154.7 ps
   * - ``rx_fclk`` insertion to the capture flops, SS / FF
     - <= 350 ps
     - 90.4 / 48.0 ps
     - 108.1 / 55.0 ps
   * - lane pin-to-flop delay from the group mean, SS / FF
     - <= 40 ps
     - 3.1 / 1.7 ps
     - 2.8 / 1.6 ps
   * - lane setup and hold slack, worst lane, SS
     - >= 0
     - 98.0 and 106.2 ps
     - 114.8 and 89.2 ps
   * - lane setup and hold slack, worst lane, FF
     - >= 0
     - 104.0 and 146.9 ps
     - 108.9 and 140.2 ps
   * - hold buffers
     - goal <= 1,500
     - 1,000
     - 3,867
   * - RX FIFO output to east port latency, spread
     - <= 8 cycles, 0
     - 5, 0
     - 5, 0
   * - TX port to subtractor latency, spread
     - <= 22 cycles, 0
     - 21, 0
     - 21, 0
   * - tap update time
     - <= 110,000 cycles
     - 87,500
     - 87,500
   * - SLVT share
     - <= 32%
     - 5.0%
     - 5.1%
   * - static IR drop per rail
     - <= 3%
     - 0.75%
     - 0.76%
   * - die area, frozen outline
     - <= 31,120.2 um2
     - 31,120.1 um2
     - 31,120.1 um2
   * - outline and pin shapes of release 1.0
     - unchanged
     - unchanged
     - unchanged
   * - DRC and router violations
     - 0
     - 0
     - 0
   * - routed netlist against the RTL
     - every point proved
     - 794 of 794
     - 794 of 794
   * - coverage, lines and branches
     - >= 90%
     - 97.8 / 95.4%
     - 97.8% and 95.4%
   * - mutants caught, all and control
     - 26/30 and 14/20
     - 29 of 30, 19 of 20
     - 29/30 and 19/20
   * - planted faults of the design review
     - all caught
     - 15 of 15
     - 15 of 15, in the configuration of release 1.1
   * - scan shift, ten chains
     - no mismatch
     - 0 mismatches
     - 0 mismatches
   * - ``scan_en`` settling time before a capture edge, SS
     - within the shift budget
     - 1,374.5 ps
     - not timed
   * - clock gates that follow their enable in capture
     - 42 of 42
     - 42 of 42
     - 42 of 42
   * - control outputs after each reset
     - none unknown
     - none, ``STATUS`` included
     - none, ``STATUS`` included

The power, the IR drop and every path through a macro rest on the fakeram's typical-only view and are estimates.

Views
~~~~~

The checksums were read off the build of run ``signoff-5`` (commit ``8c5673f``), whose layout inputs the release
commit leaves unchanged. The LEF abstract is byte for byte that of releases 1.0, 1.1 and 1.2. The release run,
``make signoff`` with ``--release`` from a fresh clone of commit ``f7754ff`` (tag ``v1.3``), gave the same six
checksums and **SIGNOFF PASS** with nothing pending (run record Release 1.3).

=====================  ====================================================================
file                   SHA-256
=====================  ====================================================================
``im2c.gds``           ``3426e0b9818384d036e16bb3d3998aecdfa30d94f66b8fe37bb9d63844b5ce5a``
``im2c.lef``           ``04b5babdaed7205fb0b8659a69ca2bbbd746fd26dfceb9906327cf6cda5a9476``
``im2c_ss.lib``        ``f5ee76c13f9d128c6c4ccc302e5aa8c4351c0dd7fe9e5267bace129d00d2d8b7``
``im2c_ff.lib``        ``67b8c88aa33830dc6cdec8d7968fefd236eebd53ac04f67cc1ac86c9d9a6aaf6``
``im2c_shift_ss.lib``  ``849a52065b01e8af3ab7901d1395a7de7a19fcb2565f1ece2debf139fd3a6926``
``im2c_shift_ff.lib``  ``ca260c918e14ae0c71cbfd5dc91941ed148859926a7572a23c808c607aaf26f3``
=====================  ====================================================================

Known weaknesses
~~~~~~~~~~~~~~~~

* The 5% derate on the clock path that launch and capture do not share costs the worst paths up to 39.3 ps of tree
  offset (Rajshahi-IM2C design review, Release 1.3: clock tree, chains and hold, T1).
* The route stage's hold margin keeps about 3 ps in reserve on the endpoints that the repair lifted to it, and an
  endpoint with the worst drift seen would fall under 10 ps if the repair left it exactly at the margin (Hold slack on
  the global routes and at sign-off). The sign-off of each build holds the target.
* A gate opened wider than its enable shows only as power (Rajshahi-IM2C design review, Release 1.1: clock gating,
  G3), and the surviving mutants, the bench gaps, the missing LVS deck, the DRC windows and the fakeram's
  typical-only view of the releases below still hold.
* The power table by unit was not made again (Rajshahi-IM2C power and clock gating, Results).

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1, made in metal alone on its routed layout (Rajshahi-IM2C ECO 1). Every cell and
every base layer of release 1.1 stays, and so do the outline, the pins and the abstract. Masks M1 to M6 and V1 to V5
change.

What changed
~~~~~~~~~~~~

* ``STATUS.done_seen`` (bit 13) is set in every cycle in which an update completes and cleared by a write of 1 or a
  core reset (Rajshahi-IM2C interface, Registers). It is built from seven spare cells, six gates and a flop on the
  free ``clk_core`` tree.
* Every clock gate takes ``scan_en`` as its test enable in place of ``scan_mode``, so a scan capture can test the
  gates' enables. This answers finding G2 of release 1.1 (Rajshahi-IM2C design review, Release 1.1: clock gating).
  Four buffers of the ``scan_mode`` tree, which carry the 42 gates, now take ``scan_en``, and three reset bypasses
  moved to the ``scan_mode`` net beside them.
* The interface now says when an update completes, and that ``CMD.update_abort`` has no effect once the shadow bank
  is written. Release 1.1 already behaves so.
* The RTL and bench changes are patches applied to copies, so ``make`` still builds release 1.1. The ECO has its own
  sign-off configuration, which holds it to the layout of release 1.1 with no cell added, removed, moved or resized.
* ``make signoff`` also runs the capture check of the clock gates, the reset check with ``STATUS`` read after every
  reset, the register file's unit bench with the flag, and the spare check against the ECO's change list.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``signoff-4`` is the recorded sign-off of release 1.2, and the ECO's targets (``make eco-measure``,
``make eco-final-checks``, ``make eco-scan-shift`` and the others) and the testbench ran on its build.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - target
     - limit
     - release 1.2
     - release 1.1
   * - power, workload at TT
     - <= 58.0 mW
     - 49.98 mW
     - 50.00 mW
   * - power, streaming only at TT
     - none
     - 44.32 mW
     - 44.32 mW
   * - setup slack, ``func``, SS, 5% OCV
     - >= 0
     - +16.7 ps
     - +16.7 ps
   * - hold slack, every mode and corner
     - >= 0
     - +6.8 ps (FF)
     - +6.9 ps (FF)
   * - ``clk_core`` skew, every sink, SS / FF
     - <= 80 ps
     - 30.6 / 21.0 ps
     - 30.6 / 21.0 ps
   * - ``clk_core`` insertion, SS / FF
     - <= 350 ps
     - 264.5 / 154.7 ps
     - 264.5 / 154.7 ps
   * - ``rx_fclk`` insertion to the capture flops, SS / FF
     - <= 350 ps
     - 108.1 / 55.0 ps
     - 108.1 / 55.0 ps
   * - lane pin-to-flop delay from the group mean, SS / FF
     - <= 40 ps
     - 2.8 / 1.6 ps
     - 2.8 / 1.6 ps
   * - lane setup and hold slack, worst lane, SS
     - >= 0
     - 114.8 and 89.2 ps
     - 114.8 and 89.2 ps
   * - lane setup and hold slack, worst lane, FF
     - >= 0
     - 108.9 and 140.2 ps
     - 108.9 and 140.2 ps
   * - RX FIFO output to east port latency, spread
     - <= 8 cycles, 0
     - 5, 0
     - 5, 0
   * - TX port to subtractor latency, spread
     - <= 22 cycles, 0
     - 21, 0
     - 21, 0
   * - tap update time
     - <= 110,000 cycles
     - 87,500
     - 87,500
   * - SLVT share
     - <= 32%
     - 5.1%
     - 5.1%
   * - static IR drop per rail
     - <= 3%
     - 0.76%
     - 0.76%
   * - die area, frozen outline
     - <= 31,120.2 um2
     - 31,120.1 um2
     - 31,120.1 um2
   * - outline, pins and placement of release 1.1
     - unchanged
     - unchanged
     - --
   * - cells added, removed, moved, resized
     - 0
     - 0
     - --
   * - nets rerouted
     - <= 29
     - 28
     - --
   * - base layers, M7 to M9, V6 to V9 and Pad of release 1.1
     - unchanged
     - unchanged
     - --
   * - DRC and router violations
     - 0
     - 0
     - 0
   * - routed netlist against the RTL
     - every point proved
     - 794 of 794
     - 794 of 794
   * - coverage, lines and branches
     - >= 90%
     - 97.8% and 95.4%
     - 97.7% and 95.4%
   * - mutants caught, all and control
     - 26/30 and 14/20
     - 29/30 and 19/20
     - 28/30 and 19/20
   * - planted faults of the design review
     - all caught
     - 15 of 15, in the configuration of release 1.1
     - 15 of 15
   * - scan shift, ten chains
     - no mismatch
     - 0 mismatches
     - 0 mismatches
   * - clock gates that follow their enable in capture
     - 42 of 42
     - 42 of 42
     - 0 of 42
   * - control outputs after each reset
     - none unknown
     - none, ``STATUS`` included
     - none

The power, the IR drop and every path through a macro rest on the fakeram's typical-only view and are estimates.

Views
~~~~~

The checksums were read off the build of run ``signoff-4`` (commit ``cbd385b``), whose layout inputs the release
commit leaves unchanged. The views are those of the ECO, in ``build/flow/eco1/views``. The LEF abstract is byte for
byte that of releases 1.0 and 1.1, and the same run built the GDS of release 1.1 again with its checksum. The
release run, ``make signoff`` with ``--release`` from a fresh clone of commit ``fa831ab`` (tag ``v1.2``), gave the
same four checksums and **SIGNOFF PASS** of both configurations with nothing pending
(run record Release 1.2).

===============  ====================================================================
file             SHA-256
===============  ====================================================================
``im2c.gds``     ``f1dc47b8b906e248a917e607f4fad5f8c89681ef53e7913c395dd0b325a25ad8``
``im2c.lef``     ``04b5babdaed7205fb0b8659a69ca2bbbd746fd26dfceb9906327cf6cda5a9476``
``im2c_ss.lib``  ``30ae1ff272a7ba4eec5c4bd61ea9129d33bc539a42449da9cb351dacd994b570``
``im2c_ff.lib``  ``fe49db9ecbd857db0c6b1b37f112bea417abcd9cad8b26a1dad5504f8e190ec7``
===============  ====================================================================

Known weaknesses
~~~~~~~~~~~~~~~~

* The spare flop of ``STATUS.done_seen`` is on no scan chain. It powers up unknown in test, a pattern that reads
  ``STATUS`` unloads an unknown in ``rdata[13]``, and the flag's logic can be tested only in sequence
  (Rajshahi-IM2C design review, Release 1.2: ECO 1, E7).
* The timing of ``scan_en`` in a capture is checked in no signed-off mode, since both hold it constant. A tester must
  let it settle at every gate before the capture edge (Rajshahi-IM2C scan and reset checks, Capture, and
  Rajshahi-IM2C design review, Release 1.2: ECO 1, E6).
* The setup margin stays at 16.7 ps, because the ECO keeps the clock tree of release 1.1. In run ``signoff-3`` the
  worst setup path ran from stage 1 to stage 2 of an array multiplier, and the tree left the stage 2 gate's branch
  26.9 ps ahead of the stage 1 gate's branch. The tree is listed for a later change.
* The saturation of ``UPDATES`` is not simulated, and the rule that a completion in the cycle of a clearing write
  leaves the flag set is checked only by the unit bench and by the equivalence of the routed netlist
  (Rajshahi-IM2C ECO 1, Not checked).
* A write in flight when ``hresetn`` falls has no stated outcome (Rajshahi-IM2C design review, Release 1.2: ECO 1,
  E10). This is older than the ECO.
* The ECO's configuration takes as its synthesized netlist that of release 1.1 with the change list applied, not a
  new synthesis of the changed RTL, which the layout does not realize (Rajshahi-IM2C ECO 1, Equivalence). The routed
  netlist is proved against the changed RTL at every compare point.
* A gate opened wider than its enable shows only as power (Rajshahi-IM2C design review, Release 1.1: clock gating,
  G3), and the surviving mutants, the bench gaps, the missing LVS deck, the DRC windows and the Liberty models'
  limits of the releases below still hold.

Release 1.1
-----------

Release 1.1 is commit ``ce617a5``, tagged ``v1.1``. It is release 1.0 with lower power and with spare cells, on the same
outline and pins and with the same behaviour at the ports, since the chip has planned around them.

What changed
~~~~~~~~~~~~

* The eight macros are clocked through clock gates opened by their chip enables, and the snapshot macros are read
  only in the slots that keep the read.
* 34 more clock gates stand before the banks that are idle most of the time: the array units' operand registers,
  multiplier stages and accumulators, the delay line and adder tree, the solver, its operand registers, the snapshot
  unit's history, macro ports and read data, the shadow taps and the register file's transfer registers. Every gate
  takes ``scan_mode`` as its test enable (Rajshahi-IM2C power and clock gating).
* A solver stop resets the reciprocal square root, so that the solver's clock stops with it idle (Rajshahi-IM2C
  design review, Release 1.1).
* The layout reserves 707 spare cells for a fix in metal alone (Rajshahi-IM2C spare cells).
* ``make signoff`` also proves the routed netlist against the RTL, measures the streaming-only power, holds the
  abstract's pin shapes to release 1.0's and checks the spare cells.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``signoff-3`` (commit ``01a64f0``) is the recorded sign-off of release 1.1, and ``make measure``,
``make final-checks``, ``make dft`` and the testbench ran on its build. Release 1.0's figures are those of its
release run.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - target
     - limit
     - release 1.1
     - release 1.0
   * - power, workload at TT
     - <= 58.0 mW
     - 50.00 mW
     - 72.83 mW
   * - power, streaming only at TT
     - none
     - 44.32 mW
     - 73.50 mW
   * - setup slack, ``func``, SS, 5% OCV
     - >= 0
     - +16.7 ps
     - +44.7 ps
   * - hold slack, every mode and corner
     - >= 0
     - +6.9 ps (FF)
     - +12.2 ps (FF)
   * - ``clk_core`` skew, every sink, SS / FF
     - <= 80 ps
     - 30.6 / 21.0 ps
     - 14.1 / 16.1 ps
   * - ``clk_core`` insertion, SS / FF
     - <= 350 ps
     - 264.5 / 154.7 ps
     - 234.8 / 142.3 ps
   * - ``rx_fclk`` insertion to the capture flops, SS / FF
     - <= 350 ps
     - 108.1 / 55.0 ps
     - 108.5 / 54.8 ps
   * - lane pin-to-flop delay from the group mean, SS / FF
     - <= 40 ps
     - 2.8 / 1.6 ps
     - 3.7 / 2.1 ps
   * - lane setup and hold slack, worst lane, SS
     - >= 0
     - 114.8 and 89.2 ps
     - 113.9 and 88.5 ps
   * - lane setup and hold slack, worst lane, FF
     - >= 0
     - 108.9 and 140.2 ps
     - 109.5 and 140.3 ps
   * - RX FIFO output to east port latency, spread
     - <= 8 cycles, 0
     - 5, 0
     - 5, 0
   * - TX port to subtractor latency, spread
     - <= 22 cycles, 0
     - 21, 0
     - 21, 0
   * - tap update time
     - <= 110,000 cycles
     - 87,500
     - 87,500
   * - SLVT share
     - <= 32%
     - 5.1%
     - 4.6%
   * - static IR drop per rail
     - <= 3%
     - 0.76%
     - 1.44%
   * - die area, frozen outline
     - <= 31,120.2 um2
     - 31,120.1 um2
     - 31,120.1 um2
   * - outline and pin shapes of release 1.0
     - unchanged
     - unchanged
     - --
   * - signal layers
     - M1 to M7
     - M2 to M7
     - M2 to M7
   * - DRC and router violations
     - 0
     - 0
     - 0
   * - routed netlist against the RTL
     - every point proved
     - 794 of 794
     - not run
   * - coverage, lines and branches
     - >= 90%
     - 97.7% and 95.4%
     - 97.7% and 96.4%
   * - mutants caught, all and control
     - 26/30 and 14/20
     - 28/30 and 19/20
     - 29/30 and 18/20
   * - planted faults of the design review
     - all caught
     - 15 of 15
     - 15 of 15
   * - scan shift, ten chains
     - no mismatch
     - 0 mismatches
     - 0 mismatches
   * - control outputs after each reset
     - none unknown
     - none
     - none

The power, the IR drop and every path through a macro rest on the fakeram's typical-only view and are estimates.

Views
~~~~~

The checksums were read off the build of run ``signoff-3`` (commit ``01a64f0``), whose layout inputs the release
commit leaves unchanged. The LEF abstract is byte for byte that of release 1.0. The release run, ``make signoff``
with ``--release`` from a fresh clone of commit ``ce617a5`` (tag ``v1.1``), gave the same four checksums and
**SIGNOFF PASS** with nothing pending (run record Release 1.1).

===============  ====================================================================
file             SHA-256
===============  ====================================================================
``im2c.gds``     ``cd64a1d0a8a65f4ba6cc1f3929ca418fefffb6fbdd2f0c4cc2824717a7e0c4e1``
``im2c.lef``     ``04b5babdaed7205fb0b8659a69ca2bbbd746fd26dfceb9906327cf6cda5a9476``
``im2c_ss.lib``  ``4e20d90bf69386ce5f271abb716e5bb0ecfc014f53ff0e03aa054e12da676192``
``im2c_ff.lib``  ``d79ecd75537abc5df6ddf437e8d8a7a0eebe5b65e3af0fff597ead7952ae1261``
===============  ====================================================================

Known weaknesses
~~~~~~~~~~~~~~~~

* Three mutants survive. ``rsqrt.sv:128`` and ``solver.sv:425`` rest on simulation alone, as in release 1.0, and
  ``clock_gate.sv:9`` holds one gate open, which the bound rule ``gate_passes_its_enable`` catches (Rajshahi-IM2C
  verification, Known weaknesses).
* Scan capture cannot test the clock gates' enables, and a gate opened wider than its enable shows only as power
  (Rajshahi-IM2C design review, Release 1.1, G2 and G3).
* The bench gaps, the missing LVS deck, the DRC windows and the Liberty models' limits of release 1.0 stand as below.

Release 1.0
-----------

Release 1.0 is the block ``im2c`` as it goes to chip integration: one receive chain's IM2 canceller in ASAP7 at
1.0 GHz, with four array units and eight ``fakeram_256x64`` macros, on the 249.480 x 124.740 um outline frozen at RTL
freeze. The RTL has not changed since commit ``220603d``. The layout was rebuilt after that freeze with the receive
lane nets held from placement on, which balanced the I and Q lanes.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

The release is a commit of the repository, and everything in it is built from that commit by ``make signoff``:

* the RTL (``rtl/``), its testbench (``tb/``), the model and the test cases;
* the constraints of both modes (``constraints/``) and the layout flow (``flow/``, the Makefile and ``tools/``);
* the hand-off views, built into ``build/flow/views``: the GDS, the LEF abstract, Liberty models at SS and FF, the
  routed netlist, its SPEF, and the written SDC of each mode (Rajshahi-IM2C integration, Hand-off views);
* the documents under ``doc/``, the sign-off configuration under ``signoff/``, and the run records under ``runs/``.

No view is committed. A rebuild at 8 threads gives the same bytes, so the checksums below identify the views of this
release.

=================  ================================================================
file               SHA-256
=================  ================================================================
``im2c.gds``       ``5b722291ff2eceee2867f842b0b6aa5708dfbee5675ee5068820fc6e20b1665d``
``im2c.lef``       ``04b5babdaed7205fb0b8659a69ca2bbbd746fd26dfceb9906327cf6cda5a9476``
``im2c_ss.lib``    ``d296d7963752b73ab62f2bbdbc8a785dc3a108f9759a60de62ed8da3b88dd4c4``
``im2c_ff.lib``    ``1e53249a376656c65dbe8c3a52e2cf6b4365fd96cff08749fa90c7a8db0a11d3``
=================  ================================================================

These were read off the build of run ``signoff-2`` (commit ``43ba9c9``), whose layout inputs the release commit
leaves unchanged. The release run, ``make signoff`` with ``--release`` from a fresh clone of commit ``1c42886`` (tag
``v1.0``), gave the same four checksums and **SIGNOFF PASS** with nothing pending.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``signoff-2`` is the recorded sign-off, and ``make measure``, ``make final-checks``, ``make dft`` and the testbench
ran on its build. The release run repeated every figure below.

======================================================  ===================  ========================  ==============
target                                                  limit                measured                  from
======================================================  ===================  ========================  ==============
setup slack, ``func``, SS, 5% OCV                       >= 0                 +44.7 ps                  sign-off
hold slack, every mode and corner                       >= 0                 +12.2 ps (FF)             sign-off
``clk_core`` skew, every sink, SS / FF                  <= 80 ps             14.1 / 16.1 ps            measure
``clk_core`` insertion, SS / FF                         <= 350 ps            234.8 / 142.3 ps          measure
``rx_fclk`` insertion to the capture flops, SS / FF     <= 350 ps            108.5 / 54.8 ps           measure
lane pin-to-flop delay from the group mean, SS / FF     <= 40 ps             3.7 / 2.1 ps              measure
lane setup and hold slack, worst lane, SS               >= 0                 113.9 and 88.5 ps         measure
lane setup and hold slack, worst lane, FF               >= 0                 109.5 and 140.3 ps        measure
RX FIFO output to east port latency, spread             <= 8 cycles, 0       5, 0                      testbench
TX port to subtractor latency, spread                   <= 22 cycles, 0      21, 0                     testbench
tap update time                                         <= 110,000 cycles    87,500                    testbench
SLVT share                                              <= 32%               4.6%                      final checks
static IR drop per rail                                 <= 3%                1.44%, an estimate        sign-off
die area, frozen outline                                <= 31,120.2 um2      31,120.1 um2              sign-off
signal layers                                           M1 to M7             M2 to M7                  sign-off
DRC and router violations                               0                    0                         sign-off
coverage, lines and branches                            >= 90%               97.7% and 96.4%           sign-off
mutants caught, all and control                         26/30 and 14/20      29/30 and 18/20           sign-off
planted faults of the design review                     all caught           15 of 15                  sign-off
scan shift, ten chains                                  no mismatch          0 mismatches              dft
control outputs after each reset                        none unknown         none                      dft
======================================================  ===================  ========================  ==============

Power in the workload run is 72.8 mW at TT, 42.6 mW of it in the macros. That figure, the IR drop and every path
through a macro rest on the fakeram's typical-only view and are estimates.

Known weaknesses
~~~~~~~~~~~~~~~~

* Three mutants survive (``rsqrt.sv:128``, ``solver.sv:385``, ``scheduler.sv:74``). The one in the scheduler was
  proved equivalent to its unit. For the other two, that they change no port rests on simulation alone: the bench
  runs and the invariants that ``make invariants`` asserts inside the units (Rajshahi-IM2C verification, Known
  weaknesses).
* The top-level bench misses a frozen NCO, which only the transmit-path unit bench catches. The ``starts`` run never
  needs the fill correction after substitute strobes, and the crossing check judges an asynchronous reset only where it
  crosses from the receive side (Rajshahi-IM2C verification, Planted faults).
* ASAP7 has no LVS deck: LVS traced the GDS's metal and vias to the cells' pins, and extracted no device. The
  fakeram's GDS holds only its LEF pins and outline.
* The DRC deck ran on 65 of the die's 325 windows, and 53,575 markers lie in 11 rules that stock blocks break too.
* The Liberty models are written in functional mode, and their clock-to-output and clock tree arcs carry no derate
  (Rajshahi-IM2C integration, Views against flat timing).
