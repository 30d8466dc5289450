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
u_array.g_unit[0].u_cmac.g_streaming.u_stream_gate  array unit 0  96     0       6        248.3    241.8   251.1   +6.5       141.9    139.0   144.1   -2.6
u_array.g_unit[0].u_cmac.u_bg_gate                  array unit 0  96     0       5        244.5    243.1   246.5   +2.6       139.5    137.7   141.3   -5.0
u_array.g_unit[0].u_cmac.u_operand_gate             array unit 0  100    0       6        247.9    244.3   257.3   +6.0       143.3    140.3   149.4   -1.1
u_array.g_unit[0].u_cmac.u_stage_1_gate             array unit 0  388    0       14       250.6    248.0   258.8   +8.7       146.0    143.2   153.2   +1.6
u_array.g_unit[0].u_cmac.u_stage_2_gate             array unit 0  198    0       11       258.3    253.7   264.5   +16.5      149.4    144.5   154.4   +5.0
u_array.g_unit[0].u_cmac.u_stage_3_gate             array unit 0  98     0       9        258.3    251.3   262.2   +16.4      147.5    144.5   151.8   +3.0
u_array.g_unit[1].u_cmac.g_streaming.u_stream_gate  array unit 1  96     0       6        248.4    246.0   250.3   +6.5       140.8    138.7   142.5   -3.7
u_array.g_unit[1].u_cmac.u_bg_gate                  array unit 1  96     0       4        246.1    243.4   248.2   +4.2       139.8    136.5   141.6   -4.7
u_array.g_unit[1].u_cmac.u_operand_gate             array unit 1  100    0       6        249.2    246.3   250.9   +7.3       145.9    143.4   147.8   +1.5
u_array.g_unit[1].u_cmac.u_stage_1_gate             array unit 1  388    0       17       249.3    243.5   252.4   +7.5       146.2    140.9   149.0   +1.7
u_array.g_unit[1].u_cmac.u_stage_2_gate             array unit 1  198    0       9        257.6    253.4   261.7   +15.8      151.0    146.1   154.7   +6.6
u_array.g_unit[1].u_cmac.u_stage_3_gate             array unit 1  98     0       7        253.3    250.6   260.2   +11.4      146.1    143.9   151.9   +1.7
u_array.g_unit[2].u_cmac.g_streaming.u_stream_gate  array unit 2  96     0       7        251.4    244.1   254.2   +9.5       145.2    141.0   146.9   +0.7
u_array.g_unit[2].u_cmac.u_bg_gate                  array unit 2  96     0       7        250.7    248.4   253.2   +8.9       144.6    142.6   146.5   +0.1
u_array.g_unit[2].u_cmac.u_operand_gate             array unit 2  100    0       6        246.0    240.2   248.9   +4.1       141.9    136.6   144.8   -2.6
u_array.g_unit[2].u_cmac.u_stage_1_gate             array unit 2  388    0       12       255.0    252.0   257.9   +13.1      146.3    143.3   149.3   +1.9
u_array.g_unit[2].u_cmac.u_stage_2_gate             array unit 2  198    0       7        243.6    240.0   247.3   +1.7       140.2    136.7   143.6   -4.3
u_array.g_unit[2].u_cmac.u_stage_3_gate             array unit 2  98     0       5        244.8    242.5   246.1   +2.9       139.9    138.0   141.0   -4.5
u_array.g_unit[3].u_cmac.g_streaming.u_stream_gate  array unit 3  96     0       5        248.1    241.8   254.9   +6.3       141.1    135.7   145.6   -3.4
u_array.g_unit[3].u_cmac.u_bg_gate                  array unit 3  96     0       6        244.2    242.0   246.2   +2.4       139.6    137.9   141.5   -4.8
u_array.g_unit[3].u_cmac.u_operand_gate             array unit 3  100    0       6        249.7    243.9   254.6   +7.8       142.3    138.7   144.4   -2.1
u_array.g_unit[3].u_cmac.u_stage_1_gate             array unit 3  388    0       10       250.0    247.8   253.0   +8.1       145.1    142.7   148.0   +0.6
u_array.g_unit[3].u_cmac.u_stage_2_gate             array unit 3  198    0       7        244.3    242.0   246.5   +2.4       141.2    139.3   143.2   -3.3
u_array.g_unit[3].u_cmac.u_stage_3_gate             array unit 3  98     0       6        242.4    240.5   243.8   +0.5       138.9    137.3   140.3   -5.6
u_array.u_delay_gate                                u_array       256    0       9        253.2    247.3   257.2   +11.3      145.7    139.8   149.8   +1.3
u_array.u_tree_gate                                 u_array       192    0       9        248.3    236.9   252.0   +6.4       141.7    134.8   144.7   -2.8
u_fac.u_clock_gate                                  u_fac         0      1       1        246.1    246.1   246.1   +4.3       136.7    136.7   136.7   -7.7
u_mat.u_clock_gate                                  u_mat         0      1       1        236.7    236.7   236.7   -5.1       134.3    134.3   134.3   -10.1
u_regs.u_host_gate                                  u_regs        199    0       9        253.0    250.8   256.0   +11.2      145.5    143.3   148.0   +1.0
u_rx_snap0.u_clock_gate                             u_rx_snap0    0      1       1        247.9    247.9   247.9   +6.1       142.2    142.2   142.2   -2.2
u_rx_snap1.u_clock_gate                             u_rx_snap1    0      1       1        247.3    247.3   247.3   +5.5       141.6    141.6   141.6   -2.9
u_snapshot.u_history_gate                           u_snapshot    384    0       11       249.9    247.6   251.7   +8.1       143.4    140.9   145.2   -1.1
u_snapshot.u_port_gate                              u_snapshot    208    0       9        254.4    252.9   256.6   +12.5      150.0    148.1   152.6   +5.5
u_snapshot.u_read_gate                              u_snapshot    384    0       17       245.2    241.1   250.0   +3.3       140.1    137.0   143.2   -4.4
u_solver.u_operand_gate                             u_solver      256    0       8        252.3    248.9   254.5   +10.5      145.2    142.1   147.2   +0.8
u_solver.u_solver_gate                              u_solver      1794   0       50       241.6    235.4   253.7   -0.3       139.5    133.8   149.4   -5.0
u_taps.u_active_gate                                u_taps        576    0       16       250.3    246.4   253.7   +8.4       145.0    141.0   148.5   +0.6
u_taps.u_shadow_gate                                u_taps        576    0       16       249.3    246.9   251.8   +7.5       144.6    141.9   147.3   +0.2
u_tx_snap0.u_clock_gate                             u_tx_snap0    0      1       1        247.7    247.7   247.7   +5.8       145.4    145.4   145.4   +1.0
u_tx_snap1.u_clock_gate                             u_tx_snap1    0      1       1        249.0    249.0   249.0   +7.2       146.4    146.4   146.4   +1.9
u_tx_snap2.u_clock_gate                             u_tx_snap2    0      1       1        259.7    259.7   259.7   +17.8      145.9    145.9   145.9   +1.4
u_tx_snap3.u_clock_gate                             u_tx_snap3    0      1       1        258.1    258.1   258.1   +16.3      144.7    144.7   144.7   +0.3
free-running                                        -             1586   0       211      241.9    233.9   251.0   +0.0       144.4    138.1   148.2   +0.0
==================================================  ============  =====  ======  =======  =======  ======  ======  =========  =======  ======  ======  =========

