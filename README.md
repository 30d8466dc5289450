# Rajshahi-IM2C

Rajshahi-IM2C is a block least-squares IM2 canceller for one receive chain of a dual-band radio. It forms twelve
regressors from the two transmit carriers, subtracts a streaming estimate of their second-order distortion from the
uplink samples, and solves for new taps in the background from 1,024-sample snapshots by Cholesky factorization. The
block is one flat level, `im2c`, in ASAP7 at 1.0 GHz, with about 66,000 synthesized cells and eight `fakeram_256x64` macros.

![Layout: macros, capture fence and cells coloured by unit](doc/layout.png)

## Status

**Current commit, after release 1.5.** Both configurations are signed off on this commit. The recorded runs
`block-9` (`make signoff --record` from a clean clone of commit `8b74bda`) and `compact-5` (`make signoff
VARIANT=compact --record` from a clean clone of commit `f7c015d`) gave **SIGNOFF PASS** from the sign-off command,
29 passed with the lock compared, and all 31 own steps passed in each; `signoff/pending` is empty. The commits after
`f7c015d` change documents and records, and the clock tree stage in form only: run again on the placed databases of
both runs, it gave their clock tree databases byte for byte. The
table below gives the figures of those two runs ([run record](runs/2026-12-23-layout-closure.rst)). No release was
made of this commit: release 1.5 (tag `v1.5`, commit `5d1d69a`) is the last release, and the integration note and
[Rajshahi-IM2C releases](doc/release.rst) describe its views.

Since release 1.5, two faults of the receive path are mended in the RTL: a fill two or more words off the start fill
at the first valid after a transmit gap now restarts the stream at the start fill, and the read pointer's Gray copy
follows a flush one count a core cycle, so the write side never samples a mixed pointer
([Rajshahi-IM2C receive](doc/receive.rst); design review F1, F2, W1, L1). Synthesis keeps the best of four draws, the
hold repairs stay off the worst setup endpoints, and the derivative's `rx_fclk` tree reaches the rest of its domain
through a buffer of its own (closed items below). Both configurations were laid out again from the new synthesis.

The picture above is the block; [doc/layout_compact.png](doc/layout_compact.png) is the derivative. The block,
`im2c`, has the outline of 249.48 x 124.74 um of release 1.0. The compact derivative, `im2c-compact`, is the same RTL,
bench, constraints and targets in an outline of 226.26 x 113.13 um (25,596.8 um2, 82% of the block), with the FIFO's
write side fenced beside the capture column, a one-sided `rx_fclk` tree and a planned `scan_en` tree
([Rajshahi-IM2C specification](doc/specification.rst), Compact derivative). Figures that rest on the fakeram's
typical-only view (SRAM paths, power and IR drop) are estimates.

| target | limit | block (`block-9`) | compact derivative (`compact-5`) | from |
| --- | --- | --- | --- | --- |
| die area | <= 31,120.2 um2 (block), <= 25,600.0 um2 (derivative) | 31,120.1 um2 | 25,596.8 um2 | sign-off, floorplan check |
| starting utilization, and routed | 54% (block), 68 +- 3% (derivative) at placement | 55.6% placed, 58.9% routed | 67.7% placed, 70.4% routed | floorplan check |
| power, workload run at TT | <= 58.0 mW, release target 50.5 mW | 50.38 mW | 49.34 mW | sign-off |
| power, streaming only (no update) at TT | none | 44.42 mW | 43.48 mW | sign-off, `make power-streaming` |
| setup slack, `func`, SS (5% OCV, uncertainty) | >= 0, goal +40 ps | +65.7 ps | +57.9 ps | sign-off |
| hold slack, worst of SS, TT, FF and both modes | >= 0, goal +10 ps | +13.2 ps (FF) | +14.1 ps (FF) | sign-off |
| hold slack of the `tx0_valid` and AHB input port paths, FF | goal +10 ps | +34.7 and +14.5 ps | +42.6 and +13.8 ps | `make port-hold` on the sign-off extraction |
| `clk_core` skew over the registers, SS | goal 25 ps | 22.2 ps | 23.9 ps | `make measure` |
| `clk_core` skew over all sinks, macro clock pins included, SS / FF | <= 80 ps | 22.2 / 20.2 ps | 23.9 / 14.3 ps | `make measure` |
| `clk_core` insertion, SS / FF | <= 350 ps | 266.6 / 157.9 ps | 279.4 / 162.3 ps | `make measure` |
| worst tree offset on the 100 worst setup paths, SS | none | 38.0 ps | 42.5 ps | `make branch-table` |
| `rx_fclk` insertion to the 34 capture flops, SS / FF | <= 350 ps | 90.8 / 47.8 ps | 80.1 / 43.1 ps | `make measure` |
| receive lane pin-to-flop delay from the group mean, SS / FF | <= 40 ps | 4.0 / 2.2 ps | 1.8 / 1.0 ps | `make measure` |
| receive lane setup and hold slack, worst lane, SS | >= 0 | 96.8 and 106.4 ps | 91.1 and 116.8 ps | `make measure` |
| receive lane setup and hold slack, worst lane, FF | >= 0 | 102.5 and 147.3 ps | 100.0 and 151.9 ps | `make measure` |
| hold buffers, and those on a net that also reaches a scan input | goal <= 1,000 unless explained, <= 1,500, and none | 1,079, none | 986, none | `make hold-check` |
| hold buffers on macro input pins | none | 437 pins padded | 483 pins padded | `make macro-table` |
| hold buffers on the D pin of the 100 worst setup endpoints | none | none | none | `make hold-check` |
| scan chain hops between clock branches | as few as the chains need | 35 | 35 | placement check |
| RX FIFO output to east port latency, and its spread | <= 8 cycles, 0 | 5, 0 | 5, 0 | testbench |
| TX port to subtractor latency, and its spread | <= 22 cycles, 0 | 21, 0 | 21, 0 | testbench |
| tap update time at the ports | <= 110,000 cycles | 87,500 | 87,500 | testbench, workload run |
| SLVT share of cells | <= 32% | 3.5% | 3.6% | `make final-checks` |
| static IR drop per rail, 2.5 mW a macro | <= 3% | 0.79% (5.5 mV) | 0.69% (4.8 mV) | sign-off |
| signal layers, supply layers | M1 to M7, M8 and M9 | M2 to M7, M1 to M9 | M2 to M7, M1 to M9 | sign-off, floorplan check |
| outline and pin shapes of the abstract | as committed | those of release 1.0 | those of its first layout | `make pin-shapes` |
| cells placed, of them spares | -- | 79,912, 708 | 76,434, 708 | sign-off, `make spare-check` |
| router and DRC violations | 0 | 0 (54,270 stock-rule markers not judged) | 0 (47,932 stock-rule markers not judged) | sign-off |
| routed netlist against the RTL, compare points proved | all | 794 of 794 | 794 of 794 | `make equiv-final` |
| coverage, lines / branches | >= 90% | 97.8 / 95.4% | 97.8 / 95.4% | sign-off |
| mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off |
| planted faults of the design review caught | all | 15 of 15 | 15 of 15 | sign-off |
| hand-off views against flat timing, both modes | within 2% of the period | all within | all within | `make check-views` |
| scan shift through all ten chains | no mismatch | 0 mismatches, routed netlist | 0 mismatches, routed netlist | `make dft` |
| `scan_en` settling time before a capture edge, SS | within the 3 ns shift budget | 1,518.5 ps | 831.7 ps | `make scan-enable` |
| clock gates that follow their enable in scan capture | 42 of 42 | 42 of 42 | 42 of 42 | `make capture-check` |
| control outputs known after each reset | none unknown | none, `STATUS` included | none, `STATUS` included | `make dft` |

