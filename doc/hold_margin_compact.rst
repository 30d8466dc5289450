.. Made by make hold-margin from scripts/hold_correlation.py.

Hold slack on the global routes and at sign-off
===============================================

Hold is repaired on the global routes of the route stage (5_2_shift_hold.odb) and judged at sign-off on the
routed layout (6_final.odb) with the sign-off's own extraction, a SPEF for each corner. Both readings are
taken in func mode with propagated clocks, the route stage at both corners in one session as the repair saw it
and the sign-off extraction one corner at a time. An endpoint is compared where either reading puts its hold
slack under 60 ps. Every difference is the sign-off extraction's hold slack less the route stage's, in ps.

======  =========  ====  =====  ==============  =====
corner  endpoints  mean  min    5th percentile  max
======  =========  ====  =====  ==============  =====
SS      904        -0.6  -6.6   -3.1            +5.8
FF      18467      -0.8  -17.0  -3.7            +11.0
======  =========  ====  =====  ==============  =====

The same differences by the route stage's hold slack. The repair lifts an endpoint no further than its margin,
so a repaired endpoint ends in the lowest band, and that band's lowest difference sets the route-stage margin
that leaves 10 ps at sign-off (10 ps less that difference). Endpoints of the higher bands keep their own slack
whatever the margin.

======  ===============  =========  ====  =====  ==============  =====  ================
corner  route stage, ps  endpoints  mean  min    5th percentile  max    margin for 10 ps
======  ===============  =========  ====  =====  ==============  =====  ================
SS      under 17         0
SS      17 to 20         0
SS      20 to 30         0
SS      30 to 40         7          -0.8  -1.5   -1.4            +0.2   11.5
SS      40 to 60         751        -0.4  -6.1   -2.6            +5.8   16.1
SS      60 and over      146        -1.6  -6.6   -4.2            -0.0   16.6
FF      under 17         102        +0.2  -1.8   -1.1            +3.6   11.8
FF      17 to 20         380        -0.0  -3.5   -1.7            +5.5   13.5
FF      20 to 30         6292       -0.4  -5.9   -1.8            +7.1   15.9
FF      30 to 40         4732       -0.7  -9.8   -3.2            +7.6   19.8
FF      40 to 60         6662       -1.2  -17.0  -5.5            +11.0  27.0
FF      60 and over      299        -3.8  -13.7  -9.4            -0.2   23.7
======  ===============  =========  ====  =====  ==============  =====  ================

The worst hold slack of each corner on the sign-off extraction, with the route stage's reading of the same
endpoint:

======  =====================================================  ===========  ========  ==========
corner  endpoint                                               route stage  sign-off  difference
======  =====================================================  ===========  ========  ==========
SS      ``u_array.g_unit[1].u_cmac.ir_part[1][0]$_DFF_P_/SI``  35.4         34.5      -1.0
FF      ``u_ahb_bridge.transfer_wdata[26]$_DFFE_PP_/D``        15.6         13.8      -1.8
======  =====================================================  ===========  ========  ==========

Endpoints that the sign-off extraction reads more than 5 ps worse than the route stage:

======  ===========================================================  ===========  ========  ==========
corner  endpoint                                                     route stage  sign-off  difference
======  ===========================================================  ===========  ========  ==========
SS      ``u_solver.mat_data[19]$_DFFE_PP_/SI``                       65.6         59.0      -6.6
SS      ``u_ahb_bridge.transfer_wdata[22]$_DFFE_PP_/D``              53.0         46.8      -6.1
SS      ``u_ahb_bridge.transfer_wdata[12]$_DFFE_PP_/D``              50.6         44.9      -5.7
SS      ``u_solver.u_factor.u_rsqrt.partial[0][18]$_DFF_P_/SI``      63.5         57.9      -5.5
SS      ``u_taps.active_im[271]$_SDFFE_PP0P_/SI``                    65.4         59.9      -5.5
SS      ``u_array.g_unit[1].u_cmac.xi[6]$_DFFE_PP_/SI``              65.0         59.6      -5.5
SS      ``u_ahb_bridge.wdata[22]$_DFFE_PP_/D``                       59.5         54.4      -5.1
FF      ``u_rx_snap0.u_ram/addr_in[7]``                              59.0         42.0      -17.0
FF      ``u_rx_snap0.u_ram/wd_in[57]``                               52.4         35.5      -16.8
FF      ``u_rx_snap1.u_ram/wd_in[57]``                               50.6         35.2      -15.4
FF      ``u_rx_snap0.u_ram/wd_in[40]``                               51.1         35.8      -15.3
FF      ``u_rx_snap1.u_ram/wd_in[40]``                               49.4         35.2      -14.2
FF      ``u_rx_snap0.u_ram/wd_in[31]``                               54.9         40.8      -14.1
FF      ``u_rx_snap0.u_ram/wd_in[38]``                               68.7         55.0      -13.7
FF      ``u_rx_snap0.u_ram/wd_in[50]``                               44.9         31.6      -13.3
FF      ``u_rx_snap1.u_ram/wd_in[31]``                               53.2         40.2      -12.9
FF      ``u_rx_snap0.u_ram/wd_in[41]``                               47.5         34.8      -12.7
FF      ``u_rx_snap1.u_ram/wd_in[38]``                               65.8         53.4      -12.3
FF      ``u_mat.u_ram/addr_in[4]``                                   48.8         36.5      -12.3
FF      ``u_rx_snap1.u_ram/wd_in[50]``                               43.2         30.9      -12.3
FF      ``u_tx_snap3.u_ram/wd_in[54]``                               52.8         40.5      -12.3
FF      ``u_rx_snap0.u_ram/wd_in[34]``                               48.0         35.9      -12.1
FF      ``u_rx_snap0.u_ram/wd_in[24]``                               45.8         33.8      -12.1
FF      ``u_rx_snap0.u_ram/wd_in[3]``                                54.5         42.5      -12.0
FF      ``u_rx_snap0.u_ram/addr_in[3]``                              57.4         45.7      -11.7
FF      ``u_tx_snap2.u_ram/wd_in[54]``                               52.7         41.0      -11.7
FF      ``u_rx_snap0.u_ram/wd_in[51]``                               70.0         58.4      -11.6
FF      ``u_tx_snap3.u_ram/wd_in[25]``                               70.8         59.2      -11.5
FF      ``u_rx_snap1.u_ram/wd_in[41]``                               45.8         34.3      -11.5
FF      ``u_tx_snap3.u_ram/wd_in[30]``                               53.0         41.5      -11.5
FF      ``u_rx_snap1.u_ram/we_in``                                   47.6         36.2      -11.4
FF      ``u_snapshot.tx_data[1][33]$_DFFE_PP_/SI``                   63.4         52.2      -11.2
FF      ``u_rx_snap0.u_ram/wd_in[56]``                               64.1         52.9      -11.1
FF      ``u_tx_snap3.u_ram/wd_in[1]``                                53.1         42.0      -11.1
FF      ``u_tx_snap2.u_ram/wd_in[25]``                               71.0         59.9      -11.1
FF      ``u_rx_snap1.u_ram/wd_in[34]``                               46.3         35.3      -11.0
FF      ``u_rx_snap1.u_ram/wd_in[24]``                               44.1         33.1      -11.0
FF      ``u_rx_snap0.u_ram/addr_in[4]``                              54.6         43.7      -10.9
FF      ``u_tx_snap2.u_ram/wd_in[1]``                                51.7         40.9      -10.8
FF      ``u_tx_snap3.u_ram/wd_in[49]``                               49.1         38.4      -10.7
FF      ``u_rx_snap0.u_ram/ce_in``                                   46.2         35.5      -10.7
FF      ``u_rx_snap0.u_ram/wd_in[19]``                               45.5         34.8      -10.6
FF      ``u_tx_snap2.u_ram/wd_in[30]``                               53.3         42.7      -10.6
FF      ``u_tx_snap3.u_ram/wd_in[48]``                               53.3         42.7      -10.5
FF      ``u_mat.u_ram/addr_in[0]``                                   46.2         35.8      -10.4
FF      ``u_rx_snap0.u_ram/wd_in[42]``                               51.6         41.2      -10.4
FF      ``u_rx_snap1.u_ram/wd_in[3]``                                52.4         42.0      -10.4
FF      ``u_rx_snap1.u_ram/wd_in[51]``                               66.9         56.5      -10.4
FF      ``u_tx_snap3.u_ram/wd_in[15]``                               68.6         58.3      -10.3
FF      ``u_snapshot.tx_data[0][49]$_DFFE_PP_/SI``                   60.6         50.4      -10.3
FF      ``u_tx_snap2.u_ram/wd_in[49]``                               49.3         39.2      -10.2
FF      ``u_tx_snap0.u_ram/wd_in[1]``                                55.9         45.8      -10.1
FF      ``u_rx_snap0.u_ram/addr_in[5]``                              53.5         43.5      -10.1
FF      ``u_tx_snap0.u_ram/wd_in[54]``                               57.1         47.0      -10.1
FF      ``u_rx_snap1.u_ram/addr_in[0]``                              52.2         42.1      -10.1
FF      ``u_tx_snap3.u_ram/wd_in[60]``                               50.0         40.0      -10.0
FF      ``u_rx_snap0.u_ram/wd_in[54]``                               53.1         43.1      -10.0
FF      ``u_tx_snap2.u_ram/wd_in[48]``                               53.5         43.6      -9.9
FF      ``u_tx_snap0.u_ram/wd_in[30]``                               57.8         47.9      -9.9
FF      ``u_fac.u_ram/addr_in[1]``                                   40.1         30.3      -9.8
FF      ``u_tx_snap2.u_ram/wd_in[15]``                               67.4         57.6      -9.8
FF      ``u_fac.u_ram/wd_in[31]``                                    38.0         28.2      -9.8
FF      ``u_rx_snap0.u_ram/wd_in[22]``                               49.1         39.3      -9.8
FF      ``u_mat.u_ram/ce_in``                                        44.0         34.2      -9.7
FF      ``u_tx_snap1.u_ram/wd_in[54]``                               55.6         45.9      -9.7
FF      ``u_rx_snap0.u_ram/wd_in[63]``                               59.9         50.3      -9.7
FF      ``u_rx_snap1.u_ram/wd_in[56]``                               61.0         51.4      -9.7
FF      ``u_tx_snap3.u_ram/addr_in[3]``                              44.5         34.9      -9.6
FF      ``u_tx_snap3.u_ram/wd_in[41]``                               50.3         40.6      -9.6
FF      ``u_rx_snap0.u_ram/wd_in[7]``                                49.8         40.2      -9.6
FF      ``u_snapshot.rx_write_data[47]$_DFFE_PP_/SI``                60.8         51.2      -9.6
FF      ``u_tx_snap1.u_ram/wd_in[30]``                               56.1         46.5      -9.6
FF      ``u_mat.u_ram/addr_in[1]``                                   36.8         27.3      -9.6
FF      ``u_tx_snap1.u_ram/wd_in[1]``                                54.9         45.3      -9.5
FF      ``u_tx_snap3.u_ram/addr_in[1]``                              44.0         34.5      -9.5
FF      ``u_tx_snap3.u_ram/wd_in[61]``                               49.3         39.8      -9.5
FF      ``u_rx_snap1.u_ram/wd_in[19]``                               43.7         34.2      -9.5
FF      ``u_tx_snap3.u_ram/we_in``                                   48.8         39.3      -9.5
FF      ``u_tx_snap2.u_ram/wd_in[60]``                               50.1         40.6      -9.5
FF      ``u_tx_snap2.u_ram/addr_in[6]``                              47.1         37.7      -9.4
FF      ``u_snapshot.rx_snap_ce[1]$_SDFF_PP0_/SI``                   60.8         51.4      -9.4
FF      ``u_rx_snap0.u_ram/wd_in[18]``                               55.1         45.7      -9.4
FF      ``u_rx_snap0.u_ram/wd_in[33]``                               63.2         53.8      -9.4
FF      ``u_rx_snap0.u_ram/wd_in[17]``                               59.2         49.8      -9.4
FF      ``u_tx_snap2.u_ram/wd_in[18]``                               69.2         59.8      -9.4
FF      ``u_snapshot.tx_data[0][2]$_DFFE_PP_/D``                     61.8         52.5      -9.3
FF      ``u_tx_snap3.u_ram/wd_in[7]``                                68.9         59.7      -9.3
FF      ``u_rx_snap0.u_ram/wd_in[58]``                               49.6         40.5      -9.2
FF      ``u_rx_snap0.u_ram/wd_in[30]``                               65.0         55.8      -9.2
FF      ``u_tx_snap3.u_ram/addr_in[7]``                              53.5         44.4      -9.1
FF      ``u_tx_snap3.u_ram/wd_in[46]``                               53.9         44.7      -9.1
FF      ``u_tx_snap2.u_ram/wd_in[41]``                               50.5         41.4      -9.1
FF      ``u_tx_snap0.u_ram/wd_in[25]``                               54.3         45.2      -9.1
FF      ``u_mat.u_ram/wd_in[11]``                                    49.8         40.7      -9.1
FF      ``u_rx_snap0.u_ram/wd_in[4]``                                42.0         33.0      -9.0
FF      ``u_tx_snap2.u_ram/wd_in[61]``                               49.6         40.6      -9.0
FF      ``u_array.g_unit[1].u_cmac.xr[10]$_DFFE_PP_/D``              63.1         54.0      -9.0
FF      ``u_array.g_unit[1].u_cmac.conj_0$_DFFE_PP_/D``              64.7         55.7      -9.0
FF      ``u_tx_snap0.u_ram/wd_in[49]``                               54.1         45.1      -9.0
FF      ``u_tx_snap3.u_ram/addr_in[2]``                              56.0         47.0      -9.0
FF      ``u_rx_snap0.u_ram/wd_in[44]``                               59.3         50.4      -8.9
FF      ``u_rx_snap0.u_ram/wd_in[8]``                                51.7         42.9      -8.9
FF      ``u_tx_snap3.u_ram/addr_in[0]``                              46.8         37.9      -8.9
FF      ``u_rx_snap0.u_ram/wd_in[46]``                               45.6         36.8      -8.9
FF      ``u_tx_snap3.u_ram/wd_in[26]``                               54.0         45.2      -8.8
FF      ``u_rx_snap0.u_ram/wd_in[25]``                               51.1         42.3      -8.8
FF      ``u_tx_snap3.u_ram/wd_in[24]``                               55.6         46.8      -8.8
FF      ``u_rx_snap0.u_ram/wd_in[20]``                               48.7         39.9      -8.8
FF      ``u_rx_snap1.u_ram/wd_in[42]``                               49.9         41.2      -8.8
FF      ``u_tx_snap2.u_ram/wd_in[7]``                                68.0         59.2      -8.8
FF      ``u_tx_snap3.u_ram/wd_in[17]``                               67.0         58.2      -8.8
FF      ``u_tx_snap3.u_ram/wd_in[62]``                               48.5         39.8      -8.8
FF      ``u_array.g_unit[2].u_cmac.product_re[44]$_DFF_P_/SI``       51.1         42.4      -8.7
FF      ``u_rx_snap1.u_ram/wd_in[54]``                               50.9         42.2      -8.7
FF      ``u_array.g_unit[3].u_cmac.ii[32]$_DFF_P_/D``                68.5         59.7      -8.7
FF      ``u_tx_snap1.u_ram/wd_in[25]``                               54.0         45.3      -8.7
FF      ``u_tx_snap3.u_ram/wd_in[23]``                               53.3         44.6      -8.7
FF      ``u_tx_snap0.u_ram/wd_in[60]``                               55.7         47.0      -8.7
FF      ``u_tx_snap1.u_ram/addr_in[1]``                              39.1         30.5      -8.7
FF      ``u_tx_snap2.u_ram/ce_in``                                   43.0         34.3      -8.7
FF      ``u_regs.rdata[5]$_DFFE_PP_/SI``                             52.8         44.1      -8.6
FF      ``u_rx_snap1.u_ram/wd_in[22]``                               47.4         38.8      -8.6
FF      ``u_tx_snap3.u_ram/wd_in[20]``                               51.3         42.8      -8.5
FF      ``u_tx_snap2.u_ram/wd_in[46]``                               54.0         45.5      -8.5
FF      ``u_tx_snap3.u_ram/wd_in[56]``                               49.0         40.5      -8.5
FF      ``u_rx_snap0.u_ram/wd_in[2]``                                48.5         40.0      -8.5
FF      ``u_tx_snap1.u_ram/wd_in[49]``                               52.4         43.9      -8.5
FF      ``u_tx_snap3.u_ram/wd_in[58]``                               48.8         40.4      -8.5
FF      ``u_rx_snap1.u_ram/wd_in[17]``                               56.7         48.2      -8.5
FF      ``u_tx_snap3.u_ram/wd_in[2]``                                44.6         36.2      -8.4
FF      ``u_rx_snap1.u_ram/wd_in[7]``                                48.1         39.7      -8.4
FF      ``u_rx_snap0.u_ram/wd_in[61]``                               66.1         57.7      -8.4
FF      ``u_tx_snap2.u_ram/wd_in[24]``                               55.9         47.5      -8.4
FF      ``u_tx_snap3.u_ram/wd_in[37]``                               52.2         43.8      -8.4
FF      ``u_rx_snap0.u_ram/wd_in[14]``                               45.9         37.6      -8.4
FF      ``u_solver.operand_xr[0][6]$_DFFE_PP_/D``                    67.0         58.6      -8.3
FF      ``u_tx_snap2.u_ram/wd_in[26]``                               54.2         45.9      -8.3
FF      ``u_rx_snap0.u_ram/wd_in[16]``                               44.4         36.1      -8.3
FF      ``u_tx_snap1.u_ram/wd_in[60]``                               54.0         45.7      -8.3
FF      ``u_tx_snap2.u_ram/wd_in[47]``                               60.4         52.1      -8.3
FF      ``u_tx_snap3.u_ram/wd_in[9]``                                49.7         41.4      -8.3
FF      ``u_tx_snap2.u_ram/addr_in[0]``                              58.2         50.0      -8.2
FF      ``u_tx_snap3.u_ram/wd_in[47]``                               61.5         53.3      -8.2
FF      ``u_snapshot.previous[1][27]$_SDFFE_PP0P_/SI``               60.3         52.1      -8.2
FF      ``u_tx_snap2.u_ram/wd_in[23]``                               53.5         45.3      -8.2
FF      ``u_rx_snap1.u_ram/wd_in[63]``                               56.2         48.0      -8.2
FF      ``u_rx_snap0.u_ram/wd_in[0]``                                59.7         51.5      -8.2
FF      ``u_snapshot.tx_data[0][14]$_DFFE_PP_/D``                    60.0         51.9      -8.2
FF      ``u_tx_snap2.u_ram/wd_in[62]``                               48.8         40.6      -8.2
FF      ``u_tx_snap3.u_ram/wd_in[22]``                               54.7         46.5      -8.1
FF      ``u_tx_snap3.u_ram/wd_in[34]``                               51.0         42.8      -8.1
FF      ``u_tx_snap2.u_ram/wd_in[56]``                               49.1         41.0      -8.1
FF      ``u_tx_snap0.u_ram/wd_in[20]``                               56.1         48.1      -8.1
FF      ``u_tx_snap3.u_ram/wd_in[52]``                               52.4         44.4      -8.1
FF      ``u_rx_snap1.u_ram/wd_in[33]``                               60.3         52.3      -8.1
FF      ``u_rx_snap1.u_ram/wd_in[58]``                               47.9         39.9      -8.0
FF      ``u_array.g_unit[2].u_cmac.rr_part[2][31]$_DFF_P_/D``        67.5         59.5      -8.0
FF      ``u_tx_snap2.u_ram/wd_in[2]``                                43.3         35.3      -8.0
FF      ``u_regs.u_seen_sync.second_stage$_DFF_P_/SI``               58.3         50.3      -8.0
FF      ``u_tx_snap3.u_ram/wd_in[21]``                               52.0         44.0      -8.0
FF      ``u_rx_snap1.u_ram/addr_in[3]``                              51.6         43.6      -8.0
FF      ``u_tx_snap0.u_ram/wd_in[26]``                               59.5         51.5      -8.0
FF      ``u_array.g_unit[3].u_cmac.ir_part[0][0]$_DFF_P_/D``         62.3         54.4      -7.9
FF      ``u_tx_snap2.u_ram/wd_in[58]``                               49.0         41.1      -7.9
FF      ``u_tx_snap3.u_ram/wd_in[59]``                               50.3         42.4      -7.9
FF      ``u_rx_snap0.u_ram/addr_in[6]``                              52.3         44.4      -7.9
FF      ``u_tx_snap3.u_ram/wd_in[39]``                               62.7         54.8      -7.9
FF      ``u_rx_snap1.u_ram/wd_in[30]``                               62.2         54.3      -7.9
FF      ``u_tx_snap2.u_ram/wd_in[34]``                               51.2         43.4      -7.8
FF      ``u_tx_snap2.u_ram/wd_in[37]``                               52.4         44.6      -7.8
FF      ``u_tx_snap0.u_ram/wd_in[23]``                               58.7         50.8      -7.8
FF      ``u_tx_snap2.u_ram/wd_in[20]``                               51.5         43.6      -7.8
FF      ``u_tx_snap2.u_ram/addr_in[5]``                              46.9         39.1      -7.8
FF      ``u_rx_snap1.u_ram/addr_in[1]``                              48.8         41.0      -7.8
FF      ``u_snapshot.rx_write_data[11]$_DFFE_PP_/SI``                48.1         40.4      -7.8
FF      ``u_tx_snap3.u_ram/wd_in[63]``                               52.3         44.6      -7.8
FF      ``u_tx_snap3.u_ram/wd_in[28]``                               44.2         36.5      -7.7
FF      ``u_regs.nco_freq[31]$_SDFFE_PP0P_/SI``                      58.1         50.4      -7.7
FF      ``u_tx_snap2.u_ram/wd_in[39]``                               61.0         53.3      -7.7
FF      ``u_rx_snap1.u_ram/wd_in[4]``                                39.8         32.1      -7.7
FF      ``u_tx_snap3.u_ram/wd_in[6]``                                62.0         54.3      -7.7
FF      ``u_mat.u_ram/wd_in[47]``                                    47.5         39.8      -7.7
FF      ``u_tx_snap3.u_ram/wd_in[35]``                               52.1         44.4      -7.7
FF      ``u_tx_snap2.u_ram/wd_in[17]``                               67.2         59.6      -7.7
FF      ``u_tx_snap2.u_ram/wd_in[21]``                               52.4         44.7      -7.7
FF      ``u_rx_snap0.u_ram/wd_in[21]``                               56.4         48.7      -7.7
FF      ``u_fac.u_ram/wd_in[49]``                                    35.4         27.7      -7.6
FF      ``u_rx_snap1.u_ram/wd_in[18]``                               52.9         45.2      -7.6
FF      ``u_rx_snap1.u_ram/wd_in[25]``                               49.4         41.8      -7.6
FF      ``u_tx_snap2.u_ram/wd_in[22]``                               54.9         47.2      -7.6
FF      ``u_tx_snap3.u_ram/wd_in[44]``                               53.6         46.0      -7.6
FF      ``u_tx_snap1.u_ram/addr_in[7]``                              33.4         25.8      -7.6
FF      ``u_mat.u_ram/addr_in[2]``                                   39.9         32.3      -7.6
FF      ``u_tx_snap2.u_ram/wd_in[52]``                               52.6         45.0      -7.6
FF      ``u_tx_snap2.u_ram/wd_in[9]``                                48.3         40.8      -7.6
FF      ``u_tx_snap1.u_ram/wd_in[26]``                               58.0         50.5      -7.5
FF      ``u_mat.u_ram/addr_in[6]``                                   42.6         35.0      -7.5
FF      ``u_rx_snap1.u_ram/wd_in[44]``                               56.4         48.9      -7.5
FF      ``u_tx_snap3.u_ram/wd_in[16]``                               51.9         44.4      -7.5
FF      ``u_regs.nco_freq[25]$_SDFFE_PP0P_/SI``                      58.5         51.0      -7.5
FF      ``u_tx_snap3.u_ram/wd_in[53]``                               49.7         42.2      -7.5
FF      ``u_fac.u_ram/addr_in[7]``                                   37.5         30.0      -7.5
FF      ``u_rx_snap1.u_ram/wd_in[46]``                               44.0         36.5      -7.5
FF      ``u_tx_snap3.u_ram/wd_in[45]``                               49.6         42.2      -7.4
FF      ``u_solver.first_delay[0]$_SDFF_PP0_/SI``                    60.4         53.0      -7.4
FF      ``u_tx_snap3.u_ram/wd_in[3]``                                47.3         39.9      -7.4
FF      ``u_tx_snap1.u_ram/wd_in[20]``                               54.5         47.0      -7.4
FF      ``u_tx_snap1.u_ram/wd_in[23]``                               57.2         49.8      -7.4
FF      ``u_rx_snap1.u_ram/wd_in[8]``                                49.6         42.2      -7.4
FF      ``u_solver.operand_yi[1][3]$_DFFE_PP_/SI``                   61.1         53.8      -7.4
FF      ``u_tx_snap0.u_ram/we_in``                                   34.1         26.7      -7.4
FF      ``u_tx_snap3.u_ram/wd_in[36]``                               49.4         42.0      -7.4
FF      ``u_tx_snap1.u_ram/addr_in[2]``                              36.5         29.1      -7.3
FF      ``u_tx_snap2.u_ram/wd_in[6]``                                61.1         53.7      -7.3
FF      ``u_tx_snap0.u_ram/wd_in[41]``                               55.4         48.1      -7.3
FF      ``u_rx_snap1.u_ram/wd_in[49]``                               66.8         59.5      -7.3
FF      ``u_rx_snap0.u_ram/wd_in[35]``                               47.0         39.7      -7.3
FF      ``u_tx_snap3.u_ram/wd_in[4]``                                47.5         40.2      -7.3
FF      ``u_solver.u_factor.u_rsqrt.product[42]$_DFF_P_/SI``         37.6         30.3      -7.3
FF      ``u_out.result_q[6]$_DFF_P_/SI``                             41.5         34.2      -7.3
FF      ``u_tx_snap2.u_ram/wd_in[4]``                                46.2         38.9      -7.3
FF      ``u_rx_snap1.u_ram/addr_in[4]``                              50.2         42.9      -7.3
FF      ``u_regs.nco_freq[28]$_SDFFE_PP0P_/SI``                      55.8         48.5      -7.2
FF      ``u_regs.op_addr[10]$_DFFE_PP_/SI``                          40.0         32.8      -7.2
FF      ``u_rx_snap0.u_ram/wd_in[59]``                               64.9         57.7      -7.2
FF      ``u_tx_snap3.u_ram/wd_in[10]``                               44.5         37.2      -7.2
FF      ``u_tx_snap0.u_ram/wd_in[22]``                               59.4         52.2      -7.2
FF      ``u_tx_snap3.u_ram/wd_in[42]``                               52.3         45.1      -7.2
FF      ``u_solver.u_factor.u_rsqrt.mantissa[23]$_SDFFE_PP0P_/D``    61.6         54.4      -7.2
FF      ``u_tx_snap0.u_ram/wd_in[24]``                               60.5         53.4      -7.2
FF      ``u_tx_snap0.u_ram/addr_in[3]``                              35.1         27.9      -7.2
FF      ``u_tx_snap0.u_ram/addr_in[1]``                              42.7         35.5      -7.1
FF      ``u_tx_snap2.u_ram/wd_in[28]``                               42.4         35.3      -7.1
FF      ``u_tx_snap3.u_ram/wd_in[40]``                               44.5         37.4      -7.1
FF      ``u_rx_snap1.u_ram/wd_in[20]``                               46.5         39.4      -7.1
FF      ``u_tx_snap3.u_ram/wd_in[13]``                               48.8         41.6      -7.1
FF      ``u_mat.u_ram/wd_in[43]``                                    45.1         38.0      -7.1
FF      ``u_tx_snap0.u_ram/wd_in[62]``                               53.9         46.8      -7.1
FF      ``u_tx_snap2.u_ram/wd_in[44]``                               53.8         46.7      -7.1
FF      ``u_tx_snap3.u_ram/wd_in[27]``                               50.9         43.8      -7.1
FF      ``u_tx_snap0.u_ram/wd_in[56]``                               53.8         46.7      -7.1
FF      ``u_tx_snap2.u_ram/wd_in[13]``                               47.4         40.4      -7.0
FF      ``u_tx_snap3.u_ram/wd_in[55]``                               51.7         44.6      -7.0
FF      ``u_tx_snap2.u_ram/wd_in[59]``                               50.5         43.4      -7.0
FF      ``u_tx_snap0.u_ram/addr_in[4]``                              33.5         26.5      -7.0
FF      ``u_out.near_word[7]$_DFF_P_/D``                             58.5         51.5      -7.0
FF      ``u_tx_snap2.u_ram/wd_in[35]``                               50.3         43.3      -7.0
FF      ``u_tx_snap2.u_ram/wd_in[63]``                               52.8         45.8      -7.0
FF      ``u_tx_snap2.u_ram/wd_in[45]``                               49.8         42.8      -7.0
FF      ``u_tx_snap2.u_ram/wd_in[53]``                               49.8         42.8      -7.0
FF      ``u_regs.nco_freq[26]$_SDFFE_PP0P_/D``                       64.3         57.3      -6.9
FF      ``u_rx_snap1.u_ram/wd_in[16]``                               42.7         35.8      -6.9
FF      ``u_solver.u_factor.u_rsqrt.square[22]$_DFF_P_/SI``          41.9         35.0      -6.9
FF      ``u_tx_snap2.u_ram/addr_in[4]``                              48.1         41.2      -6.9
FF      ``u_tx_snap2.u_ram/wd_in[36]``                               49.6         42.7      -6.9
FF      ``u_array.g_unit[2].u_cmac.product_re[43]$_DFF_P_/SI``       48.1         41.2      -6.9
FF      ``u_rx_snap1.u_ram/wd_in[61]``                               62.7         55.9      -6.9
FF      ``u_tx_snap1.u_ram/wd_in[41]``                               53.8         46.9      -6.9
FF      ``u_array.g_unit[2].u_cmac.product_im[4]$_DFF_P_/SI``        56.0         49.2      -6.9
FF      ``u_tx_snap0.u_ram/wd_in[48]``                               58.5         51.7      -6.9
FF      ``u_tx_snap2.u_ram/wd_in[16]``                               52.2         45.4      -6.9
FF      ``u_tx_snap2.u_ram/wd_in[3]``                                45.5         38.6      -6.9
FF      ``u_tx_snap0.u_ram/addr_in[0]``                              34.4         27.5      -6.8
FF      ``u_tx_snap1.u_ram/wd_in[62]``                               52.2         45.3      -6.8
FF      ``u_rx_snap0.u_ram/wd_in[6]``                                62.5         55.6      -6.8
FF      ``u_tx_snap3.u_ram/wd_in[5]``                                57.4         50.6      -6.8
FF      ``u_rx_snap1.u_ram/wd_in[14]``                               44.2         37.4      -6.8
FF      ``u_tx_snap0.u_ram/wd_in[34]``                               56.5         49.7      -6.8
FF      ``u_tx_snap3.u_ram/wd_in[0]``                                52.6         45.8      -6.8
FF      ``u_regs.pivot_min[2]$_SDFFE_PP0P_/SI``                      55.0         48.3      -6.8
FF      ``u_tx_snap1.u_ram/wd_in[48]``                               57.2         50.5      -6.8
FF      ``u_tx_snap2.u_ram/wd_in[27]``                               51.2         44.5      -6.7
FF      ``u_rx_snap1.u_ram/wd_in[2]``                                46.3         39.6      -6.7
FF      ``u_tx_snap0.u_ram/wd_in[9]``                                55.3         48.6      -6.7
FF      ``u_tx_snap0.u_ram/wd_in[36]``                               54.6         47.9      -6.7
FF      ``u_mat.u_ram/addr_in[7]``                                   41.4         34.7      -6.7
FF      ``u_tx_snap2.u_ram/wd_in[42]``                               52.6         45.9      -6.7
FF      ``u_rx_snap1.u_ram/wd_in[0]``                                56.7         50.0      -6.7
FF      ``u_tx_snap2.u_ram/addr_in[7]``                              46.0         39.4      -6.7
FF      ``u_rx_snap0.u_ram/addr_in[2]``                              54.5         47.9      -6.7
FF      ``u_tx_snap0.u_ram/addr_in[6]``                              35.6         28.9      -6.7
FF      ``u_snapshot.tx_snap_we[2]$_SDFF_PP0_/D``                    65.9         59.2      -6.6
FF      ``u_tx_snap3.u_ram/wd_in[33]``                               44.7         38.0      -6.6
FF      ``u_array.g_unit[0].u_cmac.stream_acc_re[45]$_DFFE_PP_/SI``  58.4         51.8      -6.6
FF      ``u_array.g_unit[3].u_cmac.ii_part[1][0]$_DFF_P_/D``         52.8         46.2      -6.6
FF      ``u_mat.u_ram/wd_in[54]``                                    46.9         40.2      -6.6
FF      ``u_regs.pivot_min[17]$_SDFFE_PP0P_/SI``                     52.1         45.5      -6.6
FF      ``u_tx_snap0.u_ram/wd_in[29]``                               55.7         49.1      -6.6
FF      ``u_tx_snap3.u_ram/wd_in[38]``                               53.5         46.9      -6.6
FF      ``u_solver.u_factor.u_rsqrt.partial_top[2]$_DFF_P_/D``       64.9         58.3      -6.6
FF      ``u_tx_snap1.u_ram/wd_in[22]``                               57.7         51.2      -6.6
FF      ``u_tx_snap1.u_ram/wd_in[56]``                               52.2         45.7      -6.6
FF      ``u_tx_snap1.u_ram/wd_in[24]``                               59.0         52.4      -6.6
FF      ``u_snapshot.tx_data[0][1]$_DFFE_PP_/SI``                    60.2         53.6      -6.5
FF      ``u_rx_snap0.u_ram/wd_in[32]``                               53.4         46.9      -6.5
FF      ``u_tx_snap0.u_ram/addr_in[2]``                              35.2         28.6      -6.5
FF      ``u_tx_snap1.u_ram/addr_in[6]``                              37.5         31.0      -6.5
FF      ``u_tx_snap2.u_ram/wd_in[55]``                               51.7         45.2      -6.5
FF      ``u_tx_snap0.u_ram/ce_in``                                   34.5         28.0      -6.5
FF      ``u_tx_snap0.u_ram/wd_in[14]``                               38.5         32.0      -6.5
FF      ``u_array.g_unit[2].u_cmac.product_re[4]$_DFF_P_/SI``        63.0         56.6      -6.5
FF      ``u_fac.u_ram/we_in``                                        41.8         35.3      -6.5
FF      ``u_rx_snap0.u_ram/wd_in[62]``                               41.5         35.0      -6.5
FF      ``u_tx_snap2.u_ram/addr_in[1]``                              45.5         39.0      -6.5
FF      ``u_array.delay_line[25]$_SDFFE_PP0P_/SI``                   62.1         55.6      -6.5
FF      ``u_fac.u_ram/ce_in``                                        45.3         38.9      -6.4
FF      ``u_tx_snap1.u_ram/wd_in[14]``                               37.0         30.6      -6.4
FF      ``u_tx_snap2.u_ram/we_in``                                   42.4         36.0      -6.4
FF      ``u_tx_snap0.u_ram/wd_in[2]``                                47.8         41.4      -6.4
FF      ``u_mat.u_ram/addr_in[5]``                                   42.4         36.0      -6.4
FF      ``u_tx_snap3.u_ram/addr_in[5]``                              53.1         46.7      -6.4
FF      ``u_tx_snap0.u_ram/wd_in[55]``                               57.6         51.3      -6.4
FF      ``u_tx_snap2.u_ram/wd_in[10]``                               42.7         36.3      -6.4
FF      ``u_fac.u_ram/wd_in[62]``                                    36.7         30.4      -6.4
FF      ``u_ahb_bridge.wdata[28]$_DFFE_PP_/SI``                      50.5         44.2      -6.3
FF      ``u_fac.u_ram/wd_in[56]``                                    36.5         30.1      -6.3
FF      ``u_regs.nco_freq[27]$_SDFFE_PP0P_/D``                       59.3         53.0      -6.3
FF      ``u_rx_snap0.u_ram/wd_in[27]``                               45.1         38.8      -6.3
FF      ``u_tx_snap1.u_ram/addr_in[4]``                              36.4         30.1      -6.3
FF      ``u_tx_snap1.u_ram/wd_in[55]``                               56.4         50.1      -6.3
FF      ``u_mat.u_ram/we_in``                                        48.6         42.4      -6.3
FF      ``u_snapshot.rx_snap_addr[5]$_DFFE_PP_/D``                   65.0         58.7      -6.2
FF      ``u_rx_snap0.u_ram/wd_in[10]``                               54.3         48.0      -6.2
FF      ``u_rx_snap0.u_ram/wd_in[60]``                               48.1         41.9      -6.2
FF      ``u_snapshot.tx_data[0][50]$_DFFE_PP_/D``                    64.0         57.8      -6.2
FF      ``u_tx_snap2.u_ram/wd_in[5]``                                56.4         50.1      -6.2
FF      ``u_fac.u_ram/wd_in[58]``                                    36.0         29.8      -6.2
FF      ``u_snapshot.rx_write_data[32]$_DFFE_PP_/SI``                56.4         50.2      -6.2
FF      ``u_tx_snap0.u_ram/wd_in[21]``                               57.7         51.5      -6.2
FF      ``u_tx_snap0.u_ram/addr_in[5]``                              33.8         27.6      -6.2
FF      ``u_mat.u_ram/wd_in[48]``                                    47.8         41.6      -6.2
FF      ``u_tx_snap2.u_ram/wd_in[33]``                               42.9         36.7      -6.2
FF      ``u_tx_snap0.u_ram/wd_in[4]``                                50.4         44.2      -6.2
FF      ``u_mat.u_ram/wd_in[61]``                                    37.7         31.5      -6.2
FF      ``u_tx_snap2.u_ram/wd_in[0]``                                52.8         46.6      -6.2
FF      ``u_tx_snap0.u_ram/wd_in[58]``                               53.6         47.4      -6.2
FF      ``u_tx_snap1.u_ram/wd_in[2]``                                46.1         40.0      -6.2
FF      ``u_tx_snap1.u_ram/wd_in[34]``                               54.9         48.7      -6.2
FF      ``u_rx_snap0.u_ram/wd_in[37]``                               51.3         45.1      -6.1
FF      ``u_taps.active_re[255]$_SDFFE_PP0P_/D``                     49.2         43.1      -6.1
FF      ``u_tx_snap1.u_ram/wd_in[45]``                               54.3         48.1      -6.1
FF      ``u_tx_snap0.u_ram/wd_in[17]``                               51.1         45.0      -6.1
FF      ``u_array.g_unit[1].u_cmac.yr[8]$_DFFE_PP_/D``               57.4         51.2      -6.1
FF      ``u_mat.u_ram/wd_in[62]``                                    48.3         42.2      -6.1
FF      ``u_fac.u_ram/wd_in[30]``                                    38.6         32.5      -6.1
FF      ``u_tx_snap1.u_ram/wd_in[29]``                               54.9         48.8      -6.1
FF      ``u_tx_snap2.u_ram/wd_in[40]``                               42.7         36.6      -6.1
FF      ``u_fac.u_ram/addr_in[4]``                                   46.3         40.2      -6.1
FF      ``u_mat.u_ram/wd_in[53]``                                    47.8         41.7      -6.1
FF      ``u_rx_snap1.u_ram/wd_in[21]``                               54.6         48.5      -6.1
FF      ``u_tx_snap1.u_ram/wd_in[36]``                               52.9         46.8      -6.1
FF      ``u_tx_snap3.u_ram/wd_in[12]``                               49.2         43.2      -6.1
FF      ``u_rx_snap0.u_ram/wd_in[5]``                                62.7         56.6      -6.1
FF      ``u_rx_snap1.u_ram/wd_in[59]``                               61.7         55.6      -6.1
FF      ``u_tx_snap2.u_ram/wd_in[38]``                               53.6         47.6      -6.1
FF      ``u_mat.u_ram/wd_in[56]``                                    48.1         42.0      -6.0
FF      ``u_mat.u_ram/wd_in[59]``                                    49.5         43.4      -6.0
FF      ``u_tx_snap0.u_ram/addr_in[7]``                              37.4         31.4      -6.0
FF      ``u_regs.pivot_min[20]$_SDFFE_PP0P_/D``                      59.9         53.8      -6.0
FF      ``u_array.g_unit[0].u_cmac.clear_2$_DFF_P_/D``               37.5         31.5      -6.0
FF      ``u_tx_snap3.u_ram/wd_in[57]``                               50.0         44.0      -6.0
FF      ``u_tx_snap0.u_ram/wd_in[59]``                               56.0         50.0      -6.0
FF      ``u_tx_snap1.u_ram/wd_in[17]``                               50.8         44.8      -6.0
FF      ``u_rx_snap0.u_ram/wd_in[1]``                                48.5         42.6      -6.0
FF      ``u_array.g_unit[1].u_cmac.ri[23]$_DFF_P_/SI``               50.0         44.0      -6.0
FF      ``u_fac.u_ram/addr_in[2]``                                   35.5         29.6      -6.0
FF      ``u_tx_snap1.u_ram/wd_in[61]``                               53.0         47.0      -5.9
FF      ``u_builder.u_nco.table_cos[3]$_SDFFE_PP0P_/SI``             37.9         32.0      -5.9
FF      ``u_out.result_i[7]$_DFF_P_/D``                              49.9         44.0      -5.9
FF      ``u_rx_snap0.u_ram/addr_in[1]``                              46.9         40.9      -5.9
FF      ``u_array.g_unit[2].u_cmac.ir[36]$_DFF_P_/SI``               54.8         48.9      -5.9
FF      ``u_solver.ro_in_im[9]$_DFF_P_/SI``                          59.0         53.1      -5.9
FF      ``u_tx_snap0.u_ram/wd_in[37]``                               56.4         50.5      -5.9
FF      ``u_tx_snap1.u_ram/wd_in[21]``                               56.1         50.2      -5.9
FF      ``u_array.g_unit[2].u_cmac.ir[7]$_DFF_P_/D``                 28.8         22.9      -5.9
FF      ``u_tx_snap0.u_ram/wd_in[46]``                               60.9         55.0      -5.9
FF      ``u_tx_snap2.u_ram/wd_in[12]``                               47.9         42.0      -5.9
FF      ``u_tx_snap0.u_ram/wd_in[61]``                               54.4         48.6      -5.9
FF      ``u_fac.u_ram/wd_in[60]``                                    35.2         29.3      -5.9
FF      ``u_fac.u_ram/wd_in[61]``                                    34.6         28.8      -5.9
FF      ``u_mat.u_ram/wd_in[40]``                                    41.1         35.2      -5.9
FF      ``u_ahb_bridge.wdata[14]$_DFFE_PP_/SI``                      48.5         42.6      -5.9
FF      ``u_array.delay_line[11]$_SDFFE_PP0P_/SI``                   51.0         45.2      -5.9
FF      ``u_solver.u_factor.u_rsqrt.wait_count[2]$_DFFE_PP_/SI``     48.1         42.3      -5.8
FF      ``u_fac.u_ram/wd_in[44]``                                    36.8         30.9      -5.8
FF      ``u_tx_snap0.u_ram/wd_in[35]``                               57.1         51.3      -5.8
FF      ``u_mat.u_ram/wd_in[49]``                                    39.8         34.0      -5.8
FF      ``u_tx_snap0.u_ram/wd_in[16]``                               57.0         51.2      -5.8
FF      ``u_tx_snap1.u_ram/addr_in[3]``                              38.3         32.5      -5.8
FF      ``u_tx_snap2.u_ram/addr_in[2]``                              45.1         39.3      -5.8
FF      ``u_array.g_unit[2].u_cmac.xr[6]$_DFFE_PP_/SI``              60.7         54.9      -5.8
FF      ``u_array.g_unit[3].u_cmac.ii[42]$_DFF_P_/D``                52.2         46.5      -5.8
FF      ``u_mat.u_ram/wd_in[52]``                                    47.7         41.9      -5.8
FF      ``u_mat.u_ram/wd_in[25]``                                    50.3         44.5      -5.8
FF      ``u_solver.operand_xr[0][0]$_DFFE_PP_/D``                    64.9         59.2      -5.8
FF      ``u_builder.ri_high[18]$_DFF_P_/SI``                         44.2         38.5      -5.8
FF      ``u_mat.u_ram/wd_in[32]``                                    38.8         33.0      -5.8
FF      ``u_regs.rdata[31]$_DFFE_PP_/SI``                            49.9         44.2      -5.8
FF      ``u_tx_snap0.u_ram/wd_in[63]``                               56.7         50.9      -5.8
FF      ``u_tx_snap1.u_ram/wd_in[46]``                               59.5         53.8      -5.8
FF      ``u_tx_snap1.u_ram/wd_in[9]``                                53.3         47.5      -5.8
FF      ``u_tx_snap1.u_ram/wd_in[59]``                               54.4         48.6      -5.7
FF      ``u_tx_snap0.u_ram/wd_in[45]``                               55.6         49.9      -5.7
FF      ``u_tx_snap3.u_ram/wd_in[50]``                               45.2         39.5      -5.7
FF      ``u_mat.u_ram/wd_in[58]``                                    48.3         42.6      -5.7
FF      ``u_tx_snap3.u_ram/addr_in[6]``                              56.0         50.3      -5.7
FF      ``u_fac.u_ram/wd_in[51]``                                    38.4         32.7      -5.7
FF      ``u_solver.u_factor.u_rsqrt.y_next[23]$_DFF_P_/SI``          42.7         37.0      -5.7
FF      ``u_mat.u_ram/wd_in[37]``                                    47.5         41.8      -5.7
FF      ``u_tx_snap2.u_ram/wd_in[50]``                               43.9         38.2      -5.7
FF      ``u_array.g_unit[3].u_cmac.ir_part[2][0]$_DFF_P_/D``         65.4         59.7      -5.7
FF      ``u_rx_snap0.u_ram/wd_in[11]``                               45.2         39.5      -5.7
FF      ``u_mat.u_ram/wd_in[19]``                                    36.8         31.1      -5.7
FF      ``u_rx_snap0.u_ram/wd_in[55]``                               53.7         48.1      -5.7
FF      ``u_solver.u_factor.u_rsqrt.value[3]$_DFFE_PP_/D``           56.5         50.9      -5.7
FF      ``u_mat.u_ram/wd_in[57]``                                    47.3         41.6      -5.7
FF      ``u_snapshot.tx_data[1][18]$_DFFE_PP_/D``                    64.1         58.5      -5.7
FF      ``u_tx_snap3.u_ram/wd_in[8]``                                54.3         48.6      -5.7
FF      ``u_array.g_unit[0].u_cmac.negate_ir$_DFF_P_/D``             58.4         52.8      -5.6
FF      ``u_mat.u_ram/wd_in[21]``                                    44.3         38.6      -5.6
FF      ``u_out.near_word[10]$_DFF_P_/D``                            57.6         52.0      -5.6
FF      ``u_mat.u_ram/wd_in[38]``                                    47.0         41.4      -5.6
FF      ``u_mat.u_ram/wd_in[60]``                                    47.6         41.9      -5.6
FF      ``u_snapshot.tx_snap_we[2]$_SDFF_PP0_/SI``                   43.6         38.0      -5.6
FF      ``u_snapshot.tx_data[0][24]$_DFFE_PP_/D``                    61.0         55.4      -5.6
FF      ``u_tx_snap1.u_ram/wd_in[37]``                               54.9         49.3      -5.6
FF      ``u_array.g_unit[2].u_cmac.stream_acc_im[3]$_DFFE_PP_/D``    51.3         45.7      -5.6
FF      ``u_fac.u_ram/wd_in[42]``                                    41.3         35.7      -5.6
FF      ``u_fifo.storage[2][4]$_DFFE_PP_/SI``                        38.9         33.4      -5.6
FF      ``u_solver.cfg_dest_im[2][6]$_DFFE_PP_/SI``                  37.0         31.4      -5.6
FF      ``u_taps.active_im[215]$_SDFFE_PP0P_/D``                     40.3         34.7      -5.6
FF      ``u_array.g_unit[3].u_cmac.rr[46]$_DFF_P_/SI``               33.0         27.4      -5.6
FF      ``u_snapshot.rx_write_data[46]$_DFFE_PP_/SI``                48.3         42.7      -5.6
FF      ``u_tx_snap1.u_ram/wd_in[63]``                               55.1         49.5      -5.6
FF      ``u_mat.u_ram/wd_in[22]``                                    47.1         41.5      -5.6
FF      ``u_solver.u_factor.u_rsqrt.partial[2][2]$_DFF_P_/D``        55.4         49.8      -5.6
FF      ``u_fac.u_ram/wd_in[52]``                                    42.8         37.3      -5.6
FF      ``u_tx_snap0.u_ram/wd_in[38]``                               58.5         52.9      -5.6
FF      ``u_mat.u_ram/wd_in[16]``                                    41.0         35.4      -5.6
FF      ``u_array.delay_line[5]$_SDFFE_PP0P_/D``                     65.5         59.9      -5.5
FF      ``u_fac.u_ram/wd_in[28]``                                    37.4         31.9      -5.5
FF      ``u_solver.operand_xr[0][15]$_DFFE_PP_/D``                   61.9         56.3      -5.5
FF      ``u_tx_snap1.u_ram/wd_in[58]``                               51.9         46.4      -5.5
FF      ``u_array.g_unit[0].u_cmac.product_re[16]$_DFF_P_/SI``       64.6         59.1      -5.5
FF      ``u_mat.u_ram/wd_in[15]``                                    42.4         36.9      -5.5
FF      ``u_array.g_unit[0].u_cmac.product_re[41]$_DFF_P_/SI``       62.4         56.9      -5.5
FF      ``u_tx_snap1.u_ram/wd_in[4]``                                48.4         42.9      -5.5
FF      ``u_fac.u_ram/wd_in[57]``                                    36.6         31.1      -5.5
FF      ``u_array.g_unit[0].u_cmac.negate_ii$_DFF_P_/D``             58.8         53.3      -5.5
FF      ``u_rx_snap1.u_ram/addr_in[5]``                              50.9         45.4      -5.5
FF      ``u_array.g_unit[0].u_cmac.ii[43]$_DFF_P_/SI``               52.4         46.9      -5.5
FF      ``u_mat.u_ram/wd_in[63]``                                    42.1         36.6      -5.5
FF      ``u_array.g_unit[2].u_cmac.ir[3]$_DFF_P_/D``                 30.3         24.8      -5.5
FF      ``u_array.g_unit[3].u_cmac.ii[41]$_DFF_P_/D``                46.9         41.4      -5.5
FF      ``u_rx_snap0.u_ram/wd_in[43]``                               50.4         44.9      -5.5
FF      ``u_array.g_unit[1].u_cmac.xr[6]$_DFFE_PP_/D``               54.5         49.0      -5.5
FF      ``u_fac.u_ram/wd_in[17]``                                    33.5         28.1      -5.5
FF      ``u_builder.base_word[10]$_SDFFE_PP0P_/SI``                  46.5         41.0      -5.4
FF      ``u_array.g_unit[2].u_cmac.ii_part[1][0]$_DFF_P_/D``         53.7         48.3      -5.4
FF      ``u_fifo.storage[0][28]$_DFFE_PP_/D``                        35.7         30.3      -5.4
FF      ``u_fifo.storage[2][28]$_DFFE_PP_/SI``                       33.3         27.9      -5.4
FF      ``u_rx_snap1.u_ram/wd_in[6]``                                59.3         53.9      -5.4
FF      ``u_tx_snap0.u_ram/wd_in[15]``                               36.3         30.9      -5.4
FF      ``u_rx_snap0.u_ram/wd_in[52]``                               63.5         58.1      -5.4
FF      ``u_rx_snap1.u_ram/wd_in[32]``                               51.7         46.3      -5.4
FF      ``u_fac.u_ram/wd_in[48]``                                    33.1         27.7      -5.4
FF      ``u_array.g_unit[2].u_cmac.ii_part[1][1]$_DFF_P_/D``         61.5         56.1      -5.4
FF      ``u_solver.u_factor.u_rsqrt.partial_top[3]$_DFF_P_/D``       63.3         57.9      -5.4
FF      ``u_array.g_unit[0].u_cmac.product_im[6]$_DFF_P_/SI``        61.1         55.7      -5.4
FF      ``u_mat.u_ram/wd_in[24]``                                    50.2         44.9      -5.4
FF      ``u_tx_snap1.u_ram/wd_in[16]``                               55.4         50.0      -5.4
FF      ``u_fac.u_ram/wd_in[59]``                                    36.5         31.1      -5.4
FF      ``u_array.g_unit[2].u_cmac.product_re[39]$_DFF_P_/D``        64.5         59.2      -5.4
FF      ``u_mat.u_ram/wd_in[29]``                                    37.6         32.2      -5.4
FF      ``u_builder.base_word[55]$_SDFFE_PP0P_/SI``                  55.8         50.5      -5.3
FF      ``u_rx_snap1.u_ram/wd_in[62]``                               39.8         34.4      -5.3
FF      ``u_solver.operand_yr[0][4]$_DFFE_PP_/SI``                   42.9         37.6      -5.3
FF      ``u_tx_snap0.u_ram/wd_in[5]``                                61.1         55.8      -5.3
FF      ``u_tx_ingress.offer_tx0_i[6]$_DFF_P_/D``                    27.1         21.7      -5.3
FF      ``u_ahb_bridge.wdata[12]$_DFFE_PP_/SI``                      50.5         45.2      -5.3
FF      ``u_fac.u_ram/wd_in[22]``                                    35.9         30.5      -5.3
FF      ``u_fifo.word[17]$_DFFE_PP_/D``                              58.6         53.3      -5.3
FF      ``u_regs.sw_tap_im[18]$_DFFE_PP_/SI``                        49.1         43.8      -5.3
FF      ``u_solver.operand_yr[1][7]$_DFFE_PP_/SI``                   49.8         44.5      -5.3
FF      ``u_rx_snap0.u_ram/wd_in[12]``                               61.2         55.9      -5.3
FF      ``u_array.g_unit[1].u_cmac.negate_ri$_DFF_P_/D``             43.0         37.8      -5.3
FF      ``u_solver.u_factor.u_rsqrt.y_next[18]$_DFF_P_/SI``          29.1         23.8      -5.3
FF      ``u_builder.base_word[31]$_SDFFE_PP0P_/D``                   64.2         59.0      -5.3
FF      ``u_array.g_unit[0].u_cmac.product_re[11]$_DFF_P_/SI``       61.9         56.6      -5.2
FF      ``u_tx_snap1.u_ram/wd_in[18]``                               37.4         32.1      -5.2
FF      ``u_fac.u_ram/wd_in[18]``                                    36.3         31.0      -5.2
FF      ``u_mat.u_ram/wd_in[2]``                                     46.5         41.2      -5.2
FF      ``u_regs.op_wdata[16]$_DFFE_PP_/SI``                         53.4         48.1      -5.2
FF      ``u_fac.u_ram/wd_in[16]``                                    34.6         29.4      -5.2
FF      ``u_array.g_unit[2].u_cmac.ir[16]$_DFF_P_/SI``               54.1         48.9      -5.2
FF      ``u_array.g_unit[3].u_cmac.rr_part[2][0]$_DFF_P_/D``         58.1         52.8      -5.2
FF      ``u_rx_snap0.u_ram/wd_in[45]``                               50.0         44.8      -5.2
FF      ``u_fac.u_ram/wd_in[19]``                                    35.9         30.7      -5.2
FF      ``u_fac.u_ram/wd_in[26]``                                    36.7         31.5      -5.2
FF      ``u_array.g_unit[0].u_cmac.negate_ir$_DFF_P_/SI``            55.8         50.6      -5.2
FF      ``u_array.g_unit[0].u_cmac.stream_3$_DFF_P_/D``              62.3         57.1      -5.2
FF      ``u_array.g_unit[2].u_cmac.rr[39]$_DFF_P_/SI``               42.5         37.3      -5.2
FF      ``u_builder.base_word[27]$_SDFFE_PP0P_/D``                   62.9         57.7      -5.2
FF      ``u_mat.u_ram/wd_in[36]``                                    40.6         35.4      -5.2
FF      ``u_tx_ingress.offer_tx0_i[2]$_DFF_P_/D``                    27.9         22.7      -5.2
FF      ``u_mat.u_ram/wd_in[51]``                                    40.1         34.9      -5.2
FF      ``u_tx_snap0.u_ram/wd_in[18]``                               39.0         33.8      -5.2
FF      ``u_tx_snap2.u_ram/wd_in[57]``                               50.2         45.0      -5.2
FF      ``u_mat.u_ram/wd_in[3]``                                     48.1         43.0      -5.2
FF      ``u_out.near_word[0]$_DFF_P_/D``                             57.0         51.9      -5.2
FF      ``u_mat.u_ram/wd_in[46]``                                    41.8         36.6      -5.2
FF      ``u_solver.operand_xr[1][11]$_DFFE_PP_/D``                   64.4         59.3      -5.1
FF      ``u_tx_snap0.u_ram/wd_in[44]``                               59.2         54.1      -5.1
FF      ``u_builder.sum_im[28]$_DFF_P_/SI``                          40.1         35.0      -5.1
FF      ``u_regs.op_wdata[18]$_DFFE_PP_/D``                          49.2         44.0      -5.1
FF      ``u_fac.u_ram/addr_in[5]``                                   40.5         35.3      -5.1
FF      ``u_fac.u_ram/wd_in[27]``                                    35.0         29.9      -5.1
FF      ``u_tx_snap0.u_ram/wd_in[52]``                               56.8         51.6      -5.1
FF      ``u_rx_snap1.u_ram/wd_in[35]``                               44.8         39.7      -5.1
FF      ``u_taps.active_im[271]$_SDFFE_PP0P_/SI``                    27.9         22.8      -5.1
FF      ``u_fac.u_ram/wd_in[23]``                                    34.8         29.8      -5.1
FF      ``u_array.g_unit[3].u_cmac.rr_part[2][19]$_DFF_P_/SI``       34.1         29.0      -5.1
FF      ``u_mat.u_ram/wd_in[35]``                                    45.6         40.5      -5.1
FF      ``u_tx_ingress.offer_tx0_i[3]$_DFF_P_/D``                    38.9         33.9      -5.1
FF      ``u_tx_snap1.u_ram/addr_in[0]``                              44.5         39.4      -5.1
FF      ``u_rx_snap1.u_ram/wd_in[37]``                               49.6         44.5      -5.0
FF      ``u_mat.u_ram/wd_in[17]``                                    37.7         32.6      -5.0
FF      ``u_array.g_unit[0].u_cmac.product_im[46]$_DFF_P_/SI``       43.4         38.4      -5.0
FF      ``u_array.g_unit[2].u_cmac.product_im[38]$_DFF_P_/SI``       50.6         45.6      -5.0
FF      ``u_solver.mat_addr[7]$_DFFE_PP_/SI``                        51.6         46.6      -5.0
FF      ``u_solver.u_factor.u_rsqrt.mantissa[21]$_SDFFE_PP0P_/SI``   39.1         34.0      -5.0
FF      ``u_tx_snap1.u_ram/wd_in[5]``                                60.3         55.3      -5.0
FF      ``u_solver.operand_xr[0][3]$_DFFE_PP_/D``                    64.0         59.0      -5.0
FF      ``u_tx_snap1.u_ram/wd_in[15]``                               34.8         29.8      -5.0
FF      ``u_fac.u_ram/wd_in[32]``                                    38.8         33.7      -5.0
======  ===========================================================  ===========  ========  ==========