Tree offsets on the worst setup paths
-------------------------------------

These are the 100 worst setup paths between registers of clk_core in functional mode at SS, one for each endpoint.
The tree offset of a path is the late clock arrival at its launch register less the early arrival at its capture
register, less the pessimism that the timer gives back for the part of the tree that both share. A positive offset
is slack that the tree takes from the path. The branch offset of a pair is the difference of the two branches' mean
arrivals in the table above.

The worst tree offset is 51.0 ps, on path 95 (slack 45.4 ps), launched on u_array.g_unit[0].u_cmac.u_stage_3_gate
and captured on u_array.g_unit[0].u_cmac.g_streaming.u_stream_gate. That pair of branches carries 3 of the 100
paths (ranks 28, 80, 95).

=======================================  ==================================================  =====  ===========  =============  =================
launch branch                            capture branch                                      paths  worst slack  branch offset  worst tree offset
=======================================  ==================================================  =====  ===========  =============  =================
u_array.g_unit[0].u_cmac.u_stage_3_gate  u_array.g_unit[0].u_cmac.g_streaming.u_stream_gate  3      39.6         +10.0          +51.0
u_array.g_unit[0].u_cmac.u_stage_3_gate  u_array.g_unit[0].u_cmac.u_bg_gate                  1      43.9         +13.8          +49.9
u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.g_streaming.u_stream_gate  1      41.1         +4.9           +43.8
u_array.g_unit[2].u_cmac.u_stage_1_gate  u_array.g_unit[2].u_cmac.u_stage_2_gate             2      40.7         +11.4          +36.4
u_array.g_unit[1].u_cmac.u_stage_2_gate  u_array.g_unit[1].u_cmac.u_stage_3_gate             1      37.7         +4.3           +36.1
u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             14     34.3         -0.3           +35.9
u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             7      41.4         -2.7           +35.9
u_array.u_tree_gate                      free-running                                        2      43.7         +6.4           +30.0
u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             14     37.9         -0.2           +28.1
u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             1      40.4         +5.7           +27.2
u_array.g_unit[1].u_cmac.u_stage_1_gate  u_array.g_unit[1].u_cmac.u_stage_2_gate             7      6.8          -8.3           +24.6
u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate             1      45.0         -7.8           +23.1
u_array.g_unit[3].u_cmac.u_stage_2_gate  u_array.g_unit[3].u_cmac.u_stage_3_gate             1      43.7         +1.9           +21.3
free-running                             free-running                                        25     34.8         +0.0           +21.2
u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.u_bg_gate                  1      39.9         -1.9           +19.6
u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.g_streaming.u_stream_gate  4      37.1         -5.8           +19.2
u_array.g_unit[2].u_cmac.u_stage_3_gate  u_array.g_unit[2].u_cmac.u_bg_gate                  5      38.4         -6.0           +18.3
u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             4      40.5         -9.0           +16.7
u_solver.u_solver_gate                   u_solver.u_solver_gate                              6      34.0         +0.0           +12.7
=======================================  ==================================================  =====  ===========  =============  =================

