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
u_array.g_unit[0].u_cmac.g_streaming.u_stream_gate  array unit 0  96     0       6        271.4    269.9   273.4   +6.8       154.0    152.3   155.8   -4.2
u_array.g_unit[0].u_cmac.u_bg_gate                  array unit 0  96     0       6        271.4    269.8   272.5   +6.8       153.9    152.2   155.0   -4.3
u_array.g_unit[0].u_cmac.u_operand_gate             array unit 0  100    0       5        267.8    266.2   269.2   +3.2       151.6    150.1   153.1   -6.6
u_array.g_unit[0].u_cmac.u_stage_1_gate             array unit 0  388    0       9        267.6    263.8   269.2   +2.9       152.3    149.5   154.3   -5.9
u_array.g_unit[0].u_cmac.u_stage_2_gate             array unit 0  198    0       8        266.0    263.8   268.7   +1.3       151.1    149.0   153.3   -7.2
u_array.g_unit[0].u_cmac.u_stage_3_gate             array unit 0  98     0       8        272.6    270.4   274.8   +8.0       157.5    153.7   159.4   -0.8
u_array.g_unit[1].u_cmac.g_streaming.u_stream_gate  array unit 1  96     0       5        269.7    268.6   270.8   +5.0       155.4    154.3   156.6   -2.8
u_array.g_unit[1].u_cmac.u_bg_gate                  array unit 1  96     0       6        270.3    269.7   270.8   +5.6       155.3    154.6   155.9   -3.0
u_array.g_unit[1].u_cmac.u_operand_gate             array unit 1  100    0       7        277.1    275.3   279.4   +12.5      158.8    156.3   160.4   +0.5
u_array.g_unit[1].u_cmac.u_stage_1_gate             array unit 1  388    0       10       272.2    270.2   274.0   +7.5       157.6    155.2   159.3   -0.6
u_array.g_unit[1].u_cmac.u_stage_2_gate             array unit 1  198    0       7        268.6    266.4   270.0   +3.9       155.2    153.1   156.2   -3.0
u_array.g_unit[1].u_cmac.u_stage_3_gate             array unit 1  98     0       6        266.7    265.9   267.4   +2.1       153.2    152.1   154.1   -5.1
u_array.g_unit[2].u_cmac.g_streaming.u_stream_gate  array unit 2  96     0       6        271.0    269.7   272.1   +6.3       153.4    152.1   154.4   -4.8
u_array.g_unit[2].u_cmac.u_bg_gate                  array unit 2  96     0       6        271.1    269.9   272.0   +6.5       153.2    151.9   153.9   -5.0
u_array.g_unit[2].u_cmac.u_operand_gate             array unit 2  100    0       6        270.0    268.1   272.0   +5.4       153.7    151.5   155.2   -4.6
u_array.g_unit[2].u_cmac.u_stage_1_gate             array unit 2  388    0       9        267.7    265.7   269.5   +3.0       151.8    149.5   153.3   -6.4
u_array.g_unit[2].u_cmac.u_stage_2_gate             array unit 2  198    0       7        268.5    267.2   270.9   +3.8       152.7    150.4   154.2   -5.5
u_array.g_unit[2].u_cmac.u_stage_3_gate             array unit 2  98     0       6        268.7    266.5   274.5   +4.0       155.4    153.2   160.0   -2.9
u_array.g_unit[3].u_cmac.g_streaming.u_stream_gate  array unit 3  96     0       6        271.5    270.2   272.5   +6.8       154.1    152.4   155.2   -4.2
u_array.g_unit[3].u_cmac.u_bg_gate                  array unit 3  96     0       6        273.0    271.7   274.0   +8.4       155.2    153.8   156.2   -3.1
u_array.g_unit[3].u_cmac.u_operand_gate             array unit 3  100    0       6        269.0    266.8   270.9   +4.3       153.6    151.2   155.4   -4.6
u_array.g_unit[3].u_cmac.u_stage_1_gate             array unit 3  388    0       9        268.3    265.6   270.5   +3.7       153.1    150.2   155.1   -5.2
u_array.g_unit[3].u_cmac.u_stage_2_gate             array unit 3  198    0       8        274.5    272.5   276.3   +9.8       158.1    156.4   160.1   -0.2
u_array.g_unit[3].u_cmac.u_stage_3_gate             array unit 3  98     0       6        271.0    270.1   271.5   +6.3       154.6    153.7   155.2   -3.7
u_array.u_delay_gate                                u_array       256    0       8        273.1    271.5   274.5   +8.4       157.3    155.6   158.8   -0.9
u_array.u_tree_gate                                 u_array       192    0       8        268.3    267.5   269.5   +3.6       153.3    152.1   154.6   -4.9
u_fac.u_clock_gate                                  u_fac         0      1       1        263.4    263.4   263.4   -1.3       150.1    150.1   150.1   -8.2
u_mat.u_clock_gate                                  u_mat         0      1       1        265.0    265.0   265.0   +0.4       151.1    151.1   151.1   -7.1
u_regs.u_host_gate                                  u_regs        199    0       8        271.0    268.9   274.1   +6.3       154.4    152.2   157.6   -3.9
u_rx_snap0.u_clock_gate                             u_rx_snap0    0      1       1        266.6    266.6   266.6   +1.9       150.8    150.8   150.8   -7.4
u_rx_snap1.u_clock_gate                             u_rx_snap1    0      1       1        265.6    265.6   265.6   +0.9       152.3    152.3   152.3   -6.0
u_snapshot.u_history_gate                           u_snapshot    384    0       8        270.9    266.9   272.7   +6.3       154.4    150.5   156.5   -3.8
u_snapshot.u_port_gate                              u_snapshot    208    0       6        270.5    266.4   272.5   +5.9       157.8    154.9   159.7   -0.4
u_snapshot.u_read_gate                              u_snapshot    384    0       16       271.4    263.1   277.9   +6.7       156.5    149.3   162.3   -1.8
u_solver.u_operand_gate                             u_solver      256    0       8        276.6    274.4   278.1   +11.9      157.8    155.6   159.2   -0.5
u_solver.u_solver_gate                              u_solver      1794   0       45       267.5    261.9   272.1   +2.8       152.7    148.0   157.5   -5.5
u_taps.u_active_gate                                u_taps        576    0       11       275.3    271.4   277.6   +10.6      157.1    153.1   159.4   -1.1
u_taps.u_shadow_gate                                u_taps        576    0       11       272.2    269.4   274.0   +7.6       155.3    152.4   157.4   -2.9
u_tx_snap0.u_clock_gate                             u_tx_snap0    0      1       1        270.3    270.3   270.3   +5.6       155.4    155.4   155.4   -2.8
u_tx_snap1.u_clock_gate                             u_tx_snap1    0      1       1        272.1    272.1   272.1   +7.4       156.0    156.0   156.0   -2.2
u_tx_snap2.u_clock_gate                             u_tx_snap2    0      1       1        275.8    275.8   275.8   +11.1      157.1    157.1   157.1   -1.1
u_tx_snap3.u_clock_gate                             u_tx_snap3    0      1       1        275.1    275.1   275.1   +10.4      157.1    157.1   157.1   -1.2
free-running                                        -             1586   0       104      264.7    255.4   272.4   +0.0       158.2    151.8   160.7   +0.0
==================================================  ============  =====  ======  =======  =======  ======  ======  =========  =======  ======  ======  =========

