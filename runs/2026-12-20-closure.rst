Closure after the first sign-off
================================

This record covers the changes made after run ``signoff-1`` and the recorded sign-off that followed them (run
``signoff-2``). Trial builds ran in separate build folders with 8 threads, and ``signoff-2`` built every stage from
an empty folder.

Receive lanes, I against Q
--------------------------

In ``signoff-1`` every falling-edge (Q) lane took 85 to 87 ps from pin to flop at SS, against 43 to 45 ps for the
rising-edge (I) flop of the same lane, so each lane sat about 21 ps from the group mean and Q setup slack was 76 ps
against 123 ps for I. The path report of ``rx_data[15]`` at both edges showed the cause: a ``BUFx4`` named
``hold20892`` between the port buffer and the Q flop, 41.7 ps at SS, and nothing on the I side::

    1878.29 v input60/Y (BUFx4_ASAP7_75t_R)
    1920.21 v hold20892/Y (BUFx4_ASAP7_75t_R)
    1920.31 v u_capture.fall_data[15]$_DFF_N_/D (SDFLx1_ASAP7_75t_R)
      77.28   slack (MET)

The buffer came from hold repair at global route. Before it, the Q flop held by 74 ps at SS and 135 ps at FF on
global-route parasitics, so it did not miss the 15 ps hold margin. Its hold slack is the smaller of the two edges
because ``SDFLx1`` needs 26.7 ps of hold at SS against 9.8 ps for ``SDFHx1``. The repair adds delay to ends that meet
the margin with little to spare, and it chose the Q lanes. Holding only the net from the port buffer to the flops
moved the pad ahead of the port buffer in the next trial, so placement now holds both nets of each lane (the port's
net and the buffer's net) before any repair runs.

Per lane, from ``make measure`` on trial build ``f4`` against ``signoff-1`` (the 16 data lanes, ``rx_frame`` aside):

======  ====  ==================  ==================  ==============  ==============  =============  =============
corner  edge  data before (ps)    data after (ps)     offset before   offset after    setup before   setup after
======  ====  ==================  ==================  ==============  ==============  =============  =============
SS      I     43.5 to 44.9        43.1 to 44.6        -21.3 to -19.9  -0.8 to +0.7    123.1          122.8
SS      Q     85.2 to 86.8        43.1 to 44.6        +20.4 to +22.0  -0.7 to +0.7    75.8           117.1
FF      I     19.9 to 20.7        19.7 to 20.6        -9.7 to -9.0    -0.4 to +0.4    111.2          110.8
FF      Q     38.8 to 39.7        19.8 to 20.6        +9.2 to +10.1   -0.4 to +0.4    91.7           110.4
======  ====  ==================  ==================  ==============  ==============  =============  =============

Worst hold slack of the lanes went from 114.2 to 88.5 ps at SS (now on Q, whose flop holds longer) and from 147.3 to
140.3 ps at FF. With ``rx_frame`` counted, the largest offset from the group mean is 3.7 ps at SS and 2.1 ps at FF.
The Q lanes keep 6 ps less setup slack than the I lanes at SS, which is the flop's own setup time (31.0 against 29.1
ps) and the later falling edge of the capture clock (2.4 ps).

Frozen outline
--------------

The limits now hold the outline as the ``die_area_um2`` goal (at most 31,120.2 um2). The floorplan took the die from
the netlist's area at 54% until now. It now takes the frozen 249.480 x 124.740 um from the settings and reports the
die that 54% would give as well (the same, for this netlist). The floorplan check compares the die with the frozen
outline and the settings with it, and two new mutations of its self-test, a die grown 2% at the same aspect and a
moved ``die_size`` setting, are caught.

Stage stamps
------------

Each stage's content stamp held the whole Makefile and ``tools/tools.mk``, so any edit rebuilt every stage. A stamp
now holds the checksums of the files that its stage reads (its scripts, the settings, the constraints, the database
before it) and the values of the make variables that it reads. The database before a stage is an order-only
prerequisite, since its content is in the stamp. On build ``f4``:

* an added line in the fill stage's script reran the fill stage, the final stage, the GDS and the picture, and
  nothing before them (2 min 23 s);
* a changed document reran nothing;
* the fill stage rerun from a removed stamp wrote a database, DEF, GDS, netlist and SPEF identical to the ones before,
  and with the order-only prerequisite the final stage was then left as it was.

The GDS is now written without time stamps, so that its checksum repeats.

Worst paths
-----------

``make worst-paths`` lists the worst paths of ``func`` from the final database, here with the sign-off run's own
extraction (``SS_SPEF`` and ``FF_SPEF``), so that the slacks are the ones that it reported. The five worst setup paths
at SS:

==========  ==========================================  ===========================================  =====  ===========================  =================
slack (ps)  start                                       end                                          cells  launch / capture clock (ps)  limited by
==========  ==========================================  ===========================================  =====  ===========================  =================
44.6        ``u_array.g_unit[3].u_cmac.yi[17]``         ``u_array.g_unit[3].u_cmac.ii_part[2][30]``  31     229 / 192                    partial products
44.7        ``u_array.g_unit[3].u_cmac.ii_part[1][0]``  ``u_array.g_unit[3].u_cmac.ii[47]``          31     229 / 192                    final carry chain
45.0        ``u_array.g_unit[0].u_cmac.ir_part[1][0]``  ``u_array.g_unit[0].u_cmac.ir[46]``          34     231 / 198                    final carry chain
45.5        ``u_array.g_unit[3].u_cmac.ir_part[0][8]``  ``u_array.g_unit[3].u_cmac.ir[47]``          32     228 / 193                    final carry chain
45.6        ``u_array.g_unit[0].u_cmac.yr[18]``         ``u_array.g_unit[0].u_cmac.rr_part[2][30]``  31     231 / 199                    partial products
==========  ==========================================  ===========================================  =====  ===========================  =================

All five lie in the array units' multipliers, in the first stage (a full-adder tree over the partial products, then a
carry chain of ``MAJx2`` cells) and in the second (the sum of the partial words into the 48-bit product). Each path is
about 800 ps of logic, and the 5% derate on the clock tree costs it 32 to 38 ps between the late launch and the early
capture. The next units behind them are the builder's multiplier (46.1 ps, ``u_builder.valid_stage[3]`` to
``u_builder.ir_low[23]``) and the reciprocal square root's multiplier (46.3 ps), then the adder tree of the estimate
(56.5 ps) and the subtractor (61.4 ps). A faster clock would therefore be limited by the three multipliers together,
within 2 ps of each other, at about 955 ps. Below that, each would need a further pipeline stage.

The five worst hold paths at FF:

==========  ==============================================  ================================================  ===========================  ====================
slack (ps)  start                                           end                                               launch / capture clock (ps)  limited by
==========  ==============================================  ================================================  ===========================  ====================
12.2        ``u_tx_ingress.pin_tx0_i[15]``                  ``u_tx_ingress.pin_tx0_i[5]`` (SI)                117 / 141                    scan link, leaf skew
12.6        ``u_array.g_unit[2].u_cmac.stream_acc_im[16]``  ``u_array.g_unit[2].u_cmac.bg_acc_im[17]`` (SI)   112 / 133                    scan link, leaf skew
12.9        ``u_array.g_unit[1].u_cmac.stream_acc_im[19]``  ``u_array.g_unit[2].u_cmac.product_im[17]`` (SI)  113 / 133                    scan link, leaf skew
13.0        ``u_scheduler.capture_tag[7]``                  ``u_snapshot.first_tag[8]`` (SI)                  117 / 136                    scan link, leaf skew
13.6        ``u_snapshot.rx_write_data[9]``                 ``u_rx_snap1`` (``wd_in[9]``)                     119 / 135                    macro hold of 50 ps
==========  ==============================================  ================================================  ===========================  ====================

Four are scan links from one flop's output straight to the next flop's scan input, between flops on different clock
leaves. The capture flop's clock comes 16 to 24 ps after the launch flop's, counting the derate, and hold repair
padded each to its 15 ps margin, of which extraction took 2 to 3 ps. The fifth is a write-data input of a receive
snapshot macro, whose typical-only view asks for 50 ps of hold. No functional register-to-register path is among
them.

Planted faults
--------------

Each case of the design review whose covering test is a run has a planted fault under ``tests/faults/``, and the
sign-off configuration names the run or check that must fail on it. The case, the patch and the catching run:

===========================  ====  =====================================================  ====================================
fault                        case  change                                                 caught by
===========================  ====  =====================================================  ====================================
``r1_arrival_pairing``       R1    a normal read when a word becomes visible              bench ``phases`` at 0 ps
``r2_no_substitute``         R2    no substitute strobe                                   bench ``gaps``
``r2_nco_frozen``            R2    the NCO holds on substitute strobes                    transmit-path unit bench
``r3_fifo_core_reset_only``  R3    the FIFO's read side released by the core reset alone  bench ``resets``
``r3_fifo_rx_reset_only``    R3    the FIFO's write side released by its own reset alone  bench ``resets``
``r4_hresetn_synchronized``  R4    ``hresetn`` through two synchronizer stages            bench ``host``
``r4_pending_waits``         R4    a pending transfer waits through a core reset          bench ``host``
``r5_loading_lost``          R5    no diagonal loading                                    bench ``idle``
``r5_no_pivot_check``        R5    only a negative pivot aborts                           bench ``idle``
``s1_align_no_flush``        S1    a write of ``ALIGN`` does not flush                    bench ``resets``
``s2_no_fill_correction``    S2    no fill correction after substitute strobes            bench ``gaps``
``s3_async_into_domain``     S3    the domain reset taken from the second stage           crossing check on a synthesized copy
``s4_substitute_issues``     S4    a substitute strobe issues products                    bench ``gaps``
``s4_substitute_spacing``    S4    a substitute restarts the valid spacing                bench ``gaps``
``s5_visibility_at_strobe``  S5    ages reported at the strobe, not at the read           bench ``phases`` at 1000 ps
===========================  ====  =====================================================  ====================================

All were caught in a trial faults run (15 of 15, 771 s with 4 jobs) and again in ``signoff-2``. The frozen NCO got past
every run of the top-level bench and is caught by the transmit-path unit bench alone, which needed a runner and a model
of the clock-gate cell before it built again. The ``starts`` run turned out never to need the S2 correction, so ``gaps``
alone catches that fault. Both stay listed as weaknesses of the bench (Rajshahi-IM2C verification, Planted faults).

Recorded sign-off
-----------------

The first attempt at ``signoff-2`` stopped in the design check, which refused the bench because it reached inside the
design::

    FAIL  design       13 of 14 items passed, 76 s
            fail bench/inside: 3 places where the bench reaches inside the design: tb/im2c_invariants.sv:94 bind
            scheduler, tb/im2c_invariants.sv:101 bind solver, tb/im2c_invariants.sv:108 bind rsqrt

The invariants of the three surviving mutants had been bound into the units from the sign-off bench. They now run
apart from it (``make invariants``, in ``make ci`` and ``make signoff``), and the sign-off bench is the top-level bench
alone again. The run was stopped and started again from an empty build folder.

``make signoff BUILD=build/rec SIGNOFF_FLAGS=--record`` at commit ``43ba9c9`` then built every stage from an empty
folder (the synthesized netlist, DEF and GDS equal those of trial build ``f4``), checked the views, and ran the whole
sign-off and our own scripts in 46 minutes with 8 threads::

    PASS  coverage     3 of 3 items passed, 332 s
    PASS  slack        45 of 45 items passed, 425 s
    PASS  bench        17 of 17 items passed, 654 s
    PASS  ir           2 of 2 items passed, 1484 s
    PASS  drc          3 of 3 items passed, 1505 s
            note: 53575 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1677 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       15 of 15 items passed, 653 s
    SIGNOFF PASS im2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own step passed (``views``, ``check-views``, ``views-selftest``, ``picture``, ``measure``, ``final-checks``,
``scan-shift``, ``reset-check``, ``dft-selftest``, ``invariants``). The ``die_area_um2`` goal passed at 31,120.1 um2
against 31,120.2. ``record`` was not applicable because the run renewed ``runs/signoff.csv``. ``antenna`` was not
applicable as before, because the kit has no antenna rules.

==========================================  ================  ================
figure                                      ``signoff-1``     ``signoff-2``
==========================================  ================  ================
setup slack, ``func``, SS                   +45.4 ps          +44.7 ps
hold slack, worst corner and mode (FF)      +12.2 ps          +12.2 ps
placed cells, cell area                     74,704, 11,226    74,687, 11,224
                                            um2               um2
power, workload at TT                       72.84 mW          72.83 mW
IR drop                                     1.44%             1.44%
``clk_core`` skew, SS / FF                  13.9 / 16.4 ps    14.1 / 16.1 ps
``clk_core`` insertion, SS / FF             234.3 / 142.4 ps  234.8 / 142.3 ps
``rx_fclk`` capture insertion, SS / FF      109.2 / 55.3 ps   108.5 / 54.8 ps
largest lane offset from the mean, SS / FF  22.0 / 10.1 ps    3.7 / 2.1 ps
worst lane setup slack, SS / FF             75.8 / 91.7 ps    113.9 / 109.5 ps
worst lane hold slack, SS / FF              114.2 / 147.3 ps  88.5 / 140.3 ps
planted faults caught                       none planted      15 of 15
coverage, lines / branches                  97.7 / 96.4%      97.7 / 96.4%
mutants, all / control                      29/30, 18/20      29/30, 18/20
==========================================  ================  ================

Not checked here: the GDS holds the fakeram's LEF pins and outline only, and LVS traced metal to the cells' pins
without extracting devices, as in ``signoff-1``.
