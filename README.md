# Rajshahi-IM2C

Rajshahi-IM2C is a block least-squares IM2 canceller for one receive chain of a dual-band radio. It forms twelve
regressors from the two transmit carriers, subtracts a streaming estimate of their second-order distortion from the
uplink samples, and solves for new taps in the background from 1,024-sample snapshots by Cholesky factorization. The
block is one flat level, `im2c`, in ASAP7 at 1.0 GHz, with about 64,000 synthesized cells and eight `fakeram_256x64` macros.

![Layout: macros, capture fence and cells coloured by unit](doc/layout.png)

## Status

Release 1.0 is commit `1c42886` (tag `v1.0`). [doc/release.rst](doc/release.rst) lists what it holds, its figures
against the targets, its known weaknesses and the checksums of its GDS, LEF and Liberty views. Its release run, `make
signoff` with `--release` from a fresh clone of that commit, gave **SIGNOFF PASS** with nothing pending, the same
figures as below and the same checksums ([runs/2026-12-21-release.rst](runs/2026-12-21-release.rst)). The design is
signed off: the sign-off command gave **SIGNOFF PASS** in both modes (`func`, `shift`) at the SS, TT
and FF corners, with the frozen outline's `die_area_um2` goal among the passed checks, and our own scripts passed, on a
build of every stage from an empty build folder at commit `43ba9c9` (run `signoff-2`, recorded in
[runs/2026-12-20-closure.rst](runs/2026-12-20-closure.rst)). The RTL is frozen at commit `220603d`. Figures that rest
on the fakeram's typical-only view (SRAM paths, power and IR drop) are estimates.

| target | limit | measured | from |
| --- | --- | --- | --- |
| setup slack, `func`, SS (5% OCV, uncertainty) | >= 0 | +44.7 ps | sign-off |
| hold slack, worst of SS, TT, FF and both modes | >= 0 | +12.2 ps (FF) | sign-off |
| `clk_core` skew over all 10,317 sinks, macro clock pins included, SS / FF | <= 80 ps | 14.1 / 16.1 ps | `make measure` |
| `clk_core` insertion, SS / FF | <= 350 ps | 234.8 / 142.3 ps | `make measure` |
| `rx_fclk` insertion to the 34 capture flops, SS / FF | <= 350 ps | 108.5 / 54.8 ps | `make measure` |
| receive lane pin-to-flop delay from the group mean, SS / FF | <= 40 ps | 3.7 / 2.1 ps | `make measure` |
| receive lane setup and hold slack, worst lane, SS / FF | >= 0 | 113.9 and 88.5 / 109.5 and 140.3 ps | `make measure` |
| RX FIFO output to east port latency, and its spread | <= 8 cycles, 0 | 5, 0 | testbench |
| TX port to subtractor latency, and its spread | <= 22 cycles, 0 | 21, 0 | testbench |
| tap update time at the ports | <= 110,000 cycles | 87,500 | testbench, workload run |
| SLVT share of cells | <= 32% | 4.6% | `make final-checks` |
| static IR drop per rail, 2.5 mW a macro | <= 3% | 1.44% (10.1 mV) | sign-off |
| die area, outline frozen at RTL freeze | <= 31,120.2 um2 | 31,120.1 um2 (249.480 x 124.740 um) | sign-off, floorplan check |
| signal layers, supply layers | M1 to M7, M8 and M9 | M2 to M7, M1 to M9 | sign-off, floorplan check |
| starting utilization | 54% | 55.5% placed, 57.1% routed | floorplan check |
| router and DRC violations | 0 | 0 (53,575 stock-rule markers not judged) | sign-off |
| coverage, lines / branches | >= 90% | 97.7 / 96.4% | sign-off |
| mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off |
| planted faults of the design review caught | all | 15 of 15 | sign-off |
| hand-off views against flat timing, port paths and insertion | within 2% of the period | all within | `make check-views` |
| scan shift through all ten chains | no mismatch | 0 mismatches, routed netlist | `make dft` |
| control outputs known after each reset | none unknown | none, RTL and routed netlist | `make dft` |

The design has 64,349 synthesized cells (74,687 placed, 10,758 registers) and eight macros, with four array units.
Power in the workload run is 72.8 mW at TT, 42.6 mW of it in the macros. The worst setup paths lie in the array
units' multipliers, and the builder's and the reciprocal square root's multipliers follow within 2 ps, so these three
would limit a faster clock (runs/2026-12-20-closure.rst, Worst paths).

Open items and weaknesses, none of which the sign-off command judges:

* Three mutants survive (`rsqrt.sv:128`, `solver.sv:385`, `scheduler.sv:74`). The one in the scheduler was proved
  equivalent to its unit. The other two got no answer from the equivalence checker or from the open tools, so that
  they change no port rests on simulation alone: the bench runs, and the invariants that `make invariants` asserts
  inside the units, which held in every cycle judged (doc/verification.rst, Known weaknesses).
* The bench has three known gaps, found by planting the review's faults: no top-level run catches a frozen NCO (the
  transmit-path unit bench does), the `starts` run never needs the fill correction after substitute strobes (`gaps`
  catches its fault), and the crossing check judges an asynchronous reset only where it crosses from the receive side
  (doc/verification.rst, Planted faults).
* ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins without extracting devices, and the
  fakeram's GDS holds only its LEF pins and outline.
* The Liberty views model functional mode only, and their clock-to-output and clock tree arcs carry no derate
  (doc/integration.rst, Views against flat timing).
* `signoff/pending` is empty.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench, mutant and coverage checks, the
bench with the units' invariants bound in, the flow through placement with its own checks, the floorplan and scan
check (frozen outline included) and its mutations, the equivalence check of the placed netlist against the RTL, and
the early sign-off check of the placed design. `.ci/run` installs what it needs and calls it. `make signoff` rebuilds
every stage from a clean checkout to GDS and the hand-off views (GDS, LEF, Liberty for SS and FF, netlist, SPEF and
SDC of both modes, in `build/flow/views`), checks the views against flat timing, then runs the whole sign-off with our
own scripts and fails if any of them fails. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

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
| [doc/release.rst](doc/release.rst) | release 1.0: contents, figures, weaknesses and view checksums |
| [doc/streaming.rst](doc/streaming.rst) | strobe, NCO, regressors and estimate arithmetic and timeline |
| [doc/receive.rst](doc/receive.rst) | capture, FIFO, pairing rules and resets |
| [doc/solver.rst](doc/solver.rst) | snapshot, accumulation passes, normalization, Cholesky and schedule |
| [doc/host.rst](doc/host.rst) | AHB bridge and register file |
| [doc/dft.rst](doc/dft.rst) | scan chains, shift mode and the scan and reset checks |
| [doc/lanes.rst](doc/lanes.rst) | clock arrivals and the per-lane table of the routed design, made by `make lane-table` |
| [doc/verification.rst](doc/verification.rst) | the testbench, its runs, mutants, planted faults and known weaknesses |
| [doc/design_review.rst](doc/design_review.rst) | the plan's reviewed faults, fixes, covering tests and planted faults |
| [doc/layout_routed.png](doc/layout_routed.png) | the routed layout |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