Tree offsets on the worst setup paths
-------------------------------------

These are the 100 worst setup paths between registers of clk_core in functional mode at SS, one for each endpoint.
The tree offset of a path is the late clock arrival at its launch register less the early arrival at its capture
register, less the pessimism that the timer gives back for the part of the tree that both share. A positive offset
is slack that the tree takes from the path. The branch offset of a pair is the difference of the two branches' mean
arrivals in the table above.

The worst tree offset is 42.5 ps, on path 84 (slack 64.6 ps), launched on u_array.g_unit[1].u_cmac.u_operand_gate
and captured on u_array.g_unit[1].u_cmac.u_stage_1_gate. That pair of branches carries 16 of the 100 paths (ranks
7, 12, 18, 27, 41, 42, 43, 44, 48, 58, 63, 67, ...).

=======================================  ==================================================  =====  ===========  =============  =================
launch branch                            capture branch                                      paths  worst slack  branch offset  worst tree offset
=======================================  ==================================================  =====  ===========  =============  =================
u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             16     55.4         +4.9           +42.5
u_array.g_unit[0].u_cmac.u_stage_3_gate  u_array.g_unit[0].u_cmac.u_bg_gate                  2      62.5         +1.2           +36.5
u_array.g_unit[0].u_cmac.u_stage_3_gate  u_array.g_unit[0].u_cmac.g_streaming.u_stream_gate  1      64.8         +1.2           +35.9
u_array.u_tree_gate                      free-running                                        6      64.2         +3.6           +35.4
u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate             8      57.3         +1.6           +31.6
u_array.g_unit[2].u_cmac.u_stage_1_gate  u_array.g_unit[2].u_cmac.u_stage_2_gate             7      55.0         -0.8           +30.3
u_array.g_unit[2].u_cmac.u_stage_2_gate  u_array.g_unit[2].u_cmac.u_stage_3_gate             1      63.4         -0.2           +29.8
u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             10     58.2         +0.7           +29.4
u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             15     53.4         +2.3           +29.4
u_array.g_unit[1].u_cmac.u_stage_1_gate  u_array.g_unit[1].u_cmac.u_stage_2_gate             3      57.0         +3.6           +29.4
u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             6      54.0         +0.3           +27.7
u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             7      55.2         -6.1           +26.1
u_array.g_unit[3].u_cmac.u_stage_2_gate  u_array.g_unit[3].u_cmac.u_stage_3_gate             1      60.5         +3.5           +24.4
u_array.g_unit[0].u_cmac.u_stage_2_gate  u_array.g_unit[0].u_cmac.u_stage_3_gate             2      60.8         -6.7           +23.4
u_array.g_unit[1].u_cmac.u_stage_2_gate  u_array.g_unit[1].u_cmac.u_stage_3_gate             2      62.6         +1.9           +21.9
u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.g_streaming.u_stream_gate  1      65.2         -2.9           +21.5
u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.u_bg_gate                  4      62.2         -3.6           +20.9
free-running                             free-running                                        4      60.3         +0.0           +11.8
u_solver.u_solver_gate                   u_solver.u_solver_gate                              4      57.4         +0.0           +10.9
=======================================  ==================================================  =====  ===========  =============  =================

