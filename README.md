# Rajshahi-IM2C

Rajshahi-IM2C is a block least-squares IM2 canceller for one receive chain of a dual-band radio. It forms twelve
regressors from the two transmit carriers, subtracts a streaming estimate of their second-order distortion from the
uplink samples, and solves for new taps in the background from 1,024-sample snapshots by Cholesky factorization. The
block is one flat level, `im2c`, in ASAP7 at 1.0 GHz, with about 64,000 synthesized cells and eight `fakeram_256x64` macros.

![Layout](doc/layout.png)

## Status

The design is signed off: the sign-off command gave **SIGNOFF PASS** in both modes (`func`, `shift`) at the SS, TT
and FF corners, and our own scripts passed, on a build of every stage from a clean build folder at commit `220603d`
(run `signoff-1`, recorded in [runs/2026-12-20-signoff.rst](runs/2026-12-20-signoff.rst)). `make signoff` from a clean
clone of commit `3e0c99f` repeated the verdict with the same figures. The RTL is frozen at commit `220603d`. Figures that rest on the fakeram's typical-only view (SRAM paths, power and IR drop) are estimates.

| target | limit | measured | from |
| --- | --- | --- | --- |
| setup slack, `func`, SS (5% OCV, uncertainty) | >= 0 | +45.4 ps | sign-off |
| hold slack, worst of SS, TT, FF and both modes | >= 0 | +12.2 ps (FF) | sign-off |
| `clk_core` skew over all 10,317 sinks, macro clock pins included, SS / FF | <= 80 ps | 13.9 / 16.4 ps | `make measure` |
| `clk_core` insertion, SS / FF | <= 350 ps | 234.3 / 142.4 ps | `make measure` |
| `rx_fclk` insertion to the 34 capture flops, SS / FF | <= 350 ps | 109.2 / 55.3 ps | `make measure` |
| receive lane pin-to-flop delay from the group mean, SS / FF | <= 40 ps | 22.0 / 10.1 ps | `make measure` |
| receive lane setup and hold slack, worst lane, SS / FF | >= 0 | 75.8 and 114.2 / 91.7 and 147.3 ps | `make measure` |
| RX FIFO output to east port latency, and its spread | <= 8 cycles, 0 | 5, 0 | testbench |
| TX port to subtractor latency, and its spread | <= 22 cycles, 0 | 21, 0 | testbench |
| tap update time at the ports | <= 110,000 cycles | 87,500 | testbench, workload run |
| SLVT share of cells | <= 32% | 4.6% | `make final-checks` |
| static IR drop per rail, 2.5 mW a macro | <= 3% | 1.44% (10.1 mV) | sign-off |
| signal layers, supply layers | M1 to M7, M8 and M9 | M2 to M7, M1 to M9 | sign-off, floorplan check |
| starting utilization, outline | 54%, 2:1 | 55.5% placed, 249.48 x 124.74 um | floorplan check |
| router and DRC violations | 0 | 0 (53,323 stock-rule markers not judged) | sign-off |
| coverage, lines / branches | >= 90% | 97.7 / 96.4% | sign-off |
| mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off |
| scan shift through all ten chains | no mismatch | 0 mismatches, routed netlist | `make dft` |
| control outputs known after each reset | none unknown | none, RTL and routed netlist | `make dft` |

The design has 64,349 synthesized cells (74,704 placed, 10,758 registers) and eight macros, with four array units.
Power in the workload run is 72.8 mW at TT, 42.6 mW of it in the macros.

Open items and weaknesses, none of which the sign-off command judges:

* Three mutants survive (`rsqrt.sv:128`, `solver.sv:385`, `scheduler.sv:74`). Reading their logic shows no port
  behaviour that changes; the verification plan gives the reasons. No proof of that was completed.
* ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins without extracting devices, and the
  fakeram's GDS holds only its LEF pins and outline.
* On this build the sign-off command's `equiv` and `rtl` checks passed; our own `make equiv-final` was not run on it
  (it proved the routed netlist of run `scan-shift-hold` equal to the RTL).
* Any edit of the Makefile rebuilds every stage, because each stage's content stamp includes it.
* `signoff/pending` is empty.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design and bench checks, the flow through
placement with its own checks, the floorplan and scan check and its mutations, the equivalence check of the placed
netlist against the RTL, and the early sign-off check of the placed design. `.ci/run` installs what it needs and
calls it. `make signoff` rebuilds every stage from a clean checkout to GDS and the hand-off views (GDS, LEF, Liberty
for SS and FF, netlist, SPEF and SDC of both modes, in `build/flow/views`), then runs the whole sign-off with our own
scripts and fails if any of them fails.

The project needs the machine's `signoff` command, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
OpenROAD and KLayout, Verilator, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` holds every result and is
never committed.

## Documents

| document | contents |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | the plan: data flow, units, memories, latency, clocking, floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, registers, pairing, latencies and the outcome of requests that meet |
| [doc/streaming.rst](doc/streaming.rst) | strobe, NCO, regressors and estimate arithmetic and timeline |
| [doc/receive.rst](doc/receive.rst) | capture, FIFO, pairing rules and resets |
| [doc/solver.rst](doc/solver.rst) | snapshot, accumulation passes, normalization, Cholesky and schedule |
| [doc/host.rst](doc/host.rst) | AHB bridge and register file |
| [doc/dft.rst](doc/dft.rst) | scan chains, shift mode and the scan and reset checks |
| [doc/lanes.rst](doc/lanes.rst) | clock arrivals and the per-lane table of the routed design, made by `make lane-table` |
| [doc/verification.rst](doc/verification.rst) | the testbench and its runs |
| [doc/design_review.rst](doc/design_review.rst) | the plan's reviewed faults, fixes and covering tests |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
