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
u_array.g_unit[0].u_cmac.g_streaming.u_stream_gate  array unit 0  96     0       6        279.3    278.1   280.5   +0.5       160.2    158.2   161.6   -7.1
u_array.g_unit[0].u_cmac.u_bg_gate                  array unit 0  96     0       6        280.8    279.0   284.4   +1.9       160.4    158.6   162.6   -6.9
u_array.g_unit[0].u_cmac.u_operand_gate             array unit 0  100    0       6        288.9    287.7   289.7   +10.0      165.1    163.6   166.2   -2.2
u_array.g_unit[0].u_cmac.u_stage_1_gate             array unit 0  388    0       9        285.1    282.2   287.3   +6.2       165.0    161.7   166.9   -2.2
u_array.g_unit[0].u_cmac.u_stage_2_gate             array unit 0  198    0       8        286.1    284.6   287.3   +7.2       167.6    165.5   169.0   +0.4
u_array.g_unit[0].u_cmac.u_stage_3_gate             array unit 0  98     0       5        285.3    284.0   286.1   +6.5       162.4    161.0   163.4   -4.8
u_array.g_unit[1].u_cmac.g_streaming.u_stream_gate  array unit 1  96     0       5        286.0    284.8   286.8   +7.1       162.4    161.1   163.4   -4.8
u_array.g_unit[1].u_cmac.u_bg_gate                  array unit 1  96     0       5        282.8    278.6   286.1   +4.0       160.9    157.3   163.3   -6.3
u_array.g_unit[1].u_cmac.u_operand_gate             array unit 1  100    0       6        288.8    287.8   289.5   +9.9       167.6    166.6   168.5   +0.4
u_array.g_unit[1].u_cmac.u_stage_1_gate             array unit 1  388    0       10       283.5    282.0   284.6   +4.6       164.9    162.8   166.2   -2.3
u_array.g_unit[1].u_cmac.u_stage_2_gate             array unit 1  198    0       7        283.7    280.8   285.8   +4.9       166.4    164.1   168.2   -0.8
u_array.g_unit[1].u_cmac.u_stage_3_gate             array unit 1  98     0       8        283.0    280.6   286.4   +4.1       166.2    163.8   170.8   -1.1
u_array.g_unit[2].u_cmac.g_streaming.u_stream_gate  array unit 2  96     0       6        278.6    275.8   282.0   -0.3       158.8    156.1   161.2   -8.5
u_array.g_unit[2].u_cmac.u_bg_gate                  array unit 2  96     0       5        278.1    276.9   279.2   -0.8       158.1    156.9   159.6   -9.1
u_array.g_unit[2].u_cmac.u_operand_gate             array unit 2  100    0       7        285.5    284.8   286.3   +6.6       163.5    162.4   164.7   -3.7
u_array.g_unit[2].u_cmac.u_stage_1_gate             array unit 2  388    0       8        280.9    277.7   282.5   +2.1       158.6    155.7   160.2   -8.6
u_array.g_unit[2].u_cmac.u_stage_2_gate             array unit 2  198    0       8        280.6    278.6   281.9   +1.7       160.0    157.4   161.2   -7.2
u_array.g_unit[2].u_cmac.u_stage_3_gate             array unit 2  98     0       5        279.6    278.9   280.3   +0.7       157.7    156.8   158.6   -9.5
u_array.g_unit[3].u_cmac.g_streaming.u_stream_gate  array unit 3  96     0       6        278.4    277.4   279.3   -0.4       162.3    160.8   163.7   -4.9
u_array.g_unit[3].u_cmac.u_bg_gate                  array unit 3  96     0       6        279.5    278.4   280.2   +0.6       159.5    157.9   160.6   -7.7
u_array.g_unit[3].u_cmac.u_operand_gate             array unit 3  100    0       6        280.3    278.0   282.2   +1.5       159.4    157.0   161.9   -7.8
u_array.g_unit[3].u_cmac.u_stage_1_gate             array unit 3  388    0       10       280.8    279.2   282.0   +1.9       162.9    160.7   164.6   -4.3
u_array.g_unit[3].u_cmac.u_stage_2_gate             array unit 3  198    0       8        279.8    277.8   282.2   +0.9       162.1    160.1   164.4   -5.1
u_array.g_unit[3].u_cmac.u_stage_3_gate             array unit 3  98     0       6        277.8    276.6   278.7   -1.1       161.9    160.0   163.3   -5.3
u_array.u_delay_gate                                u_array       256    0       9        280.4    278.9   282.3   +1.6       163.2    161.1   165.1   -4.1
u_array.u_tree_gate                                 u_array       192    0       7        286.3    285.0   287.8   +7.5       163.5    161.5   165.1   -3.7
u_fac.u_clock_gate                                  u_fac         0      1       1        274.9    274.9   274.9   -4.0       159.9    159.9   159.9   -7.3
u_mat.u_clock_gate                                  u_mat         0      1       1        276.8    276.8   276.8   -2.0       160.8    160.8   160.8   -6.4
u_regs.u_host_gate                                  u_regs        199    0       8        286.8    285.1   288.2   +8.0       167.6    165.8   168.8   +0.3
u_rx_snap0.u_clock_gate                             u_rx_snap0    0      1       1        280.3    280.3   280.3   +1.4       165.3    165.3   165.3   -2.0
u_rx_snap1.u_clock_gate                             u_rx_snap1    0      1       1        279.9    279.9   279.9   +1.0       164.7    164.7   164.7   -2.6
u_snapshot.u_history_gate                           u_snapshot    384    0       8        288.7    287.0   290.1   +9.8       170.6    168.6   172.0   +3.3
u_snapshot.u_port_gate                              u_snapshot    208    0       14       283.0    280.5   289.1   +4.2       167.2    165.4   168.4   -0.0
u_snapshot.u_read_gate                              u_snapshot    384    0       16       279.7    275.7   284.5   +0.8       161.9    159.7   163.8   -5.4
u_solver.u_operand_gate                             u_solver      256    0       10       285.1    283.0   286.5   +6.2       164.8    162.7   166.4   -2.5
u_solver.u_solver_gate                              u_solver      1794   0       49       278.0    271.8   281.9   -0.9       160.7    154.2   164.7   -6.5
u_taps.u_active_gate                                u_taps        576    0       11       287.7    285.0   289.8   +8.9       165.1    162.4   167.3   -2.2
u_taps.u_shadow_gate                                u_taps        576    0       11       286.2    281.0   289.9   +7.3       164.5    158.6   168.5   -2.7
u_tx_snap0.u_clock_gate                             u_tx_snap0    0      1       1        283.6    283.6   283.6   +4.8       167.4    167.4   167.4   +0.2
u_tx_snap1.u_clock_gate                             u_tx_snap1    0      1       1        288.6    288.6   288.6   +9.7       168.0    168.0   168.0   +0.7
u_tx_snap2.u_clock_gate                             u_tx_snap2    0      1       1        276.9    276.9   276.9   -2.0       160.2    160.2   160.2   -7.1
u_tx_snap3.u_clock_gate                             u_tx_snap3    0      1       1        287.4    287.4   287.4   +8.6       164.7    164.7   164.7   -2.6
free-running                                        -             1586   0       129      278.9    270.8   283.0   +0.0       167.2    158.0   171.1   +0.0
==================================================  ============  =====  ======  =======  =======  ======  ======  =========  =======  ======  ======  =========

