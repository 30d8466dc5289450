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
u_array.g_unit[0].u_cmac.g_streaming.u_stream_gate  array unit 0  96     0       6        253.9    248.8   261.4   +2.4       145.6    142.3   150.2   -4.5
u_array.g_unit[0].u_cmac.u_bg_gate                  array unit 0  96     0       7        255.8    252.3   258.5   +4.3       147.0    143.8   149.7   -3.0
u_array.g_unit[0].u_cmac.u_operand_gate             array unit 0  100    0       5        257.1    255.7   258.7   +5.6       145.4    143.7   147.0   -4.7
u_array.g_unit[0].u_cmac.u_stage_1_gate             array unit 0  388    0       9        261.2    258.3   263.2   +9.7       149.4    146.4   151.3   -0.7
u_array.g_unit[0].u_cmac.u_stage_2_gate             array unit 0  198    0       8        256.6    255.4   258.0   +5.1       146.0    144.6   147.1   -4.1
u_array.g_unit[0].u_cmac.u_stage_3_gate             array unit 0  98     0       6        257.3    252.6   259.1   +5.8       147.5    143.3   149.4   -2.6
u_array.g_unit[1].u_cmac.g_streaming.u_stream_gate  array unit 1  96     0       5        253.2    251.8   254.3   +1.7       145.1    143.5   146.1   -5.0
u_array.g_unit[1].u_cmac.u_bg_gate                  array unit 1  96     0       6        254.5    251.3   256.9   +3.0       145.5    142.2   147.8   -4.6
u_array.g_unit[1].u_cmac.u_operand_gate             array unit 1  100    0       6        253.3    250.9   256.0   +1.8       146.1    143.7   149.1   -4.0
u_array.g_unit[1].u_cmac.u_stage_1_gate             array unit 1  388    0       9        257.0    253.6   259.9   +5.5       150.0    146.6   153.1   -0.0
u_array.g_unit[1].u_cmac.u_stage_2_gate             array unit 1  198    0       8        255.1    253.3   256.8   +3.6       148.9    146.8   150.3   -1.2
u_array.g_unit[1].u_cmac.u_stage_3_gate             array unit 1  98     0       6        255.3    252.9   257.0   +3.8       143.8    141.3   145.3   -6.3
u_array.g_unit[2].u_cmac.g_streaming.u_stream_gate  array unit 2  96     0       6        255.3    249.9   260.0   +3.8       146.9    144.0   149.8   -3.2
u_array.g_unit[2].u_cmac.u_bg_gate                  array unit 2  96     0       5        254.6    253.1   257.0   +3.1       146.7    145.2   149.0   -3.4
u_array.g_unit[2].u_cmac.u_operand_gate             array unit 2  100    0       7        254.6    251.9   260.3   +3.1       144.5    142.1   146.8   -5.5
u_array.g_unit[2].u_cmac.u_stage_1_gate             array unit 2  388    0       9        254.0    250.5   257.1   +2.5       146.2    142.8   149.5   -3.8
u_array.g_unit[2].u_cmac.u_stage_2_gate             array unit 2  198    0       7        256.3    251.6   258.2   +4.8       146.8    142.3   148.6   -3.2
u_array.g_unit[2].u_cmac.u_stage_3_gate             array unit 2  98     0       6        254.2    251.6   261.2   +2.7       145.8    144.0   148.8   -4.3
u_array.g_unit[3].u_cmac.g_streaming.u_stream_gate  array unit 3  96     0       6        253.7    251.7   255.7   +2.2       145.8    143.7   147.6   -4.2
u_array.g_unit[3].u_cmac.u_bg_gate                  array unit 3  96     0       5        253.4    251.1   255.2   +1.9       145.6    143.3   147.2   -4.5
u_array.g_unit[3].u_cmac.u_operand_gate             array unit 3  100    0       6        253.6    252.1   256.1   +2.1       145.9    144.3   148.2   -4.2
u_array.g_unit[3].u_cmac.u_stage_1_gate             array unit 3  388    0       9        256.7    254.2   260.1   +5.2       147.1    144.7   150.3   -3.0
u_array.g_unit[3].u_cmac.u_stage_2_gate             array unit 3  198    0       8        255.2    251.2   258.1   +3.7       146.8    142.9   149.6   -3.3
u_array.g_unit[3].u_cmac.u_stage_3_gate             array unit 3  98     0       6        254.3    251.5   261.4   +2.8       144.9    142.7   148.3   -5.2
u_array.u_delay_gate                                u_array       256    0       10       253.8    249.2   262.3   +2.3       147.6    143.3   154.9   -2.4
u_array.u_tree_gate                                 u_array       192    0       9        256.9    254.1   259.7   +5.4       146.1    143.3   148.8   -4.0
u_fac.u_clock_gate                                  u_fac         0      1       1        253.8    253.8   253.8   +2.3       144.4    144.4   144.4   -5.7
u_mat.u_clock_gate                                  u_mat         0      1       1        254.4    254.4   254.4   +2.9       144.7    144.7   144.7   -5.4
u_regs.u_host_gate                                  u_regs        199    0       8        258.4    255.2   261.5   +6.9       146.7    143.6   149.6   -3.3
u_rx_snap0.u_clock_gate                             u_rx_snap0    0      1       1        257.0    257.0   257.0   +5.5       144.5    144.5   144.5   -5.6
u_rx_snap1.u_clock_gate                             u_rx_snap1    0      1       1        257.3    257.3   257.3   +5.8       144.7    144.7   144.7   -5.4
u_snapshot.u_history_gate                           u_snapshot    384    0       10       254.6    252.6   256.5   +3.1       148.0    145.9   150.2   -2.1
u_snapshot.u_port_gate                              u_snapshot    208    0       9        254.4    250.9   259.3   +2.9       148.4    145.4   152.6   -1.7
u_snapshot.u_read_gate                              u_snapshot    384    0       7        251.4    246.1   254.7   -0.1       145.9    140.3   149.1   -4.2
u_solver.u_operand_gate                             u_solver      256    0       8        256.7    254.1   260.3   +5.2       145.3    142.6   149.0   -4.7
u_solver.u_solver_gate                              u_solver      1794   0       50       251.5    244.7   263.1   -0.0       145.2    137.7   157.9   -4.9
u_taps.u_active_gate                                u_taps        576    0       11       258.0    252.7   261.2   +6.5       147.6    142.0   151.1   -2.5
u_taps.u_shadow_gate                                u_taps        576    0       11       263.3    260.1   266.6   +11.8      149.6    146.1   153.3   -0.4
u_tx_snap0.u_clock_gate                             u_tx_snap0    0      1       1        249.7    249.7   249.7   -1.8       145.2    145.2   145.2   -4.9
u_tx_snap1.u_clock_gate                             u_tx_snap1    0      1       1        249.5    249.5   249.5   -2.0       145.2    145.2   145.2   -4.9
u_tx_snap2.u_clock_gate                             u_tx_snap2    0      1       1        257.9    257.9   257.9   +6.4       145.1    145.1   145.1   -5.0
u_tx_snap3.u_clock_gate                             u_tx_snap3    0      1       1        258.3    258.3   258.3   +6.8       145.1    145.1   145.1   -5.0
free-running                                        -             1586   0       90       251.5    244.4   258.2   +0.0       150.1    145.2   154.7   +0.0
==================================================  ============  =====  ======  =======  =======  ======  ======  =========  =======  ======  ======  =========

