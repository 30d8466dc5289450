.. Made by make branch-table from scripts/clock_branches.tcl and scripts/clock_branches.py.

Clock gate branches of clk_core
===============================

The clk_core tree reaches 10,315 registers and 8 macro clock pins. 42 clock gates each drive a branch of their own,
and the other 1,586 sinks hang on free-running leaves. Arrivals are late clock latencies in ps from the clk_core
pin, with propagated clocks and the extracted parasitics, at SS and at FF. The offset of a branch is its mean
arrival less the mean arrival of the free-running leaves at the same corner, and the buffers are those of the tree
behind the gate.

==================================================  ============  =====  ======  =======  =======  ======  ======  =========  =======  ======  ======  =========
branch                                              unit          flops  macros  buffers  SS mean  SS min  SS max  SS offset  FF mean  FF min  FF max  FF offset
==================================================  ============  =====  ======  =======  =======  ======  ======  =========  =======  ======  ======  =========
u_array.g_unit[0].u_cmac.g_streaming.u_stream_gate  array unit 0  96     0       5        257.5    255.9   258.6   +3.0       145.5    143.9   147.2   -4.4
u_array.g_unit[0].u_cmac.u_bg_gate                  array unit 0  96     0       6        256.1    254.7   257.1   +1.7       145.6    143.4   146.7   -4.2
u_array.g_unit[0].u_cmac.u_operand_gate             array unit 0  100    0       6        257.2    256.3   258.1   +2.8       145.0    144.0   146.1   -4.8
u_array.g_unit[0].u_cmac.u_stage_1_gate             array unit 0  388    0       9        251.8    249.4   253.2   -2.7       140.8    137.9   142.1   -9.0
u_array.g_unit[0].u_cmac.u_stage_2_gate             array unit 0  198    0       7        254.4    252.4   255.6   -0.1       144.2    142.5   145.4   -5.6
u_array.g_unit[0].u_cmac.u_stage_3_gate             array unit 0  98     0       6        255.7    254.4   257.6   +1.2       145.8    144.3   147.5   -4.0
u_array.g_unit[1].u_cmac.g_streaming.u_stream_gate  array unit 1  96     0       6        257.5    256.3   258.3   +3.0       145.3    143.3   146.3   -4.6
u_array.g_unit[1].u_cmac.u_bg_gate                  array unit 1  96     0       6        255.9    252.9   257.8   +1.4       144.7    141.9   146.0   -5.1
u_array.g_unit[1].u_cmac.u_operand_gate             array unit 1  100    0       6        257.7    256.6   258.5   +3.3       149.0    148.1   150.1   -0.8
u_array.g_unit[1].u_cmac.u_stage_1_gate             array unit 1  388    0       9        253.9    251.8   255.4   -0.6       146.4    144.2   147.8   -3.4
u_array.g_unit[1].u_cmac.u_stage_2_gate             array unit 1  198    0       9        259.6    257.4   260.9   +5.2       151.2    149.5   152.7   +1.4
u_array.g_unit[1].u_cmac.u_stage_3_gate             array unit 1  98     0       6        259.4    252.7   263.8   +4.9       152.7    148.0   155.9   +2.9
u_array.g_unit[2].u_cmac.g_streaming.u_stream_gate  array unit 2  96     0       6        256.3    253.5   258.7   +1.9       146.8    144.0   148.5   -3.0
u_array.g_unit[2].u_cmac.u_bg_gate                  array unit 2  96     0       5        257.1    255.8   258.2   +2.7       146.6    145.3   147.6   -3.2
u_array.g_unit[2].u_cmac.u_operand_gate             array unit 2  100    0       6        257.5    254.0   262.5   +3.0       148.2    143.8   150.1   -1.7
u_array.g_unit[2].u_cmac.u_stage_1_gate             array unit 2  388    0       10       258.5    256.1   259.9   +4.1       148.2    145.9   149.8   -1.6
u_array.g_unit[2].u_cmac.u_stage_2_gate             array unit 2  198    0       9        257.5    255.8   258.9   +3.0       147.3    145.5   148.6   -2.5
u_array.g_unit[2].u_cmac.u_stage_3_gate             array unit 2  98     0       5        256.6    254.8   259.1   +2.1       148.8    146.9   151.3   -1.0
u_array.g_unit[3].u_cmac.g_streaming.u_stream_gate  array unit 3  96     0       6        256.4    255.1   257.5   +2.0       145.0    143.3   146.1   -4.8
u_array.g_unit[3].u_cmac.u_bg_gate                  array unit 3  96     0       6        256.2    254.6   257.5   +1.7       144.6    142.6   145.9   -5.2
u_array.g_unit[3].u_cmac.u_operand_gate             array unit 3  100    0       6        258.1    256.6   259.8   +3.7       149.8    148.0   151.7   +0.0
u_array.g_unit[3].u_cmac.u_stage_1_gate             array unit 3  388    0       10       258.6    256.1   260.1   +4.2       149.6    146.3   151.0   -0.2
u_array.g_unit[3].u_cmac.u_stage_2_gate             array unit 3  198    0       8        261.8    259.3   263.4   +7.4       153.2    151.2   154.6   +3.4
u_array.g_unit[3].u_cmac.u_stage_3_gate             array unit 3  98     0       7        259.4    257.4   266.1   +4.9       145.6    144.1   152.0   -4.2
u_array.u_delay_gate                                u_array       256    0       8        258.1    256.6   259.5   +3.6       148.3    146.6   150.2   -1.6
u_array.u_tree_gate                                 u_array       192    0       8        261.2    259.7   263.4   +6.8       148.4    146.4   150.8   -1.4
u_fac.u_clock_gate                                  u_fac         0      1       1        251.4    251.4   251.4   -3.0       141.7    141.7   141.7   -8.1
u_mat.u_clock_gate                                  u_mat         0      1       1        252.1    252.1   252.1   -2.3       141.8    141.8   141.8   -8.0
u_regs.u_host_gate                                  u_regs        199    0       6        253.1    250.6   255.3   -1.3       142.9    140.1   145.7   -6.9
u_rx_snap0.u_clock_gate                             u_rx_snap0    0      1       1        249.4    249.4   249.4   -5.0       139.2    139.2   139.2   -10.7
u_rx_snap1.u_clock_gate                             u_rx_snap1    0      1       1        247.3    247.3   247.3   -7.1       137.5    137.5   137.5   -12.3
u_snapshot.u_history_gate                           u_snapshot    384    0       9        258.6    255.1   262.7   +4.2       148.1    144.0   151.8   -1.8
u_snapshot.u_port_gate                              u_snapshot    208    0       13       255.5    252.4   258.9   +1.0       145.5    142.7   148.1   -4.3
u_snapshot.u_read_gate                              u_snapshot    384    0       14       255.2    249.8   258.5   +0.8       142.6    139.3   145.9   -7.2
u_solver.u_operand_gate                             u_solver      256    0       8        260.7    258.7   263.5   +6.2       149.1    147.1   151.7   -0.7
u_solver.u_solver_gate                              u_solver      1794   0       44       260.6    255.9   266.4   +6.1       150.7    146.1   155.8   +0.9
u_taps.u_active_gate                                u_taps        576    0       11       256.4    254.0   258.0   +1.9       144.9    142.5   146.4   -4.9
u_taps.u_shadow_gate                                u_taps        576    0       11       258.4    255.5   260.1   +3.9       146.1    142.8   147.8   -3.7
u_tx_snap0.u_clock_gate                             u_tx_snap0    0      1       1        252.4    252.4   252.4   -2.0       143.9    143.9   143.9   -5.9
u_tx_snap1.u_clock_gate                             u_tx_snap1    0      1       1        251.6    251.6   251.6   -2.9       142.5    142.5   142.5   -7.3
u_tx_snap2.u_clock_gate                             u_tx_snap2    0      1       1        261.4    261.4   261.4   +7.0       149.2    149.2   149.2   -0.6
u_tx_snap3.u_clock_gate                             u_tx_snap3    0      1       1        264.0    264.0   264.0   +9.6       150.6    150.6   150.6   +0.8
free-running                                        -             1586   0       108      254.4    244.7   259.1   +0.0       149.8    141.5   154.8   +0.0
==================================================  ============  =====  ======  =======  =======  ======  ======  =========  =======  ======  ======  =========

