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
SS      855        -0.9  -10.5  -5.0            +4.5
FF      18563      -0.9  -18.3  -3.8            +17.5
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
SS      30 to 40         23         -0.8  -2.5   -2.0            +0.4   12.5
SS      40 to 60         703        -0.6  -9.6   -3.2            +4.5   19.6
SS      60 and over      129        -2.8  -10.5  -8.8            -0.1   20.5
FF      under 17         132        +0.1  -1.9   -0.9            +3.3   11.9
FF      17 to 20         317        -0.2  -5.9   -1.8            +3.1   15.9
FF      20 to 30         6450       -0.5  -10.3  -2.1            +6.6   20.3
FF      30 to 40         4738       -0.9  -17.9  -3.7            +10.3  27.9
FF      40 to 60         6632       -1.2  -18.3  -4.5            +17.5  28.3
FF      60 and over      294        -3.7  -15.0  -8.2            -0.1   25.0
======  ===============  =========  ====  =====  ==============  =====  ================

The worst hold slack of each corner on the sign-off extraction, with the route stage's reading of the same
endpoint:

======  ======================================================  ===========  ========  ==========
corner  endpoint                                                route stage  sign-off  difference
======  ======================================================  ===========  ========  ==========
SS      ``u_array.g_unit[3].u_cmac.ii_part[0][11]$_DFF_P_/SI``  34.5         33.9      -0.6
FF      ``u_builder.ir_low[22]$_DFF_P_/SI``                     19.3         13.4      -5.9
======  ======================================================  ===========  ========  ==========

Endpoints that the sign-off extraction reads more than 5 ps worse than the route stage:

======  ==========================================================  ===========  ========  ==========
corner  endpoint                                                    route stage  sign-off  difference
======  ==========================================================  ===========  ========  ==========
SS      ``u_array.g_unit[3].u_cmac.ii[4]$_DFF_P_/D``                70.3         59.8      -10.5
SS      ``u_builder.ir_low[22]$_DFF_P_/SI``                         65.1         55.1      -10.0
SS      ``u_array.g_unit[2].u_cmac.ir[10]$_DFF_P_/D``               69.5         59.6      -10.0
SS      ``u_array.g_unit[0].u_cmac.ir[3]$_DFF_P_/D``                68.0         58.2      -9.8
SS      ``u_array.g_unit[1].u_cmac.ri[10]$_DFF_P_/D``               53.5         43.9      -9.6
SS      ``u_array.g_unit[3].u_cmac.ir[9]$_DFF_P_/D``                65.4         56.3      -9.2
SS      ``u_array.g_unit[0].u_cmac.ri[2]$_DFF_P_/D``                67.7         58.5      -9.2
SS      ``u_array.g_unit[3].u_cmac.ii[3]$_DFF_P_/D``                59.1         50.1      -9.0
SS      ``u_array.g_unit[3].u_cmac.ii[7]$_DFF_P_/D``                62.5         53.5      -9.0
SS      ``u_array.g_unit[0].u_cmac.ir[5]$_DFF_P_/D``                64.7         56.3      -8.5
SS      ``u_array.g_unit[3].u_cmac.rr[0]$_DFF_P_/D``                63.8         55.6      -8.2
SS      ``u_array.g_unit[0].u_cmac.ir[9]$_DFF_P_/D``                46.7         38.7      -8.0
SS      ``u_array.g_unit[3].u_cmac.ri[9]$_DFF_P_/D``                57.5         49.6      -7.9
SS      ``u_array.g_unit[3].u_cmac.ii[5]$_DFF_P_/D``                60.8         53.0      -7.8
SS      ``u_array.g_unit[0].u_cmac.rr[0]$_DFF_P_/D``                64.8         57.1      -7.7
SS      ``u_solver.u_factor.u_rsqrt.value[2]$_DFFE_PP_/SI``         62.9         55.2      -7.6
SS      ``u_array.g_unit[3].u_cmac.ii[9]$_DFF_P_/D``                59.8         52.2      -7.6
SS      ``u_array.g_unit[3].u_cmac.ii[1]$_DFF_P_/D``                64.1         56.6      -7.5
SS      ``u_array.g_unit[0].u_cmac.rr[9]$_DFF_P_/D``                42.1         34.7      -7.4
SS      ``u_tx_ingress.x2_q[15]$_SDFFE_PP0P_/SI``                   67.1         59.9      -7.3
SS      ``u_array.g_unit[0].u_cmac.ir[6]$_DFF_P_/D``                61.2         54.0      -7.2
SS      ``u_builder.ri_high[19]$_DFF_P_/SI``                        63.0         56.1      -6.9
SS      ``u_array.g_unit[0].u_cmac.ir[8]$_DFF_P_/D``                50.5         43.7      -6.8
SS      ``u_array.g_unit[2].u_cmac.ir[11]$_DFF_P_/D``               64.9         58.3      -6.6
SS      ``u_array.g_unit[0].u_cmac.ir[4]$_DFF_P_/D``                57.5         50.9      -6.6
SS      ``u_array.g_unit[1].u_cmac.ii[10]$_DFF_P_/D``               63.7         57.2      -6.5
SS      ``u_array.g_unit[0].u_cmac.rr[11]$_DFF_P_/D``               48.4         42.0      -6.4
SS      ``u_array.g_unit[0].u_cmac.ir[10]$_DFF_P_/D``               51.9         45.5      -6.4
SS      ``u_array.g_unit[1].u_cmac.ir[10]$_DFF_P_/D``               61.8         55.6      -6.2
SS      ``u_array.g_unit[2].u_cmac.rr[0]$_DFF_P_/D``                62.4         56.2      -6.1
SS      ``u_array.g_unit[1].u_cmac.rr[10]$_DFF_P_/D``               51.9         45.8      -6.1
SS      ``u_array.g_unit[0].u_cmac.ii[0]$_DFF_P_/D``                58.9         52.8      -6.1
SS      ``u_array.g_unit[0].u_cmac.ri[8]$_DFF_P_/D``                62.1         56.1      -6.0
SS      ``u_array.g_unit[0].u_cmac.ri[9]$_DFF_P_/D``                48.1         42.2      -6.0
SS      ``u_builder.ri_high[16]$_DFF_P_/SI``                        61.3         55.3      -6.0
SS      ``u_array.g_unit[2].u_cmac.rr[9]$_DFF_P_/D``                50.1         44.2      -5.9
SS      ``u_array.g_unit[2].u_cmac.rr[10]$_DFF_P_/D``               57.6         51.9      -5.8
SS      ``u_array.g_unit[0].u_cmac.rr[10]$_DFF_P_/D``               51.0         45.2      -5.7
SS      ``u_out.ul_q[10]$_SDFFE_PP0P_/SI``                          61.4         55.6      -5.7
SS      ``u_array.g_unit[1].u_cmac.ri[8]$_DFF_P_/D``                63.5         58.2      -5.3
SS      ``u_array.g_unit[2].u_cmac.ri_part[2][20]$_DFF_P_/SI``      62.0         56.9      -5.1
SS      ``u_tx_ingress.offer_tx0_q[11]$_DFF_P_/SI``                 59.8         54.7      -5.1
SS      ``u_tx_ingress.strobe_count[4]$_SDFFE_PP0P_/SI``            54.7         49.6      -5.1
SS      ``u_array.g_unit[0].u_cmac.rr[8]$_DFF_P_/D``                55.5         50.5      -5.0
FF      ``u_mat.u_ram/addr_in[1]``                                  57.9         39.6      -18.3
FF      ``u_fac.u_ram/addr_in[6]``                                  33.6         15.7      -17.9
FF      ``u_mat.u_ram/addr_in[3]``                                  52.7         35.4      -17.3
FF      ``u_mat.u_ram/ce_in``                                       37.3         21.6      -15.7
FF      ``u_mat.u_ram/addr_in[0]``                                  52.2         37.0      -15.2
FF      ``u_snapshot.tx_data[0][1]$_DFFE_PP_/SI``                   63.1         48.2      -15.0
FF      ``u_snapshot.tx_data[3][3]$_DFFE_PP_/SI``                   66.0         51.9      -14.1
FF      ``u_snapshot.tx_data[0][6]$_DFFE_PP_/SI``                   62.4         48.3      -14.1
FF      ``u_mat.u_ram/addr_in[7]``                                  41.5         28.6      -12.8
FF      ``u_fac.u_ram/addr_in[0]``                                  44.5         31.7      -12.8
FF      ``u_read.word_tag[3]$_DFFE_PP_/SI``                         53.0         40.5      -12.5
FF      ``u_mat.u_ram/addr_in[5]``                                  41.9         29.6      -12.3
FF      ``u_out.near_word[6]$_DFF_P_/D``                            58.4         46.2      -12.1
FF      ``u_fac.u_ram/addr_in[5]``                                  54.4         42.5      -11.9
FF      ``u_fac.u_ram/wd_in[31]``                                   46.9         35.0      -11.9
FF      ``u_fac.u_ram/wd_in[3]``                                    45.0         33.0      -11.9
FF      ``u_out.near_word[2]$_DFF_P_/D``                            70.5         58.6      -11.9
FF      ``u_fac.u_ram/wd_in[0]``                                    41.6         30.0      -11.6
FF      ``u_fac.u_ram/wd_in[1]``                                    41.5         30.2      -11.4
FF      ``u_tx_snap2.u_ram/addr_in[0]``                             48.5         37.5      -11.0
FF      ``u_mat.u_ram/addr_in[6]``                                  41.5         30.5      -11.0
FF      ``u_out.near_word[12]$_DFF_P_/D``                           70.3         59.5      -10.9
FF      ``u_fac.u_ram/wd_in[32]``                                   42.9         32.1      -10.8
FF      ``u_fac.u_ram/wd_in[2]``                                    41.4         30.9      -10.5
FF      ``u_mat.u_ram/wd_in[48]``                                   40.2         29.8      -10.4
FF      ``u_out.near_word[24]$_DFF_P_/SI``                          50.8         40.4      -10.4
FF      ``u_mat.u_ram/wd_in[22]``                                   42.8         32.4      -10.4
FF      ``u_tx_snap0.u_ram/we_in``                                  29.3         19.0      -10.3
FF      ``u_array.g_unit[3].u_cmac.product_im[47]$_DFF_P_/SI``      68.0         57.8      -10.2
FF      ``u_mat.u_ram/wd_in[21]``                                   39.1         28.9      -10.2
FF      ``u_tx_ingress.pin_tx0_i[1]$_DFF_P_/SI``                    36.0         25.8      -10.2
FF      ``u_fac.u_ram/wd_in[63]``                                   37.0         26.8      -10.1
FF      ``u_fac.u_ram/wd_in[19]``                                   44.4         34.3      -10.1
FF      ``u_mat.u_ram/wd_in[12]``                                   39.9         29.9      -10.1
FF      ``u_fac.u_ram/wd_in[35]``                                   44.2         34.2      -10.1
FF      ``u_fac.u_ram/wd_in[25]``                                   41.6         31.5      -10.0
FF      ``u_fac.u_ram/wd_in[16]``                                   40.3         30.3      -10.0
FF      ``u_fac.u_ram/wd_in[37]``                                   42.8         32.7      -10.0
FF      ``u_fac.u_ram/wd_in[18]``                                   39.9         29.9      -10.0
FF      ``u_solver.operand_yr[3][7]$_DFFE_PP_/D``                   65.5         55.6      -9.9
FF      ``u_mat.u_ram/wd_in[16]``                                   38.5         28.6      -9.9
FF      ``u_out.far_word[24]$_DFF_P_/D``                            68.3         58.4      -9.9
FF      ``u_solver.u_factor.u_rsqrt.pair_high[26]$_DFF_P_/SI``      45.1         35.2      -9.9
FF      ``u_fac.u_ram/wd_in[6]``                                    39.9         30.0      -9.9
FF      ``u_tx_snap2.u_ram/ce_in``                                  48.4         38.5      -9.9
FF      ``u_mat.u_ram/wd_in[8]``                                    41.1         31.2      -9.9
FF      ``u_mat.u_ram/wd_in[17]``                                   38.7         28.8      -9.9
FF      ``u_fac.u_ram/wd_in[15]``                                   40.9         31.1      -9.8
FF      ``u_mat.u_ram/wd_in[24]``                                   39.1         29.3      -9.8
FF      ``u_fac.u_ram/wd_in[9]``                                    40.0         30.2      -9.8
FF      ``u_fac.u_ram/wd_in[28]``                                   42.5         32.7      -9.8
FF      ``u_mat.u_ram/wd_in[11]``                                   39.2         29.4      -9.8
FF      ``u_mat.u_ram/wd_in[19]``                                   40.5         30.7      -9.8
FF      ``u_mat.u_ram/wd_in[9]``                                    38.1         28.4      -9.7
FF      ``u_fac.u_ram/wd_in[17]``                                   40.3         30.6      -9.7
FF      ``u_fac.u_ram/wd_in[34]``                                   42.1         32.4      -9.7
FF      ``u_mat.u_ram/wd_in[40]``                                   42.1         32.4      -9.7
FF      ``u_mat.u_ram/wd_in[20]``                                   39.9         30.2      -9.7
FF      ``u_snapshot.tx_snap_addr[21]$_DFFE_PP_/SI``                48.8         39.2      -9.6
FF      ``u_mat.u_ram/wd_in[14]``                                   39.0         29.4      -9.6
FF      ``u_fac.u_ram/wd_in[10]``                                   41.0         31.6      -9.5
FF      ``u_fac.u_ram/wd_in[21]``                                   43.1         33.6      -9.5
FF      ``u_fac.u_ram/addr_in[2]``                                  53.0         43.6      -9.4
FF      ``u_fac.u_ram/wd_in[22]``                                   41.5         32.1      -9.4
FF      ``u_fac.u_ram/wd_in[12]``                                   40.4         31.0      -9.4
FF      ``u_fac.u_ram/wd_in[44]``                                   39.2         29.8      -9.4
FF      ``u_mat.u_ram/wd_in[38]``                                   42.0         32.6      -9.4
FF      ``u_fac.u_ram/addr_in[4]``                                  34.8         25.4      -9.4
FF      ``u_mat.u_ram/wd_in[15]``                                   39.9         30.6      -9.4
FF      ``u_mat.u_ram/wd_in[39]``                                   40.3         31.0      -9.3
FF      ``u_fac.u_ram/wd_in[20]``                                   40.9         31.6      -9.3
FF      ``u_fac.u_ram/wd_in[36]``                                   39.7         30.4      -9.3
FF      ``u_fac.u_ram/wd_in[55]``                                   41.7         32.4      -9.3
FF      ``u_mat.u_ram/wd_in[42]``                                   40.1         30.8      -9.3
FF      ``u_mat.u_ram/wd_in[5]``                                    39.5         30.2      -9.3
FF      ``u_fac.u_ram/wd_in[39]``                                   41.6         32.4      -9.3
FF      ``u_mat.u_ram/wd_in[23]``                                   42.4         33.2      -9.2
FF      ``u_mat.u_ram/wd_in[18]``                                   38.5         29.2      -9.2
FF      ``u_mat.u_ram/wd_in[2]``                                    40.3         31.1      -9.2
FF      ``u_tx_snap0.u_ram/wd_in[37]``                              66.7         57.5      -9.2
FF      ``u_fac.u_ram/wd_in[40]``                                   43.9         34.7      -9.2
FF      ``u_mat.u_ram/wd_in[13]``                                   38.2         29.1      -9.1
FF      ``u_mat.u_ram/wd_in[32]``                                   39.3         30.1      -9.1
FF      ``u_solver.u_factor.issue_yi[13]$_DFFE_PP_/D``              65.1         56.0      -9.1
FF      ``u_fac.u_ram/wd_in[41]``                                   44.0         34.9      -9.1
FF      ``u_fac.u_ram/wd_in[5]``                                    39.2         30.1      -9.1
FF      ``u_mat.u_ram/wd_in[6]``                                    38.2         29.1      -9.1
FF      ``u_fac.u_ram/wd_in[8]``                                    39.4         30.4      -9.1
FF      ``u_fac.u_ram/wd_in[45]``                                   40.4         31.3      -9.1
FF      ``u_mat.u_ram/wd_in[36]``                                   40.1         31.1      -9.0
FF      ``u_out.far_word[15]$_DFF_P_/D``                            67.8         58.8      -9.0
FF      ``u_fac.u_ram/wd_in[24]``                                   40.1         31.1      -9.0
FF      ``u_fac.u_ram/wd_in[7]``                                    37.8         28.8      -9.0
FF      ``u_fac.u_ram/wd_in[33]``                                   42.9         33.9      -9.0
FF      ``u_mat.u_ram/wd_in[25]``                                   40.4         31.4      -9.0
FF      ``u_solver.u_readout.out_im[19]$_DFF_P_/SI``                43.3         34.3      -9.0
FF      ``u_out.far_word[22]$_DFF_P_/D``                            48.4         39.5      -9.0
FF      ``u_fac.u_ram/wd_in[42]``                                   39.6         30.6      -8.9
FF      ``u_mat.u_ram/wd_in[44]``                                   40.4         31.4      -8.9
FF      ``u_fac.u_ram/wd_in[14]``                                   39.4         30.5      -8.9
FF      ``u_fac.u_ram/wd_in[23]``                                   44.5         35.6      -8.9
FF      ``u_mat.u_ram/wd_in[28]``                                   40.6         31.7      -8.9
FF      ``u_mat.u_ram/wd_in[3]``                                    40.4         31.6      -8.9
FF      ``u_mat.u_ram/wd_in[43]``                                   39.4         30.6      -8.8
FF      ``u_solver.operand_xr[1][9]$_DFFE_PP_/SI``                  52.2         43.3      -8.8
FF      ``u_mat.u_ram/wd_in[33]``                                   39.3         30.5      -8.8
FF      ``u_array.g_unit[0].u_cmac.yr[2]$_DFFE_PP_/D``              65.5         56.7      -8.8
FF      ``u_fac.u_ram/wd_in[11]``                                   41.7         32.9      -8.8
FF      ``u_mat.u_ram/wd_in[10]``                                   38.5         29.8      -8.8
FF      ``u_fac.u_ram/wd_in[13]``                                   39.9         31.1      -8.8
FF      ``u_array.g_unit[3].u_cmac.stream_2$_DFF_P_/D``             46.0         37.3      -8.8
FF      ``u_snapshot.tx_data[1][8]$_DFFE_PP_/D``                    66.1         57.4      -8.7
FF      ``u_mat.u_ram/wd_in[34]``                                   40.6         31.8      -8.7
FF      ``u_mat.u_ram/wd_in[0]``                                    39.3         30.6      -8.7
FF      ``u_mat.u_ram/wd_in[26]``                                   41.0         32.3      -8.7
FF      ``u_tx_snap3.u_ram/ce_in``                                  38.0         29.4      -8.7
FF      ``u_fac.u_ram/wd_in[26]``                                   41.6         33.0      -8.6
FF      ``u_tx_snap2.u_ram/addr_in[3]``                             41.6         33.0      -8.6
FF      ``u_mat.u_ram/wd_in[45]``                                   41.0         32.5      -8.6
FF      ``u_out.far_word[26]$_DFF_P_/D``                            46.8         38.2      -8.6
FF      ``u_solver.operand_yr[2][5]$_DFFE_PP_/D``                   65.6         57.1      -8.6
FF      ``u_out.far_word[11]$_DFF_P_/SI``                           36.2         27.7      -8.5
FF      ``u_mat.u_ram/wd_in[1]``                                    36.8         28.3      -8.5
FF      ``u_mat.u_ram/wd_in[41]``                                   38.9         30.4      -8.5
FF      ``u_mat.u_ram/wd_in[35]``                                   42.1         33.6      -8.5
FF      ``u_mat.u_ram/wd_in[37]``                                   39.1         30.6      -8.5
FF      ``u_solver.operand_yr[2][7]$_DFFE_PP_/D``                   67.0         58.5      -8.4
FF      ``u_solver.operand_xr[3][11]$_DFFE_PP_/D``                  59.9         51.5      -8.4
FF      ``u_mat.u_ram/wd_in[7]``                                    40.0         31.6      -8.4
FF      ``u_tx_snap2.u_ram/wd_in[5]``                               41.9         33.7      -8.2
FF      ``u_fac.u_ram/wd_in[4]``                                    40.7         32.5      -8.2
FF      ``u_fac.u_ram/wd_in[43]``                                   41.2         33.0      -8.2
FF      ``u_taps.shadow_re[260]$_SDFFE_PP0P_/D``                    50.0         41.8      -8.2
FF      ``u_taps.shadow_re[68]$_SDFFE_PP0P_/D``                     49.2         41.1      -8.1
FF      ``u_array.g_unit[0].u_cmac.ii[4]$_DFF_P_/D``                40.7         32.6      -8.1
FF      ``u_array.g_unit[3].u_cmac.rr[26]$_DFF_P_/D``               60.6         52.6      -8.1
FF      ``u_mat.u_ram/addr_in[2]``                                  39.3         31.2      -8.0
FF      ``u_tx_snap3.u_ram/wd_in[5]``                               41.0         33.0      -8.0
FF      ``u_array.g_unit[0].u_cmac.product_im[15]$_DFF_P_/SI``      58.3         50.3      -8.0
FF      ``u_solver.operand_yr[2][14]$_DFFE_PP_/SI``                 46.4         38.4      -7.9
FF      ``u_array.g_unit[1].u_cmac.ri[9]$_DFF_P_/D``                38.1         30.2      -7.9
FF      ``u_fac.u_ram/wd_in[56]``                                   34.3         26.4      -7.9
FF      ``u_fac.u_ram/wd_in[52]``                                   33.6         25.7      -7.9
FF      ``u_solver.u_factor.u_rsqrt.wait_count[1]$_DFFE_PP_/SI``    29.1         21.2      -7.9
FF      ``u_solver.mat_addr[3]$_DFFE_PP_/SI``                       51.9         44.0      -7.9
FF      ``u_snapshot.history[0][21]$_SDFFE_PP0P_/D``                51.9         44.0      -7.9
FF      ``u_solver.mat_wd[27]$_DFFE_PP_/SI``                        67.1         59.2      -7.8
FF      ``u_array.g_unit[2].u_cmac.ir_part[1][12]$_DFF_P_/SI``      43.8         36.0      -7.8
FF      ``u_array.g_unit[1].u_cmac.product_re[31]$_DFF_P_/D``       62.4         54.6      -7.8
FF      ``u_out.far_word[28]$_DFF_P_/D``                            41.7         33.9      -7.8
FF      ``u_mat.u_ram/wd_in[29]``                                   35.6         27.9      -7.8
FF      ``u_solver.u_factor.issue_yr[21]$_DFFE_PP_/SI``             54.9         47.1      -7.8
FF      ``u_array.g_unit[0].u_cmac.xi[8]$_DFFE_PP_/D``              55.4         47.6      -7.8
FF      ``u_rx_snap1.u_ram/we_in``                                  33.6         25.8      -7.8
FF      ``u_fac.u_ram/wd_in[51]``                                   32.6         24.9      -7.7
FF      ``u_array.g_unit[3].u_cmac.rr[8]$_DFF_P_/SI``               35.9         28.2      -7.7
FF      ``u_tx_ingress.pin_tx1_q[12]$_DFF_P_/D``                    28.9         21.2      -7.7
FF      ``u_snapshot.tx_snap_addr[25]$_DFFE_PP_/SI``                52.6         44.9      -7.7
FF      ``u_array.g_unit[0].u_cmac.ii[11]$_DFF_P_/D``               44.0         36.3      -7.6
FF      ``u_out.near_word[13]$_DFF_P_/D``                           55.8         48.2      -7.6
FF      ``u_fac.u_ram/wd_in[61]``                                   32.3         24.7      -7.6
FF      ``u_array.g_unit[0].u_cmac.ii[13]$_DFF_P_/D``               54.3         46.7      -7.6
FF      ``u_mat.u_ram/addr_in[4]``                                  37.2         29.7      -7.6
FF      ``u_mat.u_ram/wd_in[4]``                                    40.4         32.8      -7.6
FF      ``u_snapshot.tx_data[0][62]$_DFFE_PP_/D``                   51.1         43.5      -7.6
FF      ``u_snapshot.tx_data[0][60]$_DFFE_PP_/D``                   51.3         43.7      -7.5
FF      ``u_snapshot.tx_data[0][53]$_DFFE_PP_/SI``                  54.9         47.4      -7.5
FF      ``u_tx_snap1.u_ram/wd_in[37]``                              66.0         58.4      -7.5
FF      ``u_tx_ingress.pin_tx1_q[14]$_DFF_P_/D``                    29.4         21.9      -7.5
FF      ``u_snapshot.tx_data[0][63]$_DFFE_PP_/D``                   51.5         44.0      -7.5
FF      ``u_array.g_unit[0].u_cmac.ir[22]$_DFF_P_/D``               64.9         57.5      -7.5
FF      ``u_tx_snap2.u_ram/addr_in[5]``                             37.6         30.2      -7.4
FF      ``u_fac.u_ram/wd_in[30]``                                   42.5         35.2      -7.4
FF      ``u_array.g_unit[3].u_cmac.ri[12]$_DFF_P_/D``               47.0         39.6      -7.4
FF      ``u_builder.base_word[13]$_SDFFE_PP0P_/SI``                 41.3         34.0      -7.4
FF      ``u_fac.u_ram/wd_in[53]``                                   33.5         26.1      -7.3
FF      ``u_array.g_unit[2].u_cmac.xr[18]$_DFFE_PP_/D``             64.9         57.6      -7.3
FF      ``u_array.g_unit[0].u_cmac.product_im[5]$_DFF_P_/SI``       47.9         40.6      -7.3
FF      ``u_fac.u_ram/wd_in[50]``                                   32.1         24.9      -7.3
FF      ``u_array.g_unit[0].u_cmac.rr[2]$_DFF_P_/D``                36.3         29.1      -7.2
FF      ``u_tx_ingress.pin_tx1_q[13]$_DFF_P_/D``                    28.3         21.0      -7.2
FF      ``u_array.g_unit[2].u_cmac.ir_part[1][4]$_DFF_P_/SI``       45.7         38.5      -7.2
FF      ``u_tx_snap1.u_ram/wd_in[5]``                               33.9         26.7      -7.2
FF      ``u_fac.u_ram/we_in``                                       33.5         26.3      -7.1
FF      ``u_array.g_unit[2].u_cmac.ir_part[1][11]$_DFF_P_/SI``      40.5         33.4      -7.1
FF      ``u_out.near_word[31]$_DFF_P_/D``                           65.5         58.4      -7.1
FF      ``u_fac.u_ram/wd_in[49]``                                   33.8         26.7      -7.1
FF      ``u_array.g_unit[2].u_cmac.ir_part[0][14]$_DFF_P_/SI``      54.7         47.6      -7.1
FF      ``u_snapshot.tx_snap_addr[18]$_DFFE_PP_/SI``                52.9         45.9      -7.0
FF      ``u_builder.product_im[5]$_DFF_P_/D``                       53.8         46.8      -7.0
FF      ``u_tx_ingress.pin_tx1_q[9]$_DFF_P_/D``                     28.0         21.0      -7.0
FF      ``u_tx_ingress.pin_tx0_q[7]$_DFF_P_/D``                     26.0         19.0      -7.0
FF      ``u_tx_ingress.pin_tx1_q[10]$_DFF_P_/D``                    28.6         21.6      -7.0
FF      ``u_snapshot.history[0][28]$_SDFFE_PP0P_/D``                64.5         57.5      -7.0
FF      ``u_array.g_unit[0].u_cmac.yi[8]$_DFFE_PP_/D``              61.1         54.1      -7.0
FF      ``u_fac.u_ram/addr_in[7]``                                  37.1         30.1      -7.0
FF      ``u_mat.u_ram/wd_in[53]``                                   33.5         26.5      -7.0
FF      ``u_fac.u_ram/wd_in[46]``                                   32.3         25.3      -7.0
FF      ``u_tx_ingress.pin_tx1_q[4]$_DFF_P_/D``                     26.8         19.9      -6.9
FF      ``u_array.g_unit[2].u_cmac.xr[22]$_DFFE_PP_/D``             63.7         56.8      -6.9
FF      ``u_mat.u_ram/wd_in[52]``                                   34.0         27.1      -6.9
FF      ``u_array.g_unit[3].u_cmac.ri[47]$_DFF_P_/D``               41.2         34.3      -6.9
FF      ``u_builder.product_im[14]$_DFF_P_/D``                      59.0         52.1      -6.9
FF      ``u_array.g_unit[0].u_cmac.ri[12]$_DFF_P_/D``               59.3         52.4      -6.9
FF      ``u_tx_snap0.u_ram/wd_in[41]``                              41.5         34.6      -6.8
FF      ``u_fac.u_ram/addr_in[3]``                                  37.9         31.1      -6.8
FF      ``u_fac.u_ram/wd_in[59]``                                   41.8         35.0      -6.8
FF      ``u_tx_snap0.u_ram/wd_in[42]``                              59.7         52.9      -6.8
FF      ``u_fac.u_ram/wd_in[29]``                                   43.7         36.9      -6.8
FF      ``u_array.g_unit[0].u_cmac.conj_0$_DFFE_PP_/D``             59.6         52.9      -6.8
FF      ``u_read.fifo_ovf$_SDFF_PP0_/D``                            62.3         55.5      -6.7
FF      ``u_array.g_unit[2].u_cmac.yi[3]$_DFFE_PP_/D``              61.9         55.2      -6.7
FF      ``u_tx_ingress.pin_tx1_q[3]$_DFF_P_/D``                     26.0         19.3      -6.7
FF      ``u_array.g_unit[3].u_cmac.ri[45]$_DFF_P_/D``               44.9         38.2      -6.7
FF      ``u_fac.u_ram/wd_in[62]``                                   32.3         25.6      -6.7
FF      ``u_solver.u_factor.u_rsqrt.value[2]$_DFFE_PP_/SI``         24.9         18.2      -6.7
FF      ``u_snapshot.history[0][43]$_SDFFE_PP0P_/D``                53.6         46.9      -6.7
FF      ``u_solver.operand_xr[3][10]$_DFFE_PP_/D``                  60.6         53.9      -6.7
FF      ``u_solver.u_factor.u_rsqrt.mantissa[16]$_SDFFE_PP0P_/SI``  51.6         44.9      -6.7
FF      ``u_out.near_word[22]$_DFF_P_/D``                           62.8         56.1      -6.6
FF      ``u_array.g_unit[0].u_cmac.ri_part[2][19]$_DFF_P_/SI``      60.3         53.6      -6.6
FF      ``u_array.g_unit[3].u_cmac.ri[46]$_DFF_P_/D``               47.2         40.6      -6.6
FF      ``u_tx_ingress.pin_tx1_q[6]$_DFF_P_/D``                     26.9         20.2      -6.6
FF      ``u_snapshot.tx_data[0][38]$_DFFE_PP_/SI``                  53.5         46.9      -6.6
FF      ``u_mat.u_ram/wd_in[61]``                                   43.2         36.6      -6.6
FF      ``u_snapshot.tx_data[3][59]$_DFFE_PP_/D``                   63.2         56.6      -6.6
FF      ``u_solver.operand_xr[3][14]$_DFFE_PP_/D``                  62.4         55.9      -6.6
FF      ``u_fac.u_ram/ce_in``                                       37.9         31.4      -6.6
FF      ``u_tx_ingress.pin_tx1_i[15]$_DFF_P_/D``                    26.5         19.9      -6.6
FF      ``u_solver.operand_yi[3][13]$_DFFE_PP_/D``                  60.7         54.1      -6.5
FF      ``u_fac.u_ram/addr_in[1]``                                  41.7         35.2      -6.5
FF      ``u_fac.u_ram/wd_in[57]``                                   40.0         33.5      -6.5
FF      ``u_tx_ingress.pin_tx0_q[9]$_DFF_P_/D``                     35.2         28.7      -6.5
FF      ``u_array.g_unit[2].u_cmac.xr[17]$_DFFE_PP_/D``             60.5         54.0      -6.5
FF      ``u_fac.u_ram/wd_in[38]``                                   42.0         35.5      -6.5
FF      ``u_tx_ingress.pin_tx1_i[0]$_DFF_P_/D``                     35.0         28.5      -6.5
FF      ``u_snapshot.tx_data[3][63]$_DFFE_PP_/D``                   64.6         58.1      -6.5
FF      ``u_regs.sw_tap_im[6]$_DFFE_PP_/SI``                        50.7         44.2      -6.5
FF      ``u_snapshot.tx_data[3][60]$_DFFE_PP_/D``                   65.5         59.0      -6.5
FF      ``u_array.g_unit[0].u_cmac.yr[1]$_DFFE_PP_/D``              56.2         49.7      -6.5
FF      ``u_array.g_unit[3].u_cmac.ri[39]$_DFF_P_/D``               57.7         51.2      -6.5
FF      ``u_fifo.read_pointer[1]$_DFF_P_/SI``                       62.0         55.6      -6.5
FF      ``u_solver.operand_xr[3][12]$_DFFE_PP_/SI``                 47.0         40.6      -6.5
FF      ``u_array.g_unit[1].u_cmac.ri[7]$_DFF_P_/D``                41.2         34.7      -6.4
FF      ``u_solver.u_factor.y_im[13]$_DFFE_PP_/D``                  60.9         54.4      -6.4
FF      ``u_solver.u_factor.issue_yi[11]$_DFFE_PP_/D``              60.7         54.3      -6.4
FF      ``u_fac.u_ram/wd_in[58]``                                   32.2         25.8      -6.4
FF      ``u_array.delay_line[30]$_SDFFE_PP0P_/SI``                  51.7         45.3      -6.4
FF      ``u_tx_ingress.pin_tx1_i[13]$_DFF_P_/D``                    26.5         20.1      -6.4
FF      ``u_tx_ingress.pin_tx1_i[2]$_DFF_P_/D``                     34.7         28.3      -6.4
FF      ``u_tx_ingress.pin_tx1_q[8]$_DFF_P_/D``                     28.6         22.3      -6.4
FF      ``u_solver.operand_xi[2][9]$_DFFE_PP_/D``                   65.1         58.8      -6.4
FF      ``u_tx_snap1.u_ram/wd_in[42]``                              55.8         49.4      -6.3
FF      ``u_tx_ingress.pin_tx0_q[6]$_DFF_P_/D``                     25.0         18.7      -6.3
FF      ``u_array.g_unit[0].u_cmac.ri[15]$_DFF_P_/D``               57.9         51.6      -6.3
FF      ``u_array.g_unit[1].u_cmac.yr[7]$_DFFE_PP_/SI``             55.6         49.3      -6.3
FF      ``u_tx_snap0.u_ram/wd_in[5]``                               32.8         26.5      -6.3
FF      ``u_array.g_unit[3].u_cmac.ri[42]$_DFF_P_/D``               47.3         41.0      -6.3
FF      ``u_tx_ingress.pin_tx1_i[14]$_DFF_P_/D``                    27.1         20.8      -6.3
FF      ``u_array.g_unit[0].u_cmac.ri[7]$_DFF_P_/D``                35.1         28.9      -6.2
FF      ``u_solver.second_address[1]$_DFFE_PP_/SI``                 46.5         40.3      -6.2
FF      ``u_tx_ingress.pin_tx0_i[5]$_DFF_P_/D``                     25.1         18.9      -6.2
FF      ``u_solver.u_factor.sum_re[15]$_DFFE_PP_/SI``               54.9         48.7      -6.2
FF      ``u_tx_ingress.pin_tx1_i[10]$_DFF_P_/D``                    25.8         19.6      -6.2
FF      ``u_tx_ingress.pin_tx1_q[1]$_DFF_P_/D``                     25.7         19.5      -6.2
FF      ``u_array.g_unit[3].u_cmac.yi[8]$_DFFE_PP_/D``              47.7         41.5      -6.2
FF      ``u_solver.u_factor.issue_yi[0]$_DFFE_PP_/D``               56.8         50.6      -6.2
FF      ``u_tx_snap2.u_ram/we_in``                                  34.8         28.7      -6.2
FF      ``u_tx_ingress.pin_tx0_q[13]$_DFF_P_/D``                    34.6         28.5      -6.2
FF      ``u_solver.u_factor.y_im[14]$_DFFE_PP_/D``                  63.6         57.4      -6.2
FF      ``u_array.delay_line[67]$_SDFFE_PP0P_/D``                   59.2         53.1      -6.1
FF      ``u_array.g_unit[1].u_cmac.ii[14]$_DFF_P_/D``               30.4         24.2      -6.1
FF      ``u_tx_ingress.pin_tx0_q[8]$_DFF_P_/D``                     24.8         18.7      -6.1
FF      ``u_array.g_unit[0].u_cmac.product_re[47]$_DFF_P_/SI``      49.9         43.8      -6.1
FF      ``u_array.delay_line[247]$_SDFFE_PP0P_/SI``                 44.7         38.6      -6.1
FF      ``u_tx_ingress.pin_tx0_q[15]$_DFF_P_/D``                    24.3         18.2      -6.1
FF      ``u_tx_ingress.pin_tx1_i[1]$_DFF_P_/D``                     34.0         27.9      -6.1
FF      ``u_array.g_unit[2].u_cmac.ii[6]$_DFF_P_/D``                34.7         28.6      -6.1
FF      ``u_array.g_unit[2].u_cmac.xi[16]$_DFFE_PP_/D``             55.5         49.4      -6.1
FF      ``u_solver.u_factor.y_im[3]$_DFFE_PP_/D``                   63.0         56.9      -6.1
FF      ``u_tx_snap0.u_ram/wd_in[19]``                              35.4         29.3      -6.1
FF      ``u_array.g_unit[0].u_cmac.ii[5]$_DFF_P_/D``                32.9         26.9      -6.1
FF      ``u_tx_ingress.pin_valid1$_SDFF_PP0_/D``                    36.7         30.6      -6.1
FF      ``u_solver.operand_yr[2][8]$_DFFE_PP_/D``                   59.5         53.5      -6.0
FF      ``u_tx_ingress.offer_valid1$_SDFF_PP0_/D``                  50.6         44.6      -6.0
FF      ``u_array.est_i[1]$_SDFFE_PP0P_/D``                         44.1         38.1      -6.0
FF      ``u_array.g_unit[0].u_cmac.xi[21]$_DFFE_PP_/D``             64.0         58.0      -6.0
FF      ``u_out.far_word[27]$_DFF_P_/D``                            65.9         59.8      -6.0
FF      ``u_solver.u_factor.load[0][2]$_SDFF_PP0_/SI``              62.9         56.8      -6.0
FF      ``u_tx_ingress.pin_tx0_i[1]$_DFF_P_/D``                     25.6         19.6      -6.0
FF      ``u_tx_ingress.pin_tx1_q[2]$_DFF_P_/D``                     26.6         20.6      -6.0
FF      ``u_tx_ingress.pin_tx0_i[2]$_DFF_P_/D``                     24.9         18.9      -6.0
FF      ``u_array.g_unit[2].u_cmac.conj_1$_DFF_P_/SI``              46.8         40.8      -6.0
FF      ``u_array.g_unit[3].u_cmac.clear_2$_DFF_P_/D``              26.5         20.5      -6.0
FF      ``u_out.near_word[25]$_DFF_P_/D``                           65.4         59.4      -6.0
FF      ``u_solver.mat_addr[0]$_DFFE_PP_/SI``                       48.7         42.7      -6.0
FF      ``u_tx_ingress.pin_tx1_q[7]$_DFF_P_/D``                     26.6         20.7      -6.0
FF      ``u_tx_ingress.pin_tx1_i[12]$_DFF_P_/D``                    25.3         19.3      -6.0
FF      ``u_tx_ingress.pin_tx1_i[11]$_DFF_P_/D``                    25.5         19.6      -5.9
FF      ``u_array.g_unit[1].u_cmac.ii[18]$_DFF_P_/D``               54.6         48.7      -5.9
FF      ``u_mat.u_ram/wd_in[51]``                                   40.9         34.9      -5.9
FF      ``u_tx_ingress.pin_tx1_q[0]$_DFF_P_/D``                     25.9         20.0      -5.9
FF      ``u_builder.ir_low[22]$_DFF_P_/SI``                         19.3         13.4      -5.9
FF      ``u_array.g_unit[1].u_cmac.ri[29]$_DFF_P_/D``               58.5         52.6      -5.9
FF      ``u_array.g_unit[3].u_cmac.yr[7]$_DFFE_PP_/D``              49.1         43.2      -5.9
FF      ``u_mat.u_ram/wd_in[54]``                                   33.2         27.3      -5.9
FF      ``u_snapshot.tx_data[1][2]$_DFFE_PP_/D``                    62.6         56.7      -5.9
FF      ``u_solver.u_factor.u_rsqrt.value[6]$_DFFE_PP_/SI``         29.0         23.1      -5.9
FF      ``u_taps.active_im[72]$_SDFFE_PP0P_/D``                     42.3         36.4      -5.9
FF      ``u_array.g_unit[2].u_cmac.ri_part[0][31]$_DFF_P_/SI``      41.9         36.0      -5.9
FF      ``u_array.g_unit[3].u_cmac.ri[43]$_DFF_P_/D``               50.6         44.8      -5.9
FF      ``u_builder.product_im[4]$_DFF_P_/D``                       52.3         46.5      -5.9
FF      ``u_taps.shadow_re[254]$_SDFFE_PP0P_/D``                    50.7         44.9      -5.9
FF      ``u_array.g_unit[2].u_cmac.ir_part[1][0]$_DFF_P_/SI``       30.6         24.7      -5.9
FF      ``u_builder.u_nco.table_upper$_SDFFE_PP0P_/D``              43.5         37.7      -5.9
FF      ``u_array.g_unit[2].u_cmac.product_re[32]$_DFF_P_/SI``      49.8         44.0      -5.9
FF      ``u_tx_ingress.pin_tx0_q[5]$_DFF_P_/D``                     25.6         19.7      -5.9
FF      ``u_tx_ingress.pin_tx0_i[7]$_DFF_P_/D``                     25.4         19.5      -5.8
FF      ``u_array.g_unit[0].u_cmac.yi[0]$_DFFE_PP_/D``              61.5         55.6      -5.8
FF      ``u_array.g_unit[3].u_cmac.yr[11]$_DFFE_PP_/SI``            61.7         55.9      -5.8
FF      ``u_mat.u_ram/wd_in[49]``                                   43.3         37.4      -5.8
FF      ``u_tx_ingress.pin_tx0_i[6]$_DFF_P_/D``                     25.6         19.8      -5.8
FF      ``u_snapshot.history[2][53]$_SDFFE_PP0P_/SI``               53.4         47.5      -5.8
FF      ``u_array.g_unit[0].u_cmac.ii[12]$_DFF_P_/D``               41.9         36.1      -5.8
FF      ``u_array.g_unit[2].u_cmac.rr[41]$_DFF_P_/D``               50.0         44.1      -5.8
FF      ``u_taps.active_im[120]$_SDFFE_PP0P_/D``                    41.4         35.5      -5.8
FF      ``u_tx_ingress.pin_tx1_q[5]$_DFF_P_/D``                     27.1         21.3      -5.8
FF      ``u_array.g_unit[0].u_cmac.ri[6]$_DFF_P_/D``                33.9         28.0      -5.8
FF      ``u_tx_snap0.u_ram/wd_in[22]``                              30.7         24.9      -5.8
FF      ``u_array.g_unit[3].u_cmac.xr[9]$_DFFE_PP_/SI``             50.6         44.8      -5.8
FF      ``u_solver.u_factor.sum_im[15]$_DFFE_PP_/SI``               43.7         37.9      -5.8
FF      ``u_array.g_unit[3].u_cmac.ri[13]$_DFF_P_/D``               42.4         36.6      -5.8
FF      ``u_mat.u_ram/we_in``                                       32.9         27.1      -5.8
FF      ``u_regs.sw_tap_im[8]$_DFFE_PP_/SI``                        39.2         33.4      -5.8
FF      ``u_solver.operand_yr[2][6]$_DFFE_PP_/D``                   60.5         54.7      -5.8
FF      ``u_array.delay_line[71]$_SDFFE_PP0P_/SI``                  42.6         36.9      -5.8
FF      ``u_array.g_unit[2].u_cmac.rr_part[1][4]$_DFF_P_/SI``       36.0         30.2      -5.8
FF      ``u_mat.u_ram/wd_in[62]``                                   41.8         36.0      -5.8
FF      ``u_array.g_unit[3].u_cmac.clear_1$_DFF_P_/SI``             49.0         43.2      -5.8
FF      ``u_array.g_unit[3].u_cmac.ri_part[0][31]$_DFF_P_/SI``      52.9         47.1      -5.8
FF      ``u_solver.u_readout.out_re[2]$_DFF_P_/SI``                 48.6         42.8      -5.8
FF      ``u_array.g_unit[2].u_cmac.ri_part[2][10]$_DFF_P_/SI``      44.9         39.2      -5.8
FF      ``u_snapshot.history[0][31]$_SDFFE_PP0P_/D``                50.9         45.1      -5.8
FF      ``u_array.g_unit[3].u_cmac.yi[2]$_DFFE_PP_/SI``             54.0         48.2      -5.8
FF      ``u_tx_ingress.pin_tx0_i[10]$_DFF_P_/D``                    25.2         19.4      -5.8
FF      ``u_builder.product_im[0]$_DFF_P_/D``                       61.8         56.1      -5.7
FF      ``u_solver.u_factor.issue_xi[7]$_DFFE_PP_/SI``              49.2         43.5      -5.7
FF      ``u_builder.ir_low[23]$_DFF_P_/SI``                         29.8         24.1      -5.7
FF      ``u_array.g_unit[0].u_cmac.ii_part[1][31]$_DFF_P_/SI``      53.4         47.7      -5.7
FF      ``u_snapshot.tx_write_data[1]$_DFFE_PP_/SI``                51.2         45.5      -5.7
FF      ``u_fac.u_ram/wd_in[27]``                                   33.4         27.7      -5.7
FF      ``u_mat.u_ram/wd_in[31]``                                   38.0         32.3      -5.7
FF      ``u_taps.active_re[120]$_SDFFE_PP0P_/D``                    47.0         41.3      -5.7
FF      ``u_tx_ingress.pin_tx0_q[10]$_DFF_P_/D``                    25.0         19.3      -5.7
FF      ``u_solver.operand_yi[3][14]$_DFFE_PP_/D``                  61.5         55.8      -5.7
FF      ``u_snapshot.tx_data[1][4]$_DFFE_PP_/SI``                   52.4         46.7      -5.7
FF      ``u_tx_ingress.pin_tx0_q[1]$_DFF_P_/D``                     26.1         20.4      -5.7
FF      ``u_tx_ingress.pin_tx0_i[13]$_DFF_P_/D``                    24.7         19.0      -5.7
FF      ``u_tx_snap0.u_ram/wd_in[34]``                              39.5         33.9      -5.6
FF      ``u_array.g_unit[3].u_cmac.ri[32]$_DFF_P_/D``               61.3         55.6      -5.6
FF      ``u_array.g_unit[3].u_cmac.ri[44]$_DFF_P_/D``               37.5         31.9      -5.6
FF      ``u_array.g_unit[0].u_cmac.ri[0]$_DFF_P_/D``                28.2         22.6      -5.6
FF      ``u_array.g_unit[3].u_cmac.ir_part[1][1]$_DFF_P_/D``        55.7         50.1      -5.6
FF      ``u_array.g_unit[0].u_cmac.product_im[21]$_DFF_P_/SI``      47.6         42.0      -5.6
FF      ``u_out.near_word[18]$_DFF_P_/D``                           61.1         55.5      -5.6
FF      ``u_tx_ingress.pin_tx0_i[0]$_DFF_P_/D``                     25.3         19.7      -5.6
FF      ``u_tx_ingress.pin_tx0_i[15]$_DFF_P_/D``                    24.9         19.4      -5.6
FF      ``u_tx_ingress.pin_tx0_i[3]$_DFF_P_/D``                     24.6         19.0      -5.6
FF      ``u_array.g_unit[3].u_cmac.negate_ir$_DFF_P_/D``            39.8         34.2      -5.6
FF      ``u_solver.u_readout.half_im[38]$_DFF_P_/SI``               44.4         38.8      -5.6
FF      ``u_tx_snap0.u_ram/wd_in[25]``                              34.3         28.8      -5.6
FF      ``u_mat.u_ram/wd_in[55]``                                   41.1         35.6      -5.6
FF      ``u_solver.u_factor.issue_yr[0]$_DFFE_PP_/SI``              53.6         48.1      -5.5
FF      ``u_fac.u_ram/wd_in[48]``                                   42.8         37.3      -5.5
FF      ``u_array.g_unit[0].u_cmac.ri[14]$_DFF_P_/D``               55.0         49.5      -5.5
FF      ``u_array.g_unit[0].u_cmac.xi[6]$_DFFE_PP_/D``              52.6         47.1      -5.5
FF      ``u_array.g_unit[0].u_cmac.ii[3]$_DFF_P_/D``                29.1         23.6      -5.5
FF      ``u_builder.ri_low[24]$_DFF_P_/SI``                         25.9         20.4      -5.5
FF      ``u_tx_ingress.pin_tx0_i[12]$_DFF_P_/D``                    25.1         19.6      -5.5
FF      ``u_tx_ingress.pin_tx0_i[14]$_DFF_P_/D``                    24.7         19.2      -5.5
FF      ``u_tx_ingress.pin_tx1_i[9]$_DFF_P_/D``                     24.7         19.2      -5.5
FF      ``u_array.g_unit[3].u_cmac.ri[34]$_DFF_P_/D``               62.6         57.1      -5.5
FF      ``u_tx_snap1.u_ram/wd_in[9]``                               41.3         35.8      -5.5
FF      ``u_tx_snap1.u_ram/we_in``                                  33.6         28.1      -5.5
FF      ``u_array.g_unit[2].u_cmac.product_im[30]$_DFF_P_/SI``      51.8         46.3      -5.5
FF      ``u_array.g_unit[3].u_cmac.rr[46]$_DFF_P_/D``               52.9         47.4      -5.5
FF      ``u_fac.u_ram/wd_in[60]``                                   40.1         34.6      -5.5
FF      ``u_tx_ingress.pin_tx0_i[4]$_DFF_P_/D``                     24.9         19.4      -5.5
FF      ``u_tx_snap1.u_ram/wd_in[41]``                              40.4         34.9      -5.5
FF      ``u_mat.u_ram/wd_in[30]``                                   34.4         28.9      -5.5
FF      ``u_builder.ir_low[21]$_DFF_P_/SI``                         31.9         26.4      -5.5
FF      ``u_array.g_unit[2].u_cmac.xr[21]$_DFFE_PP_/D``             60.7         55.2      -5.5
FF      ``u_taps.active_re[96]$_SDFFE_PP0P_/D``                     43.9         38.5      -5.5
FF      ``u_tx_snap2.u_ram/wd_in[9]``                               49.4         43.9      -5.5
FF      ``u_tx_ingress.pin_tx0_i[8]$_DFF_P_/D``                     24.6         19.1      -5.5
FF      ``u_array.g_unit[2].u_cmac.yi[1]$_DFFE_PP_/D``              56.7         51.2      -5.5
FF      ``u_rx_snap0.u_ram/wd_in[37]``                              37.8         32.4      -5.5
FF      ``u_solver.u_factor.issue_xr[17]$_DFFE_PP_/D``              64.8         59.4      -5.5
FF      ``u_solver.u_factor.u_rsqrt.square[7]$_DFF_P_/D``           62.4         56.9      -5.5
FF      ``u_array.g_unit[3].u_cmac.ii[42]$_DFF_P_/D``               48.4         42.9      -5.5
FF      ``u_out.far_word[21]$_DFF_P_/D``                            45.0         39.5      -5.5
FF      ``u_solver.pivot_fail$_SDFF_PP0_/D``                        60.7         55.2      -5.5
FF      ``u_tx_ingress.pin_tx0_i[11]$_DFF_P_/D``                    24.8         19.4      -5.4
FF      ``u_mat.u_ram/wd_in[63]``                                   32.7         27.2      -5.4
FF      ``u_tx_snap3.u_ram/wd_in[9]``                               48.5         43.1      -5.4
FF      ``u_array.g_unit[3].u_cmac.negate_ii$_DFF_P_/D``            38.8         33.3      -5.4
FF      ``u_snapshot.previous[1][14]$_SDFFE_PP0P_/SI``              50.5         45.0      -5.4
FF      ``u_array.g_unit[0].u_cmac.rr[12]$_DFF_P_/D``               44.0         38.6      -5.4
FF      ``u_snapshot.tx_data[2][46]$_DFFE_PP_/SI``                  41.1         35.6      -5.4
FF      ``u_tx_ingress.pin_tx1_q[15]$_DFF_P_/D``                    26.0         20.6      -5.4
FF      ``u_array.g_unit[0].u_cmac.product_re[9]$_DFF_P_/SI``       55.1         49.7      -5.4
FF      ``u_fac.u_ram/wd_in[47]``                                   38.0         32.6      -5.4
FF      ``u_out.far_word[23]$_DFF_P_/D``                            56.9         51.5      -5.4
FF      ``u_mat.u_ram/wd_in[59]``                                   40.3         34.9      -5.4
FF      ``u_tx_ingress.pin_tx0_i[9]$_DFF_P_/D``                     25.1         19.7      -5.4
FF      ``u_mat.u_ram/wd_in[50]``                                   41.6         36.3      -5.4
FF      ``u_array.g_unit[0].u_cmac.ii[15]$_DFF_P_/D``               55.3         49.9      -5.4
FF      ``u_snapshot.tx_read_delay[2]$_SDFF_PP0_/D``                45.4         40.0      -5.4
FF      ``u_taps.active_re[192]$_SDFFE_PP0P_/D``                    40.6         35.2      -5.4
FF      ``u_tx_ingress.pin_tx1_i[7]$_DFF_P_/D``                     34.7         29.3      -5.4
FF      ``u_snapshot.tx_write_data[38]$_DFFE_PP_/D``                60.0         54.6      -5.3
FF      ``u_array.g_unit[2].u_cmac.ir_part[1][6]$_DFF_P_/SI``       46.0         40.6      -5.3
FF      ``u_array.g_unit[2].u_cmac.product_re[3]$_DFF_P_/SI``       53.1         47.7      -5.3
FF      ``u_solver.u_factor.issue_yr[5]$_DFFE_PP_/SI``              51.2         45.8      -5.3
FF      ``u_array.g_unit[2].u_cmac.xi[21]$_DFFE_PP_/D``             59.6         54.3      -5.3
FF      ``u_array.g_unit[3].u_cmac.ir[22]$_DFF_P_/D``               62.9         57.6      -5.3
FF      ``u_mat.u_ram/wd_in[56]``                                   43.7         38.4      -5.3
FF      ``u_solver.ro_in_tag[14]$_DFF_P_/SI``                       41.2         35.9      -5.3
FF      ``u_array.delay_line[58]$_SDFFE_PP0P_/D``                   44.7         39.4      -5.3
FF      ``u_regs.pivot_min[2]$_SDFFE_PP0P_/D``                      56.3         51.0      -5.3
FF      ``u_array.g_unit[0].u_cmac.ir[9]$_DFF_P_/D``                21.6         16.3      -5.3
FF      ``u_array.g_unit[0].u_cmac.ri[1]$_DFF_P_/D``                32.2         26.9      -5.3
FF      ``u_solver.u_factor.issue_yi[6]$_DFFE_PP_/D``               64.7         59.4      -5.3
FF      ``u_taps.active_im[98]$_SDFFE_PP0P_/D``                     41.2         36.0      -5.3
FF      ``u_array.g_unit[0].u_cmac.yi[20]$_DFFE_PP_/D``             51.2         46.0      -5.3
FF      ``u_solver.u_factor.u_rsqrt.y_next[19]$_DFF_P_/D``          59.7         54.4      -5.3
FF      ``u_array.g_unit[0].u_cmac.xi[18]$_DFFE_PP_/D``             54.9         49.6      -5.3
FF      ``u_array.g_unit[2].u_cmac.bg_acc_im[11]$_DFFE_PP_/SI``     50.8         45.5      -5.3
FF      ``u_array.g_unit[2].u_cmac.product_im[39]$_DFF_P_/SI``      43.1         37.8      -5.3
FF      ``u_array.g_unit[3].u_cmac.rr[44]$_DFF_P_/D``               62.5         57.2      -5.3
FF      ``u_solver.operand_yr[2][12]$_DFFE_PP_/D``                  59.2         53.9      -5.3
FF      ``u_solver.u_factor.u_rsqrt.scaled[21]$_DFF_P_/D``          48.5         43.3      -5.3
FF      ``u_array.g_unit[0].u_cmac.ri[4]$_DFF_P_/D``                33.5         28.2      -5.2
FF      ``u_taps.shadow_im[141]$_SDFFE_PP0P_/D``                    54.9         49.6      -5.2
FF      ``u_array.g_unit[2].u_cmac.xi[10]$_DFFE_PP_/D``             58.6         53.4      -5.2
FF      ``u_array.g_unit[2].u_cmac.xi[17]$_DFFE_PP_/D``             54.1         48.9      -5.2
FF      ``u_array.g_unit[1].u_cmac.conj_0$_DFFE_PP_/D``             34.9         29.7      -5.2
FF      ``u_array.g_unit[1].u_cmac.ri[35]$_DFF_P_/D``               64.7         59.5      -5.2
FF      ``u_tx_snap0.u_ram/wd_in[9]``                               40.2         35.0      -5.2
FF      ``u_tx_ingress.pin_tx0_q[0]$_DFF_P_/D``                     24.8         19.5      -5.2
FF      ``u_solver.mat_data[15]$_DFFE_PP_/D``                       61.6         56.4      -5.2
FF      ``u_capture.rise_data[5]$_DFF_P_/SI``                       47.3         42.1      -5.2
FF      ``u_mat.u_ram/wd_in[60]``                                   42.5         37.3      -5.2
FF      ``u_array.g_unit[2].u_cmac.ri_part[1][1]$_DFF_P_/D``        51.0         45.8      -5.2
FF      ``u_solver.u_factor.x_im[23]$_DFFE_PP_/SI``                 43.4         38.1      -5.2
FF      ``u_solver.u_readout.out_re[5]$_DFF_P_/SI``                 45.4         40.2      -5.2
FF      ``u_array.g_unit[3].u_cmac.ri[41]$_DFF_P_/D``               43.1         37.9      -5.2
FF      ``u_solver.u_readout.out_im[21]$_DFF_P_/D``                 57.3         52.1      -5.2
FF      ``u_array.g_unit[0].u_cmac.ri_part[0][25]$_DFF_P_/SI``      54.7         49.5      -5.2
FF      ``u_array.g_unit[3].u_cmac.rr[16]$_DFF_P_/D``               51.8         46.6      -5.2
FF      ``u_snapshot.tx_data[2][45]$_DFFE_PP_/SI``                  50.0         44.9      -5.2
FF      ``u_array.g_unit[1].u_cmac.product_re[35]$_DFF_P_/SI``      49.5         44.3      -5.2
FF      ``u_solver.operand_xi[2][3]$_DFFE_PP_/D``                   60.5         55.4      -5.2
FF      ``u_snapshot.tx_data[0][48]$_DFFE_PP_/SI``                  51.8         46.6      -5.2
FF      ``u_capture.fall_data[12]$_DFF_N_/SI``                      40.1         34.9      -5.2
FF      ``u_solver.u_factor.issue_yr[13]$_DFFE_PP_/D``              55.5         50.3      -5.2
FF      ``u_array.g_unit[0].u_cmac.rr[1]$_DFF_P_/D``                25.4         20.3      -5.2
FF      ``u_array.tree_sum_re[34]$_DFFE_PP_/SI``                    43.9         38.7      -5.2
FF      ``u_solver.u_factor.u_rsqrt.square[19]$_DFF_P_/D``          62.8         57.7      -5.1
FF      ``u_fifo.overflow_previous$_DFF_P_/D``                      52.9         47.7      -5.1
FF      ``u_tx_snap1.u_ram/wd_in[63]``                              64.0         58.9      -5.1
FF      ``u_capture.rise_data[3]$_DFF_P_/SI``                       54.3         49.1      -5.1
FF      ``u_rx_snap1.u_ram/wd_in[37]``                              41.9         36.8      -5.1
FF      ``u_solver.u_factor.u_rsqrt.y_next[18]$_DFF_P_/D``          54.5         49.3      -5.1
FF      ``u_mat.u_ram/wd_in[58]``                                   41.7         36.6      -5.1
FF      ``u_tx_ingress.pin_tx1_i[6]$_DFF_P_/D``                     34.1         29.0      -5.1
FF      ``u_tx_snap2.u_ram/addr_in[7]``                             43.9         38.8      -5.1
FF      ``u_array.g_unit[3].u_cmac.rr[41]$_DFF_P_/SI``              41.9         36.8      -5.1
FF      ``u_tx_snap0.u_ram/ce_in``                                  31.2         26.1      -5.1
FF      ``u_array.g_unit[0].u_cmac.ii[7]$_DFF_P_/D``                31.8         26.7      -5.1
FF      ``u_array.g_unit[0].u_cmac.yi[22]$_DFFE_PP_/D``             43.7         38.6      -5.1
FF      ``u_builder.product_im[7]$_DFF_P_/D``                       55.4         50.3      -5.1
FF      ``u_array.g_unit[0].u_cmac.rr[7]$_DFF_P_/D``                33.7         28.7      -5.1
FF      ``u_array.g_unit[2].u_cmac.product_im[36]$_DFF_P_/SI``      45.5         40.5      -5.1
FF      ``u_out.far_word[11]$_DFF_P_/D``                            40.8         35.8      -5.1
FF      ``u_out.near_word[7]$_DFF_P_/SI``                           41.8         36.7      -5.1
FF      ``u_solver.u_factor.u_rsqrt.square[20]$_DFF_P_/D``          46.3         41.2      -5.1
FF      ``u_solver.u_factor.x_im[18]$_DFFE_PP_/SI``                 35.0         29.9      -5.1
FF      ``u_tx_ingress.pin_tx1_i[8]$_DFF_P_/D``                     34.3         29.2      -5.1
FF      ``u_array.g_unit[1].u_cmac.ir_part[1][17]$_DFF_P_/SI``      39.1         34.0      -5.1
FF      ``u_array.g_unit[3].u_cmac.negate_ri$_DFF_P_/D``            29.6         24.6      -5.1
FF      ``u_tx_ingress.pin_tx1_q[11]$_DFF_P_/SI``                   34.4         29.4      -5.1
FF      ``u_solver.mat_addr[1]$_DFFE_PP_/SI``                       43.3         38.3      -5.1
FF      ``u_fac.u_ram/wd_in[54]``                                   41.5         36.4      -5.0
FF      ``u_solver.u_factor.issue_xr[13]$_DFFE_PP_/D``              57.7         52.7      -5.0
FF      ``u_tx_snap1.u_ram/wd_in[19]``                              51.0         46.0      -5.0
FF      ``u_array.g_unit[0].u_cmac.rr_part[2][8]$_DFF_P_/SI``       35.6         30.6      -5.0
FF      ``u_array.g_unit[3].u_cmac.ii[4]$_DFF_P_/D``                24.5         19.5      -5.0
FF      ``u_solver.operand_yi[2][1]$_DFFE_PP_/D``                   57.3         52.3      -5.0
FF      ``u_tx_ingress.pin_tx1_i[3]$_DFF_P_/D``                     33.6         28.5      -5.0
FF      ``u_builder.ri_high[15]$_DFF_P_/SI``                        22.7         17.7      -5.0
FF      ``u_solver.operand_xi[2][10]$_DFFE_PP_/D``                  62.3         57.3      -5.0
FF      ``u_solver.operand_xi[3][5]$_DFFE_PP_/D``                   64.2         59.1      -5.0
======  ==========================================================  ===========  ========  ==========