Tree offsets on the worst setup paths
-------------------------------------

These are the 100 worst setup paths between registers of clk_core in functional mode at SS, one for each endpoint.
The tree offset of a path is the late clock arrival at its launch register less the early arrival at its capture
register, less the pessimism that the timer gives back for the part of the tree that both share. A positive offset
is slack that the tree takes from the path. The branch offset of a pair is the difference of the two branches' mean
arrivals in the table above.

The worst tree offset is 38.0 ps, on path 86 (slack 76.9 ps), launched on u_array.g_unit[1].u_cmac.u_stage_3_gate
and captured on u_array.g_unit[1].u_cmac.g_streaming.u_stream_gate. That pair of branches carries 1 of the 100
paths (ranks 86).

=======================================  ==================================================  =====  ===========  =============  =================
launch branch                            capture branch                                      paths  worst slack  branch offset  worst tree offset
=======================================  ==================================================  =====  ===========  =============  =================
u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.g_streaming.u_stream_gate  1      76.9         +2.1           +38.0
u_array.g_unit[1].u_cmac.u_stage_1_gate  u_array.g_unit[1].u_cmac.u_stage_2_gate             5      71.6         +2.0           +37.2
u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.u_bg_gate                  3      72.6         +0.8           +35.6
u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             27     59.5         +0.5           +34.2
u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             9      59.7         +1.5           +32.9
u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate             6      68.2         +4.6           +32.7
u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             10     62.6         -3.8           +31.8
u_array.g_unit[2].u_cmac.u_stage_1_gate  u_array.g_unit[2].u_cmac.u_stage_2_gate             2      66.4         -2.3           +27.0
u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.u_bg_gate                  1      75.4         +0.9           +26.5
u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             5      67.5         -3.0           +25.8
u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             11     58.9         -4.1           +25.3
u_array.g_unit[2].u_cmac.u_stage_3_gate  u_array.g_unit[2].u_cmac.g_streaming.u_stream_gate  3      70.5         -1.1           +23.9
free-running                             free-running                                        13     59.7         +0.0           +11.4
u_solver.u_solver_gate                   u_solver.u_solver_gate                              4      70.6         +0.0           +9.4
=======================================  ==================================================  =====  ===========  =============  =================