Tree offsets on the worst setup paths
-------------------------------------

These are the 100 worst setup paths between registers of clk_core in functional mode at SS, one for each endpoint.
The tree offset of a path is the late clock arrival at its launch register less the early arrival at its capture
register, less the pessimism that the timer gives back for the part of the tree that both share. A positive offset
is slack that the tree takes from the path. The branch offset of a pair is the difference of the two branches' mean
arrivals in the table above.

The worst tree offset is 39.4 ps, on path 4 (slack 52.1 ps), launched on u_array.g_unit[3].u_cmac.u_stage_3_gate
and captured on u_array.g_unit[3].u_cmac.u_bg_gate. That pair of branches carries 8 of the 100 paths (ranks 2, 3,
4, 31, 34, 48, 63, 99).

=======================================  ==================================================  =====  ===========  =============  =================
launch branch                            capture branch                                      paths  worst slack  branch offset  worst tree offset
=======================================  ==================================================  =====  ===========  =============  =================
u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.u_bg_gate                  8      50.4         +3.2           +39.4
u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.g_streaming.u_stream_gate  4      57.0         +2.9           +38.0
u_array.g_unit[3].u_cmac.u_stage_2_gate  u_array.g_unit[3].u_cmac.u_stage_3_gate             1      71.0         +2.5           +36.1
u_array.g_unit[2].u_cmac.u_stage_1_gate  u_array.g_unit[2].u_cmac.u_stage_2_gate             4      67.9         +1.0           +34.8
u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             15     49.5         +5.5           +32.1
u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.u_bg_gate                  2      59.9         +3.5           +32.0
u_array.g_unit[0].u_cmac.u_stage_2_gate  u_array.g_unit[0].u_cmac.u_stage_3_gate             1      68.6         -1.3           +31.4
u_array.g_unit[0].u_cmac.u_stage_3_gate  u_array.g_unit[0].u_cmac.g_streaming.u_stream_gate  1      70.3         -1.8           +30.4
u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.g_streaming.u_stream_gate  1      70.2         +1.9           +29.6
u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             15     56.4         +3.8           +29.4
u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             17     56.9         -0.5           +25.8
u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             4      66.4         -1.0           +25.1
u_array.u_tree_gate                      free-running                                        15     67.4         +6.8           +24.5
u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             3      55.2         -3.2           +24.5
free-running                             free-running                                        1      63.1         +0.0           +23.1
u_array.g_unit[1].u_cmac.u_stage_1_gate  u_array.g_unit[1].u_cmac.u_stage_2_gate             1      69.5         -5.8           +19.6
u_array.g_unit[0].u_cmac.u_stage_3_gate  u_array.g_unit[0].u_cmac.u_bg_gate                  2      58.1         -0.4           +18.6
u_solver.u_solver_gate                   u_solver.u_solver_gate                              5      61.0         +0.0           +8.8
=======================================  ==================================================  =====  ===========  =============  =================

