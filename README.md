# Rajshahi-IM2C

Rajshahi-IM2C is a block least-squares IM2 canceller for one receive chain of a dual-band radio. It forms twelve
regressors from the two transmit carriers, subtracts a streaming estimate of their second-order distortion from the
uplink samples, and solves for new taps in the background from 1,024-sample snapshots by Cholesky factorization. The
block is one flat level, `im2c`, in ASAP7 at 1.0 GHz, with about 66,000 synthesized cells and eight `fakeram_256x64` macros.

![Layout: macros, capture fence and cells coloured by unit](doc/layout.png)

## Status

Release 1.3 is commit `f7754ff` (tag `v1.3`). Its recorded run `signoff-5` (commit `8c5673f`) and its release run
`release-1.3` gave **SIGNOFF PASS** with nothing pending, and every own step passed (run records [Clock tree, scan
chains and hold repair](runs/2026-12-21-tree-chains-hold.rst) and [Release 1.3](runs/2026-12-21-release-1.3.rst)).
Release 1.3 is a new layout of the RTL of release 1.2 on new base layers, with the outline, the pins and the abstract
of release 1.0. ECO 1 now stands in the RTL: `STATUS.done_seen` is a register of the register file on scan chain 5,
and every clock gate takes `scan_en` as its test enable. The clock tree is built for balance across the 42 clock
gates, the scan chains keep the flops of each clock branch together, and hold repair may use the kit's delay cells,
so the setup slack at SS rose from +16.7 ps to +53.0 ps and the hold buffers fell from 3,867 to 1,000 ([Rajshahi-IM2C
specification](doc/specification.rst), Clock tree, scan order and hold). `scan_en` is now timed in shift mode, and
the hand-off views cover both modes. [Rajshahi-IM2C releases](doc/release.rst) gives the contents, figures,
weaknesses and view checksums of every release. The figures below come from run `signoff-5`, except those of the
earlier releases. Figures that rest on the fakeram's typical-only view (SRAM paths, power and IR drop) are estimates.

