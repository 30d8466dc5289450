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
u_array.g_unit[0].u_cmac.g_streaming.u_stream_gate  array unit 0  96     0       6        273.5    271.2   276.6   +7.3       158.6    156.1   161.5   -1.5
u_array.g_unit[0].u_cmac.u_bg_gate                  array unit 0  96     0       6        273.5    271.7   274.4   +7.3       159.1    157.2   160.3   -1.0
u_array.g_unit[0].u_cmac.u_operand_gate             array unit 0  100    0       7        274.4    272.5   275.8   +8.2       159.9    158.1   161.1   -0.3
u_array.g_unit[0].u_cmac.u_stage_1_gate             array unit 0  388    0       11       273.1    269.6   275.2   +6.9       157.9    154.1   160.2   -2.3
u_array.g_unit[0].u_cmac.u_stage_2_gate             array unit 0  198    0       8        272.4    270.1   274.8   +6.2       157.4    155.2   159.4   -2.8
u_array.g_unit[0].u_cmac.u_stage_3_gate             array unit 0  98     0       5        275.9    273.8   277.3   +9.8       158.9    157.2   160.3   -1.3
u_array.g_unit[1].u_cmac.g_streaming.u_stream_gate  array unit 1  96     0       6        270.1    268.3   271.7   +3.9       156.6    154.8   158.4   -3.5
u_array.g_unit[1].u_cmac.u_bg_gate                  array unit 1  96     0       6        273.8    272.2   275.4   +7.6       158.7    157.0   160.6   -1.4
u_array.g_unit[1].u_cmac.u_operand_gate             array unit 1  100    0       5        269.2    266.8   270.8   +3.1       157.4    155.1   158.8   -2.8
u_array.g_unit[1].u_cmac.u_stage_1_gate             array unit 1  388    0       9        267.7    264.4   269.8   +1.5       156.3    152.9   158.3   -3.9
u_array.g_unit[1].u_cmac.u_stage_2_gate             array unit 1  198    0       7        272.7    269.9   274.0   +6.5       160.9    158.0   162.0   +0.7
u_array.g_unit[1].u_cmac.u_stage_3_gate             array unit 1  98     0       5        275.7    271.4   278.0   +9.6       160.8    156.7   163.0   +0.6
u_array.g_unit[2].u_cmac.g_streaming.u_stream_gate  array unit 2  96     0       6        272.9    270.6   274.4   +6.7       158.4    156.0   160.1   -1.7
u_array.g_unit[2].u_cmac.u_bg_gate                  array unit 2  96     0       6        275.0    273.2   276.5   +8.8       159.2    157.3   160.9   -0.9
u_array.g_unit[2].u_cmac.u_operand_gate             array unit 2  100    0       5        270.5    269.4   271.8   +4.3       155.8    154.7   157.2   -4.3
u_array.g_unit[2].u_cmac.u_stage_1_gate             array unit 2  388    0       8        272.1    268.9   274.9   +5.9       156.7    153.6   159.4   -3.4
u_array.g_unit[2].u_cmac.u_stage_2_gate             array unit 2  198    0       8        271.6    269.3   273.2   +5.4       155.4    153.4   156.9   -4.7
u_array.g_unit[2].u_cmac.u_stage_3_gate             array unit 2  98     0       6        273.0    271.8   273.7   +6.9       156.9    155.3   157.7   -3.2
u_array.g_unit[3].u_cmac.g_streaming.u_stream_gate  array unit 3  96     0       6        268.5    266.2   270.9   +2.3       154.6    152.1   157.1   -5.6
u_array.g_unit[3].u_cmac.u_bg_gate                  array unit 3  96     0       6        269.9    268.3   271.6   +3.7       154.9    152.9   156.6   -5.3
u_array.g_unit[3].u_cmac.u_operand_gate             array unit 3  100    0       5        268.9    264.4   273.0   +2.8       156.9    152.9   160.5   -3.2
u_array.g_unit[3].u_cmac.u_stage_1_gate             array unit 3  388    0       9        267.3    263.8   269.5   +1.1       153.6    150.2   155.4   -6.6
u_array.g_unit[3].u_cmac.u_stage_2_gate             array unit 3  198    0       7        269.9    267.5   272.4   +3.7       155.5    153.2   157.9   -4.6
u_array.g_unit[3].u_cmac.u_stage_3_gate             array unit 3  98     0       6        266.9    265.9   267.7   +0.7       153.0    151.6   153.8   -7.1
u_array.u_delay_gate                                u_array       256    0       10       271.1    268.2   273.0   +4.9       155.8    152.7   157.8   -4.3
u_array.u_tree_gate                                 u_array       192    0       7        271.0    268.6   272.7   +4.8       156.5    154.3   158.2   -3.6
u_fac.u_clock_gate                                  u_fac         0      1       1        261.8    261.8   261.8   -4.4       148.4    148.4   148.4   -11.8
u_mat.u_clock_gate                                  u_mat         0      1       1        263.1    263.1   263.1   -3.1       148.8    148.8   148.8   -11.3
u_regs.u_host_gate                                  u_regs        199    0       7        271.8    269.2   273.6   +5.7       156.6    154.2   158.6   -3.5
u_rx_snap0.u_clock_gate                             u_rx_snap0    0      1       1        271.1    271.1   271.1   +4.9       156.8    156.8   156.8   -3.3
u_rx_snap1.u_clock_gate                             u_rx_snap1    0      1       1        269.6    269.6   269.6   +3.4       156.2    156.2   156.2   -4.0
u_snapshot.u_history_gate                           u_snapshot    384    0       9        270.0    267.4   272.4   +3.8       155.6    152.7   158.1   -4.6
u_snapshot.u_port_gate                              u_snapshot    208    0       8        268.7    266.7   270.9   +2.5       156.5    154.9   158.5   -3.6
u_snapshot.u_read_gate                              u_snapshot    384    0       23       271.1    261.9   275.0   +4.9       158.1    149.8   161.6   -2.0
u_solver.u_operand_gate                             u_solver      256    0       9        273.0    270.0   276.4   +6.9       160.3    157.4   163.8   +0.2
u_solver.u_solver_gate                              u_solver      1794   0       52       268.4    259.5   277.1   +2.2       156.3    149.8   163.2   -3.9
u_taps.u_active_gate                                u_taps        576    0       11       273.3    269.2   275.9   +7.1       158.9    154.2   161.8   -1.2
u_taps.u_shadow_gate                                u_taps        576    0       11       272.2    268.1   275.8   +6.0       158.2    154.0   161.8   -1.9
u_tx_snap0.u_clock_gate                             u_tx_snap0    0      1       1        263.8    263.8   263.8   -2.4       152.2    152.2   152.2   -7.9
u_tx_snap1.u_clock_gate                             u_tx_snap1    0      1       1        266.9    266.9   266.9   +0.7       154.9    154.9   154.9   -5.3
u_tx_snap2.u_clock_gate                             u_tx_snap2    0      1       1        264.4    264.4   264.4   -1.8       153.3    153.3   153.3   -6.8
u_tx_snap3.u_clock_gate                             u_tx_snap3    0      1       1        267.3    267.3   267.3   +1.1       154.9    154.9   154.9   -5.2
free-running                                        -             1586   0       139      266.2    257.6   273.6   +0.0       160.1    151.5   163.7   +0.0
==================================================  ============  =====  ======  =======  =======  ======  ======  =========  =======  ======  ======  =========