Path by path, in ps:

====  =====  ====================================================  =======================================  ==================================================  ===========
rank  slack  endpoint                                              launch branch                            capture branch                                      tree offset
====  =====  ====================================================  =======================================  ==================================================  ===========
1     6.8    u_array.g_unit[1].u_cmac.ri[46]$_DFF_P_               u_array.g_unit[1].u_cmac.u_stage_1_gate  u_array.g_unit[1].u_cmac.u_stage_2_gate             +20.8
2     15.3   u_array.g_unit[1].u_cmac.ir[41]$_DFF_P_               u_array.g_unit[1].u_cmac.u_stage_1_gate  u_array.g_unit[1].u_cmac.u_stage_2_gate             +20.4
3     20.5   u_array.g_unit[1].u_cmac.ii[41]$_DFF_P_               u_array.g_unit[1].u_cmac.u_stage_1_gate  u_array.g_unit[1].u_cmac.u_stage_2_gate             +24.6
4     31.1   u_array.g_unit[1].u_cmac.rr[43]$_DFF_P_               u_array.g_unit[1].u_cmac.u_stage_1_gate  u_array.g_unit[1].u_cmac.u_stage_2_gate             +19.9
5     34.0   u_solver.u_factor.u_rsqrt.partial[0][30]$_DFF_P_      u_solver.u_solver_gate                   u_solver.u_solver_gate                              +12.7
6     34.3   u_array.g_unit[3].u_cmac.ir_part[1][31]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +32.9
7     34.6   u_array.g_unit[3].u_cmac.ir_part[1][30]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +32.9
8     34.8   u_builder.ii_high[20]$_DFF_P_                         free-running                             free-running                                        +11.5
9     35.5   u_builder.rr_high[22]$_DFF_P_                         free-running                             free-running                                        +14.7
10    35.9   u_array.g_unit[3].u_cmac.ir_part[2][30]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +34.5
11    36.3   u_builder.rr_low[24]$_DFF_P_                          free-running                             free-running                                        +21.0
12    36.4   u_builder.rr_low[23]$_DFF_P_                          free-running                             free-running                                        +20.9
13    37.1   u_array.g_unit[3].u_cmac.stream_acc_im[24]$_DFFE_PP_  u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.g_streaming.u_stream_gate  +19.2
14    37.2   u_array.g_unit[3].u_cmac.stream_acc_im[47]$_DFFE_PP_  u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.g_streaming.u_stream_gate  +10.8
15    37.6   u_builder.ii_high[17]$_DFF_P_                         free-running                             free-running                                        +10.4
16    37.7   u_array.g_unit[1].u_cmac.product_re[47]$_DFF_P_       u_array.g_unit[1].u_cmac.u_stage_2_gate  u_array.g_unit[1].u_cmac.u_stage_3_gate             +36.1
17    37.9   u_array.g_unit[1].u_cmac.ri_part[2][30]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +28.1
18    38.2   u_builder.ii_high[18]$_DFF_P_                         free-running                             free-running                                        +10.4
19    38.4   u_builder.ii_high[22]$_DFF_P_                         free-running                             free-running                                        +11.5
20    38.4   u_array.g_unit[2].u_cmac.bg_acc_re[47]$_DFFE_PP_      u_array.g_unit[2].u_cmac.u_stage_3_gate  u_array.g_unit[2].u_cmac.u_bg_gate                  +18.2
21    38.5   u_solver.u_factor.u_rsqrt.partial[0][32]$_DFF_P_      u_solver.u_solver_gate                   u_solver.u_solver_gate                              +12.0
22    38.5   u_builder.ri_high[20]$_DFF_P_                         free-running                             free-running                                        +14.5
23    38.7   u_builder.ii_low[20]$_DFF_P_                          free-running                             free-running                                        +18.1
24    38.9   u_array.g_unit[1].u_cmac.ri_part[2][31]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +27.9
25    39.2   u_builder.rr_high[21]$_DFF_P_                         free-running                             free-running                                        +14.6
26    39.3   u_array.g_unit[1].u_cmac.ir_part[1][30]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +26.9
27    39.6   u_builder.ii_high[21]$_DFF_P_                         free-running                             free-running                                        +11.5
28    39.6   u_array.g_unit[0].u_cmac.stream_acc_im[24]$_DFFE_PP_  u_array.g_unit[0].u_cmac.u_stage_3_gate  u_array.g_unit[0].u_cmac.g_streaming.u_stream_gate  +44.6
29    39.7   u_array.g_unit[3].u_cmac.rr_part[1][31]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +30.1
30    39.9   u_array.g_unit[3].u_cmac.bg_acc_im[47]$_DFFE_PP_      u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.u_bg_gate                  +19.6
31    40.0   u_array.g_unit[1].u_cmac.rr_part[1][30]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +26.8
32    40.1   u_solver.u_factor.u_rsqrt.partial[2][32]$_DFF_P_      u_solver.u_solver_gate                   u_solver.u_solver_gate                              +10.5
33    40.4   u_array.g_unit[3].u_cmac.rr[46]$_DFF_P_               u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             +27.2
34    40.5   u_array.g_unit[3].u_cmac.ii_part[1][30]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +35.9
35    40.5   u_array.g_unit[1].u_cmac.ri[44]$_DFF_P_               u_array.g_unit[1].u_cmac.u_stage_1_gate  u_array.g_unit[1].u_cmac.u_stage_2_gate             +20.5
36    40.5   u_array.g_unit[3].u_cmac.ir_part[0][30]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +33.5
37    40.5   u_array.g_unit[2].u_cmac.ii_part[0][31]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +16.7
38    40.6   u_solver.u_factor.u_rsqrt.partial[0][31]$_DFF_P_      u_solver.u_solver_gate                   u_solver.u_solver_gate                              +12.0
39    40.7   u_array.g_unit[2].u_cmac.ri[47]$_DFF_P_               u_array.g_unit[2].u_cmac.u_stage_1_gate  u_array.g_unit[2].u_cmac.u_stage_2_gate             +34.8
40    40.9   u_solver.u_factor.u_rsqrt.partial[1][29]$_DFF_P_      u_solver.u_solver_gate                   u_solver.u_solver_gate                              +11.2
41    41.0   u_array.g_unit[2].u_cmac.ii_part[0][30]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +16.7
42    41.1   u_array.g_unit[1].u_cmac.stream_acc_re[46]$_DFFE_PP_  u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.g_streaming.u_stream_gate  +43.8
43    41.1   u_array.g_unit[2].u_cmac.bg_acc_im[24]$_DFFE_PP_      u_array.g_unit[2].u_cmac.u_stage_3_gate  u_array.g_unit[2].u_cmac.u_bg_gate                  +16.4
44    41.2   u_array.g_unit[1].u_cmac.ii_part[0][31]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +27.6
45    41.4   u_array.g_unit[0].u_cmac.rr_part[0][28]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +24.3
46    41.8   u_array.g_unit[3].u_cmac.stream_acc_re[46]$_DFFE_PP_  u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.g_streaming.u_stream_gate  +19.1
47    41.9   u_builder.ii_high[23]$_DFF_P_                         free-running                             free-running                                        +11.5
48    41.9   u_solver.u_factor.u_rsqrt.product[48]$_DFF_P_         u_solver.u_solver_gate                   u_solver.u_solver_gate                              +8.5
49    42.1   u_builder.ir_low[23]$_DFF_P_                          free-running                             free-running                                        +11.4
50    42.1   u_builder.ir_low[24]$_DFF_P_                          free-running                             free-running                                        +11.4
51    42.2   u_array.g_unit[2].u_cmac.bg_acc_re[46]$_DFFE_PP_      u_array.g_unit[2].u_cmac.u_stage_3_gate  u_array.g_unit[2].u_cmac.u_bg_gate                  +18.2
52    42.3   u_builder.rr_low[22]$_DFF_P_                          free-running                             free-running                                        +21.2
53    42.3   u_builder.rr_low[17]$_DFF_P_                          free-running                             free-running                                        +20.9
54    42.3   u_array.g_unit[3].u_cmac.ir_part[0][31]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +33.5
55    42.3   u_array.g_unit[1].u_cmac.rr_part[1][31]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +27.6
56    42.5   u_array.g_unit[3].u_cmac.ii_part[1][31]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +35.9
57    42.6   u_array.g_unit[2].u_cmac.ir_part[0][29]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +9.8
58    42.8   u_array.g_unit[0].u_cmac.rr_part[2][30]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +34.8
59    42.8   u_array.g_unit[1].u_cmac.ii[42]$_DFF_P_               u_array.g_unit[1].u_cmac.u_stage_1_gate  u_array.g_unit[1].u_cmac.u_stage_2_gate             +24.4
60    42.8   u_array.g_unit[2].u_cmac.bg_acc_re[45]$_DFFE_PP_      u_array.g_unit[2].u_cmac.u_stage_3_gate  u_array.g_unit[2].u_cmac.u_bg_gate                  +18.3
61    42.9   u_builder.ii_low[18]$_DFF_P_                          free-running                             free-running                                        +18.1
62    43.0   u_array.g_unit[1].u_cmac.rr_part[2][30]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +28.0
63    43.2   u_array.g_unit[1].u_cmac.ir[47]$_DFF_P_               u_array.g_unit[1].u_cmac.u_stage_1_gate  u_array.g_unit[1].u_cmac.u_stage_2_gate             +20.6
64    43.2   u_builder.rr_high[23]$_DFF_P_                         free-running                             free-running                                        +14.7
65    43.2   u_array.g_unit[0].u_cmac.rr_part[1][31]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +35.9
66    43.3   u_builder.ri_low[23]$_DFF_P_                          free-running                             free-running                                        +12.9
67    43.4   u_builder.ri_low[24]$_DFF_P_                          free-running                             free-running                                        +12.9
68    43.4   u_array.g_unit[0].u_cmac.ii_part[1][31]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +23.7
69    43.5   u_builder.ii_low[24]$_DFF_P_                          free-running                             free-running                                        +19.0
70    43.6   u_array.g_unit[3].u_cmac.stream_acc_re[47]$_DFFE_PP_  u_array.g_unit[3].u_cmac.u_stage_3_gate  u_array.g_unit[3].u_cmac.g_streaming.u_stream_gate  +19.1
71    43.7   u_array.g_unit[3].u_cmac.ri_part[2][29]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +29.1
72    43.7   u_array.g_unit[1].u_cmac.rr_part[1][29]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +26.8
73    43.7   u_array.est_q[10]$_SDFFE_PP0P_                        u_array.u_tree_gate                      free-running                                        +30.0
74    43.7   u_array.g_unit[3].u_cmac.product_re[47]$_DFF_P_       u_array.g_unit[3].u_cmac.u_stage_2_gate  u_array.g_unit[3].u_cmac.u_stage_3_gate             +21.3
75    43.7   u_array.g_unit[3].u_cmac.ri_part[0][31]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +29.5
76    43.9   u_array.g_unit[2].u_cmac.ir_part[0][31]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +9.8
77    43.9   u_array.g_unit[0].u_cmac.bg_acc_im[47]$_DFFE_PP_      u_array.g_unit[0].u_cmac.u_stage_3_gate  u_array.g_unit[0].u_cmac.u_bg_gate                  +49.9
78    44.0   u_array.g_unit[1].u_cmac.ri_part[1][30]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +27.6
79    44.0   u_array.g_unit[2].u_cmac.bg_acc_im[47]$_DFFE_PP_      u_array.g_unit[2].u_cmac.u_stage_3_gate  u_array.g_unit[2].u_cmac.u_bg_gate                  +16.9
80    44.1   u_array.g_unit[0].u_cmac.stream_acc_im[23]$_DFFE_PP_  u_array.g_unit[0].u_cmac.u_stage_3_gate  u_array.g_unit[0].u_cmac.g_streaming.u_stream_gate  +44.6
81    44.1   u_array.g_unit[3].u_cmac.ii_part[2][22]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +35.8
82    44.1   u_builder.ii_low[22]$_DFF_P_                          free-running                             free-running                                        +18.1
83    44.2   u_array.g_unit[0].u_cmac.ii_part[0][31]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +25.8
84    44.2   u_array.g_unit[1].u_cmac.ri_part[1][31]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +27.5
85    44.2   u_array.g_unit[1].u_cmac.ii_part[0][29]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +27.7
86    44.6   u_array.g_unit[3].u_cmac.ri_part[1][31]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +29.4
87    44.6   u_builder.ir_low[22]$_DFF_P_                          free-running                             free-running                                        +11.4
88    44.8   u_array.g_unit[3].u_cmac.ir_part[0][27]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +33.5
89    44.9   u_builder.ii_low[23]$_DFF_P_                          free-running                             free-running                                        +18.1
90    45.0   u_array.g_unit[1].u_cmac.ir_part[1][29]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +27.0
91    45.0   u_array.g_unit[0].u_cmac.ri[41]$_DFF_P_               u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate             +23.1
92    45.2   u_array.g_unit[2].u_cmac.rr[42]$_DFF_P_               u_array.g_unit[2].u_cmac.u_stage_1_gate  u_array.g_unit[2].u_cmac.u_stage_2_gate             +36.4
93    45.2   u_array.g_unit[1].u_cmac.ri_part[2][28]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +27.9
94    45.3   u_array.g_unit[0].u_cmac.ri_part[2][30]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +23.0
95    45.4   u_array.g_unit[0].u_cmac.stream_acc_im[47]$_DFFE_PP_  u_array.g_unit[0].u_cmac.u_stage_3_gate  u_array.g_unit[0].u_cmac.g_streaming.u_stream_gate  +51.0
96    45.5   u_array.g_unit[0].u_cmac.ii_part[1][30]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +23.9
97    45.5   u_array.est_q[3]$_SDFFE_PP0P_                         u_array.u_tree_gate                      free-running                                        +29.6
98    45.7   u_array.g_unit[1].u_cmac.ri_part[1][28]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +27.2
99    45.7   u_array.g_unit[3].u_cmac.ri_part[0][30]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +29.5
100   45.8   u_builder.ii_low[19]$_DFF_P_                          free-running                             free-running                                        +18.2
====  =====  ====================================================  =======================================  ==================================================  ===========