| target | limit | release 1.3 | release 1.2 | release 1.0 | from |
| --- | --- | --- | --- | --- | --- |
| power, workload run at TT | <= 58.0 mW, release target 50.5 mW | 50.09 mW | 49.98 mW | 72.83 mW | sign-off |
| power, streaming only (no update) at TT | none | 44.17 mW | 44.32 mW | 73.50 mW | sign-off, `make power-streaming` |
| setup slack, `func`, SS (5% OCV, uncertainty) | >= 0, goal +40 ps | +53.0 ps | +16.7 ps | +44.7 ps | sign-off |
| hold slack, worst of SS, TT, FF and both modes | >= 0, goal +10 ps | +13.4 ps (FF) | +6.8 ps (FF) | +12.2 ps (FF) | sign-off |
| hold slack of the `tx0_valid` port path, FF | goal +10 ps | +27.5 ps | +6.8 ps | -- | sign-off |
| `clk_core` skew over all sinks, macro clock pins included, SS / FF | <= 80 ps, goal 25 ps at SS | 20.5 / 15.4 ps | 30.6 / 21.0 ps | 14.1 / 16.1 ps | `make measure` |
| `clk_core` insertion, SS / FF | <= 350 ps | 278.0 / 163.8 ps | 264.5 / 154.7 ps | 234.8 / 142.3 ps | `make measure` |
| worst tree offset on the 100 worst setup paths, SS | none | 39.3 ps | 51.0 ps | -- | `make branch-table` |
| `rx_fclk` insertion to the 34 capture flops, SS / FF | <= 350 ps | 90.4 / 48.0 ps | 108.1 / 55.0 ps | 108.5 / 54.8 ps | `make measure` |
| receive lane pin-to-flop delay from the group mean, SS / FF | <= 40 ps | 3.1 / 1.7 ps | 2.8 / 1.6 ps | 3.7 / 2.1 ps | `make measure` |
| receive lane setup and hold slack, worst lane, SS | >= 0 | 98.0 and 106.2 ps | 114.8 and 89.2 ps | 113.9 and 88.5 ps | `make measure` |
| receive lane setup and hold slack, worst lane, FF | >= 0 | 104.0 and 146.9 ps | 108.9 and 140.2 ps | 109.5 and 140.3 ps | `make measure` |
| hold buffers, and those on a net that also reaches a scan input | goal <= 1,500, and none | 1,000, none | 3,867, 43 | -- | `make hold-check` |
| hold buffers on the D pin of the 100 worst setup endpoints | none | none | 5 endpoints | -- | `make hold-check` |
| scan chain hops between clock branches | as few as the chains need | 35 | 3,416 | -- | placement check |
| RX FIFO output to east port latency, and its spread | <= 8 cycles, 0 | 5, 0 | 5, 0 | 5, 0 | testbench |
| TX port to subtractor latency, and its spread | <= 22 cycles, 0 | 21, 0 | 21, 0 | 21, 0 | testbench |
| tap update time at the ports | <= 110,000 cycles | 87,500 | 87,500 | 87,500 | testbench, workload run |
| SLVT share of cells | <= 32% | 5.0% | 5.1% | 4.6% | `make final-checks` |
| static IR drop per rail, 2.5 mW a macro | <= 3% | 0.75% (5.2 mV) | 0.76% (5.3 mV) | 1.44% (10.1 mV) | sign-off |
| die area, outline frozen at RTL freeze | <= 31,120.2 um2 | 31,120.1 um2 | 31,120.1 um2 | 31,120.1 um2 | sign-off, floorplan check |
| outline and pin shapes of release 1.0 | unchanged | unchanged | unchanged | -- | `make pin-shapes` |
| signal layers, supply layers | M1 to M7, M8 and M9 | M2 to M7, M1 to M9 | M2 to M7, M1 to M9 | the same | sign-off, floorplan check |
| starting utilization | 54% | 58.0% routed | 58.7% routed | 57.1% | floorplan check |
| cells placed, of them spares | -- | 77,779, 708 | 79,746, 700 free | -- | sign-off, `make spare-check` |
| router and DRC violations | 0 | 0 (54,438 stock-rule markers not judged) | 0 (51,453) | 0 | sign-off |
| routed netlist against the RTL, compare points proved | all | 794 of 794 | 794 of 794 | not run | `make equiv-final` |
| coverage, lines / branches | >= 90% | 97.8 / 95.4% | 97.8 / 95.4% | 97.7 / 96.4% | sign-off |
| mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 18 of 20 | sign-off |
| planted faults of the design review caught | all | 15 of 15 | 15 of 15 | 15 of 15 | sign-off |
| hand-off views against flat timing, both modes | within 2% of the period | all within | functional only | functional only | `make check-views` |
| scan shift through all ten chains | no mismatch | 0 mismatches, routed netlist | 0 mismatches | the same | `make dft` |
| `scan_en` settling time before a capture edge, SS | within the 3 ns shift budget | 1,374.5 ps | not timed | not timed | `make scan-enable` |
| clock gates that follow their enable in scan capture | 42 of 42 | 42 of 42 | 42 of 42 | 0 of 42 | `make capture-check` |
| control outputs known after each reset | none unknown | none, `STATUS` included | the same | none | `make dft` |

The design has 65,577 synthesized cells (77,779 placed, 10,764 registers, 42 clock gates and 708 spares) and eight
macros, with four array units. The worst setup paths lie in the array units' multipliers and the adder tree.

Closed in release 1.3:

* ECO 1 is in the RTL, the bench and the register file's unit bench, and its make targets and patches are gone.
  `STATUS.done_seen` is on a scan chain, so it is loaded and unloaded in test.
* The clock tree costs the worst paths less: setup at SS is +53.0 ps against +16.7 ps, and no hold buffer sits on
  the D pin of any of the 100 worst setup endpoints.