Tree offsets on the worst setup paths
-------------------------------------

These are the 100 worst setup paths between registers of clk_core in functional mode at SS, one for each endpoint.
The tree offset of a path is the late clock arrival at its launch register less the early arrival at its capture
register, less the pessimism that the timer gives back for the part of the tree that both share. A positive offset
is slack that the tree takes from the path. The branch offset of a pair is the difference of the two branches' mean
arrivals in the table above.

The worst tree offset is 42.0 ps, on path 1 (slack 39.5 ps), launched on u_array.g_unit[2].u_cmac.u_operand_gate
and captured on u_array.g_unit[2].u_cmac.u_stage_1_gate. That pair of branches carries 33 of the 100 paths (ranks
1, 2, 3, 4, 5, 6, 7, 8, 9, 11, 12, 13, ...).

=======================================  =======================================  =====  ===========  =============  =================
launch branch                            capture branch                           paths  worst slack  branch offset  worst tree offset
=======================================  =======================================  =====  ===========  =============  =================
u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  33     39.5         +4.5           +42.0
u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  16     43.2         +3.8           +34.4
u_array.g_unit[3].u_cmac.u_stage_2_gate  u_array.g_unit[3].u_cmac.u_stage_3_gate  4      47.3         +2.0           +31.5
u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  10     45.5         -0.5           +29.9
u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  18     44.2         +5.3           +29.4
u_array.u_tree_gate                      free-running                             7      47.6         +7.5           +29.2
u_array.g_unit[0].u_cmac.u_stage_2_gate  u_array.g_unit[0].u_cmac.u_stage_3_gate  1      50.5         +0.8           +28.3
free-running                             free-running                             6      47.0         +0.0           +12.7
u_solver.u_solver_gate                   u_solver.u_solver_gate                   5      44.9         +0.0           +10.4
=======================================  =======================================  =====  ===========  =============  =================

