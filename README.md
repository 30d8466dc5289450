# Rajshahi-IM2C

Rajshahi-IM2C is a block least-squares IM2 canceller for one receive chain of a dual-band radio. It forms twelve
regressors from the two transmit carriers, subtracts a streaming estimate of their second-order distortion from the
uplink samples, and solves for new taps in the background from 1,024-sample snapshots by Cholesky factorization. The
block is one flat level, `im2c`, in ASAP7 at 1.0 GHz, with about 66,000 synthesized cells and eight `fakeram_256x64` macros.

![Layout: macros, capture fence and cells coloured by unit](doc/layout.png)

## Status

Release 1.2 is commit `fa831ab` (tag `v1.2`). Its recorded run `signoff-4` and its release run `release-1.2` gave
**SIGNOFF PASS** for both of its configurations, release 1.1's and the ECO's, with nothing pending, and every own step
passed (run records [ECO 1](runs/2026-12-21-eco1.rst) and [Release 1.2](runs/2026-12-21-release-1.2.rst)).
Release 1.2 is ECO 1, a change in metal alone on the routed layout of release 1.1
([Rajshahi-IM2C ECO 1](doc/eco1.rst)). It adds `STATUS.done_seen`, a write-1-to-clear flag set in every cycle in which
an update completes, and takes `scan_en` in place of `scan_mode` as the test enable of the 42 clock gates, so that a
scan capture can test the gates' enables. Seven spare cells of release 1.1 carry the change. Every cell and base layer
of release 1.1 stays, and so do the outline, the pins and the abstract. Masks M1 to M6 and V1 to V5 change, and M7 to
M9 do not. The RTL and bench changes are patches applied to copies, so `make` still builds release 1.1, and the ECO
has its own sign-off configuration, whose frozen check holds it to the layout of release 1.1. Its recorded sign-off
run is `signoff-4`, `make signoff` with `--record` at commit `cbd385b`, and its release run is `release-1.2`,
`make signoff` with `--release` from a fresh clone of `fa831ab`, which gave the same figures and view checksums. The
figures of release 1.2 below come from `signoff-4`, and
[Rajshahi-IM2C releases](doc/release.rst) gives the contents, figures, weaknesses and view checksums of every release.

Release 1.1 is commit `ce617a5` (tag `v1.1`). Its recorded run `signoff-3` (commit `01a64f0`) and its release run
gave **SIGNOFF PASS** with nothing pending (run record [Release 1.1](runs/2026-12-21-release-1.1.rst)). It gates the
clocks of the eight macros and of the register banks that are idle most of the time, reads the snapshot macros only
in the slots that keep the read, and reserves spare cells for a fix in metal alone, with the outline, the pins and the
behaviour at the ports of release 1.0. Release 1.0 is commit `1c42886` (tag `v1.0`) and stays buildable from it. The
RTL was frozen at commit `220603d`. Figures that rest on the fakeram's typical-only view (SRAM paths, power and IR
drop) are estimates.