Path by path, in ps:

====  =====  ====================================================  =======================================  ==================================================  ===========
rank  slack  endpoint                                              launch branch                            capture branch                                      tree offset
====  =====  ====================================================  =======================================  ==================================================  ===========
1     49.5   u_array.g_unit[0].u_cmac.rr_part[0][31]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +32.0
2     50.4   u_array.g_unit[3].u_cmac.bg_acc_im[47]$_DFFE_PP_      u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.u_bg_gate                  +39.4
3     50.6   u_array.g_unit[3].u_cmac.bg_acc_im[22]$_DFFE_PP_      u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.u_bg_gate                  +38.4
4     52.1   u_array.g_unit[3].u_cmac.bg_acc_im[46]$_DFFE_PP_      u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.u_bg_gate                  +39.4
5     52.4   u_array.g_unit[0].u_cmac.ir_part[1][30]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +30.5
6     55.1   u_array.g_unit[0].u_cmac.ii_part[2][30]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +30.4
7     55.2   u_array.g_unit[3].u_cmac.ri[47]$_DFF_P_               u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             +24.3
8     56.4   u_array.g_unit[1].u_cmac.ii_part[2][30]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +29.3
9     56.9   u_array.g_unit[3].u_cmac.ri_part[0][31]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +25.6
10    57.0   u_array.g_unit[3].u_cmac.stream_acc_re[46]$_DFFE_PP_  u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.g_streaming.u_stream_gate  +37.9
11    57.3   u_array.g_unit[0].u_cmac.ir_part[1][31]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +30.5
12    57.5   u_array.g_unit[1].u_cmac.ir_part[0][30]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +29.2
13    57.5   u_array.g_unit[1].u_cmac.ii_part[0][30]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +28.8
14    57.6   u_array.g_unit[3].u_cmac.ri_part[0][30]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +25.6
15    57.7   u_array.g_unit[3].u_cmac.ii_part[1][31]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +25.5
16    57.9   u_array.g_unit[1].u_cmac.ii_part[0][31]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +28.8
17    58.1   u_array.g_unit[0].u_cmac.bg_acc_re[31]$_DFFE_PP_      u_array.g_unit[0].u_cmac.u_stage_3_gate  u_array.g_unit[0].u_cmac.u_bg_gate                  +18.6
18    58.2   u_array.g_unit[0].u_cmac.ii_part[0][31]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +30.4
19    58.3   u_array.g_unit[0].u_cmac.ri_part[0][31]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +31.1
20    58.5   u_array.g_unit[1].u_cmac.ii_part[2][29]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +29.3
21    59.3   u_array.g_unit[3].u_cmac.rr_part[2][24]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +24.7
22    59.5   u_array.g_unit[0].u_cmac.ir_part[2][30]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +30.8
23    59.9   u_array.g_unit[1].u_cmac.bg_acc_re[47]$_DFFE_PP_      u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.u_bg_gate                  +32.0
24    60.9   u_array.g_unit[3].u_cmac.rr_part[1][30]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +25.4
25    60.9   u_array.g_unit[3].u_cmac.ir_part[2][30]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +23.6
26    61.0   u_solver.u_factor.u_rsqrt.partial[1][32]$_DFF_P_      u_solver.u_solver_gate                   u_solver.u_solver_gate                              +8.8
27    61.0   u_array.g_unit[1].u_cmac.ir_part[2][30]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +28.6
28    61.6   u_array.g_unit[3].u_cmac.rr_part[1][29]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +25.4
29    62.9   u_array.g_unit[1].u_cmac.ii_part[2][31]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +29.2
30    63.1   u_builder.rr_high[22]$_DFF_P_                         free-running                             free-running                                        +23.1
31    63.3   u_array.g_unit[3].u_cmac.bg_acc_im[24]$_DFFE_PP_      u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.u_bg_gate                  +38.3
32    63.4   u_array.g_unit[1].u_cmac.ii_part[2][28]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +29.2
33    63.6   u_array.g_unit[3].u_cmac.ii_part[1][30]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +25.4
34    63.9   u_array.g_unit[3].u_cmac.bg_acc_re[46]$_DFFE_PP_      u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.u_bg_gate                  +38.8
35    63.9   u_array.g_unit[3].u_cmac.ri_part[1][31]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +25.1
36    64.0   u_array.g_unit[1].u_cmac.rr_part[2][26]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +29.4
37    64.5   u_array.g_unit[3].u_cmac.stream_acc_re[47]$_DFFE_PP_  u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.g_streaming.u_stream_gate  +38.0
38    64.6   u_array.g_unit[3].u_cmac.ri[42]$_DFF_P_               u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             +24.4
39    64.8   u_array.g_unit[3].u_cmac.stream_acc_im[46]$_DFFE_PP_  u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.g_streaming.u_stream_gate  +37.9
40    64.8   u_array.g_unit[0].u_cmac.rr_part[0][30]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +32.1
41    65.2   u_array.g_unit[0].u_cmac.rr_part[0][27]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +32.1
42    65.6   u_array.g_unit[0].u_cmac.rr_part[1][28]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +29.8
43    65.7   u_array.g_unit[3].u_cmac.stream_acc_re[23]$_DFFE_PP_  u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.g_streaming.u_stream_gate  +37.8
44    66.0   u_array.g_unit[3].u_cmac.ir_part[2][29]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +23.6
45    66.1   u_array.g_unit[0].u_cmac.ii_part[0][30]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +30.4
46    66.2   u_array.g_unit[3].u_cmac.rr_part[1][31]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +25.4
47    66.2   u_array.g_unit[1].u_cmac.ii_part[0][28]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +28.8
48    66.2   u_array.g_unit[3].u_cmac.bg_acc_im[45]$_DFFE_PP_      u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.u_bg_gate                  +39.3
49    66.4   u_array.g_unit[2].u_cmac.ii_part[2][31]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +24.4
50    66.7   u_array.g_unit[0].u_cmac.ri_part[2][30]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +30.7
51    67.0   u_array.g_unit[0].u_cmac.bg_acc_re[30]$_DFFE_PP_      u_array.g_unit[0].u_cmac.u_stage_3_gate  u_array.g_unit[0].u_cmac.u_bg_gate                  +18.6
52    67.4   u_array.est_q[0]$_SDFFE_PP0P_                         u_array.u_tree_gate                      free-running                                        +24.5
53    67.5   u_array.g_unit[0].u_cmac.rr_part[1][27]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +29.8
54    67.9   u_array.g_unit[3].u_cmac.ir_part[2][31]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +23.6
55    67.9   u_array.g_unit[2].u_cmac.rr[40]$_DFF_P_               u_array.g_unit[2].u_cmac.u_stage_1_gate  u_array.g_unit[2].u_cmac.u_stage_2_gate             +33.8
56    68.0   u_array.g_unit[1].u_cmac.rr_part[1][27]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +27.9
57    68.2   u_array.g_unit[3].u_cmac.rr_part[2][25]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +24.4
58    68.5   u_solver.u_factor.u_rsqrt.partial[0][30]$_DFF_P_      u_solver.u_solver_gate                   u_solver.u_solver_gate                              +7.3
59    68.6   u_array.g_unit[0].u_cmac.product_im[45]$_DFF_P_       u_array.g_unit[0].u_cmac.u_stage_2_gate  u_array.g_unit[0].u_cmac.u_stage_3_gate             +31.4
60    68.6   u_array.g_unit[1].u_cmac.bg_acc_re[46]$_DFFE_PP_      u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.u_bg_gate                  +32.0
61    68.7   u_array.g_unit[3].u_cmac.ri[43]$_DFF_P_               u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             +24.5
62    68.9   u_array.est_q[7]$_SDFFE_PP0P_                         u_array.u_tree_gate                      free-running                                        +24.2
63    69.1   u_array.g_unit[3].u_cmac.bg_acc_re[24]$_DFFE_PP_      u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.u_bg_gate                  +37.9
64    69.1   u_array.est_q[6]$_SDFFE_PP0P_                         u_array.u_tree_gate                      free-running                                        +24.1
65    69.1   u_array.est_q[9]$_SDFFE_PP0P_                         u_array.u_tree_gate                      free-running                                        +23.6
66    69.2   u_array.est_q[5]$_SDFFE_PP0P_                         u_array.u_tree_gate                      free-running                                        +23.6
67    69.4   u_array.est_q[13]$_SDFFE_PP0P_                        u_array.u_tree_gate                      free-running                                        +24.5
68    69.4   u_array.g_unit[3].u_cmac.ii_part[1][25]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +25.8
69    69.5   u_array.g_unit[3].u_cmac.ii_part[0][28]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +25.7
70    69.5   u_array.est_q[4]$_SDFFE_PP0P_                         u_array.u_tree_gate                      free-running                                        +23.7
71    69.5   u_array.g_unit[1].u_cmac.rr[46]$_DFF_P_               u_array.g_unit[1].u_cmac.u_stage_1_gate  u_array.g_unit[1].u_cmac.u_stage_2_gate             +19.6
72    69.7   u_array.est_q[1]$_SDFFE_PP0P_                         u_array.u_tree_gate                      free-running                                        +23.6
73    69.8   u_array.est_q[2]$_SDFFE_PP0P_                         u_array.u_tree_gate                      free-running                                        +23.7
74    69.8   u_array.est_q[3]$_SDFFE_PP0P_                         u_array.u_tree_gate                      free-running                                        +23.6
75    69.8   u_solver.u_factor.u_rsqrt.partial[1][30]$_DFF_P_      u_solver.u_solver_gate                   u_solver.u_solver_gate                              +8.8
76    69.9   u_array.g_unit[2].u_cmac.ri_part[2][30]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +25.1
77    69.9   u_array.est_q[10]$_SDFFE_PP0P_                        u_array.u_tree_gate                      free-running                                        +23.6
78    69.9   u_array.est_q[11]$_SDFFE_PP0P_                        u_array.u_tree_gate                      free-running                                        +23.5
79    69.9   u_array.g_unit[0].u_cmac.rr_part[2][31]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +30.5
80    70.0   u_array.est_q[8]$_SDFFE_PP0P_                         u_array.u_tree_gate                      free-running                                        +23.6
81    70.0   u_array.g_unit[0].u_cmac.rr_part[0][29]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +32.1
82    70.0   u_array.g_unit[2].u_cmac.ir_part[2][29]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +23.6
83    70.1   u_array.g_unit[1].u_cmac.ir_part[0][23]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +28.7
84    70.2   u_array.g_unit[2].u_cmac.rr[45]$_DFF_P_               u_array.g_unit[2].u_cmac.u_stage_1_gate  u_array.g_unit[2].u_cmac.u_stage_2_gate             +33.7
85    70.2   u_array.est_q[12]$_SDFFE_PP0P_                        u_array.u_tree_gate                      free-running                                        +23.5
86    70.2   u_solver.u_factor.u_rsqrt.partial[1][31]$_DFF_P_      u_solver.u_solver_gate                   u_solver.u_solver_gate                              +8.8
87    70.2   u_array.g_unit[1].u_cmac.stream_acc_im[30]$_DFFE_PP_  u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.g_streaming.u_stream_gate  +29.6
88    70.2   u_array.g_unit[2].u_cmac.ri_part[1][24]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +23.0
89    70.3   u_array.est_q[14]$_SDFFE_PP0P_                        u_array.u_tree_gate                      free-running                                        +23.4
90    70.3   u_array.g_unit[0].u_cmac.stream_acc_re[47]$_DFFE_PP_  u_array.g_unit[0].u_cmac.u_stage_3_gate  u_array.g_unit[0].u_cmac.g_streaming.u_stream_gate  +30.4
91    70.5   u_array.g_unit[1].u_cmac.rr_part[2][30]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +29.3
92    70.6   u_array.g_unit[1].u_cmac.ri_part[0][31]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +28.4
93    70.6   u_array.g_unit[2].u_cmac.ri[44]$_DFF_P_               u_array.g_unit[2].u_cmac.u_stage_1_gate  u_array.g_unit[2].u_cmac.u_stage_2_gate             +34.8
94    70.7   u_array.g_unit[3].u_cmac.ir_part[0][28]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +25.4
95    70.8   u_array.g_unit[1].u_cmac.rr_part[1][26]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +28.1
96    70.9   u_array.g_unit[2].u_cmac.ir[46]$_DFF_P_               u_array.g_unit[2].u_cmac.u_stage_1_gate  u_array.g_unit[2].u_cmac.u_stage_2_gate             +33.4
97    70.9   u_array.g_unit[3].u_cmac.ii_part[2][25]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +24.3
98    71.0   u_array.g_unit[3].u_cmac.product_im[47]$_DFF_P_       u_array.g_unit[3].u_cmac.u_stage_2_gate  u_array.g_unit[3].u_cmac.u_stage_3_gate             +36.1
99    71.0   u_array.g_unit[3].u_cmac.bg_acc_im[43]$_DFFE_PP_      u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.u_bg_gate                  +39.2
100   71.1   u_solver.u_factor.u_rsqrt.partial_top[26]$_DFF_P_     u_solver.u_solver_gate                   u_solver.u_solver_gate                              -0.3
====  =====  ====================================================  =======================================  ==================================================  ===========
