# Rajshahi-IM2C

Rajshahi-IM2C is a block least-squares IM2 canceller for one receive chain of a dual-band radio. It forms twelve
regressors from the two transmit carriers, subtracts a streaming estimate of their second-order distortion from the
uplink samples, and solves for new taps in the background from 1,024-sample snapshots by Cholesky factorization. The
block is one flat level, `im2c`, in ASAP7 at 1.0 GHz, with about 66,000 synthesized cells and eight `fakeram_256x64` macros.

![Layout: macros, capture fence and cells coloured by unit](doc/layout.png)

## Status

**Current commit, after release 1.5.** Two faults of the receive path are mended in the RTL: a fill two or more
words off the start fill at the first valid after a transmit gap now restarts the stream at the start fill, and the
read pointer's Gray copy follows a flush one count a core cycle, so the write side never samples a mixed pointer
([Rajshahi-IM2C receive](doc/receive.rst); design review F1, F2, W1, L1). `make rx-unit` and its self-test run the
receive path's unit bench with a synchronizer skew model in `make ci` and `make signoff`. The new synthesis was laid
out again in both configurations; the figures of this commit come from the recorded runs `block-8` (commit
`1c6b6db`) and `compact-4` (commit `30dfa17`), and the commits after them change documents only
([run record](runs/2026-12-23-receive-path.rst)):