Tree offsets on the worst setup paths
-------------------------------------

These are the 100 worst setup paths between registers of clk_core in functional mode at SS, one for each endpoint.
The tree offset of a path is the late clock arrival at its launch register less the early arrival at its capture
register, less the pessimism that the timer gives back for the part of the tree that both share. A positive offset
is slack that the tree takes from the path. The branch offset of a pair is the difference of the two branches' mean
arrivals in the table above.

The worst tree offset is 39.3 ps, on path 21 (slack 53.4 ps), launched on u_array.g_unit[1].u_cmac.u_stage_3_gate
and captured on u_array.g_unit[1].u_cmac.u_bg_gate. That pair of branches carries 2 of the 100 paths (ranks 21,
58).

=======================================  =======================================  =====  ===========  =============  =================
launch branch                            capture branch                           paths  worst slack  branch offset  worst tree offset
=======================================  =======================================  =====  ===========  =============  =================
u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.u_bg_gate       2      53.4         +2.0           +39.3
u_array.g_unit[3].u_cmac.u_stage_2_gate  u_array.g_unit[3].u_cmac.u_stage_3_gate  3      54.4         +3.0           +34.3
u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  19     51.5         +1.3           +33.1
u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate  3      54.5         +0.7           +31.2
u_array.u_tree_gate                      free-running                             15     47.4         +4.8           +29.0
free-running                             free-running                             4      49.2         +0.0           +28.3
u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  17     48.0         +1.5           +28.2
u_array.g_unit[0].u_cmac.u_stage_2_gate  u_array.g_unit[0].u_cmac.u_stage_3_gate  2      53.3         -3.5           +27.4
u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  14     51.4         +1.7           +27.2
u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate  1      55.9         -2.6           +26.5
u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  14     53.2         -1.6           +23.3
u_solver.u_solver_gate                   u_solver.u_solver_gate                   6      51.6         +0.0           +8.9
=======================================  =======================================  =====  ===========  =============  =================