Path by path, in ps:

====  =====  ====================================================  =======================================  ==================================================  ===========
rank  slack  endpoint                                              launch branch                            capture branch                                      tree offset
====  =====  ====================================================  =======================================  ==================================================  ===========
1     53.4   u_array.g_unit[2].u_cmac.ir_part[2][30]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +26.2
2     53.9   u_array.g_unit[2].u_cmac.rr_part[0][28]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +28.6
3     54.0   u_array.g_unit[0].u_cmac.ii_part[0][31]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +24.6
4     54.6   u_array.g_unit[2].u_cmac.rr_part[0][27]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +28.6
5     55.0   u_array.g_unit[2].u_cmac.rr[41]$_DFF_P_               u_array.g_unit[2].u_cmac.u_stage_1_gate  u_array.g_unit[2].u_cmac.u_stage_2_gate             +27.2
6     55.2   u_array.g_unit[3].u_cmac.ir[47]$_DFF_P_               u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             +24.9
7     55.4   u_array.g_unit[1].u_cmac.ri_part[0][31]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +40.9
8     55.7   u_array.g_unit[0].u_cmac.ri_part[0][31]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +26.3
9     56.0   u_array.g_unit[0].u_cmac.ir_part[1][31]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +27.7
10    56.1   u_array.g_unit[3].u_cmac.ii[44]$_DFF_P_               u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             +26.1
11    56.2   u_array.g_unit[2].u_cmac.rr_part[0][31]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +28.0
12    56.7   u_array.g_unit[1].u_cmac.ir_part[0][30]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +41.7
13    56.8   u_array.g_unit[2].u_cmac.ii_part[0][29]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +28.4
14    57.0   u_array.g_unit[1].u_cmac.ii[44]$_DFF_P_               u_array.g_unit[1].u_cmac.u_stage_1_gate  u_array.g_unit[1].u_cmac.u_stage_2_gate             +27.9
15    57.3   u_array.g_unit[0].u_cmac.ii[43]$_DFF_P_               u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate             +31.0
16    57.4   u_solver.u_factor.u_rsqrt.partial[0][32]$_DFF_P_      u_solver.u_solver_gate                   u_solver.u_solver_gate                              +7.8
17    57.5   u_array.g_unit[0].u_cmac.rr_part[0][31]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +26.8
18    57.6   u_array.g_unit[1].u_cmac.ri_part[1][31]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +42.1
19    58.2   u_array.g_unit[2].u_cmac.ri[42]$_DFF_P_               u_array.g_unit[2].u_cmac.u_stage_1_gate  u_array.g_unit[2].u_cmac.u_stage_2_gate             +29.3
20    58.2   u_array.g_unit[3].u_cmac.ii_part[0][30]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +28.4
21    58.5   u_array.g_unit[2].u_cmac.ii[46]$_DFF_P_               u_array.g_unit[2].u_cmac.u_stage_1_gate  u_array.g_unit[2].u_cmac.u_stage_2_gate             +30.2
22    58.5   u_array.g_unit[0].u_cmac.ri[44]$_DFF_P_               u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate             +30.9
23    58.7   u_array.g_unit[3].u_cmac.ri_part[1][31]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +28.4
24    58.9   u_array.g_unit[3].u_cmac.rr[41]$_DFF_P_               u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             +25.2
25    58.9   u_array.g_unit[2].u_cmac.ir_part[1][31]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +27.6
26    59.1   u_array.g_unit[3].u_cmac.rr[44]$_DFF_P_               u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             +25.2
27    59.5   u_array.g_unit[1].u_cmac.rr_part[0][31]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +41.6
28    59.6   u_array.g_unit[3].u_cmac.ri_part[1][30]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +28.3
29    59.9   u_array.g_unit[2].u_cmac.ii[44]$_DFF_P_               u_array.g_unit[2].u_cmac.u_stage_1_gate  u_array.g_unit[2].u_cmac.u_stage_2_gate             +30.3
30    59.9   u_array.g_unit[3].u_cmac.rr[46]$_DFF_P_               u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             +25.0
31    60.2   u_array.g_unit[3].u_cmac.ii_part[1][31]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +28.4
32    60.3   u_builder.ir_high[22]$_DFF_P_                         free-running                             free-running                                        +11.7
33    60.5   u_array.g_unit[3].u_cmac.ir_part[1][31]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +25.7
34    60.5   u_array.g_unit[2].u_cmac.ri_part[2][30]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +29.0
35    60.5   u_array.g_unit[3].u_cmac.product_re[47]$_DFF_P_       u_array.g_unit[3].u_cmac.u_stage_2_gate  u_array.g_unit[3].u_cmac.u_stage_3_gate             +24.4
36    60.5   u_array.g_unit[3].u_cmac.rr[40]$_DFF_P_               u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             +25.2
37    60.6   u_solver.u_factor.u_rsqrt.pair_low[35]$_DFF_P_        u_solver.u_solver_gate                   u_solver.u_solver_gate                              +10.5
38    60.8   u_array.g_unit[0].u_cmac.product_re[47]$_DFF_P_       u_array.g_unit[0].u_cmac.u_stage_2_gate  u_array.g_unit[0].u_cmac.u_stage_3_gate             +23.4
39    60.9   u_array.g_unit[2].u_cmac.ri_part[1][27]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +29.4
40    61.0   u_array.g_unit[0].u_cmac.ri[45]$_DFF_P_               u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate             +31.6
41    61.0   u_array.g_unit[1].u_cmac.ri_part[2][30]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +41.3
42    61.2   u_array.g_unit[1].u_cmac.ii_part[1][27]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +41.8
43    61.6   u_array.g_unit[1].u_cmac.ii_part[2][30]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +40.6
44    61.7   u_array.g_unit[1].u_cmac.ri_part[2][27]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +41.1
45    61.8   u_builder.ir_high[21]$_DFF_P_                         free-running                             free-running                                        +11.8
46    61.9   u_array.g_unit[2].u_cmac.ri[47]$_DFF_P_               u_array.g_unit[2].u_cmac.u_stage_1_gate  u_array.g_unit[2].u_cmac.u_stage_2_gate             +29.1
47    61.9   u_array.g_unit[0].u_cmac.ir[43]$_DFF_P_               u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate             +29.6
48    61.9   u_array.g_unit[1].u_cmac.ri_part[0][30]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +40.9
49    62.0   u_array.g_unit[0].u_cmac.ri[47]$_DFF_P_               u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate             +31.0
50    62.1   u_array.g_unit[1].u_cmac.ii[46]$_DFF_P_               u_array.g_unit[1].u_cmac.u_stage_1_gate  u_array.g_unit[1].u_cmac.u_stage_2_gate             +29.4
51    62.1   u_array.g_unit[3].u_cmac.ii_part[2][30]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +26.4
52    62.2   u_array.g_unit[1].u_cmac.bg_acc_re[47]$_DFFE_PP_      u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.u_bg_gate                  +20.8
53    62.5   u_array.g_unit[0].u_cmac.ir[47]$_DFF_P_               u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate             +29.4
54    62.5   u_array.g_unit[0].u_cmac.bg_acc_re[31]$_DFFE_PP_      u_array.g_unit[0].u_cmac.u_stage_3_gate  u_array.g_unit[0].u_cmac.u_bg_gate                  +36.5
55    62.5   u_array.g_unit[0].u_cmac.ir[46]$_DFF_P_               u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate             +29.4
56    62.6   u_array.g_unit[2].u_cmac.rr_part[1][31]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +27.1
57    62.6   u_array.g_unit[1].u_cmac.bg_acc_im[31]$_DFFE_PP_      u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.u_bg_gate                  +20.8
58    62.6   u_array.g_unit[1].u_cmac.rr_part[0][30]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +41.6
59    62.6   u_array.g_unit[1].u_cmac.product_re[40]$_DFF_P_       u_array.g_unit[1].u_cmac.u_stage_2_gate  u_array.g_unit[1].u_cmac.u_stage_3_gate             +21.5
60    62.8   u_array.g_unit[0].u_cmac.bg_acc_re[30]$_DFFE_PP_      u_array.g_unit[0].u_cmac.u_stage_3_gate  u_array.g_unit[0].u_cmac.u_bg_gate                  +36.3
61    62.9   u_array.g_unit[2].u_cmac.ri[41]$_DFF_P_               u_array.g_unit[2].u_cmac.u_stage_1_gate  u_array.g_unit[2].u_cmac.u_stage_2_gate             +29.4
62    63.0   u_array.g_unit[2].u_cmac.rr_part[2][27]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +26.1
63    63.1   u_array.g_unit[1].u_cmac.ir_part[0][31]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +41.6
64    63.1   u_array.g_unit[1].u_cmac.product_im[47]$_DFF_P_       u_array.g_unit[1].u_cmac.u_stage_2_gate  u_array.g_unit[1].u_cmac.u_stage_3_gate             +21.9
65    63.3   u_array.g_unit[2].u_cmac.ii_part[1][31]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +27.8
66    63.4   u_array.g_unit[2].u_cmac.product_re[47]$_DFF_P_       u_array.g_unit[2].u_cmac.u_stage_2_gate  u_array.g_unit[2].u_cmac.u_stage_3_gate             +29.8
67    63.4   u_array.g_unit[1].u_cmac.ri_part[2][29]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +41.2
68    63.5   u_solver.u_factor.u_rsqrt.partial[1][32]$_DFF_P_      u_solver.u_solver_gate                   u_solver.u_solver_gate                              +10.9
69    63.5   u_array.g_unit[3].u_cmac.ri_part[0][31]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +29.4
70    63.7   u_array.g_unit[2].u_cmac.ii_part[2][30]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +28.8
71    63.8   u_array.g_unit[1].u_cmac.ii_part[1][30]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +41.7
72    63.9   u_array.g_unit[1].u_cmac.bg_acc_im[24]$_DFFE_PP_      u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.u_bg_gate                  +20.9
73    64.0   u_array.g_unit[2].u_cmac.ir_part[1][27]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +27.2
74    64.1   u_array.g_unit[3].u_cmac.rr_part[2][31]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +27.4
75    64.1   u_solver.u_factor.u_rsqrt.partial[0][31]$_DFF_P_      u_solver.u_solver_gate                   u_solver.u_solver_gate                              +8.1
76    64.1   u_array.g_unit[0].u_cmac.product_re[46]$_DFF_P_       u_array.g_unit[0].u_cmac.u_stage_2_gate  u_array.g_unit[0].u_cmac.u_stage_3_gate             +23.4
77    64.2   u_array.est_i[14]$_SDFFE_PP0P_                        u_array.u_tree_gate                      free-running                                        +35.4
78    64.3   u_array.g_unit[1].u_cmac.ii_part[1][29]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +41.7
79    64.4   u_array.g_unit[2].u_cmac.ii_part[0][27]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +28.2
80    64.4   u_array.g_unit[2].u_cmac.ir[46]$_DFF_P_               u_array.g_unit[2].u_cmac.u_stage_1_gate  u_array.g_unit[2].u_cmac.u_stage_2_gate             +29.1
81    64.5   u_array.g_unit[0].u_cmac.ir_part[1][27]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +27.7
82    64.5   u_array.g_unit[0].u_cmac.ir[44]$_DFF_P_               u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate             +29.4
83    64.5   u_array.g_unit[3].u_cmac.ii_part[2][31]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +26.5
84    64.6   u_array.g_unit[1].u_cmac.rr_part[1][30]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +42.5
85    64.6   u_array.est_i[0]$_SDFFE_PP0P_                         u_array.u_tree_gate                      free-running                                        +35.0
86    64.6   u_array.g_unit[1].u_cmac.bg_acc_im[46]$_DFFE_PP_      u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.u_bg_gate                  +20.8
87    64.8   u_array.g_unit[2].u_cmac.rr_part[2][28]$_DFF_P_       u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate             +26.2
88    64.8   u_array.g_unit[0].u_cmac.stream_acc_im[24]$_DFFE_PP_  u_array.g_unit[0].u_cmac.u_stage_3_gate  u_array.g_unit[0].u_cmac.g_streaming.u_stream_gate  +35.9
89    64.8   u_array.g_unit[3].u_cmac.ii_part[1][30]$_DFF_P_       u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate             +28.4
90    64.8   u_array.g_unit[0].u_cmac.rr_part[2][30]$_DFF_P_       u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate             +26.1
91    64.9   u_array.est_i[9]$_SDFFE_PP0P_                         u_array.u_tree_gate                      free-running                                        +35.0
92    65.0   u_array.est_i[5]$_SDFFE_PP0P_                         u_array.u_tree_gate                      free-running                                        +35.1
93    65.0   u_array.est_i[2]$_SDFFE_PP0P_                         u_array.u_tree_gate                      free-running                                        +35.0
94    65.1   u_array.g_unit[1].u_cmac.ri_part[2][19]$_DFF_P_       u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate             +41.8
95    65.1   u_array.g_unit[1].u_cmac.ii[43]$_DFF_P_               u_array.g_unit[1].u_cmac.u_stage_1_gate  u_array.g_unit[1].u_cmac.u_stage_2_gate             +27.9
96    65.2   u_array.g_unit[1].u_cmac.stream_acc_re[47]$_DFFE_PP_  u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.g_streaming.u_stream_gate  +21.5
97    65.3   u_array.g_unit[3].u_cmac.ii[43]$_DFF_P_               u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate             +26.1
98    65.3   u_builder.rr_low[24]$_DFF_P_                          free-running                             free-running                                        +11.2
99    65.3   u_builder.rr_low[23]$_DFF_P_                          free-running                             free-running                                        +11.2
100   65.3   u_array.est_i[3]$_SDFFE_PP0P_                         u_array.u_tree_gate                      free-running                                        +35.0
====  =====  ====================================================  =======================================  ==================================================  ===========