* Hold repair pads 1,000 pins in place of 3,867, and no hold buffer serves a scan input and a functional pin at once.
  The route stage's hold margin of 15 ps rests on its measured drift to sign-off
  ([Hold slack on the global routes and at sign-off](doc/hold_margin.rst)).
* `scan_en` is timed in shift mode at every clock gate and scan flop, and the scan document gives the capture protocol
  and the settling time.
* The Liberty views cover shift mode too, and carry the sign-off's derates on their clock-to-output and clock tree
  arcs; `make check-views` compares both modes with flat timing.
* The saturation of `UPDATES` is simulated in the register file's unit bench, and the interface states the outcome
  of a write in flight when `hresetn` falls, which the unit bench tests.

Open items and weaknesses, none of which the sign-off command judges:

* The 5% derate on the clock path that launch and capture do not share still costs the worst paths up to 39.3 ps
  of tree offset, with branch means within a few ps. Hanging each multiplier's gates under a common trunk buffer
  would win back about 12 ps, and is left for a later revision.
* The route stage's hold margin leaves the 10 ps hold target about 3 ps in reserve on the endpoints that the repair
  lifted to it. An endpoint with the worst drift seen (5.9 ps) would read 9.1 ps if the repair left it exactly at the
  margin, so the target rests on the sign-off of each build.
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
* The power table by unit was not made again for release 1.3, whose totals by kind stand in
  [Rajshahi-IM2C power and clock gating](doc/power.rst), Results.
* `signoff/pending` is empty.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench, mutant and coverage checks, the
bench with the units' invariants bound in, the flow through placement with its own checks, the floorplan and scan
check (frozen outline included) and its mutations, the equivalence check of the placed netlist against the RTL, and
the early sign-off check of the placed design. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds every stage from a clean checkout to GDS and the hand-off views (GDS, LEF, Liberty of both
modes at SS and FF, netlist, SPEF and SDC of both modes, in `build/flow/views`), proves the routed netlist against
the RTL, checks the views against flat timing and the abstract's pin shapes against release 1.0's, runs the whole
sign-off and the power check of the streaming-only window, then our own scripts: clock and lane figures with the
skew target, floorplan and scan targets, spare cells, scan shift, the reset check, the capture check of the clock
gates, the bound invariants, the register file's unit bench, the settling time of `scan_en` and the hold buffer
check, each with its self-test. It fails if any step fails. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars.

Earlier releases are built from their tags or commits, since `make` builds only the current one. `git checkout v1.2` and
`make signoff` build release 1.1 and then ECO 1 on its layout, with the ECO's RTL and bench patches applied to
copies, and check both with their own configurations. `git checkout v1.1` or `v1.0` and `make signoff` build those
releases the same way. Each release was signed off against the bench that the lock held at the time:

| release | tag and commit | sign-off bench |
| --- | --- | --- |
| 1.0 | `v1.0`, `1c42886` | the bench of release 1.1 (the two releases' `tb/im2c_tb.sv` are the same file) |
| 1.1 | `v1.1`, `ce617a5` | the bench of release 1.1 |
| 1.2 | `v1.2`, `fa831ab` | the bench of release 1.1 with the bench patch of ECO 1 applied |
| 1.3 | `v1.3` | that same bench, now `tb/im2c_tb.sv` |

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
| [doc/specification.rst](doc/specification.rst) | the plan: data flow, units, memories, latency, clocking, floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, registers, pairing, latencies and the outcome of requests that meet |
| [doc/integration.rst](doc/integration.rst) | outline, pins, supply, clocks, resets, scan, port budgets, calibration and views for the chip |
| [doc/release.rst](doc/release.rst) | releases 1.3, 1.2, 1.1 and 1.0: contents, figures, weaknesses and view checksums |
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
| [doc/layout_routed.png](doc/layout_routed.png) | the routed layout of release 1.3 |
| [doc/eco1_layout_routed.png](doc/eco1_layout_routed.png) | the routed layout of release 1.2, with the wires of ECO 1 |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