The design has 65,276 synthesized cells (10,764 registers, 42 clock gates) and eight macros, with four array units.
The worst setup paths lie in the array units' accumulators and multipliers, in both configurations.

Closed since release 1.5:

* Synthesis builds four draws and keeps the best by its estimate. The single build of the mended RTL left the array's
  accumulators 36 ps short, which setup repair bought back with 7,100 cells and 1.1 mW over the power target; the best
  of four is 0.9 ps short, and setup repair on the routes takes the tool's own price again
  ([tools/README.rst](tools/README.rst)).
* No hold buffer stands before the D pin of one of the 100 worst setup endpoints: hold repair on the routes keeps
  80 ps of setup at every end that it pads, and the block's shift-mode hold repair leaves the nets that lead only to
  data pins alone, as the derivative's does ([Rajshahi-IM2C specification](doc/specification.rst), Clock tree, scan
  order and hold).
* The derivative's rest of the `rx_fclk` tree hangs on the branch's shared buffer through a buffer of its own, which
  puts its mean arrival 39 ps after the capture flops at SS, inside the planned window, and lifts the lanes' shift
  hold at FF above the 10 ps goal ([Rajshahi-IM2C specification](doc/specification.rst), Receive clock tree of the
  derivative).
* The derivative's hold buffers fell to 986, under the goal of 1,000.

Open items and weaknesses, none of which the sign-off command judges:

* The block's hold buffers stand at 1,079, above release 1.3's 1,000 and within the 1,500 allowed: 369 of them end
  at the 437 padded macro input pins, whose 50 ps hold time asks for them, and 144 at scan inputs
  ([hold buffers](doc/hold_buffers.rst), [macro clocks](doc/macro_clocks.rst)).
* The global routes end with 5 tracks of overflow in the block and 110 in the derivative after the route stage's
  repairs (all gcell edges with free tracks), against the goal of none. Detailed routing finishes without a
  violation in both ([congestion](doc/congestion.rst), [derivative](doc/congestion_compact.rst)).
* The block's workload power, 50.38 mW, keeps 0.12 mW to the release target of 50.5 mW.
* The power tables by unit are those of earlier runs and were not made again for these layouts.
* No release was made of this commit, so the views of release 1.5 are the ones handed off, and the releases document
  gives no checksums of these layouts' views.
* The unit trunks of release 1.4's trial 8 were not tried on these layouts.
* The route stage's hold margin leaves the 10 ps hold target a few ps in reserve on the endpoints that the repair
  lifted to it, so the target rests on the sign-off of each build.
* Three mutants survived: `rsqrt.sv:128` and `solver.sv:425` got no answer from the equivalence
  checker or from the open tools, so that they change no port rests on simulation alone, and `scheduler.sv:74`,
  drawn again on the mended RTL, is proved equivalent at its unit
  ([Rajshahi-IM2C verification](doc/verification.rst), Known weaknesses).
* A start fill of 5 keeps no margin against a synchronizer that resolves one edge late (design review W1); the
  integration note's calibration uses 4.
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