| target | limit | release 1.2 | release 1.1 | release 1.0 | from |
| --- | --- | --- | --- | --- | --- |
| power, workload run at TT | <= 58.0 mW | 49.98 mW | 50.00 mW | 72.83 mW | sign-off |
| power, streaming only (no update) at TT | none | 44.32 mW | 44.32 mW | 73.50 mW | sign-off, `make power-streaming` |
| setup slack, `func`, SS (5% OCV, uncertainty) | >= 0 | +16.7 ps | +16.7 ps | +44.7 ps | sign-off |
| hold slack, worst of SS, TT, FF and both modes | >= 0 | +6.9 ps (FF) | +6.9 ps (FF) | +12.2 ps (FF) | sign-off |
| `clk_core` skew over all sinks, macro clock pins included, SS / FF | <= 80 ps | 30.6 / 21.0 ps | 30.6 / 21.0 ps | 14.1 / 16.1 ps | `make measure` |
| `clk_core` insertion, SS / FF | <= 350 ps | 264.5 / 154.7 ps | 264.5 / 154.7 ps | 234.8 / 142.3 ps | `make measure` |
| `rx_fclk` insertion to the 34 capture flops, SS / FF | <= 350 ps | 108.1 / 55.0 ps | 108.1 / 55.0 ps | 108.5 / 54.8 ps | `make measure` |
| receive lane pin-to-flop delay from the group mean, SS / FF | <= 40 ps | 2.8 / 1.6 ps | 2.8 / 1.6 ps | 3.7 / 2.1 ps | `make measure` |
| receive lane setup and hold slack, worst lane, SS | >= 0 | 114.8 and 89.2 ps | 114.8 and 89.2 ps | 113.9 and 88.5 ps | `make measure` |
| receive lane setup and hold slack, worst lane, FF | >= 0 | 108.9 and 140.2 ps | 108.9 and 140.2 ps | 109.5 and 140.3 ps | `make measure` |
| RX FIFO output to east port latency, and its spread | <= 8 cycles, 0 | 5, 0 | 5, 0 | 5, 0 | testbench |
| TX port to subtractor latency, and its spread | <= 22 cycles, 0 | 21, 0 | 21, 0 | 21, 0 | testbench |
| tap update time at the ports | <= 110,000 cycles | 87,500 | 87,500 | 87,500 | testbench, workload run |
| SLVT share of cells | <= 32% | 5.1% | 5.1% | 4.6% | `make final-checks` |
| static IR drop per rail, 2.5 mW a macro | <= 3% | 0.76% (5.3 mV) | 0.76% (5.3 mV) | 1.44% (10.1 mV) | sign-off |
| die area, outline frozen at RTL freeze | <= 31,120.2 um2 | 31,120.1 um2 | 31,120.1 um2 | 31,120.1 um2 | sign-off, floorplan check |
| outline and pin shapes of release 1.0 | unchanged | unchanged | unchanged | -- | `make pin-shapes`, frozen check |
| placement, base layers, pins, ports and clock tree of release 1.1 | unchanged, one clock sink excepted | 16 of 16 frozen items | -- | -- | sign-off, frozen check |
| cells added, removed, moved, resized | 0 | 0 | -- | -- | sign-off, frozen check |
| nets rerouted | <= 29 | 28 | -- | -- | sign-off, frozen check |
| signal layers, supply layers | M1 to M7, M8 and M9 | M2 to M7, M1 to M9 | M2 to M7, M1 to M9 | the same | sign-off, floorplan check |
| starting utilization | 54% | 55.6% placed, 58.7% routed | 55.6% placed, 58.7% routed | 55.5%, 57.1% | floorplan check |
| router and DRC violations | 0 | 0 (51,453 stock-rule markers not judged) | 0 (51,454 stock-rule markers not judged) | 0 | sign-off |
| routed netlist against the RTL, compare points proved | all | 794 of 794 | 794 of 794 | not run | `make equiv-final` |
| coverage, lines / branches | >= 90% | 97.8 / 95.4% | 97.7 / 95.4% | 97.7 / 96.4% | sign-off |
| mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 28 of 30, 19 of 20 | 29 of 30, 18 of 20 | sign-off |
| planted faults of the design review caught | all | 15 of 15 (configuration of release 1.1) | 15 of 15 | 15 of 15 | sign-off |
| hand-off views against flat timing, port paths and insertion | within 2% of the period | all within | all within | all within | `make check-views` |
| scan shift through all ten chains | no mismatch | 0 mismatches, routed netlist | 0 mismatches, routed netlist | the same | `make dft` |
| clock gates that follow their enable in scan capture | 42 of 42 | 42 of 42 | 0 of 42 | 0 of 42 | `make capture-check` |
| control outputs known after each reset | none unknown | none, `STATUS` included | none, RTL and routed netlist | the same | `make dft` |
| spare cells, about 1% of the cells, all in place | all | 7 used, 700 in place | 707 of 707 | none | `make spare-check` |

Release 1.2 takes its figures from the ECO's own targets (`make eco-measure`, `make eco-final-checks`,
`make eco-equiv-final`, `make eco-scan-shift`, `make eco-reset-check` and `make eco-spare-check`). Its `rtl` check
passed with 1,721 of its 32,959 compare points resting on random runs. The design of release 1.1 has 65,648
synthesized cells (79,746 placed, 10,763 registers, 42 clock gates and 707 spares) and eight macros, with four array
units, and release 1.2 adds no cell. In release 1.1 the worst setup paths lie in the array units' multipliers.

Closed in release 1.2:

* Scan capture could not test the clock gates' enables, since every gate took `scan_mode` as its test enable
  ([Rajshahi-IM2C design review](doc/design_review.rst), Release 1.1: clock gating, G2). The gates now take `scan_en`,
  and the capture check holds every gate to its enable in a capture.
* The interface did not say when an update completes, nor what `CMD.update_abort` does once the shadow bank is
  written. It now does, for the behaviour that release 1.1 already had.
* Software saw the end of an update only by comparing `UPDATES` with an earlier read, which a saturated counter or an
  abort in between made unreliable. `STATUS.done_seen` now holds every completion until software clears it.

Open items and weaknesses, none of which the sign-off command judges:

* The spare flop that holds `STATUS.done_seen` is on no scan chain, so it powers up unknown in test and the flag's
  logic can be tested only in sequence.
* The timing of `scan_en` in a capture is checked in no mode, and a tester must let it settle at every gate before
  the capture edge ([Rajshahi-IM2C scan and reset checks](doc/dft.rst), Capture).
* The setup margin stays at 16.7 ps, because the ECO keeps the clock tree of release 1.1, which left the array
  multipliers' stage 2 gate branch 26.9 ps ahead of the stage 1 branch. The tree is listed for a later change.
* The saturation of `UPDATES` is not simulated, and the rule that a completion in the cycle of a clearing write
  leaves `done_seen` set rests on the unit bench and on the equivalence of the routed netlist.