* block: **SIGNOFF PASS** (29 passed, lock compared); setup +44.0 ps, hold +13.5 ps (FF), power 51.63 mW (above
  release 1.3's target of 50.5 mW), global-route overflow 2 tracks (97 in release 1.5), 1,432 hold buffers, skew
  23.6 ps, insertion 297.4 ps. 29 of 31 own steps passed: `hold-check` and its self-test fail, since 5 of the 100 worst
  setup endpoints have a hold buffer before their D pin (listed in `signoff/pending`).
* compact derivative: **SIGNOFF OPEN** (28 passed; the setup goal is pending at +39.2 ps against 40 ps, on one path of
  array unit 1); all 31 own steps passed; hold +8.2 ps at FF (goal 10), power 49.99 mW, overflow 89 tracks, 1,302
  hold buffers.

So neither configuration is signed off at every target on this commit. No release was made of it; the table and
lists below describe release 1.5, the last release.

Release 1.5 is commit `5d1d69a` (tag `v1.5`). It holds two configurations of the same design:

* the block, `im2c`, in the outline of 249.48 x 124.74 um. Its layout is release 1.3's, built byte for byte: its
  placed DEF and its six views equal release 1.3's, and its figures are those of release 1.3's recorded run
  `signoff-5` (commit `8c5673f`).
* the compact derivative, `im2c-compact`, the same RTL, bench, constraints and targets in an outline of 226.26 x
  113.13 um (25,596.8 um2, 82% of the block). Release 1.5 lays it out again with the FIFO's write side fenced beside
  the capture column, a one-sided `rx_fclk` tree and a planned `scan_en` tree. Its figures come from its recorded run
  `compact-3` (commit `4282d15`), whose layout the release commit builds byte for byte.

Both recorded runs gave **SIGNOFF PASS** from the sign-off command with all their own steps passed, and
`signoff/pending` is empty ([Release 1.5: the compact derivative closed](runs/2026-12-22-release-1.5.rst)). The
release runs of both configurations from clean checkouts of the release commit `5d1d69a` (tag `v1.5`) gave
**SIGNOFF PASS** with `--release`, the recorded figures and view checksums, and all 29 own steps each
([Rajshahi-IM2C releases](doc/release.rst)). The derivative meets every target of the block but one, which the sign-off
command does not judge: its global routes end with 117 tracks of overflow (open items below). The derivative's
floorplan is designed for its outline ([Rajshahi-IM2C specification](doc/specification.rst), Compact derivative).
Figures that rest on the fakeram's typical-only view (SRAM paths, power and IR drop) are estimates.

The picture above is the block; [doc/layout_compact.png](doc/layout_compact.png) is the derivative.

| target | limit | block (`signoff-5`) | compact derivative (`compact-3`) | from |
| --- | --- | --- | --- | --- |
| die area | <= 31,120.2 um2 (block), <= 25,600.0 um2 (derivative) | 31,120.1 um2 | 25,596.8 um2 | sign-off, floorplan check |
| starting utilization, and routed | 54% (block), 68 +- 3% (derivative) at placement | 55.7% placed, 58.0% routed | 67.9% placed, 71.4% routed | floorplan check |
| power, workload run at TT | <= 58.0 mW, release target 50.5 mW | 50.09 mW | 49.83 mW | sign-off |
| power, streaming only (no update) at TT | none | 44.17 mW | 43.91 mW | sign-off, `make power-streaming` |
| setup slack, `func`, SS (5% OCV, uncertainty) | >= 0, goal +40 ps | +53.0 ps | +55.1 ps | sign-off |
| hold slack, worst of SS, TT, FF and both modes | >= 0, goal +10 ps | +13.4 ps (FF) | +13.7 ps (FF) | sign-off |
| hold slack of the `tx0_valid` and AHB input port paths, FF | goal +10 ps | +26.9 and +17.0 ps | +36.6 and +14.2 ps | `make port-hold` on the sign-off extraction |
| `clk_core` skew over the registers, SS | goal 25 ps | 20.5 ps | 21.7 ps | `make measure` |
| `clk_core` skew over all sinks, macro clock pins included, SS / FF | <= 80 ps | 20.5 / 15.4 ps | 21.7 / 18.4 ps | `make measure` |
| `clk_core` insertion, SS / FF | <= 350 ps | 278.0 / 163.8 ps | 266.4 / 155.9 ps | `make measure` |
| worst tree offset on the 100 worst setup paths, SS | none | 39.3 ps | 39.4 ps | `make branch-table` |
| `rx_fclk` insertion to the 34 capture flops, SS / FF | <= 350 ps | 90.4 / 48.0 ps | 90.5 / 48.9 ps | `make measure` |
| receive lane pin-to-flop delay from the group mean, SS / FF | <= 40 ps | 3.1 / 1.7 ps | 2.5 / 1.4 ps | `make measure` |
| receive lane setup and hold slack, worst lane, SS | >= 0 | 98.0 and 106.2 ps | 98.3 and 106.2 ps | `make measure` |
| receive lane setup and hold slack, worst lane, FF | >= 0 | 104.0 and 146.9 ps | 104.2 and 146.2 ps | `make measure` |
| hold buffers, and those on a net that also reaches a scan input | goal <= 1,000 unless explained, <= 1,500, and none | 1,000, none | 1,081, none | `make hold-check` |
| hold buffers on macro input pins | none | 447 pins padded | 529 pins padded | `make macro-table` |
| hold buffers on the D pin of the 100 worst setup endpoints | none | none | none | `make hold-check` |
| scan chain hops between clock branches | as few as the chains need | 35 | 35 | placement check |
| RX FIFO output to east port latency, and its spread | <= 8 cycles, 0 | 5, 0 | 5, 0 | testbench |
| TX port to subtractor latency, and its spread | <= 22 cycles, 0 | 21, 0 | 21, 0 | testbench |
| tap update time at the ports | <= 110,000 cycles | 87,500 | 87,500 | testbench, workload run |
| SLVT share of cells | <= 32% | 5.0% | 4.1% | `make final-checks` |
| static IR drop per rail, 2.5 mW a macro | <= 3% | 0.75% (5.2 mV) | 0.75% (5.2 mV) | sign-off |
| signal layers, supply layers | M1 to M7, M8 and M9 | M2 to M7, M1 to M9 | M2 to M7, M1 to M9 | sign-off, floorplan check |
| outline and pin shapes of the abstract | as committed | those of release 1.0 | those of its first layout | `make pin-shapes` |
| cells placed, of them spares | -- | 77,779, 708 | 78,938, 712 | sign-off, `make spare-check` |
| router and DRC violations | 0 | 0 (54,438 stock-rule markers not judged) | 0 (47,088 stock-rule markers not judged) | sign-off |
| routed netlist against the RTL, compare points proved | all | 794 of 794 | 794 of 794 | `make equiv-final` |
| coverage, lines / branches | >= 90% | 97.8 / 95.4% | 97.8 / 95.4% | sign-off |
| mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off |
| planted faults of the design review caught | all | 15 of 15 | 15 of 15 | sign-off |
| hand-off views against flat timing, both modes | within 2% of the period | all within | all within | `make check-views` |
| scan shift through all ten chains | no mismatch | 0 mismatches, routed netlist | 0 mismatches, routed netlist | `make dft` |
| `scan_en` settling time before a capture edge, SS | within the 3 ns shift budget | 1,374.5 ps | 785.5 ps | `make scan-enable` |
| clock gates that follow their enable in scan capture | 42 of 42 | 42 of 42 | 42 of 42 | `make capture-check` |
| control outputs known after each reset | none unknown | none, `STATUS` included | none, `STATUS` included | `make dft` |

The design has 65,577 synthesized cells (10,764 registers, 42 clock gates) and eight macros, with four array units.
The worst setup paths lie in the array units' multipliers and the adder tree, in both configurations.

Closed in release 1.5:

* The derivative's hand-off views stay within flat timing in both modes at SS and FF (worst difference 34.9 ps
  against 81 ps): the FIFO's write side is fenced beside the capture column, and the rest of the `rx_fclk` tree hangs
  on the capture branch's first buffer, so its registers follow the capture flops by 29 to 44 ps at SS
  ([view timing](doc/view_timing_compact.rst)). The `compact-views` row left `signoff/pending`.