Path by path, in ps:

====  =====  ================================================  =======================================  =======================================  ===========
rank  slack  endpoint                                          launch branch                            capture branch                           tree offset
====  =====  ================================================  =======================================  =======================================  ===========
1     39.5   u_array.g_unit[2].u_cmac.rr_part[1][25]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +42.0
2     39.7   u_array.g_unit[2].u_cmac.ii_part[0][30]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +38.6
3     41.3   u_array.g_unit[2].u_cmac.ii_part[0][31]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +38.7
4     41.6   u_array.g_unit[2].u_cmac.ii_part[2][31]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +39.2
5     41.7   u_array.g_unit[2].u_cmac.ri_part[2][25]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +39.3
6     41.8   u_array.g_unit[2].u_cmac.ir_part[0][31]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +40.8
7     41.9   u_array.g_unit[2].u_cmac.ri_part[2][29]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +39.3
8     42.5   u_array.g_unit[2].u_cmac.ri_part[2][28]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +39.3
9     42.9   u_array.g_unit[2].u_cmac.ii_part[2][27]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +39.4
10    43.2   u_array.g_unit[0].u_cmac.ir_part[0][31]$_DFF_P_   u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +33.3
11    43.4   u_array.g_unit[2].u_cmac.ri_part[1][23]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +38.0
12    43.6   u_array.g_unit[2].u_cmac.ii_part[1][31]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +39.2
13    43.7   u_array.g_unit[2].u_cmac.ii_part[1][30]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +39.2
14    43.9   u_array.g_unit[2].u_cmac.ii_part[2][29]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +39.3
15    44.2   u_array.g_unit[1].u_cmac.ri_part[0][31]$_DFF_P_   u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +28.4
16    44.3   u_array.g_unit[0].u_cmac.ii_part[0][31]$_DFF_P_   u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +34.0
17    44.7   u_array.g_unit[2].u_cmac.ir_part[0][30]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +40.6
18    44.9   u_solver.u_factor.u_rsqrt.partial[1][32]$_DFF_P_  u_solver.u_solver_gate                   u_solver.u_solver_gate                   +8.3
19    45.2   u_array.g_unit[1].u_cmac.ri_part[2][30]$_DFF_P_   u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +29.1
20    45.2   u_array.g_unit[0].u_cmac.ir_part[0][26]$_DFF_P_   u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +33.5
21    45.3   u_array.g_unit[2].u_cmac.rr_part[2][30]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +39.8
22    45.5   u_array.g_unit[2].u_cmac.ri_part[2][30]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +39.3
23    45.5   u_array.g_unit[3].u_cmac.rr_part[0][30]$_DFF_P_   u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +28.4
24    45.7   u_array.g_unit[3].u_cmac.rr_part[2][30]$_DFF_P_   u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +28.7
25    45.8   u_array.g_unit[0].u_cmac.rr_part[2][30]$_DFF_P_   u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +34.1
26    46.0   u_array.g_unit[1].u_cmac.ii_part[0][24]$_DFF_P_   u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +28.4
27    46.0   u_array.g_unit[2].u_cmac.rr_part[1][30]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +41.0
28    46.1   u_array.g_unit[2].u_cmac.rr_part[0][31]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +38.8
29    46.3   u_array.g_unit[2].u_cmac.ri_part[0][23]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +38.7
30    46.3   u_array.g_unit[3].u_cmac.ii_part[2][28]$_DFF_P_   u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +28.3
31    46.4   u_array.g_unit[2].u_cmac.ri_part[0][26]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +38.8
32    46.5   u_array.g_unit[1].u_cmac.ri_part[1][31]$_DFF_P_   u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +28.4
33    46.6   u_array.g_unit[0].u_cmac.rr_part[0][24]$_DFF_P_   u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +33.9
34    46.7   u_array.g_unit[1].u_cmac.ir_part[0][30]$_DFF_P_   u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +28.4
35    46.8   u_array.g_unit[2].u_cmac.rr_part[1][31]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +40.9
36    47.0   u_builder.sum_re[31]$_DFF_P_                      free-running                             free-running                             +5.7
37    47.3   u_array.g_unit[2].u_cmac.ir_part[2][29]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +38.6
38    47.3   u_array.g_unit[0].u_cmac.ri_part[1][31]$_DFF_P_   u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +33.7
39    47.3   u_array.g_unit[3].u_cmac.product_re[45]$_DFF_P_   u_array.g_unit[3].u_cmac.u_stage_2_gate  u_array.g_unit[3].u_cmac.u_stage_3_gate  +31.4
40    47.4   u_array.g_unit[0].u_cmac.ir_part[0][24]$_DFF_P_   u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +33.6
41    47.4   u_array.g_unit[1].u_cmac.ii_part[0][28]$_DFF_P_   u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +28.6
42    47.5   u_array.g_unit[2].u_cmac.rr_part[2][29]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +39.8
43    47.6   u_array.est_q[11]$_SDFFE_PP0P_                    u_array.u_tree_gate                      free-running                             +29.0
44    47.6   u_array.g_unit[0].u_cmac.ii_part[2][30]$_DFF_P_   u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +31.2
45    47.8   u_array.g_unit[1].u_cmac.rr_part[0][31]$_DFF_P_   u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +29.0
46    47.9   u_array.est_q[12]$_SDFFE_PP0P_                    u_array.u_tree_gate                      free-running                             +29.2
47    48.0   u_array.est_q[7]$_SDFFE_PP0P_                     u_array.u_tree_gate                      free-running                             +29.2
48    48.0   u_array.est_q[0]$_SDFFE_PP0P_                     u_array.u_tree_gate                      free-running                             +29.1
49    48.1   u_array.est_q[13]$_SDFFE_PP0P_                    u_array.u_tree_gate                      free-running                             +29.2
50    48.2   u_array.est_q[1]$_SDFFE_PP0P_                     u_array.u_tree_gate                      free-running                             +29.2
51    48.3   u_array.g_unit[0].u_cmac.ri_part[2][29]$_DFF_P_   u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +32.7
52    48.3   u_array.g_unit[3].u_cmac.ri_part[1][31]$_DFF_P_   u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +28.3
53    48.3   u_array.g_unit[1].u_cmac.rr_part[1][31]$_DFF_P_   u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +29.4
54    48.4   u_array.g_unit[0].u_cmac.rr_part[0][31]$_DFF_P_   u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +34.2
55    48.5   u_array.g_unit[3].u_cmac.ir_part[2][30]$_DFF_P_   u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +29.4
56    48.5   u_array.g_unit[3].u_cmac.product_re[42]$_DFF_P_   u_array.g_unit[3].u_cmac.u_stage_2_gate  u_array.g_unit[3].u_cmac.u_stage_3_gate  +31.5
57    48.5   u_array.g_unit[1].u_cmac.rr_part[1][30]$_DFF_P_   u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +29.4
58    48.6   u_builder.rr_low[24]$_DFF_P_                      free-running                             free-running                             +12.7
59    48.6   u_array.est_q[5]$_SDFFE_PP0P_                     u_array.u_tree_gate                      free-running                             +29.0
60    48.6   u_builder.rr_low[23]$_DFF_P_                      free-running                             free-running                             +12.7
61    48.6   u_solver.u_factor.u_rsqrt.partial[2][32]$_DFF_P_  u_solver.u_solver_gate                   u_solver.u_solver_gate                   +7.8
62    48.7   u_builder.rr_high[21]$_DFF_P_                     free-running                             free-running                             +8.1
63    48.8   u_array.g_unit[0].u_cmac.ri_part[2][30]$_DFF_P_   u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +32.7
64    48.8   u_solver.u_factor.u_rsqrt.partial[1][30]$_DFF_P_  u_solver.u_solver_gate                   u_solver.u_solver_gate                   +8.3
65    48.9   u_array.g_unit[2].u_cmac.rr_part[1][29]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +41.0
66    49.0   u_builder.rr_high[22]$_DFF_P_                     free-running                             free-running                             +8.0
67    49.0   u_array.g_unit[2].u_cmac.ir_part[2][30]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +38.6
68    49.2   u_array.g_unit[3].u_cmac.ii_part[0][23]$_DFF_P_   u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +29.1
69    49.3   u_builder.ri_high[22]$_DFF_P_                     free-running                             free-running                             +0.5
70    49.3   u_array.g_unit[0].u_cmac.ir_part[2][30]$_DFF_P_   u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +34.4
71    49.3   u_array.g_unit[2].u_cmac.ir_part[0][22]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +39.9
72    49.4   u_array.g_unit[3].u_cmac.product_re[46]$_DFF_P_   u_array.g_unit[3].u_cmac.u_stage_2_gate  u_array.g_unit[3].u_cmac.u_stage_3_gate  +31.4
73    49.4   u_array.g_unit[0].u_cmac.ii_part[1][31]$_DFF_P_   u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +32.6
74    49.4   u_array.g_unit[3].u_cmac.product_re[47]$_DFF_P_   u_array.g_unit[3].u_cmac.u_stage_2_gate  u_array.g_unit[3].u_cmac.u_stage_3_gate  +31.3
75    49.5   u_array.g_unit[2].u_cmac.ii_part[1][28]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +39.2
76    49.6   u_array.g_unit[1].u_cmac.ir_part[2][27]$_DFF_P_   u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +28.2
77    49.6   u_array.g_unit[0].u_cmac.ir_part[2][29]$_DFF_P_   u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +34.4
78    49.6   u_array.g_unit[3].u_cmac.rr_part[2][29]$_DFF_P_   u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +28.8
79    49.8   u_array.g_unit[2].u_cmac.ri_part[2][27]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +39.2
80    49.8   u_array.g_unit[3].u_cmac.rr_part[1][30]$_DFF_P_   u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +28.0
81    49.8   u_array.g_unit[2].u_cmac.ri_part[1][31]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +39.0
82    49.9   u_array.g_unit[1].u_cmac.ii_part[1][30]$_DFF_P_   u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +28.7
83    49.9   u_array.g_unit[1].u_cmac.rr_part[0][29]$_DFF_P_   u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +28.9
84    49.9   u_array.g_unit[1].u_cmac.ii_part[1][31]$_DFF_P_   u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +28.7
85    50.1   u_solver.u_factor.u_rsqrt.partial[0][29]$_DFF_P_  u_solver.u_solver_gate                   u_solver.u_solver_gate                   +10.2
86    50.1   u_array.g_unit[1].u_cmac.ir_part[1][23]$_DFF_P_   u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +28.1
87    50.1   u_array.g_unit[0].u_cmac.rr_part[1][30]$_DFF_P_   u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +33.6
88    50.2   u_solver.u_factor.u_rsqrt.partial[0][31]$_DFF_P_  u_solver.u_solver_gate                   u_solver.u_solver_gate                   +10.4
89    50.2   u_array.g_unit[1].u_cmac.ii_part[2][30]$_DFF_P_   u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +29.4
90    50.4   u_array.g_unit[3].u_cmac.ri_part[2][30]$_DFF_P_   u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +29.1
91    50.4   u_array.g_unit[3].u_cmac.ir_part[1][30]$_DFF_P_   u_array.g_unit[3].u_cmac.u_operand_gate  u_array.g_unit[3].u_cmac.u_stage_1_gate  +29.9
92    50.4   u_array.g_unit[1].u_cmac.ir_part[0][31]$_DFF_P_   u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +28.4
93    50.4   u_array.g_unit[1].u_cmac.ir_part[1][30]$_DFF_P_   u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +28.4
94    50.5   u_array.g_unit[0].u_cmac.product_im[47]$_DFF_P_   u_array.g_unit[0].u_cmac.u_stage_2_gate  u_array.g_unit[0].u_cmac.u_stage_3_gate  +28.3
95    50.6   u_array.g_unit[1].u_cmac.rr_part[2][30]$_DFF_P_   u_array.g_unit[1].u_cmac.u_operand_gate  u_array.g_unit[1].u_cmac.u_stage_1_gate  +28.7
96    50.6   u_array.g_unit[0].u_cmac.ri_part[2][28]$_DFF_P_   u_array.g_unit[0].u_cmac.u_operand_gate  u_array.g_unit[0].u_cmac.u_stage_1_gate  +32.8
97    50.8   u_array.g_unit[2].u_cmac.ir_part[1][31]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +40.8
98    50.8   u_array.g_unit[2].u_cmac.ri_part[0][31]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +38.4
99    50.8   u_array.g_unit[2].u_cmac.ir_part[2][27]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +38.6
100   50.9   u_array.g_unit[2].u_cmac.ir_part[0][26]$_DFF_P_   u_array.g_unit[2].u_cmac.u_operand_gate  u_array.g_unit[2].u_cmac.u_stage_1_gate  +40.3
====  =====  ================================================  =======================================  =======================================  ===========