Path by path, in ps:

====  =====  =================================================  =======================================  =======================================  ===========
rank  slack  endpoint                                           launch branch                            capture branch                           tree offset
====  =====  =================================================  =======================================  =======================================  ===========
1     47.4   u_array.est_q[0]$_SDFFE_PP0P_                      u_array.u_tree_gate                      free-running                             +28.9
2     48.0   u_array.g_unit[1].u_cmac.ir_part[0][30]$_DFF_P_    u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +25.5
3     49.2   u_builder.sum_im[32]$_DFF_P_                       free-running                             free-running                             +25.0
4     49.3   u_builder.ir_high[17]$_DFF_P_                      free-running                             free-running                             +28.3
5     50.0   u_array.g_unit[1].u_cmac.ri_part[2][30]$_DFF_P_    u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +24.6
6     50.9   u_array.g_unit[1].u_cmac.ir_part[2][31]$_DFF_P_    u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +26.5
7     51.4   u_array.g_unit[3].u_cmac.ir_part[2][30]$_DFF_P_    u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +26.3
8     51.5   u_array.g_unit[0].u_cmac.ii_part[2][30]$_DFF_P_    u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +30.2
9     51.6   u_solver.u_factor.u_rsqrt.partial[1][29]$_DFF_P_   u_solver.u_solver_gate                   u_solver.u_solver_gate                   +6.7
10    51.9   u_array.g_unit[1].u_cmac.rr_part[2][30]$_DFF_P_    u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +24.8
11    52.0   u_array.g_unit[0].u_cmac.ir_part[0][30]$_DFF_P_    u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +31.1
12    52.2   u_array.g_unit[1].u_cmac.ir_part[1][31]$_DFF_P_    u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +26.7
13    52.4   u_array.g_unit[1].u_cmac.ir_part[2][27]$_DFF_P_    u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +26.6
14    52.5   u_array.g_unit[1].u_cmac.ri_part[1][31]$_DFF_P_    u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +26.3
15    52.9   u_array.est_q[3]$_SDFFE_PP0P_                      u_array.u_tree_gate                      free-running                             +28.9
16    52.9   u_array.g_unit[3].u_cmac.ir_part[2][24]$_DFF_P_    u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +27.1
17    53.1   u_array.est_q[5]$_SDFFE_PP0P_                      u_array.u_tree_gate                      free-running                             +29.0
18    53.2   u_array.g_unit[2].u_cmac.ir_part[0][26]$_DFF_P_    u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +21.4
19    53.3   u_array.g_unit[0].u_cmac.product_im[47]$_DFF_P_    u_array.g_unit[0].u_cmac.u_stage_2_gate  u_array.g_unit[0].u_cmac.u_stage_3_gate  +27.4
20    53.4   u_array.est_q[4]$_SDFFE_PP0P_                      u_array.u_tree_gate                      free-running                             +28.9
21    53.4   u_array.g_unit[1].u_cmac.bg_acc_im[46]$_DFFE_PP_   u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.u_bg_gate       +39.3
22    53.4   u_array.est_q[1]$_SDFFE_PP0P_                      u_array.u_tree_gate                      free-running                             +28.9
23    53.5   u_array.est_q[9]$_SDFFE_PP0P_                      u_array.u_tree_gate                      free-running                             +28.9
24    53.6   u_array.est_q[10]$_SDFFE_PP0P_                     u_array.u_tree_gate                      free-running                             +28.9
25    53.7   u_array.est_q[2]$_SDFFE_PP0P_                      u_array.u_tree_gate                      free-running                             +28.9
26    53.8   u_array.est_q[6]$_SDFFE_PP0P_                      u_array.u_tree_gate                      free-running                             +28.9
27    53.9   u_array.est_q[8]$_SDFFE_PP0P_                      u_array.u_tree_gate                      free-running                             +29.0
28    54.0   u_array.g_unit[0].u_cmac.ri_part[2][30]$_DFF_P_    u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +30.3
29    54.0   u_array.est_q[7]$_SDFFE_PP0P_                      u_array.u_tree_gate                      free-running                             +29.0
30    54.3   u_array.g_unit[1].u_cmac.ir_part[2][30]$_DFF_P_    u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +26.6
31    54.4   u_array.g_unit[0].u_cmac.ir_part[1][30]$_DFF_P_    u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +30.2
32    54.4   u_array.g_unit[3].u_cmac.product_re[47]$_DFF_P_    u_array.g_unit[3].u_cmac.u_stage_2_gate  u_array.g_unit[3].u_cmac.u_stage_3_gate  +33.1
33    54.4   u_array.est_q[11]$_SDFFE_PP0P_                     u_array.u_tree_gate                      free-running                             +28.9
34    54.5   u_array.g_unit[0].u_cmac.ii[43]$_DFF_P_            u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate  +29.3
35    54.5   u_array.est_q[12]$_SDFFE_PP0P_                     u_array.u_tree_gate                      free-running                             +28.9
36    54.6   u_array.est_q[13]$_SDFFE_PP0P_                     u_array.u_tree_gate                      free-running                             +28.8
37    54.7   u_array.g_unit[0].u_cmac.rr_part[2][30]$_DFF_P_    u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +30.5
38    54.7   u_array.g_unit[3].u_cmac.ri_part[2][28]$_DFF_P_    u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +24.2
39    54.8   u_array.g_unit[0].u_cmac.rr_part[2][28]$_DFF_P_    u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +30.5
40    54.9   u_array.g_unit[1].u_cmac.rr_part[0][31]$_DFF_P_    u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +25.1
41    55.0   u_array.g_unit[0].u_cmac.product_im[46]$_DFF_P_    u_array.g_unit[0].u_cmac.u_stage_2_gate  u_array.g_unit[0].u_cmac.u_stage_3_gate  +27.4
42    55.0   u_array.est_q[14]$_SDFFE_PP0P_                     u_array.u_tree_gate                      free-running                             +28.8
43    55.1   u_array.g_unit[1].u_cmac.ir_part[1][30]$_DFF_P_    u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +26.8
44    55.2   u_array.g_unit[2].u_cmac.ri_part[1][22]$_DFF_P_    u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +22.7
45    55.2   u_array.g_unit[0].u_cmac.ir_part[2][30]$_DFF_P_    u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +30.4
46    55.2   u_array.g_unit[3].u_cmac.ri_part[2][30]$_DFF_P_    u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +24.1
47    55.3   u_array.g_unit[0].u_cmac.ir_part[0][29]$_DFF_P_    u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +31.1
48    55.5   u_array.g_unit[2].u_cmac.rr_part[1][26]$_DFF_P_    u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +20.2
49    55.6   u_array.g_unit[0].u_cmac.rr_part[0][31]$_DFF_P_    u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +31.2
50    55.6   u_solver.u_factor.u_rsqrt.partial[1][32]$_DFF_P_   u_solver.u_solver_gate                   u_solver.u_solver_gate                   +6.7
51    55.6   u_array.g_unit[0].u_cmac.ii_part[0][31]$_DFF_P_    u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +29.5
52    55.6   u_array.g_unit[0].u_cmac.ri_part[0][31]$_DFF_P_    u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +29.4
53    55.7   u_array.g_unit[2].u_cmac.rr_part[2][26]$_DFF_P_    u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +21.4
54    55.9   u_array.g_unit[3].u_cmac.ir_part[2][29]$_DFF_P_    u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +26.7
55    55.9   u_array.g_unit[3].u_cmac.ir[46]$_DFF_P_            u_array.g_unit[3].u_cmac.u_stage_1_gate  u_array.g_unit[3].u_cmac.u_stage_2_gate  +26.5
56    55.9   u_array.g_unit[1].u_cmac.ir_part[1][28]$_DFF_P_    u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +26.7
57    56.0   u_solver.u_factor.u_rsqrt.partial[2][32]$_DFF_P_   u_solver.u_solver_gate                   u_solver.u_solver_gate                   +1.1
58    56.1   u_array.g_unit[1].u_cmac.bg_acc_im[47]$_DFFE_PP_   u_array.g_unit[1].u_cmac.u_stage_3_gate  u_array.g_unit[1].u_cmac.u_bg_gate       +39.3
59    56.1   u_builder.ri_high[17]$_DFF_P_                      free-running                             free-running                             +18.0
60    56.1   u_solver.u_factor.u_rsqrt.partial_top[26]$_DFF_P_  u_solver.u_solver_gate                   u_solver.u_solver_gate                   +8.0
61    56.2   u_array.g_unit[2].u_cmac.ri_part[0][31]$_DFF_P_    u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +23.1
62    56.4   u_array.g_unit[0].u_cmac.rr_part[2][31]$_DFF_P_    u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +30.5
63    56.5   u_array.g_unit[2].u_cmac.ri_part[0][27]$_DFF_P_    u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +23.3
64    56.6   u_array.g_unit[3].u_cmac.product_im[47]$_DFF_P_    u_array.g_unit[3].u_cmac.u_stage_2_gate  u_array.g_unit[3].u_cmac.u_stage_3_gate  +33.7
65    56.7   u_array.g_unit[1].u_cmac.ii_part[0][25]$_DFF_P_    u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +28.0
66    56.7   u_solver.u_factor.u_rsqrt.partial[0][29]$_DFF_P_   u_solver.u_solver_gate                   u_solver.u_solver_gate                   +8.9
67    56.8   u_array.g_unit[2].u_cmac.rr_part[1][25]$_DFF_P_    u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +20.2
68    57.0   u_array.g_unit[1].u_cmac.ii_part[1][31]$_DFF_P_    u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +27.3
69    57.0   u_array.g_unit[3].u_cmac.ri_part[1][31]$_DFF_P_    u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +23.5
70    57.2   u_array.g_unit[3].u_cmac.ir_part[2][26]$_DFF_P_    u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +27.0
71    57.2   u_array.g_unit[3].u_cmac.rr_part[1][30]$_DFF_P_    u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +25.3
72    57.3   u_array.g_unit[1].u_cmac.ir_part[0][31]$_DFF_P_    u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +25.5
73    57.3   u_array.g_unit[0].u_cmac.ii[46]$_DFF_P_            u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate  +29.4
74    57.6   u_array.g_unit[2].u_cmac.ii_part[2][30]$_DFF_P_    u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +20.6
75    57.6   u_array.g_unit[3].u_cmac.ir_part[1][30]$_DFF_P_    u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +27.2
76    57.7   u_array.g_unit[2].u_cmac.ri_part[0][22]$_DFF_P_    u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +22.9
77    57.7   u_array.g_unit[2].u_cmac.rr_part[0][29]$_DFF_P_    u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +22.9
78    57.7   u_array.g_unit[1].u_cmac.rr_part[2][29]$_DFF_P_    u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +24.6
79    57.8   u_array.g_unit[2].u_cmac.ri_part[0][30]$_DFF_P_    u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +23.1
80    57.9   u_array.g_unit[3].u_cmac.rr_part[1][29]$_DFF_P_    u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +25.0
81    58.0   u_array.g_unit[3].u_cmac.ir_part[1][31]$_DFF_P_    u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +27.2
82    58.1   u_array.g_unit[0].u_cmac.ir_part[2][29]$_DFF_P_    u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +30.4
83    58.1   u_builder.ii_high[20]$_DFF_P_                      free-running                             free-running                             +15.7
84    58.1   u_solver.u_factor.u_rsqrt.partial_top[27]$_DFF_P_  u_solver.u_solver_gate                   u_solver.u_solver_gate                   +8.4
85    58.1   u_array.g_unit[3].u_cmac.ir_part[1][29]$_DFF_P_    u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +26.2
86    58.2   u_array.g_unit[3].u_cmac.ir_part[0][29]$_DFF_P_    u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +22.5
87    58.2   u_array.g_unit[3].u_cmac.product_im[46]$_DFF_P_    u_array.g_unit[3].u_cmac.u_stage_2_gate  u_array.g_unit[3].u_cmac.u_stage_3_gate  +34.3
88    58.2   u_array.g_unit[2].u_cmac.ii_part[0][30]$_DFF_P_    u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +23.3
89    58.2   u_array.g_unit[0].u_cmac.ii[42]$_DFF_P_            u_array.g_unit[0].u_cmac.u_stage_1_gate  u_array.g_unit[0].u_cmac.u_stage_2_gate  +31.2
90    58.3   u_array.g_unit[0].u_cmac.ri_part[2][27]$_DFF_P_    u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +30.4
91    58.3   u_array.g_unit[0].u_cmac.ri_part[2][31]$_DFF_P_    u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +30.3
92    58.4   u_array.g_unit[0].u_cmac.ir_part[1][31]$_DFF_P_    u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +30.2
93    58.4   u_array.g_unit[3].u_cmac.ir_part[2][31]$_DFF_P_    u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +26.3
94    58.5   u_array.g_unit[2].u_cmac.ir_part[0][22]$_DFF_P_    u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +22.3
95    58.5   u_array.g_unit[0].u_cmac.rr_part[1][28]$_DFF_P_    u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +33.1
96    58.7   u_array.g_unit[0].u_cmac.ri_part[1][31]$_DFF_P_    u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +27.2
97    58.8   u_array.g_unit[1].u_cmac.ii_part[0][29]$_DFF_P_    u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +28.2
98    58.8   u_array.g_unit[1].u_cmac.ii_part[2][29]$_DFF_P_    u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +26.1
99    58.9   u_array.g_unit[0].u_cmac.ir_part[0][28]$_DFF_P_    u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +30.4
100   58.9   u_array.g_unit[2].u_cmac.ir_part[1][31]$_DFF_P_    u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +22.1
====  =====  =================================================  =======================================  =======================================  ===========
