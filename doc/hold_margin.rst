.. Made by make hold-margin from scripts/hold_correlation.py.

Hold slack on the global routes and at sign-off
===============================================

Hold is repaired on the global routes of the route stage (5_2_shift_hold.odb) and judged at sign-off on the
routed layout (6_final.odb) with the sign-off's own extraction, a SPEF for each corner. Both readings are
taken in func mode with propagated clocks, the route stage at both corners in one session as the repair saw it
and the sign-off extraction one corner at a time. An endpoint is compared where either reading puts its hold
slack under 60 ps. Every difference is the sign-off extraction's hold slack less the route stage's, in ps.

======  =========  ====  =====  ==============  ====
corner  endpoints  mean  min    5th percentile  max
======  =========  ====  =====  ==============  ====
SS      908        -0.7  -8.0   -3.5            +3.9
FF      18511      -0.9  -17.4  -3.6            +7.6
======  =========  ====  =====  ==============  ====

The same differences by the route stage's hold slack. The repair lifts an endpoint no further than its margin,
so a repaired endpoint ends in the lowest band, and that band's lowest difference sets the route-stage margin
that leaves 10 ps at sign-off (10 ps less that difference). Endpoints of the higher bands keep their own slack
whatever the margin.

======  ===============  =========  ====  =====  ==============  ====  ================
corner  route stage, ps  endpoints  mean  min    5th percentile  max   margin for 10 ps
======  ===============  =========  ====  =====  ==============  ====  ================
SS      under 17         0
SS      17 to 20         0
SS      20 to 30         0
SS      30 to 40         2          -1.2  -2.3   -2.2            -0.2  12.3
SS      40 to 60         770        -0.5  -6.5   -2.9            +3.9  16.5
SS      60 and over      136        -2.0  -8.0   -4.9            -0.1  18.0
FF      under 17         98         -0.0  -3.4   -1.2            +2.5  13.4
FF      17 to 20         355        -0.3  -4.5   -2.2            +4.0  14.5
FF      20 to 30         6335       -0.4  -8.6   -1.8            +5.7  18.6
FF      30 to 40         4691       -1.0  -13.0  -3.6            +7.6  23.0
FF      40 to 60         6763       -1.2  -17.4  -4.3            +7.1  27.4
FF      60 and over      269        -3.2  -14.3  -7.7            -0.1  24.3
======  ===============  =========  ====  =====  ==============  ====  ================

The worst hold slack of each corner on the sign-off extraction, with the route stage's reading of the same
endpoint:

======  ================================================  ===========  ========  ==========
corner  endpoint                                          route stage  sign-off  difference
======  ================================================  ===========  ========  ==========
SS      ``u_array.g_unit[0].u_cmac.yi[22]$_DFFE_PP_/SI``  39.4         37.2      -2.3
FF      ``u_rx_snap0.u_ram/wd_in[31]``                    16.5         13.1      -3.4
======  ================================================  ===========  ========  ==========

Endpoints that the sign-off extraction reads more than 5 ps worse than the route stage:

======  ===========================================================  ===========  ========  ==========
corner  endpoint                                                     route stage  sign-off  difference
======  ===========================================================  ===========  ========  ==========
SS      ``u_array.g_unit[0].u_cmac.ir_part[2][0]$_DFF_P_/D``         61.2         53.1      -8.0
SS      ``u_array.g_unit[2].u_cmac.rr[2]$_DFF_P_/D``                 66.0         59.4      -6.7
SS      ``u_array.g_unit[0].u_cmac.neg_1$_DFF_P_/D``                 53.1         46.6      -6.5
SS      ``u_array.g_unit[0].u_cmac.ir_part[0][10]$_DFF_P_/SI``       56.5         50.2      -6.2
SS      ``u_builder.rr_low[13]$_DFF_P_/SI``                          61.5         55.2      -6.2
SS      ``u_array.g_unit[2].u_cmac.rr[0]$_DFF_P_/D``                 62.4         56.3      -6.1
SS      ``u_builder.sum_re[16]$_DFF_P_/SI``                          61.0         55.1      -6.0
SS      ``u_array.g_unit[2].u_cmac.product_im[7]$_DFF_P_/SI``        52.8         47.3      -5.5
FF      ``u_rx_snap1.u_ram/addr_in[4]``                              55.8         38.4      -17.4
FF      ``u_rx_snap1.u_ram/ce_in``                                   42.9         28.1      -14.9
FF      ``u_solver.u_factor.fac_data[12]$_DFFE_PP_/D``               71.7         57.4      -14.3
FF      ``u_tx_snap3.u_ram/addr_in[6]``                              38.9         25.9      -13.0
FF      ``u_snapshot.rx_read_delay[1]$_SDFF_PP0_/D``                 65.6         54.2      -11.4
FF      ``u_array.g_unit[0].u_cmac.yi[18]$_DFFE_PP_/SI``             52.8         41.9      -11.0
FF      ``u_snapshot.tx_data[3][22]$_DFFE_PP_/SI``                   61.6         51.4      -10.2
FF      ``u_array.g_unit[0].u_cmac.product_im[43]$_DFF_P_/SI``       51.7         41.8      -9.9
FF      ``u_array.g_unit[3].u_cmac.xi[13]$_DFFE_PP_/D``              67.8         58.0      -9.8
FF      ``u_array.g_unit[0].u_cmac.product_re[27]$_DFF_P_/SI``       46.1         36.3      -9.8
FF      ``u_array.g_unit[3].u_cmac.xr[8]$_DFFE_PP_/D``               67.2         57.5      -9.7
FF      ``u_tx_snap3.u_ram/addr_in[4]``                              41.4         31.9      -9.6
FF      ``u_rx_snap0.u_ram/addr_in[4]``                              55.0         45.5      -9.5
FF      ``u_fac.u_ram/wd_in[34]``                                    42.4         32.9      -9.5
FF      ``u_snapshot.tx_data[3][19]$_DFFE_PP_/D``                    60.6         51.1      -9.5
FF      ``u_rx_snap1.u_ram/we_in``                                   58.8         49.3      -9.5
FF      ``u_rx_snap0.u_ram/addr_in[7]``                              61.4         52.0      -9.3
FF      ``u_array.g_unit[3].u_cmac.rr[23]$_DFF_P_/D``                65.6         56.6      -9.0
FF      ``u_array.g_unit[2].u_cmac.xi[22]$_DFFE_PP_/D``              64.1         55.2      -8.9
FF      ``u_tx_snap2.u_ram/we_in``                                   39.4         30.5      -8.8
FF      ``u_mat.u_ram/wd_in[59]``                                    35.8         27.1      -8.7
FF      ``u_solver.ro_in_im[13]$_DFF_P_/SI``                         28.0         19.4      -8.6
FF      ``u_tx_snap2.u_ram/wd_in[40]``                               55.3         46.7      -8.6
FF      ``u_solver.operand_yi[3][4]$_DFFE_PP_/D``                    67.9         59.4      -8.5
FF      ``u_solver.ro_in_im[9]$_DFF_P_/SI``                          41.3         32.8      -8.5
FF      ``u_array.g_unit[3].u_cmac.ir[23]$_DFF_P_/D``                63.7         55.3      -8.4
FF      ``u_array.g_unit[2].u_cmac.ii[33]$_DFF_P_/D``                59.9         51.5      -8.4
FF      ``u_fac.u_ram/wd_in[5]``                                     46.0         37.7      -8.3
FF      ``u_tx_snap2.u_ram/wd_in[45]``                               37.5         29.3      -8.3
FF      ``u_solver.u_factor.y_re[13]$_DFFE_PP_/SI``                  43.9         35.6      -8.3
FF      ``u_tx_snap3.u_ram/wd_in[45]``                               37.3         29.0      -8.2
FF      ``u_taps.active_re[184]$_SDFFE_PP0P_/D``                     48.7         40.6      -8.2
FF      ``u_reset.u_core_release.third_stage$_DFF_P_/D``             46.2         38.0      -8.2
FF      ``u_tx_snap3.u_ram/wd_in[40]``                               54.2         46.1      -8.1
FF      ``u_solver.operand_yi[3][5]$_DFFE_PP_/SI``                   54.0         46.0      -8.0
FF      ``u_taps.active_re[68]$_SDFFE_PP0P_/D``                      46.4         38.5      -7.9
FF      ``u_array.g_unit[0].u_cmac.product_re[43]$_DFF_P_/SI``       46.1         38.3      -7.9
FF      ``u_array.g_unit[0].u_cmac.product_re[31]$_DFF_P_/SI``       53.1         45.3      -7.8
FF      ``u_array.g_unit[3].u_cmac.xi[14]$_DFFE_PP_/D``              64.3         56.6      -7.8
FF      ``u_taps.active_im[18]$_SDFFE_PP0P_/D``                      42.9         35.1      -7.8
FF      ``u_solver.operand_yi[3][13]$_DFFE_PP_/D``                   64.9         57.2      -7.7
FF      ``u_taps.active_im[213]$_SDFFE_PP0P_/D``                     41.4         33.7      -7.7
FF      ``u_solver.first_delay[0]$_SDFF_PP0_/SI``                    63.7         56.0      -7.7
FF      ``u_taps.active_re[15]$_SDFFE_PP0P_/D``                      46.2         38.5      -7.7
FF      ``u_taps.active_im[159]$_SDFFE_PP0P_/D``                     42.0         34.3      -7.7
FF      ``u_snapshot.tx_data[1][1]$_DFFE_PP_/D``                     65.5         57.9      -7.6
FF      ``u_taps.active_re[160]$_SDFFE_PP0P_/D``                     46.8         39.2      -7.6
FF      ``u_taps.active_re[19]$_SDFFE_PP0P_/D``                      44.1         36.5      -7.6
FF      ``u_reset.u_core_release.fourth_stage$_DFF_P_/SI``           42.0         34.5      -7.6
FF      ``u_taps.active_re[164]$_SDFFE_PP0P_/D``                     44.1         36.6      -7.6
FF      ``u_fac.u_ram/addr_in[1]``                                   41.3         33.7      -7.5
FF      ``u_array.g_unit[2].u_cmac.xr[0]$_DFFE_PP_/SI``              51.9         44.4      -7.5
FF      ``u_array.g_unit[2].u_cmac.ir[20]$_DFF_P_/SI``               49.8         42.4      -7.5
FF      ``u_taps.active_re[43]$_SDFFE_PP0P_/D``                      43.9         36.5      -7.4
FF      ``u_array.g_unit[0].u_cmac.conj_1$_DFF_P_/D``                33.9         26.6      -7.4
FF      ``u_rx_snap1.u_ram/wd_in[1]``                                41.0         33.6      -7.3
FF      ``u_solver.operand_first$_SDFF_PP0_/D``                      58.0         50.8      -7.3
FF      ``u_solver.u_factor.fac_addr[0]$_DFFE_PP_/SI``               31.6         24.4      -7.2
FF      ``u_taps.active_re[92]$_SDFFE_PP0P_/D``                      42.7         35.5      -7.2
FF      ``u_array.g_unit[2].u_cmac.rr_part[2][23]$_DFF_P_/SI``       41.7         34.5      -7.2
FF      ``u_taps.active_re[67]$_SDFFE_PP0P_/D``                      47.7         40.5      -7.2
FF      ``u_mat.u_ram/wd_in[4]``                                     39.2         32.1      -7.1
FF      ``u_rx_snap0.u_ram/wd_in[1]``                                40.6         33.5      -7.1
FF      ``u_fac.u_ram/wd_in[54]``                                    36.3         29.2      -7.1
FF      ``u_rx_snap1.u_ram/addr_in[6]``                              35.5         28.4      -7.0
FF      ``u_array.g_unit[0].u_cmac.product_im[14]$_DFF_P_/SI``       44.3         37.3      -7.0
FF      ``u_tx_snap0.u_ram/wd_in[45]``                               57.2         50.1      -7.0
FF      ``u_snapshot.tx_data[2][46]$_DFFE_PP_/D``                    52.9         45.9      -7.0
FF      ``u_fifo.u_read_gray_sync.second_stage[1]$_DFF_P_/D``        65.0         58.1      -6.9
FF      ``u_taps.active_re[64]$_SDFFE_PP0P_/D``                      44.3         37.4      -6.9
FF      ``u_array.g_unit[2].u_cmac.ir_part[2][14]$_DFF_P_/SI``       43.6         36.7      -6.9
FF      ``u_array.g_unit[3].u_cmac.ii[18]$_DFF_P_/D``                60.9         54.0      -6.9
FF      ``u_snapshot.tx_data[2][60]$_DFFE_PP_/D``                    50.6         43.8      -6.9
FF      ``u_fac.u_ram/wd_in[1]``                                     38.6         31.7      -6.9
FF      ``u_taps.active_re[91]$_SDFFE_PP0P_/D``                      44.8         37.9      -6.9
FF      ``u_taps.active_re[20]$_SDFFE_PP0P_/D``                      42.9         36.1      -6.8
FF      ``u_snapshot.tx_data[2][58]$_DFFE_PP_/D``                    51.4         44.6      -6.8
FF      ``u_array.g_unit[3].u_cmac.yr[9]$_DFFE_PP_/D``               64.4         57.6      -6.8
FF      ``u_solver.u_factor.issue_xr[3]$_DFFE_PP_/SI``               50.5         43.8      -6.8
FF      ``u_fac.u_ram/wd_in[26]``                                    33.4         26.7      -6.7
FF      ``u_snapshot.tx_data[2][55]$_DFFE_PP_/D``                    52.7         46.0      -6.7
FF      ``u_snapshot.tx_data[2][62]$_DFFE_PP_/D``                    52.0         45.3      -6.7
FF      ``u_fac.u_ram/wd_in[6]``                                     43.1         36.4      -6.7
FF      ``u_taps.active_re[63]$_SDFFE_PP0P_/D``                      42.9         36.2      -6.7
FF      ``u_snapshot.tx_data[2][48]$_DFFE_PP_/D``                    65.0         58.2      -6.7
FF      ``u_solver.operand_xr[3][8]$_DFFE_PP_/D``                    63.0         56.3      -6.7
FF      ``u_snapshot.tx_data[2][61]$_DFFE_PP_/D``                    52.9         46.2      -6.7
FF      ``u_snapshot.tx_data[2][44]$_DFFE_PP_/D``                    52.7         46.1      -6.7
FF      ``u_taps.active_im[189]$_SDFFE_PP0P_/D``                     43.7         37.0      -6.6
FF      ``u_solver.operand_yi[2][7]$_DFFE_PP_/SI``                   52.5         45.9      -6.6
FF      ``u_fac.u_ram/wd_in[16]``                                    45.0         38.3      -6.6
FF      ``u_solver.u_factor.fac_wd[9]$_DFFE_PP_/SI``                 43.5         36.9      -6.6
FF      ``u_fac.u_ram/wd_in[14]``                                    41.9         35.4      -6.6
FF      ``u_snapshot.tx_data[2][54]$_DFFE_PP_/D``                    53.2         46.6      -6.6
FF      ``u_taps.active_re[16]$_SDFFE_PP0P_/D``                      42.8         36.2      -6.6
FF      ``u_taps.active_re[238]$_SDFFE_PP0P_/D``                     50.1         43.5      -6.6
FF      ``u_snapshot.tx_data[2][29]$_DFFE_PP_/D``                    51.9         45.4      -6.6
FF      ``u_taps.active_re[45]$_SDFFE_PP0P_/D``                      40.6         34.1      -6.5
FF      ``u_taps.active_re[159]$_SDFFE_PP0P_/D``                     40.7         34.2      -6.5
FF      ``u_out.near_word[8]$_DFF_P_/D``                             64.5         58.0      -6.5
FF      ``u_solver.operand_yr[2][13]$_DFFE_PP_/SI``                  54.9         48.4      -6.5
FF      ``u_array.g_unit[2].u_cmac.ir[27]$_DFF_P_/SI``               53.4         46.9      -6.5
FF      ``u_fac.u_ram/wd_in[15]``                                    45.8         39.3      -6.5
FF      ``u_snapshot.tx_data[2][35]$_DFFE_PP_/D``                    51.5         45.0      -6.5
FF      ``u_taps.active_im[15]$_SDFFE_PP0P_/D``                      41.9         35.4      -6.5
FF      ``u_taps.active_im[162]$_SDFFE_PP0P_/D``                     41.6         35.1      -6.4
FF      ``u_taps.active_re[40]$_SDFFE_PP0P_/D``                      43.4         37.0      -6.4
FF      ``u_solver.unit_count[1]$_DFFE_PP_/SI``                      48.9         42.5      -6.4
FF      ``u_mat.u_ram/addr_in[1]``                                   36.5         30.1      -6.4
FF      ``u_snapshot.tx_data[2][51]$_DFFE_PP_/D``                    51.9         45.5      -6.4
FF      ``u_array.g_unit[0].u_cmac.rr[5]$_DFF_P_/D``                 38.0         31.6      -6.4
FF      ``u_read.snap_withheld$_SDFF_PP0_/SI``                       40.7         34.3      -6.4
FF      ``u_tx_snap1.u_ram/wd_in[45]``                               55.4         49.1      -6.4
FF      ``u_array.g_unit[1].u_cmac.product_re[43]$_DFF_P_/SI``       49.1         42.8      -6.4
FF      ``u_tx_snap0.u_ram/wd_in[40]``                               53.4         47.1      -6.4
FF      ``u_array.g_unit[2].u_cmac.stream_acc_re[39]$_DFFE_PP_/SI``  63.3         57.0      -6.3
FF      ``u_array.g_unit[3].u_cmac.yr[12]$_DFFE_PP_/D``              63.1         56.8      -6.3
FF      ``u_fac.u_ram/wd_in[12]``                                    44.8         38.5      -6.3
FF      ``u_mat.u_ram/wd_in[13]``                                    39.4         33.1      -6.3
FF      ``u_tx_snap0.u_ram/wd_in[1]``                                37.1         30.8      -6.3
FF      ``u_ahb_bridge.wdata[15]$_DFFE_PP_/D``                       39.1         32.9      -6.3
FF      ``u_snapshot.tx_data[2][43]$_DFFE_PP_/D``                    50.2         43.9      -6.3
FF      ``u_rx_snap1.u_ram/addr_in[2]``                              35.1         28.8      -6.3
FF      ``u_rx_snap1.u_ram/wd_in[16]``                               59.9         53.6      -6.3
FF      ``u_snapshot.tx_data[2][38]$_DFFE_PP_/D``                    50.8         44.5      -6.3
FF      ``u_rx_snap0.u_ram/ce_in``                                   38.2         32.0      -6.2
FF      ``u_mat.u_ram/wd_in[49]``                                    38.9         32.6      -6.2
FF      ``u_ahb_bridge.transfer_wdata[15]$_DFFE_PP_/D``              35.8         29.6      -6.2
FF      ``u_taps.active_re[78]$_SDFFE_PP0P_/D``                      46.8         40.6      -6.2
FF      ``u_array.g_unit[0].u_cmac.product_im[32]$_DFF_P_/SI``       42.4         36.3      -6.2
FF      ``u_snapshot.tx_data[2][23]$_DFFE_PP_/D``                    50.6         44.5      -6.2
FF      ``u_snapshot.tx_data[2][20]$_DFFE_PP_/D``                    51.2         45.0      -6.1
FF      ``u_out.near_word[7]$_DFF_P_/D``                             61.9         55.7      -6.1
FF      ``u_fac.u_ram/wd_in[38]``                                    41.2         35.1      -6.1
FF      ``u_taps.active_re[212]$_SDFFE_PP0P_/D``                     50.2         44.1      -6.1
FF      ``u_fac.u_ram/ce_in``                                        40.7         34.6      -6.1
FF      ``u_taps.active_re[44]$_SDFFE_PP0P_/D``                      39.5         33.4      -6.1
FF      ``u_snapshot.tx_data[2][53]$_DFFE_PP_/SI``                   36.2         30.1      -6.1
FF      ``u_taps.active_im[208]$_SDFFE_PP0P_/D``                     46.2         40.2      -6.1
FF      ``u_array.g_unit[0].u_cmac.product_im[36]$_DFF_P_/SI``       46.4         40.3      -6.1
FF      ``u_out.near_word[4]$_DFF_P_/D``                             61.2         55.2      -6.1
FF      ``u_taps.active_im[210]$_SDFFE_PP0P_/D``                     42.5         36.4      -6.1
FF      ``u_fac.u_ram/wd_in[17]``                                    37.6         31.6      -6.1
FF      ``u_taps.active_im[192]$_SDFFE_PP0P_/D``                     43.9         37.8      -6.1
FF      ``u_array.g_unit[2].u_cmac.ii_part[0][29]$_DFF_P_/SI``       40.1         34.0      -6.0
FF      ``u_fifo.u_rx_clear_sync.second_stage$_DFF_P_/D``            48.3         42.3      -6.0
FF      ``u_fac.u_ram/wd_in[59]``                                    35.4         29.4      -6.0
FF      ``u_mat.u_ram/wd_in[38]``                                    34.1         28.1      -6.0
FF      ``u_array.g_unit[1].u_cmac.product_re[38]$_DFF_P_/SI``       43.4         37.4      -6.0
FF      ``u_array.g_unit[0].u_cmac.product_im[18]$_DFF_P_/SI``       54.5         48.5      -6.0
FF      ``u_capture.rise_data[5]$_DFF_P_/SI``                        44.9         38.9      -6.0
FF      ``u_fac.u_ram/wd_in[41]``                                    34.4         28.4      -6.0
FF      ``u_taps.active_im[43]$_SDFFE_PP0P_/D``                      38.5         32.6      -6.0
FF      ``u_solver.u_readout.out_tag[11]$_DFF_P_/SI``                40.1         34.2      -6.0
FF      ``u_taps.active_re[117]$_SDFFE_PP0P_/D``                     40.9         34.9      -6.0
FF      ``u_array.g_unit[0].u_cmac.ri_part[1][6]$_DFF_P_/SI``        48.2         42.3      -6.0
FF      ``u_fac.u_ram/wd_in[52]``                                    40.7         34.7      -6.0
FF      ``u_snapshot.tx_data[2][28]$_DFFE_PP_/D``                    53.8         47.9      -6.0
FF      ``u_array.g_unit[3].u_cmac.product_re[46]$_DFF_P_/SI``       44.1         38.2      -5.9
FF      ``u_array.g_unit[1].u_cmac.ii_part[2][0]$_DFF_P_/D``         38.9         33.0      -5.9
FF      ``u_fac.u_ram/wd_in[10]``                                    41.5         35.6      -5.9
FF      ``u_tx_snap0.u_ram/wd_in[17]``                               42.0         36.0      -5.9
FF      ``u_mat.u_ram/wd_in[36]``                                    37.5         31.6      -5.9
FF      ``u_solver.u_factor.y_re[19]$_DFFE_PP_/SI``                  44.2         38.3      -5.9
FF      ``u_fac.u_ram/wd_in[19]``                                    33.8         27.9      -5.9
FF      ``u_fac.u_ram/wd_in[56]``                                    39.7         33.8      -5.9
FF      ``u_solver.cfg_xr[2][1]$_DFFE_PP_/SI``                       58.8         52.9      -5.9
FF      ``u_taps.active_re[208]$_SDFFE_PP0P_/D``                     48.4         42.5      -5.9
FF      ``u_array.g_unit[3].u_cmac.yi[7]$_DFFE_PP_/SI``              60.5         54.7      -5.8
FF      ``u_builder.sum_re[26]$_DFF_P_/D``                           65.5         59.6      -5.8
FF      ``u_builder.rr_high[15]$_DFF_P_/SI``                         31.9         26.1      -5.8
FF      ``u_fac.u_ram/wd_in[47]``                                    38.0         32.2      -5.8
FF      ``u_taps.active_im[194]$_SDFFE_PP0P_/D``                     43.3         37.4      -5.8
FF      ``u_fac.u_ram/wd_in[25]``                                    39.0         33.2      -5.8
FF      ``u_snapshot.tx_data[2][51]$_DFFE_PP_/SI``                   56.6         50.8      -5.8
FF      ``u_mat.u_ram/addr_in[6]``                                   43.6         37.8      -5.8
FF      ``u_fac.u_ram/addr_in[7]``                                   35.1         29.3      -5.8
FF      ``u_fac.u_ram/wd_in[23]``                                    41.9         36.1      -5.8
FF      ``u_taps.active_im[136]$_SDFFE_PP0P_/D``                     44.9         39.1      -5.8
FF      ``u_taps.active_im[285]$_SDFFE_PP0P_/D``                     39.7         33.9      -5.8
FF      ``u_array.g_unit[3].u_cmac.stream_1$_DFF_P_/SI``             57.2         51.4      -5.8
FF      ``u_array.g_unit[3].u_cmac.ir[36]$_DFF_P_/D``                64.5         58.8      -5.8
FF      ``u_solver.operand_yr[3][4]$_DFFE_PP_/SI``                   49.1         43.3      -5.8
FF      ``u_solver.u_factor.column_rinv[9]$_DFFE_PP_/D``             48.7         42.9      -5.8
FF      ``u_array.g_unit[1].u_cmac.ii_part[1][3]$_DFF_P_/D``         53.2         47.5      -5.8
FF      ``u_solver.u_readout.out_re[16]$_DFF_P_/SI``                 46.3         40.5      -5.8
FF      ``u_taps.active_im[206]$_SDFFE_PP0P_/D``                     44.0         38.3      -5.8
FF      ``u_taps.active_re[115]$_SDFFE_PP0P_/D``                     47.5         41.8      -5.7
FF      ``u_taps.active_re[138]$_SDFFE_PP0P_/D``                     49.5         43.8      -5.7
FF      ``u_solver.u_factor.rinv[23]$_DFFE_PP_/SI``                  36.5         30.8      -5.7
FF      ``u_taps.active_im[168]$_SDFFE_PP0P_/D``                     40.0         34.4      -5.7
FF      ``u_array.g_unit[2].u_cmac.stream_acc_im[1]$_DFFE_PP_/D``    60.6         54.9      -5.7
FF      ``u_array.g_unit[2].u_cmac.ii_part[2][1]$_DFF_P_/D``         63.1         57.5      -5.7
FF      ``u_rx_snap1.u_ram/wd_in[27]``                               57.9         52.2      -5.7
FF      ``u_solver.operand_yr[1][14]$_DFFE_PP_/SI``                  49.8         44.1      -5.7
FF      ``u_taps.active_im[165]$_SDFFE_PP0P_/D``                     39.3         33.6      -5.7
FF      ``u_taps.active_im[216]$_SDFFE_PP0P_/D``                     47.5         41.8      -5.7
FF      ``u_array.g_unit[3].u_cmac.ri[19]$_DFF_P_/SI``               45.1         39.4      -5.7
FF      ``u_capture.rise_data[9]$_DFF_P_/SI``                        50.6         44.9      -5.7
FF      ``u_taps.active_im[21]$_SDFFE_PP0P_/D``                      40.9         35.2      -5.7
FF      ``u_array.g_unit[2].u_cmac.ir_part[2][8]$_DFF_P_/SI``        38.6         32.9      -5.7
FF      ``u_array.g_unit[3].u_cmac.xi[8]$_DFFE_PP_/D``               61.3         55.7      -5.7
FF      ``u_builder.base_word[5]$_SDFFE_PP0P_/D``                    55.5         49.8      -5.6
FF      ``u_array.g_unit[2].u_cmac.clear_1$_DFF_P_/SI``              45.7         40.1      -5.6
FF      ``u_taps.active_re[234]$_SDFFE_PP0P_/D``                     46.5         40.9      -5.6
FF      ``u_mat.u_ram/wd_in[37]``                                    38.2         32.6      -5.6
FF      ``u_taps.active_re[163]$_SDFFE_PP0P_/D``                     46.8         41.1      -5.6
FF      ``u_solver.operand_yr[3][12]$_DFFE_PP_/SI``                  53.0         47.4      -5.6
FF      ``u_taps.active_im[259]$_SDFFE_PP0P_/D``                     40.2         34.6      -5.6
FF      ``u_array.g_unit[1].u_cmac.ir[35]$_DFF_P_/D``                52.7         47.1      -5.6
FF      ``u_array.g_unit[2].u_cmac.ir[25]$_DFF_P_/SI``               48.0         42.4      -5.6
FF      ``u_array.g_unit[2].u_cmac.ri_part[0][22]$_DFF_P_/SI``       40.9         35.4      -5.6
FF      ``u_array.g_unit[3].u_cmac.ir_part[1][0]$_DFF_P_/D``         56.5         51.0      -5.6
FF      ``u_tx_snap0.u_ram/we_in``                                   35.2         29.7      -5.5
FF      ``u_ahb_bridge.hrdata[25]$_SDFFE_PP0P_/D``                   63.6         58.1      -5.5
FF      ``u_fifo.read_pointer[2]$_DFF_P_/SI``                        53.0         47.4      -5.5
FF      ``u_array.g_unit[3].u_cmac.xi[20]$_DFFE_PP_/D``              59.0         53.5      -5.5
FF      ``u_solver.u_factor.u_rsqrt.value[8]$_DFFE_PP_/D``           64.7         59.2      -5.5
FF      ``u_array.g_unit[0].u_cmac.rr_part[0][0]$_DFF_P_/D``         55.9         50.4      -5.5
FF      ``u_fac.u_ram/wd_in[62]``                                    41.8         36.3      -5.5
FF      ``u_taps.active_im[19]$_SDFFE_PP0P_/D``                      38.8         33.3      -5.5
FF      ``u_taps.active_im[277]$_SDFFE_PP0P_/D``                     40.0         34.5      -5.5
FF      ``u_fac.u_ram/wd_in[48]``                                    42.0         36.5      -5.5
FF      ``u_solver.u_factor.rinv[3]$_DFFE_PP_/SI``                   33.4         27.9      -5.5
FF      ``u_taps.active_im[38]$_SDFFE_PP0P_/D``                      42.1         36.6      -5.5
FF      ``u_rx_snap0.u_ram/addr_in[3]``                              46.7         41.3      -5.5
FF      ``u_solver.u_factor.rinv[14]$_DFFE_PP_/SI``                  44.2         38.8      -5.5
FF      ``u_tx_snap1.u_ram/wd_in[40]``                               51.7         46.3      -5.5
FF      ``u_fifo.word_valid$_DFF_P_/SI``                             51.0         45.6      -5.4
FF      ``u_array.g_unit[1].u_cmac.ii_part[1][2]$_DFF_P_/D``         59.6         54.2      -5.4
FF      ``u_array.g_unit[2].u_cmac.ir[33]$_DFF_P_/D``                61.7         56.3      -5.4
FF      ``u_taps.active_im[125]$_SDFFE_PP0P_/D``                     40.8         35.4      -5.4
FF      ``u_tx_snap2.u_ram/wd_in[2]``                                41.4         36.0      -5.4
FF      ``u_fac.u_ram/wd_in[24]``                                    34.2         28.8      -5.4
FF      ``u_taps.active_re[230]$_SDFFE_PP0P_/D``                     45.6         40.2      -5.4
FF      ``u_taps.active_re[127]$_SDFFE_PP0P_/D``                     44.6         39.2      -5.4
FF      ``u_taps.active_im[135]$_SDFFE_PP0P_/D``                     48.2         42.9      -5.4
FF      ``u_taps.active_re[93]$_SDFFE_PP0P_/D``                      42.3         36.9      -5.4
FF      ``u_fac.u_ram/wd_in[40]``                                    42.6         37.2      -5.4
FF      ``u_fac.u_ram/wd_in[55]``                                    37.9         32.6      -5.4
FF      ``u_mat.u_ram/wd_in[40]``                                    39.0         33.7      -5.4
FF      ``u_fac.u_ram/wd_in[63]``                                    43.1         37.7      -5.4
FF      ``u_rx_snap1.u_ram/wd_in[19]``                               44.1         38.8      -5.3
FF      ``u_fac.u_ram/wd_in[58]``                                    37.1         31.7      -5.3
FF      ``u_array.g_unit[1].u_cmac.product_im[11]$_DFF_P_/SI``       50.1         44.8      -5.3
FF      ``u_array.g_unit[2].u_cmac.ri_part[2][23]$_DFF_P_/SI``       50.4         45.1      -5.3
FF      ``u_solver.u_readout.out_im[5]$_DFF_P_/SI``                  35.4         30.0      -5.3
FF      ``u_taps.active_re[207]$_SDFFE_PP0P_/D``                     40.1         34.7      -5.3
FF      ``u_fac.u_ram/wd_in[30]``                                    35.1         29.8      -5.3
FF      ``u_fac.u_ram/wd_in[60]``                                    44.0         38.7      -5.3
FF      ``u_taps.active_im[240]$_SDFFE_PP0P_/D``                     40.7         35.4      -5.3
FF      ``u_array.g_unit[2].u_cmac.ri_part[2][0]$_DFF_P_/D``         50.2         45.0      -5.3
FF      ``u_array.g_unit[2].u_cmac.ri_part[1][28]$_DFF_P_/SI``       34.2         28.9      -5.3
FF      ``u_mat.u_ram/wd_in[20]``                                    33.7         28.4      -5.3
FF      ``u_array.g_unit[3].u_cmac.xi[2]$_DFFE_PP_/D``               57.9         52.6      -5.3
FF      ``u_taps.active_im[282]$_SDFFE_PP0P_/D``                     41.4         36.1      -5.3
FF      ``u_array.delay_line[68]$_SDFFE_PP0P_/D``                    63.0         57.7      -5.3
FF      ``u_fac.u_ram/wd_in[11]``                                    42.9         37.6      -5.3
FF      ``u_mat.u_ram/wd_in[25]``                                    44.6         39.4      -5.3
FF      ``u_array.g_unit[3].u_cmac.ii_part[2][0]$_DFF_P_/D``         59.9         54.6      -5.2
FF      ``u_read.first_line[1]$_DFF_P_/D``                           35.5         30.2      -5.2
FF      ``u_builder.rr_high[21]$_DFF_P_/SI``                         47.8         42.6      -5.2
FF      ``u_fac.u_ram/wd_in[20]``                                    40.0         34.8      -5.2
FF      ``u_taps.active_im[66]$_SDFFE_PP0P_/D``                      38.0         32.7      -5.2
FF      ``u_fac.u_ram/we_in``                                        37.6         32.4      -5.2
FF      ``u_mat.u_ram/wd_in[41]``                                    47.2         42.0      -5.2
FF      ``u_array.g_unit[0].u_cmac.ri_part[1][7]$_DFF_P_/SI``        44.1         38.9      -5.2
FF      ``u_builder.sub_stage[3]$_SDFF_PP0_/D``                      34.9         29.7      -5.2
FF      ``u_taps.active_re[281]$_SDFFE_PP0P_/D``                     45.4         40.2      -5.2
FF      ``u_fac.u_ram/wd_in[0]``                                     33.9         28.7      -5.2
FF      ``u_rx_snap0.u_ram/wd_in[19]``                               44.8         39.6      -5.2
FF      ``u_taps.active_im[230]$_SDFFE_PP0P_/D``                     44.6         39.4      -5.2
FF      ``u_tx_ingress.tx_drop$_SDFF_PP0_/SI``                       28.2         23.0      -5.2
FF      ``u_fac.u_ram/wd_in[49]``                                    36.1         31.0      -5.2
FF      ``u_fifo.word[28]$_DFFE_PP_/SI``                             50.6         45.4      -5.2
FF      ``u_taps.active_re[278]$_SDFFE_PP0P_/D``                     41.8         36.6      -5.2
FF      ``u_array.g_unit[1].u_cmac.ir_part[1][1]$_DFF_P_/D``         51.0         45.9      -5.2
FF      ``u_mat.u_ram/wd_in[42]``                                    45.0         39.9      -5.2
FF      ``u_array.g_unit[0].u_cmac.ii[0]$_DFF_P_/D``                 40.6         35.4      -5.2
FF      ``u_array.g_unit[1].u_cmac.stream_acc_re[0]$_DFFE_PP_/D``    54.0         48.9      -5.2
FF      ``u_solver.u_factor.column_rinv[22]$_DFFE_PP_/D``            57.6         52.5      -5.1
FF      ``u_solver.u_factor.sum_re[0]$_DFFE_PP_/SI``                 50.0         44.8      -5.1
FF      ``u_taps.active_re[39]$_SDFFE_PP0P_/D``                      40.1         35.0      -5.1
FF      ``u_fac.u_ram/wd_in[37]``                                    41.8         36.7      -5.1
FF      ``u_taps.active_im[264]$_SDFFE_PP0P_/D``                     41.5         36.4      -5.1
FF      ``u_mat.u_ram/wd_in[46]``                                    41.9         36.7      -5.1
FF      ``u_tx_snap0.u_ram/ce_in``                                   35.0         29.9      -5.1
FF      ``u_mat.u_ram/wd_in[26]``                                    38.8         33.7      -5.1
FF      ``u_rx_snap1.u_ram/wd_in[31]``                               56.2         51.1      -5.1
FF      ``u_solver.max_diagonal[6]$_DFFE_PP_/SI``                    51.7         46.6      -5.1
FF      ``u_tx_snap2.u_ram/wd_in[1]``                                36.8         31.8      -5.1
FF      ``u_array.g_unit[0].u_cmac.product_re[42]$_DFF_P_/SI``       48.8         43.7      -5.1
FF      ``u_fac.u_ram/wd_in[29]``                                    34.2         29.1      -5.1
FF      ``u_taps.active_im[6]$_SDFFE_PP0P_/D``                       40.6         35.5      -5.1
FF      ``u_tx_snap1.u_ram/wd_in[2]``                                36.8         31.7      -5.1
FF      ``u_array.g_unit[0].u_cmac.rr[6]$_DFF_P_/D``                 42.5         37.5      -5.1
FF      ``u_taps.active_re[254]$_SDFFE_PP0P_/D``                     41.6         36.6      -5.0
FF      ``u_fac.u_ram/wd_in[13]``                                    36.6         31.6      -5.0
FF      ``u_array.g_unit[0].u_cmac.ii[2]$_DFF_P_/D``                 44.9         39.9      -5.0
FF      ``u_rx_snap1.u_ram/wd_in[20]``                               52.7         47.7      -5.0
FF      ``u_solver.u_factor.u_rsqrt.product[27]$_DFF_P_/D``          62.0         57.0      -5.0
FF      ``u_solver.u_factor.issue_xr[23]$_DFFE_PP_/SI``              45.0         40.0      -5.0
FF      ``u_taps.active_im[164]$_SDFFE_PP0P_/D``                     41.4         36.3      -5.0
FF      ``u_fac.u_ram/wd_in[27]``                                    41.5         36.5      -5.0
FF      ``u_solver.u_factor.tap_im[15]$_DFFE_PP_/SI``                50.5         45.5      -5.0
FF      ``u_array.g_unit[0].u_cmac.ii_part[2][11]$_DFF_P_/SI``       38.0         33.0      -5.0
FF      ``u_array.g_unit[0].u_cmac.rr_part[2][2]$_DFF_P_/D``         63.7         58.6      -5.0
FF      ``u_array.g_unit[2].u_cmac.ir_part[2][10]$_DFF_P_/SI``       43.8         38.8      -5.0
FF      ``u_mat.u_ram/wd_in[12]``                                    34.8         29.8      -5.0
FF      ``u_taps.active_re[42]$_SDFFE_PP0P_/D``                      40.6         35.6      -5.0
FF      ``u_tx_snap2.u_ram/addr_in[7]``                              38.9         33.9      -5.0
FF      ``u_tx_snap2.u_ram/ce_in``                                   38.4         33.4      -5.0
======  ===========================================================  ===========  ========  ==========