* A write in flight when `hresetn` falls has no stated outcome.
* Three mutants survived in release 1.1. `rsqrt.sv:128` and `solver.sv:425` (385 in release 1.0) got no answer from
  the equivalence checker or from the open tools, so that they change no port rests on simulation alone. The third,
  `clock_gate.sv:9`, holds one clock gate open, which no port shows, and the bound rule `gate_passes_its_enable` of
  `make invariants` catches it ([Rajshahi-IM2C verification](doc/verification.rst), Known weaknesses). In the draw of
  release 1.2 the first two survive again, and the sign-off set the third aside by rule, since the test enable that it
  inverts is now `scan_en` and it changes scan mode alone.
* The ECO's configuration takes as its synthesized netlist that of release 1.1 with the change list applied, and not
  a new synthesis of the changed RTL, which builds the multipliers of array unit 3 in another form and left the
  sign-off's equivalence check 278 register next states undecided. The routed ECO netlist is proved against the
  changed RTL at every compare point by `make eco-equiv-final` (run record [ECO 1](runs/2026-12-21-eco1.rst)).
* A gate held wider open than its enable shows only as power ([Rajshahi-IM2C design review](doc/design_review.rst),
  Release 1.1: clock gating, G3).
* The bench has three known gaps, found by planting the review's faults: no top-level run catches a frozen NCO (the
  transmit-path unit bench does), the `starts` run never needs the fill correction after substitute strobes (`gaps`
  catches its fault), and the crossing check judges an asynchronous reset only where it crosses from the receive side
  ([Rajshahi-IM2C verification](doc/verification.rst), Planted faults).
* ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins without extracting devices, and the
  fakeram's GDS holds only its LEF pins and outline.
* The Liberty views model functional mode only, and their clock-to-output and clock tree arcs carry no derate
  ([Rajshahi-IM2C integration](doc/integration.rst), Views against flat timing).
* `signoff/pending` is empty.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench, mutant and coverage checks, the
bench with the units' invariants bound in, the flow through placement with its own checks, the floorplan and scan
check (frozen outline included) and its mutations, the equivalence check of the placed netlist against the RTL, and
the early sign-off check of the placed design. It also applies the patches of ECO 1 to copies of the RTL and bench
and runs the lock, design and bench checks of the ECO's own configuration. `.ci/run` installs what it needs and calls
it. `make signoff` rebuilds
every stage from a clean checkout to GDS and the hand-off views (GDS, LEF, Liberty for SS and FF, netlist, SPEF and
SDC of both modes, in `build/flow/views`), proves the routed netlist against the RTL, checks the views against flat
timing and the abstract's pin shapes against release 1.0's, runs the whole sign-off and the power check of the
streaming-only window, then our own scripts (clock and lane figures, floorplan and scan targets, spare cells, scan
shift, reset check, the bound invariants). It then builds ECO 1 on that layout (`make eco-final`, `make eco-gds`)
and runs the same steps on it with the ECO's configuration, together with the capture check of the clock gates, the
reset check with `STATUS`, the register file's unit bench with `done_seen` and the spare check against the ECO's
change list, and fails if any step fails. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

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
| [doc/release.rst](doc/release.rst) | releases 1.2, 1.1 and 1.0: contents, figures, weaknesses and view checksums |
| [doc/eco1.rst](doc/eco1.rst) | ECO 1 (release 1.2): why, how it is made, its change list, masks, sign-off configuration, equivalence and checks |
| [doc/power.rst](doc/power.rst) | where the power goes, the clock gates with their enables, and the results of both releases |
| [doc/spares.rst](doc/spares.rst) | the spare cells, their types and places, those that ECO 1 uses, and what a metal-only fix may touch, made by `make eco-spare-table` |
| [doc/streaming.rst](doc/streaming.rst) | strobe, NCO, regressors and estimate arithmetic and timeline |
| [doc/receive.rst](doc/receive.rst) | capture, FIFO, pairing rules and resets |
| [doc/solver.rst](doc/solver.rst) | snapshot, accumulation passes, normalization, Cholesky and schedule |
| [doc/host.rst](doc/host.rst) | AHB bridge and register file |
| [doc/dft.rst](doc/dft.rst) | scan chains, shift and capture, and the scan, capture and reset checks |
| [doc/lanes.rst](doc/lanes.rst) | clock arrivals and the per-lane table of the routed design, made by `make lane-table` |
| [doc/verification.rst](doc/verification.rst) | the testbench, its runs, mutants, planted faults and known weaknesses |
| [doc/design_review.rst](doc/design_review.rst) | the plan's reviewed faults, fixes, covering tests and planted faults |
| [doc/gates.rst](doc/gates.rst), [doc/power_units.rst](doc/power_units.rst) | registers behind each gate, and power by unit, made by `make gate-table` and `make power-table` |
| [doc/layout_routed.png](doc/layout_routed.png) | the routed layout of release 1.1 |
| [doc/eco1_layout_routed.png](doc/eco1_layout_routed.png) | the routed layout of release 1.2, with the wires of ECO 1 |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