* The lanes keep their shift-mode hold at FF without any delay cell, and `scan_en` reaches its 10,800 enable pins
  through a planned tree with a floor, so no repair pads its port net and its slew, capacitance and hold pass in
  both modes ([Rajshahi-IM2C specification](doc/specification.rst), Compact derivative).
* The SRAM clock pin sets the Liberty model's early `clk_core` tree delay (`make macro-view-probe`), so the macros
  keep their clock buffers and hold pads; each macro's route-stage margin now comes from its own drift on the new
  layout, and the hold buffers fell to 1,081 with none before a worst setup endpoint, which `make hold-check` now
  enforces.
* `make hold-margin` is made for the derivative ([hold margin](doc/hold_margin_compact.rst)).
* The review of the request (D1 to D5) and the view miss (V1) are in [Rajshahi-IM2C design review](doc/design_review.rst),
  Release 1.5, with finding H1 closed.

Open items and weaknesses, none of which the sign-off command judges:

* The derivative's global routes end with 117 tracks of overflow (68 gcell edges one track over the adjusted
  capacity after the route stage's repairs, all with free tracks), against the goal of none. They lie on M6 at the
  neck between the two macro rows, where the tap bank, the solver and two array units meet on the one horizontal
  layer that the macros leave, with some 40% of its tracks kept back by the router's adjustment and the grid's via
  stacks. Three attempts (the FIFO's read multiplexer fenced, a lower placement density, narrower macro channels)
  each raised it, and detailed routing finishes without a violation
  ([run record](runs/2026-12-22-release-1.5.rst), Congestion at global route).
* The derivative's hold buffers stay above release 1.3's 1,000 (1,081), for its macro pins' larger margins and the
  transmit ingress flops ([hold buffers](doc/hold_buffers_compact.rst)).
* The unit trunks of release 1.4's trial 8 were not needed for setup and were not tried on the new layout.
* The power table by unit of the derivative is still that of `compact-1`; it was not made again for `compact-3`.
* The route stage's hold margin leaves the 10 ps hold target a few ps in reserve on the endpoints that the repair
  lifted to it, so the target rests on the sign-off of each build.
* Two mutants survived: `rsqrt.sv:128` and `solver.sv:425` got no answer from the equivalence checker or from the
  open tools, so that they change no port rests on simulation alone
  ([Rajshahi-IM2C verification](doc/verification.rst), Known weaknesses).
* A gate held wider open than its enable shows only as power ([Rajshahi-IM2C design review](doc/design_review.rst),
  Release 1.1: clock gating, G3).
* The bench has three known gaps, found by planting the review's faults: no top-level run catches a frozen NCO (the
  transmit-path unit bench does), the `starts` run never needs the fill correction after substitute strobes (`gaps`
  catches its fault), and the crossing check judges an asynchronous reset only where it crosses from the receive side
  ([Rajshahi-IM2C verification](doc/verification.rst), Planted faults).
* ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins without extracting devices, and the
  fakeram's GDS holds only its LEF pins and outline.

## Building and testing

The test command is `make ci`. It synthesizes once, then runs three parts side by side: the sign-off command's lock,
design, bench, mutant and coverage checks with the bench that has the units' invariants bound in; the block's flow
through placement with its own checks, the floorplan and scan check and its mutations, the equivalence check of the
placed netlist against the RTL, the check that the placed DEF equals that of the recorded run `block-9` (`make place-check`,
against the checksum that `make place-checksum` wrote), and the early sign-off check of the placed design; and the same flow,
checks, mutations, equivalence and early sign-off for the compact derivative from the same synthesized netlist.
`.ci/run` installs what it needs and calls it.

`make signoff` rebuilds the block from a clean checkout to GDS and the hand-off views (GDS, LEF, Liberty of both
modes at SS and FF, netlist, SPEF and SDC of both modes, in `build/flow/views`), proves the routed netlist against
the RTL, checks the views against flat timing and the abstract's pin shapes against release 1.0's, runs the whole
sign-off and the power check of the streaming-only window, then our own scripts: clock and lane figures with the
skew target, floorplan and scan targets, spare cells, scan shift, the reset check, the capture check of the clock
gates, the bound invariants, the register file's and the receive path's unit benches, the settling time of `scan_en` and the hold buffer
check, each with its self-test. It fails if any step fails. `make signoff VARIANT=compact` does the same for the
compact derivative in `build/compact`, with its own sign-off configuration (`signoff/im2c-compact.toml`) and its
views named `im2c_compact.*` in `build/compact/views`. The two abstracts and Liberty views describe the same cell,
`im2c`, so they must never meet in one library. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars.

Earlier releases are built from their tags or commits, since `make` builds only the current one. `git checkout v1.2` and
`make signoff` build release 1.1 and then ECO 1 on its layout, with the ECO's RTL and bench patches applied to
copies, and check both with their own configurations. `git checkout v1.1` or `v1.0` and `make signoff` build those
releases the same way. Release 1.3 and the blocks of releases 1.4 and 1.5 are the same layout. Each release was signed off
against the bench that the lock held at the time:

| release | tag and commit | sign-off bench |
| --- | --- | --- |
| 1.0 | `v1.0`, `1c42886` | the bench of release 1.1 (the two releases' `tb/im2c_tb.sv` are the same file) |
| 1.1 | `v1.1`, `ce617a5` | the bench of release 1.1 |
| 1.2 | `v1.2`, `fa831ab` | the bench of release 1.1 with the bench patch of ECO 1 applied |
| 1.3 | `v1.3`, `f7754ff` | that same bench, now `tb/im2c_tb.sv` |
| 1.4 | `v1.4`, `30f72b4` | the same bench, for the block and the compact derivative |
| 1.5 | `v1.5` | the same bench, for the block and the compact derivative |

Each stage keeps a database and a content stamp of the files and make variables that it reads, so a change reruns
only the stages that read it and those after them. At 8 threads the flow repeats exactly: a build from an empty
folder gave the same DEF and GDS as the trial build before it.

The project needs the machine's `signoff` command, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
OpenROAD and KLayout, Verilator, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` holds every result and is
never committed.

## Documents

| document | contents |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | the plan: data flow, units, memories, latency, clocking, floorplan, and the compact derivative's outline, floorplan, area budget and pin table |
| [doc/interface.rst](doc/interface.rst) | ports, registers, pairing, latencies and the outcome of requests that meet |
| [doc/integration.rst](doc/integration.rst) | outline, pins, supply, clocks, resets, scan, port budgets, calibration and views for the chip |
| [doc/release.rst](doc/release.rst) | releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0: contents, figures, weaknesses and view checksums of both configurations |
| [doc/eco1.rst](doc/eco1.rst) | ECO 1 (release 1.2): why, how it is made, its change list, masks, sign-off configuration, equivalence and checks |
| [doc/power.rst](doc/power.rst) | where the power goes, the clock gates with their enables, and the results of both releases |
| [doc/spares.rst](doc/spares.rst) | the spare cells, their types and places, and what a metal-only fix may touch, made by `make spare-table` |
| [doc/streaming.rst](doc/streaming.rst) | strobe, NCO, regressors and estimate arithmetic and timeline |
| [doc/receive.rst](doc/receive.rst) | capture, FIFO, pairing rules and resets |
| [doc/solver.rst](doc/solver.rst) | snapshot, accumulation passes, normalization, Cholesky and schedule |
| [doc/host.rst](doc/host.rst) | AHB bridge and register file |
| [doc/dft.rst](doc/dft.rst) | scan chains and their order, shift and capture with the `scan_en` protocol, and the scan, capture and reset checks |
| [doc/clock_branches.rst](doc/clock_branches.rst), [doc/clock_tree.png](doc/clock_tree.png) | the clock gate branches of `clk_core` and the tree offsets of the worst setup paths, made by `make branch-table`, and the tree by branch, made by `make tree-picture` |
| [doc/hold_buffers.rst](doc/hold_buffers.rst), [doc/hold_margin.rst](doc/hold_margin.rst) | the hold buffers by the pins they reach, made by `make hold-table`, and the hold slack of the route stage against sign-off, made by `make hold-margin` |
| [doc/lanes.rst](doc/lanes.rst) | clock arrivals and the per-lane table of the routed design, made by `make lane-table` |
| [doc/verification.rst](doc/verification.rst) | the testbench, its runs, mutants, planted faults and known weaknesses |
| [doc/design_review.rst](doc/design_review.rst) | the plan's reviewed faults, fixes, covering tests and planted faults |
| [doc/gates.rst](doc/gates.rst), [doc/power_units.rst](doc/power_units.rst) | registers behind each gate, and power by unit, made by `make gate-table` and `make power-table` |
| [doc/macro_clocks.rst](doc/macro_clocks.rst), [doc/macro_clocks_compact.rst](doc/macro_clocks_compact.rst) | clock arrivals, setup room, hold drift and hold buffers of each SRAM macro, made by `make macro-table` |
| [doc/congestion.rst](doc/congestion.rst), [doc/congestion_compact.rst](doc/congestion_compact.rst) | the global routes against the router's adjusted capacity, by named region, with pictures, made by `make congestion-map` |
| files with `_compact` in their names | the same tables and pictures for the compact derivative |
| [doc/layout_routed.png](doc/layout_routed.png), [doc/layout_routed_compact.png](doc/layout_routed_compact.png) | the routed layouts of the block and of the compact derivative |
| [doc/eco1_layout_routed.png](doc/eco1_layout_routed.png) | the routed layout of release 1.2, with the wires of ECO 1 |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