Path by path, in ps:

====  =====  ====================================================  =======================================  ==================================================  ===========
rank  slack  endpoint                                              launch branch                            capture branch                                      tree offset
====  =====  ====================================================  =======================================  ==================================================  ===========
1     58.9   u_array.g_unit[0].u_cmac.ri_part[0][31]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +23.9
2     59.4   u_array.g_unit[0].u_cmac.ir_part[1][31]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +24.5
3     59.5   u_array.g_unit[2].u_cmac.rr_part[0][28]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +27.9
4     59.7   u_array.g_unit[3].u_cmac.rr[46]$_DFF_P_               u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             +31.9
5     59.7   u_builder.sum_im[31]$_DFF_P_                          free-running                             free-running                                        +10.4
6     59.7   u_array.g_unit[0].u_cmac.ri_part[2][29]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +24.6
7     60.2   u_array.g_unit[2].u_cmac.rr_part[1][29]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +25.7
8     61.1   u_builder.ir_low[16]$_DFF_P_                          free-running                             free-running                                        +9.6
9     61.2   u_builder.ir_low[17]$_DFF_P_                          free-running                             free-running                                        +9.5
10    62.6   u_array.g_unit[1].u_cmac.ir_part[0][31]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +28.6
11    63.3   u_array.g_unit[3].u_cmac.rr[47]$_DFF_P_               u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             +32.2
12    64.5   u_array.g_unit[2].u_cmac.ii_part[2][30]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +25.8
13    64.7   u_array.g_unit[0].u_cmac.rr_part[1][31]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +24.2
14    64.9   u_array.g_unit[2].u_cmac.ir_part[0][24]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +26.5
15    65.1   u_array.g_unit[2].u_cmac.ir_part[0][30]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +26.8
16    65.3   u_builder.ir_low[22]$_DFF_P_                          free-running                             free-running                                        +9.1
17    66.1   u_array.g_unit[2].u_cmac.ii_part[1][26]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +31.4
18    66.1   u_builder.sum_im[32]$_DFF_P_                          free-running                             free-running                                        +9.9
19    66.4   u_array.g_unit[2].u_cmac.ir[45]$_DFF_P_               u_array.g_unit[2].u_cmac.u_stage_1_gate  u_array.g_unit[2].u_cmac.u_stage_2_gate             +27.0
20    66.5   u_builder.sum_im[29]$_DFF_P_                          free-running                             free-running                                        +10.2
21    66.5   u_array.g_unit[2].u_cmac.ir_part[0][31]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +26.5
22    67.2   u_builder.ir_low[18]$_DFF_P_                          free-running                             free-running                                        +9.3
23    67.5   u_array.g_unit[3].u_cmac.ir_part[1][31]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +24.9
24    67.9   u_array.g_unit[3].u_cmac.ir[42]$_DFF_P_               u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             +31.7
25    68.1   u_array.g_unit[2].u_cmac.rr_part[0][27]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +27.9
26    68.2   u_array.g_unit[0].u_cmac.ir[45]$_DFF_P_               u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate             +32.6
27    68.2   u_array.g_unit[2].u_cmac.rr_part[1][28]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +25.9
28    68.4   u_array.g_unit[2].u_cmac.rr_part[1][25]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +25.7
29    68.6   u_array.g_unit[1].u_cmac.ir_part[2][30]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +29.0
30    69.0   u_array.g_unit[2].u_cmac.ir_part[2][30]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +25.4
31    69.2   u_builder.ir_low[23]$_DFF_P_                          free-running                             free-running                                        +9.1
32    69.2   u_builder.ir_low[24]$_DFF_P_                          free-running                             free-running                                        +9.1
33    69.7   u_array.g_unit[0].u_cmac.rr_part[1][29]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +24.1
34    69.8   u_array.g_unit[3].u_cmac.rr[45]$_DFF_P_               u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             +31.8
35    69.8   u_array.g_unit[0].u_cmac.rr_part[1][30]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +24.2
36    70.5   u_array.g_unit[2].u_cmac.stream_acc_im[47]$_DFFE_PP_  u_array.g_unit[2].u_cmac.u_stage_3_gate  u_array.g_unit[2].u_cmac.g_streaming.u_stream_gate  +16.3
37    70.6   u_solver.u_factor.u_rsqrt.partial_top[24]$_DFF_P_     u_solver.u_solver_gate                   u_solver.u_solver_gate                              +0.2
38    70.6   u_array.g_unit[1].u_cmac.ir_part[0][30]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +28.6
39    71.2   u_array.g_unit[2].u_cmac.ir_part[1][31]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +26.5
40    71.6   u_array.g_unit[1].u_cmac.ir[46]$_DFF_P_               u_array.g_unit[1].u_cmac.u_stage_1_gate  u_array.g_unit[1].u_cmac.u_stage_2_gate             +34.6
41    71.7   u_array.g_unit[1].u_cmac.rr_part[0][28]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +31.8
42    71.8   u_array.g_unit[3].u_cmac.ir_part[0][31]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +24.8
43    72.0   u_array.g_unit[2].u_cmac.rr_part[0][31]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +27.8
44    72.0   u_array.g_unit[2].u_cmac.ir_part[0][22]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +26.5
45    72.6   u_array.g_unit[1].u_cmac.bg_acc_re[44]$_DFFE_PP_      u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.u_bg_gate                  +34.8
46    73.0   u_builder.sum_im[30]$_DFF_P_                          free-running                             free-running                                        +10.2
47    73.0   u_array.g_unit[2].u_cmac.rr_part[0][17]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +26.8
48    73.1   u_array.g_unit[1].u_cmac.ir_part[2][31]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +29.0
49    73.2   u_array.g_unit[3].u_cmac.rr[41]$_DFF_P_               u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             +31.8
50    73.5   u_array.g_unit[2].u_cmac.ri[45]$_DFF_P_               u_array.g_unit[2].u_cmac.u_stage_1_gate  u_array.g_unit[2].u_cmac.u_stage_2_gate             +26.9
51    73.6   u_array.g_unit[2].u_cmac.rr_part[0][25]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +28.1
52    73.9   u_builder.ir_low[19]$_DFF_P_                          free-running                             free-running                                        +9.3
53    74.0   u_array.g_unit[3].u_cmac.ir_part[2][30]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +25.7
54    74.0   u_array.g_unit[0].u_cmac.ri_part[0][30]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +23.8
55    74.4   u_solver.u_factor.u_rsqrt.partial[0][25]$_DFF_P_      u_solver.u_solver_gate                   u_solver.u_solver_gate                              +7.0
56    74.5   u_array.g_unit[3].u_cmac.rr[43]$_DFF_P_               u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             +31.8
57    74.8   u_array.g_unit[1].u_cmac.rr_part[0][27]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +31.8
58    74.8   u_array.g_unit[1].u_cmac.rr_part[1][30]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +31.7
59    74.8   u_array.g_unit[0].u_cmac.ir[40]$_DFF_P_               u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate             +32.6
60    74.8   u_array.g_unit[2].u_cmac.ii_part[2][28]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +25.6
61    74.9   u_builder.ir_low[20]$_DFF_P_                          free-running                             free-running                                        +9.2
62    74.9   u_array.g_unit[1].u_cmac.ii_part[2][26]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +29.3
63    75.0   u_array.g_unit[1].u_cmac.bg_acc_im[47]$_DFFE_PP_      u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.u_bg_gate                  +35.6
64    75.0   u_array.g_unit[0].u_cmac.ir[46]$_DFF_P_               u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate             +32.2
65    75.1   u_array.g_unit[0].u_cmac.ii_part[0][31]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +25.0
66    75.1   u_array.g_unit[2].u_cmac.ir_part[0][23]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +26.4
67    75.3   u_array.g_unit[2].u_cmac.ir_part[0][25]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +27.8
68    75.4   u_array.g_unit[2].u_cmac.stream_acc_im[45]$_DFFE_PP_  u_array.g_unit[2].u_cmac.u_stage_3_gate  u_array.g_unit[2].u_cmac.g_streaming.u_stream_gate  +16.3
69    75.4   u_array.g_unit[3].u_cmac.bg_acc_re[47]$_DFFE_PP_      u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.u_bg_gate                  +26.5
70    75.4   u_array.g_unit[0].u_cmac.rr_part[2][30]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +25.3
71    75.4   u_array.g_unit[0].u_cmac.rr_part[1][28]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +24.1
72    75.5   u_array.g_unit[3].u_cmac.ir_part[2][29]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +25.8
73    75.5   u_array.g_unit[0].u_cmac.ir[36]$_DFF_P_               u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate             +32.5
74    75.6   u_array.g_unit[2].u_cmac.ii_part[1][30]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +31.4
75    75.7   u_solver.u_factor.u_rsqrt.partial[1][16]$_DFF_P_      u_solver.u_solver_gate                   u_solver.u_solver_gate                              +9.2
76    75.7   u_array.g_unit[3].u_cmac.rr[39]$_DFF_P_               u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             +31.5
77    75.7   u_array.g_unit[2].u_cmac.ii_part[1][31]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +31.5
78    76.2   u_array.g_unit[3].u_cmac.rr_part[0][30]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +25.4
79    76.2   u_array.g_unit[2].u_cmac.rr_part[1][26]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +25.7
80    76.3   u_solver.u_factor.u_rsqrt.partial[1][27]$_DFF_P_      u_solver.u_solver_gate                   u_solver.u_solver_gate                              +9.4
81    76.5   u_array.g_unit[1].u_cmac.ir_part[1][15]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +29.5
82    76.5   u_array.g_unit[1].u_cmac.ri[45]$_DFF_P_               u_array.g_unit[1].u_cmac.u_stage_1_gate  u_array.g_unit[1].u_cmac.u_stage_2_gate             +37.2
83    76.6   u_array.g_unit[3].u_cmac.ii[44]$_DFF_P_               u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             +30.8
84    76.7   u_array.g_unit[1].u_cmac.ri[46]$_DFF_P_               u_array.g_unit[1].u_cmac.u_stage_1_gate  u_array.g_unit[1].u_cmac.u_stage_2_gate             +34.8
85    76.8   u_array.g_unit[2].u_cmac.ir_part[2][24]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +26.8
86    76.9   u_array.g_unit[1].u_cmac.stream_acc_im[46]$_DFFE_PP_  u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.g_streaming.u_stream_gate  +38.0
87    76.9   u_array.g_unit[2].u_cmac.ir_part[0][26]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +26.4
88    76.9   u_array.g_unit[2].u_cmac.ii_part[2][27]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +25.5
89    76.9   u_array.g_unit[0].u_cmac.ir[47]$_DFF_P_               u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate             +32.2
90    77.0   u_array.g_unit[2].u_cmac.ri_part[0][31]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +34.2
91    77.5   u_array.g_unit[1].u_cmac.bg_acc_re[47]$_DFFE_PP_      u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.u_bg_gate                  +34.5
92    77.5   u_array.g_unit[1].u_cmac.rr[46]$_DFF_P_               u_array.g_unit[1].u_cmac.u_stage_1_gate  u_array.g_unit[1].u_cmac.u_stage_2_gate             +36.7
93    77.5   u_builder.rr_high[20]$_DFF_P_                         free-running                             free-running                                        +11.4
94    77.6   u_array.g_unit[2].u_cmac.stream_acc_im[31]$_DFFE_PP_  u_array.g_unit[2].u_cmac.u_stage_3_gate  u_array.g_unit[2].u_cmac.g_streaming.u_stream_gate  +23.9
95    77.6   u_array.g_unit[2].u_cmac.rr_part[1][31]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +25.7
96    77.8   u_array.g_unit[0].u_cmac.ir_part[0][31]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +24.7
97    77.8   u_array.g_unit[1].u_cmac.rr[47]$_DFF_P_               u_array.g_unit[1].u_cmac.u_stage_1_gate  u_array.g_unit[1].u_cmac.u_stage_2_gate             +36.7
98    77.9   u_array.g_unit[0].u_cmac.rr[45]$_DFF_P_               u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate             +32.7
99    78.0   u_array.g_unit[1].u_cmac.rr_part[2][26]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +31.6
100   78.1   u_array.g_unit[3].u_cmac.ir[38]$_DFF_P_               u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             +32.9
====  =====  ====================================================  =======================================  ==================================================  ===========
