Rajshahi-IM2C release 1.0
=========================

Release 1.0 is the block ``im2c`` as it goes to chip integration: one receive chain's IM2 canceller in ASAP7 at
1.0 GHz, with four array units and eight ``fakeram_256x64`` macros, on the 249.480 x 124.740 um outline frozen at RTL
freeze. The RTL has not changed since commit ``220603d``. The layout was rebuilt after that freeze with the receive
lane nets held from placement on, which balanced the I and Q lanes.

What the release holds
----------------------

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
---------------------------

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
----------------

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
