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
SS      1004       -0.7  -8.6   -4.3            +7.0
FF      18457      -0.8  -14.0  -3.5            +9.2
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
SS      30 to 40         26         -0.6  -2.9   -2.2            +1.8  12.9
SS      40 to 60         817        -0.4  -7.2   -3.4            +7.0  17.2
SS      60 and over      161        -2.1  -8.6   -6.0            -0.2  18.6
FF      under 17         98         +0.1  -3.2   -1.5            +4.5  13.2
FF      17 to 20         378        -0.2  -4.6   -2.1            +4.1  14.6
FF      20 to 30         6392       -0.4  -9.7   -2.0            +8.9  19.7
FF      30 to 40         4662       -0.7  -10.8  -3.0            +9.2  20.8
FF      40 to 60         6595       -1.2  -14.0  -4.6            +6.1  24.0
FF      60 and over      332        -3.4  -12.3  -8.4            -0.1  22.3
======  ===============  =========  ====  =====  ==============  ====  ================

The worst hold slack of each corner on the sign-off extraction, with the route stage's reading of the same
endpoint:

======  ===============================================  ===========  ========  ==========
corner  endpoint                                         route stage  sign-off  difference
======  ===============================================  ===========  ========  ==========
SS      ``u_array.g_unit[2].u_cmac.yr[6]$_DFFE_PP_/SI``  32.4         30.6      -1.8
FF      ``u_array.g_unit[3].u_cmac.ri[0]$_DFF_P_/D``     16.9         13.7      -3.2
======  ===============================================  ===========  ========  ==========

Endpoints that the sign-off extraction reads more than 5 ps worse than the route stage:

======  ==========================================================  ===========  ========  ==========
corner  endpoint                                                    route stage  sign-off  difference
======  ==========================================================  ===========  ========  ==========
SS      ``u_ahb_bridge.transfer_addr[8]$_DFFE_PP_/D``               64.9         56.3      -8.6
SS      ``u_tx_ingress.x2_i[1]$_SDFFE_PP0P_/D``                     63.7         55.5      -8.1
SS      ``u_array.g_unit[0].u_cmac.ii[0]$_DFF_P_/D``                64.0         56.3      -7.6
SS      ``u_array.g_unit[3].u_cmac.ri[8]$_DFF_P_/D``                61.0         53.7      -7.2
SS      ``u_array.g_unit[1].u_cmac.ir[9]$_DFF_P_/D``                55.7         48.5      -7.2
SS      ``u_array.g_unit[3].u_cmac.rr[9]$_DFF_P_/D``                61.1         54.1      -7.0
SS      ``u_array.g_unit[3].u_cmac.rr[6]$_DFF_P_/D``                57.8         50.8      -7.0
SS      ``u_array.g_unit[3].u_cmac.rr[4]$_DFF_P_/D``                56.6         49.7      -6.9
SS      ``u_array.g_unit[3].u_cmac.ir[0]$_DFF_P_/D``                56.6         50.0      -6.6
SS      ``u_array.g_unit[3].u_cmac.rr[5]$_DFF_P_/D``                58.2         51.7      -6.5
SS      ``u_array.g_unit[3].u_cmac.rr[2]$_DFF_P_/D``                55.8         49.4      -6.4
SS      ``u_snapshot.tx_data[2][3]$_DFFE_PP_/SI``                   63.2         56.8      -6.3
SS      ``u_array.g_unit[3].u_cmac.rr[3]$_DFF_P_/D``                54.0         47.7      -6.3
SS      ``u_array.g_unit[3].u_cmac.ri[0]$_DFF_P_/D``                53.9         47.6      -6.3
SS      ``u_array.g_unit[3].u_cmac.ii[10]$_DFF_P_/D``               66.0         59.7      -6.3
SS      ``u_array.g_unit[0].u_cmac.ir[7]$_DFF_P_/SI``               61.3         55.1      -6.2
SS      ``u_array.g_unit[3].u_cmac.rr[7]$_DFF_P_/D``                58.9         52.7      -6.2
SS      ``u_array.g_unit[3].u_cmac.rr[1]$_DFF_P_/D``                55.6         49.4      -6.1
SS      ``u_array.g_unit[3].u_cmac.rr[8]$_DFF_P_/D``                48.5         42.5      -6.0
SS      ``u_array.g_unit[2].u_cmac.product_im[8]$_DFF_P_/SI``       64.3         58.4      -6.0
SS      ``u_array.g_unit[1].u_cmac.ii[3]$_DFF_P_/D``                63.7         57.7      -6.0
SS      ``u_snapshot.tx_data[1][20]$_DFFE_PP_/SI``                  61.8         56.0      -5.9
SS      ``u_array.g_unit[3].u_cmac.ii[0]$_DFF_P_/D``                59.9         54.1      -5.8
SS      ``u_array.g_unit[0].u_cmac.ii[3]$_DFF_P_/D``                61.8         56.1      -5.7
SS      ``u_array.g_unit[3].u_cmac.ii[9]$_DFF_P_/D``                49.4         43.9      -5.6
SS      ``u_array.g_unit[2].u_cmac.product_im[1]$_DFF_P_/D``        64.3         58.8      -5.5
SS      ``u_array.g_unit[3].u_cmac.rr[11]$_DFF_P_/D``               61.8         56.4      -5.4
SS      ``u_ahb_bridge.transfer_wdata[1]$_DFFE_PP_/D``              53.2         47.8      -5.4
SS      ``u_array.g_unit[1].u_cmac.ii[6]$_DFF_P_/D``                61.8         56.5      -5.3
SS      ``u_array.g_unit[3].u_cmac.rr[10]$_DFF_P_/D``               46.4         41.3      -5.1
SS      ``u_array.g_unit[0].u_cmac.ir[6]$_DFF_P_/SI``               64.6         59.5      -5.1
SS      ``u_array.g_unit[0].u_cmac.ir[9]$_DFF_P_/D``                59.9         54.8      -5.0
SS      ``u_array.g_unit[1].u_cmac.ii[2]$_DFF_P_/D``                61.6         56.6      -5.0
SS      ``u_array.g_unit[0].u_cmac.ii[6]$_DFF_P_/D``                59.4         54.3      -5.0
FF      ``u_rx_snap0.u_ram/wd_in[25]``                              58.1         44.1      -14.0
FF      ``u_rx_snap0.u_ram/wd_in[43]``                              56.9         43.2      -13.6
FF      ``u_rx_snap0.u_ram/wd_in[39]``                              48.9         35.3      -13.6
FF      ``u_rx_snap1.u_ram/wd_in[25]``                              59.0         45.8      -13.2
FF      ``u_rx_snap0.u_ram/wd_in[24]``                              43.0         30.1      -13.0
FF      ``u_rx_snap1.u_ram/wd_in[39]``                              49.9         36.9      -12.9
FF      ``u_tx_snap3.u_ram/addr_in[0]``                             51.5         39.0      -12.5
FF      ``u_rx_snap1.u_ram/wd_in[43]``                              58.4         46.0      -12.4
FF      ``u_rx_snap0.u_ram/wd_in[44]``                              65.0         52.7      -12.3
FF      ``u_rx_snap0.u_ram/wd_in[51]``                              61.6         49.3      -12.3
FF      ``u_rx_snap1.u_ram/wd_in[24]``                              44.6         32.4      -12.2
FF      ``u_snapshot.history[0][57]$_SDFFE_PP0P_/SI``               55.8         43.6      -12.1
FF      ``u_rx_snap1.u_ram/wd_in[51]``                              62.2         50.9      -11.4
FF      ``u_rx_snap0.u_ram/wd_in[20]``                              42.5         31.2      -11.3
FF      ``u_tx_snap2.u_ram/wd_in[18]``                              44.8         33.6      -11.2
FF      ``u_rx_snap0.u_ram/wd_in[58]``                              60.0         48.8      -11.1
FF      ``u_tx_snap1.u_ram/wd_in[6]``                               35.4         24.6      -10.8
FF      ``u_tx_snap3.u_ram/wd_in[48]``                              69.6         58.8      -10.8
FF      ``u_rx_snap0.u_ram/wd_in[10]``                              47.5         36.9      -10.6
FF      ``u_rx_snap1.u_ram/wd_in[20]``                              43.3         32.8      -10.5
FF      ``u_tx_snap3.u_ram/wd_in[18]``                              43.2         32.7      -10.5
FF      ``u_rx_snap0.u_ram/wd_in[12]``                              46.3         35.9      -10.4
FF      ``u_tx_snap0.u_ram/wd_in[6]``                               34.6         24.2      -10.3
FF      ``u_array.delay_line[56]$_SDFFE_PP0P_/D``                   57.2         46.9      -10.3
FF      ``u_rx_snap1.u_ram/wd_in[58]``                              60.5         50.2      -10.3
FF      ``u_out.near_word[8]$_DFF_P_/D``                            69.7         59.4      -10.3
FF      ``u_tx_snap3.u_ram/addr_in[6]``                             44.5         34.3      -10.1
FF      ``u_array.delay_line[48]$_SDFFE_PP0P_/D``                   49.2         39.1      -10.1
FF      ``u_rx_snap0.u_ram/wd_in[45]``                              65.2         55.2      -10.0
FF      ``u_rx_snap0.u_ram/wd_in[35]``                              62.4         52.6      -9.9
FF      ``u_tx_snap2.u_ram/addr_in[6]``                             51.9         42.1      -9.8
FF      ``u_rx_snap0.u_ram/wd_in[48]``                              52.2         42.5      -9.7
FF      ``u_rx_snap1.u_ram/wd_in[44]``                              29.2         19.5      -9.7
FF      ``u_rx_snap0.u_ram/wd_in[9]``                               56.5         46.9      -9.7
FF      ``u_rx_snap1.u_ram/wd_in[10]``                              48.4         38.7      -9.7
FF      ``u_tx_snap2.u_ram/wd_in[6]``                               42.5         32.9      -9.6
FF      ``u_rx_snap0.u_ram/wd_in[6]``                               53.0         43.5      -9.5
FF      ``u_rx_snap1.u_ram/wd_in[12]``                              47.0         37.5      -9.4
FF      ``u_tx_snap3.u_ram/wd_in[15]``                              42.3         32.9      -9.4
FF      ``u_tx_snap2.u_ram/wd_in[4]``                               68.2         58.9      -9.3
FF      ``u_tx_snap3.u_ram/wd_in[6]``                               41.6         32.3      -9.3
FF      ``u_rx_snap0.u_ram/wd_in[3]``                               48.6         39.3      -9.3
FF      ``u_solver.u_factor.issue_yr[20]$_DFFE_PP_/SI``             57.1         47.9      -9.2
FF      ``u_tx_snap3.u_ram/wd_in[4]``                               66.9         57.7      -9.2
FF      ``u_array.g_unit[1].u_cmac.product_re[31]$_DFF_P_/D``       68.2         59.0      -9.2
FF      ``u_rx_snap0.u_ram/wd_in[27]``                              42.5         33.5      -9.0
FF      ``u_tx_snap2.u_ram/wd_in[15]``                              46.5         37.6      -8.9
FF      ``u_rx_snap1.u_ram/wd_in[9]``                               56.6         47.7      -8.9
FF      ``u_tx_snap1.u_ram/wd_in[48]``                              41.4         32.5      -8.9
FF      ``u_tx_snap0.u_ram/addr_in[7]``                             39.0         30.0      -8.9
FF      ``u_snapshot.history[0][38]$_SDFFE_PP0P_/D``                46.9         38.0      -8.9
FF      ``u_snapshot.tx_data[1][11]$_DFFE_PP_/D``                   65.7         56.8      -8.9
FF      ``u_rx_snap0.u_ram/wd_in[7]``                               46.5         37.6      -8.9
FF      ``u_rx_snap1.u_ram/wd_in[48]``                              53.0         44.2      -8.8
FF      ``u_array.g_unit[1].u_cmac.xr[10]$_DFFE_PP_/D``             62.5         53.6      -8.8
FF      ``u_read.strobe_line[15]$_SDFF_PP0_/SI``                    54.7         45.9      -8.8
FF      ``u_rx_snap0.u_ram/wd_in[22]``                              49.0         40.2      -8.8
FF      ``u_array.delay_line[60]$_SDFFE_PP0P_/D``                   39.3         30.6      -8.7
FF      ``u_rx_snap0.u_ram/wd_in[38]``                              51.6         42.9      -8.7
FF      ``u_rx_snap1.u_ram/wd_in[35]``                              63.9         55.2      -8.7
FF      ``u_solver.ro_in_re[5]$_DFF_P_/D``                          40.0         31.4      -8.7
FF      ``u_rx_snap0.u_ram/wd_in[17]``                              43.2         34.5      -8.6
FF      ``u_tx_snap1.u_ram/wd_in[18]``                              55.1         46.5      -8.6
FF      ``u_rx_snap0.u_ram/wd_in[4]``                               51.4         42.9      -8.5
FF      ``u_tx_snap0.u_ram/wd_in[18]``                              54.6         46.1      -8.5
FF      ``u_solver.u_readout.out_re[15]$_DFF_P_/SI``                35.5         27.0      -8.5
FF      ``u_snapshot.tx_data[3][15]$_DFFE_PP_/D``                   68.1         59.6      -8.5
FF      ``u_rx_snap0.u_ram/wd_in[40]``                              48.6         40.1      -8.5
FF      ``u_array.g_unit[1].u_cmac.xi[13]$_DFFE_PP_/D``             64.3         55.9      -8.4
FF      ``u_array.delay_line[41]$_SDFFE_PP0P_/D``                   43.1         34.7      -8.4
FF      ``u_solver.u_factor.y_im[10]$_DFFE_PP_/SI``                 63.1         54.7      -8.4
FF      ``u_out.near_word[10]$_DFF_P_/D``                           55.5         47.1      -8.4
FF      ``u_rx_snap1.u_ram/wd_in[7]``                               47.0         38.7      -8.3
FF      ``u_array.g_unit[3].u_cmac.product_re[9]$_DFF_P_/SI``       63.9         55.6      -8.3
FF      ``u_out.near_valid$_SDFF_PP0_/D``                           63.4         55.2      -8.3
FF      ``u_rx_snap1.u_ram/wd_in[6]``                               54.5         46.2      -8.3
FF      ``u_tx_snap0.u_ram/wd_in[48]``                              40.4         32.2      -8.3
FF      ``u_solver.bound_value[41]$_DFFE_PP_/D``                    43.0         34.8      -8.2
FF      ``u_solver.u_readout.out_re[4]$_DFF_P_/SI``                 60.0         51.8      -8.2
FF      ``u_array.g_unit[1].u_cmac.xi[14]$_DFFE_PP_/D``             63.3         55.1      -8.2
FF      ``u_array.g_unit[3].u_cmac.xr[10]$_DFFE_PP_/D``             51.9         43.7      -8.2
FF      ``u_array.g_unit[3].u_cmac.ii[5]$_DFF_P_/D``                34.9         26.8      -8.1
FF      ``u_solver.ro_in_im[19]$_DFF_P_/D``                         42.3         34.2      -8.1
FF      ``u_rx_snap1.u_ram/wd_in[3]``                               49.1         41.0      -8.1
FF      ``u_tx_snap1.u_ram/ce_in``                                  55.0         46.9      -8.1
FF      ``u_snapshot.tx_data[1][48]$_DFFE_PP_/SI``                  52.6         44.5      -8.1
FF      ``u_tx_snap3.u_ram/addr_in[1]``                             44.1         36.0      -8.1
FF      ``u_rx_snap1.u_ram/wd_in[22]``                              50.5         42.5      -8.0
FF      ``u_rx_snap0.u_ram/wd_in[53]``                              46.6         38.6      -8.0
FF      ``u_rx_snap0.u_ram/wd_in[13]``                              55.0         47.0      -8.0
FF      ``u_solver.bound_value[42]$_DFFE_PP_/D``                    51.3         43.4      -8.0
FF      ``u_array.delay_line[63]$_SDFFE_PP0P_/D``                   34.4         26.5      -7.9
FF      ``u_rx_snap0.u_ram/wd_in[55]``                              48.3         40.3      -7.9
FF      ``u_snapshot.rx_write_data[42]$_DFFE_PP_/SI``               47.9         40.0      -7.9
FF      ``u_rx_snap0.u_ram/we_in``                                  37.1         29.2      -7.9
FF      ``u_builder.sum_im[14]$_DFF_P_/SI``                         35.3         27.5      -7.8
FF      ``u_array.delay_line[44]$_SDFFE_PP0P_/D``                   45.9         38.0      -7.8
FF      ``u_solver.ro_in_im[7]$_DFF_P_/D``                          46.6         38.8      -7.8
FF      ``u_snapshot.rx_snap_addr[7]$_DFFE_PP_/SI``                 54.4         46.6      -7.8
FF      ``u_tx_snap0.u_ram/ce_in``                                  30.4         22.7      -7.7
FF      ``u_array.delay_line[45]$_SDFFE_PP0P_/D``                   40.0         32.3      -7.7
FF      ``u_rx_snap1.u_ram/wd_in[40]``                              49.4         41.7      -7.6
FF      ``u_rx_snap1.u_ram/wd_in[17]``                              44.7         37.1      -7.6
FF      ``u_tx_snap2.u_ram/addr_in[2]``                             43.3         35.7      -7.6
FF      ``u_rx_snap1.u_ram/wd_in[38]``                              51.9         44.4      -7.5
FF      ``u_array.delay_line[52]$_SDFFE_PP0P_/D``                   49.7         42.2      -7.5
FF      ``u_solver.ro_in_re[20]$_DFF_P_/D``                         44.1         36.6      -7.5
FF      ``u_rx_snap1.u_ram/wd_in[4]``                               51.3         43.8      -7.5
FF      ``u_snapshot.tx_data[0][34]$_DFFE_PP_/SI``                  45.5         38.0      -7.5
FF      ``u_rx_snap1.u_ram/wd_in[45]``                              29.3         21.9      -7.4
FF      ``u_array.g_unit[1].u_cmac.product_re[0]$_DFF_P_/SI``       48.0         40.7      -7.4
FF      ``u_rx_snap1.u_ram/wd_in[27]``                              44.0         36.6      -7.4
FF      ``u_rx_snap0.u_ram/wd_in[33]``                              46.3         39.0      -7.3
FF      ``u_tx_snap2.u_ram/wd_in[58]``                              65.5         58.2      -7.3
FF      ``u_tx_snap3.u_ram/wd_in[56]``                              39.1         31.8      -7.3
FF      ``u_array.delay_line[61]$_SDFFE_PP0P_/D``                   45.1         37.9      -7.2
FF      ``u_array.g_unit[1].u_cmac.xi[16]$_DFFE_PP_/D``             51.6         44.3      -7.2
FF      ``u_tx_snap2.u_ram/wd_in[56]``                              39.6         32.4      -7.2
FF      ``u_tx_snap2.u_ram/wd_in[12]``                              40.4         33.3      -7.2
FF      ``u_rx_snap0.u_ram/wd_in[52]``                              43.4         36.3      -7.1
FF      ``u_rx_snap0.u_ram/wd_in[36]``                              43.9         36.8      -7.1
FF      ``u_out.near_word[24]$_DFF_P_/D``                           63.0         55.9      -7.1
FF      ``u_rx_snap0.u_ram/wd_in[47]``                              46.5         39.4      -7.1
FF      ``u_rx_snap1.u_ram/wd_in[13]``                              54.7         47.6      -7.1
FF      ``u_snapshot.history[0][60]$_SDFFE_PP0P_/D``                33.3         26.2      -7.1
FF      ``u_rx_snap0.u_ram/wd_in[34]``                              45.8         38.8      -7.0
FF      ``u_builder.ir_high[1]$_DFF_P_/D``                          64.4         57.4      -7.0
FF      ``u_array.delay_line[58]$_SDFFE_PP0P_/D``                   50.5         43.6      -7.0
FF      ``u_rx_snap0.u_ram/wd_in[23]``                              47.4         40.4      -7.0
FF      ``u_solver.u_factor.issue_xi[21]$_DFFE_PP_/SI``             47.8         40.8      -7.0
FF      ``u_array.delay_line[46]$_SDFFE_PP0P_/D``                   37.9         31.0      -6.9
FF      ``u_array.g_unit[1].u_cmac.xr[18]$_DFFE_PP_/D``             49.0         42.1      -6.9
FF      ``u_solver.ro_in_re[13]$_DFF_P_/D``                         30.5         23.6      -6.9
FF      ``u_rx_snap0.u_ram/wd_in[32]``                              53.8         46.9      -6.9
FF      ``u_rx_snap0.u_ram/wd_in[60]``                              61.1         54.3      -6.9
FF      ``u_array.g_unit[3].u_cmac.yi[5]$_DFFE_PP_/D``              44.1         37.3      -6.9
FF      ``u_rx_snap1.u_ram/wd_in[53]``                              48.0         41.1      -6.9
FF      ``u_solver.u_factor.u_rsqrt.wait_count[2]$_DFFE_PP_/SI``    50.1         43.2      -6.8
FF      ``u_solver.u_factor.u_rsqrt.round[0]$_DFFE_PP_/SI``         52.5         45.7      -6.8
FF      ``u_tx_snap1.u_ram/we_in``                                  27.7         20.9      -6.8
FF      ``u_snapshot.history[0][36]$_SDFFE_PP0P_/D``                44.8         38.0      -6.8
FF      ``u_array.g_unit[0].u_cmac.rr_part[2][24]$_DFF_P_/SI``      37.6         30.8      -6.8
FF      ``u_tx_snap2.u_ram/wd_in[13]``                              38.0         31.2      -6.8
FF      ``u_tx_snap2.u_ram/we_in``                                  41.9         35.1      -6.8
FF      ``u_tx_snap3.u_ram/wd_in[12]``                              39.6         32.8      -6.8
FF      ``u_rx_snap0.u_ram/wd_in[49]``                              44.3         37.5      -6.8
FF      ``u_rx_snap0.u_ram/wd_in[61]``                              59.9         53.1      -6.8
FF      ``u_tx_snap2.u_ram/addr_in[4]``                             45.0         38.2      -6.7
FF      ``u_snapshot.y_even[27]$_DFFE_PP_/SI``                      54.0         47.3      -6.7
FF      ``u_out.near_word[18]$_DFF_P_/D``                           61.4         54.7      -6.7
FF      ``u_snapshot.base_count[2]$_DFFE_PP_/SI``                   58.3         51.6      -6.7
FF      ``u_solver.ro_in_re[1]$_DFF_P_/D``                          27.1         20.5      -6.7
FF      ``u_array.g_unit[1].u_cmac.xr[12]$_DFFE_PP_/D``             62.6         55.9      -6.7
FF      ``u_array.g_unit[3].u_cmac.rr[26]$_DFF_P_/D``               56.2         49.6      -6.7
FF      ``u_solver.ro_in_im[25]$_DFF_P_/D``                         45.5         38.9      -6.7
FF      ``u_solver.u_readout.stage_tag[3]$_DFF_P_/D``               65.4         58.7      -6.6
FF      ``u_rx_snap1.u_ram/wd_in[55]``                              48.0         41.4      -6.6
FF      ``u_array.delay_line[51]$_SDFFE_PP0P_/D``                   39.5         32.8      -6.6
FF      ``u_array.g_unit[3].u_cmac.rr[30]$_DFF_P_/D``               63.9         57.3      -6.6
FF      ``u_array.delay_line[50]$_SDFFE_PP0P_/D``                   52.5         45.9      -6.6
FF      ``u_solver.ro_in_re[17]$_DFF_P_/D``                         35.0         28.4      -6.6
FF      ``u_read.low_line[82]$_DFF_P_/D``                           52.4         45.8      -6.6
FF      ``u_rx_snap1.u_ram/wd_in[36]``                              44.8         38.2      -6.6
FF      ``u_solver.bound_value[26]$_DFFE_PP_/D``                    47.2         40.7      -6.6
FF      ``u_rx_snap0.u_ram/wd_in[5]``                               47.0         40.4      -6.5
FF      ``u_tx_snap3.u_ram/addr_in[7]``                             43.6         37.1      -6.5
FF      ``u_tx_snap2.u_ram/wd_in[11]``                              39.9         33.4      -6.5
FF      ``u_tx_snap2.u_ram/addr_in[3]``                             42.5         36.0      -6.5
FF      ``u_array.delay_line[38]$_SDFFE_PP0P_/D``                   44.0         37.5      -6.5
FF      ``u_rx_snap0.u_ram/wd_in[11]``                              57.6         51.1      -6.5
FF      ``u_snapshot.history[0][41]$_SDFFE_PP0P_/D``                39.0         32.6      -6.5
FF      ``u_rx_snap0.u_ram/wd_in[57]``                              54.1         47.7      -6.4
FF      ``u_array.g_unit[1].u_cmac.xr[1]$_DFFE_PP_/D``              65.7         59.2      -6.4
FF      ``u_rx_snap0.u_ram/wd_in[1]``                               49.3         42.9      -6.4
FF      ``u_solver.bound_value[8]$_DFFE_PP_/D``                     45.8         39.4      -6.4
FF      ``u_solver.bound_value[13]$_DFFE_PP_/D``                    48.2         41.8      -6.4
FF      ``u_solver.bound_value[38]$_DFFE_PP_/D``                    50.9         44.5      -6.4
FF      ``u_builder.ii_low[1]$_DFF_P_/D``                           65.4         59.0      -6.4
FF      ``u_out.near_word[7]$_DFF_P_/D``                            57.1         50.7      -6.4
FF      ``u_solver.ro_in_re[21]$_DFF_P_/D``                         37.6         31.2      -6.4
FF      ``u_out.ul_i[13]$_SDFFE_PP0P_/SI``                          40.7         34.3      -6.4
FF      ``u_array.g_unit[0].u_cmac.ii[25]$_DFF_P_/D``               65.2         58.8      -6.4
FF      ``u_snapshot.rx_write_data[41]$_DFFE_PP_/SI``               50.5         44.1      -6.4
FF      ``u_solver.ro_in_im[4]$_DFF_P_/D``                          45.1         38.7      -6.4
FF      ``u_rx_snap1.u_ram/wd_in[33]``                              47.8         41.4      -6.4
FF      ``u_tx_snap3.u_ram/wd_in[16]``                              61.2         54.8      -6.4
FF      ``u_solver.u_readout.stage_tag[10]$_DFF_P_/D``              46.4         40.0      -6.3
FF      ``u_rx_snap0.u_ram/wd_in[16]``                              53.1         46.8      -6.3
FF      ``u_array.g_unit[1].u_cmac.xr[8]$_DFFE_PP_/D``              58.3         52.0      -6.3
FF      ``u_rx_snap1.u_ram/wd_in[32]``                              54.8         48.5      -6.3
FF      ``u_array.g_unit[3].u_cmac.ii[14]$_DFF_P_/D``               51.9         45.6      -6.3
FF      ``u_fifo.word[32]$_DFFE_PP_/SI``                            52.9         46.6      -6.3
FF      ``u_tx_snap0.u_ram/we_in``                                  31.2         25.0      -6.3
FF      ``u_array.g_unit[3].u_cmac.ri[39]$_DFF_P_/SI``              51.5         45.3      -6.2
FF      ``u_tx_snap2.u_ram/wd_in[0]``                               45.9         39.6      -6.2
FF      ``u_snapshot.tx_data[0][43]$_DFFE_PP_/SI``                  58.2         51.9      -6.2
FF      ``u_rx_snap1.u_ram/wd_in[47]``                              47.2         41.0      -6.2
FF      ``u_tx_snap2.u_ram/addr_in[1]``                             39.5         33.3      -6.2
FF      ``u_solver.ro_in_im[46]$_DFF_P_/D``                         29.6         23.4      -6.2
FF      ``u_builder.ir_high[0]$_DFF_P_/D``                          61.5         55.3      -6.2
FF      ``u_snapshot.y_even[10]$_DFFE_PP_/SI``                      52.7         46.5      -6.2
FF      ``u_tx_snap3.u_ram/wd_in[36]``                              58.4         52.2      -6.2
FF      ``u_solver.u_factor.issue_xr[5]$_DFFE_PP_/SI``              53.2         47.0      -6.2
FF      ``u_solver.bound_value[21]$_DFFE_PP_/D``                    44.0         37.8      -6.2
FF      ``u_tx_ingress.x2_i[0]$_SDFFE_PP0P_/SI``                    29.9         23.7      -6.2
FF      ``u_rx_snap1.u_ram/wd_in[23]``                              48.9         42.7      -6.2
FF      ``u_solver.bound_value[37]$_DFFE_PP_/D``                    48.7         42.5      -6.2
FF      ``u_array.delay_line[11]$_SDFFE_PP0P_/SI``                  38.0         31.8      -6.2
FF      ``u_array.g_unit[1].u_cmac.xi[4]$_DFFE_PP_/D``              65.5         59.3      -6.2
FF      ``u_array.g_unit[1].u_cmac.xi[15]$_DFFE_PP_/D``             51.0         44.9      -6.1
FF      ``u_rx_snap1.u_ram/wd_in[52]``                              44.9         38.7      -6.1
FF      ``u_tx_snap3.u_ram/wd_in[11]``                              39.0         32.9      -6.1
FF      ``u_out.near_word[29]$_DFF_P_/D``                           65.2         59.1      -6.1
FF      ``u_tx_snap3.u_ram/wd_in[58]``                              64.4         58.3      -6.1
FF      ``u_array.g_unit[3].u_cmac.yr[9]$_DFFE_PP_/D``              48.3         42.2      -6.1
FF      ``u_snapshot.tx_data[3][7]$_DFFE_PP_/D``                    65.4         59.4      -6.1
FF      ``u_array.g_unit[1].u_cmac.xi[19]$_DFFE_PP_/D``             50.7         44.7      -6.1
FF      ``u_solver.bound_value[40]$_DFFE_PP_/D``                    46.1         40.1      -6.0
FF      ``u_regs.pivot_min[21]$_SDFFE_PP0P_/SI``                    48.1         42.1      -6.0
FF      ``u_tx_snap0.u_ram/wd_in[4]``                               40.6         34.5      -6.0
FF      ``u_taps.active_re[2]$_SDFFE_PP0P_/SI``                     30.9         24.9      -6.0
FF      ``u_array.g_unit[2].u_cmac.xr[20]$_DFFE_PP_/SI``            59.8         53.8      -6.0
FF      ``u_array.g_unit[3].u_cmac.ii[44]$_DFF_P_/D``               61.7         55.7      -6.0
FF      ``u_rx_snap1.u_ram/wd_in[34]``                              47.3         41.3      -6.0
FF      ``u_solver.bound_value[25]$_DFFE_PP_/D``                    35.9         29.9      -6.0
FF      ``u_tx_snap2.u_ram/wd_in[16]``                              64.2         58.2      -6.0
FF      ``u_tx_snap3.u_ram/wd_in[37]``                              62.1         56.1      -6.0
FF      ``u_builder.rr_high[0]$_DFF_P_/D``                          58.2         52.3      -6.0
FF      ``u_snapshot.rx_write_data[10]$_DFFE_PP_/D``                63.9         57.9      -6.0
FF      ``u_tx_snap1.u_ram/wd_in[4]``                               41.1         35.1      -6.0
FF      ``u_array.delay_line[200]$_SDFFE_PP0P_/SI``                 52.9         47.0      -6.0
FF      ``u_array.g_unit[1].u_cmac.xi[11]$_DFFE_PP_/D``             59.8         53.9      -5.9
FF      ``u_solver.ro_in_im[2]$_DFF_P_/D``                          33.3         27.3      -5.9
FF      ``u_out.far_word[3]$_DFF_P_/D``                             55.6         49.6      -5.9
FF      ``u_array.g_unit[3].u_cmac.negate_ii$_DFF_P_/D``            49.7         43.8      -5.9
FF      ``u_snapshot.history[0][18]$_SDFFE_PP0P_/D``                43.3         37.3      -5.9
FF      ``u_tx_snap2.u_ram/ce_in``                                  36.6         30.6      -5.9
FF      ``u_array.delay_line[34]$_SDFFE_PP0P_/D``                   45.3         39.4      -5.9
FF      ``u_array.delay_line[49]$_SDFFE_PP0P_/D``                   37.4         31.5      -5.9
FF      ``u_snapshot.base_count[5]$_DFFE_PP_/SI``                   40.1         34.2      -5.9
FF      ``u_array.g_unit[3].u_cmac.ii[15]$_DFF_P_/D``               59.3         53.4      -5.9
FF      ``u_solver.ro_in_re[27]$_DFF_P_/D``                         43.7         37.9      -5.9
FF      ``u_tx_snap1.u_ram/addr_in[5]``                             33.1         27.2      -5.9
FF      ``u_out.near_word[23]$_DFF_P_/D``                           63.4         57.5      -5.9
FF      ``u_tx_snap1.u_ram/addr_in[2]``                             34.0         28.1      -5.9
FF      ``u_array.strobe_stage[15]$_SDFF_PP0_/SI``                  34.0         28.1      -5.8
FF      ``u_solver.u_readout.stage_tag[7]$_DFF_P_/D``               51.1         45.3      -5.8
FF      ``u_tx_snap2.u_ram/wd_in[37]``                              64.8         58.9      -5.8
FF      ``u_rx_snap0.u_ram/wd_in[54]``                              44.5         38.7      -5.8
FF      ``u_array.g_unit[3].u_cmac.yr[10]$_DFFE_PP_/D``             51.0         45.2      -5.8
FF      ``u_snapshot.history[0][52]$_SDFFE_PP0P_/D``                44.1         38.3      -5.8
FF      ``u_solver.u_factor.u_rsqrt.mantissa[4]$_SDFFE_PP0P_/SI``   48.1         42.3      -5.8
FF      ``u_snapshot.history[0][33]$_SDFFE_PP0P_/D``                33.0         27.2      -5.8
FF      ``u_array.delay_line[53]$_SDFFE_PP0P_/D``                   38.7         32.9      -5.8
FF      ``u_array.g_unit[0].u_cmac.ir[7]$_DFF_P_/D``                28.4         22.6      -5.8
FF      ``u_mat.u_ram/addr_in[0]``                                  37.6         31.8      -5.8
FF      ``u_rx_snap0.u_ram/wd_in[42]``                              45.6         39.8      -5.8
FF      ``u_tx_ingress.x2_i[1]$_SDFFE_PP0P_/D``                     21.6         15.8      -5.8
FF      ``u_solver.bound_value[12]$_DFFE_PP_/D``                    47.7         42.0      -5.8
FF      ``u_reset.u_rx_release.second_stage$_DFF_PN0_/D``           47.5         41.7      -5.8
FF      ``u_solver.ro_in_im[15]$_DFF_P_/D``                         45.3         39.5      -5.8
FF      ``u_array.g_unit[3].u_cmac.product_im[37]$_DFF_P_/SI``      47.7         42.0      -5.8
FF      ``u_solver.ro_in_im[0]$_DFF_P_/D``                          47.2         41.4      -5.8
FF      ``u_tx_ingress.x2_i[2]$_SDFFE_PP0P_/D``                     32.0         26.3      -5.7
FF      ``u_solver.bound_value[32]$_DFFE_PP_/D``                    43.4         37.7      -5.7
FF      ``u_array.delay_line[33]$_SDFFE_PP0P_/D``                   37.0         31.3      -5.7
FF      ``u_solver.ro_in_im[18]$_DFF_P_/D``                         48.2         42.5      -5.7
FF      ``u_out.near_word[4]$_DFF_P_/D``                            51.8         46.1      -5.7
FF      ``u_array.g_unit[0].u_cmac.ir[2]$_DFF_P_/D``                27.7         22.0      -5.7
FF      ``u_tx_snap2.u_ram/wd_in[57]``                              49.0         43.3      -5.7
FF      ``u_array.g_unit[3].u_cmac.xi[5]$_DFFE_PP_/D``              50.1         44.4      -5.7
FF      ``u_tx_snap2.u_ram/wd_in[36]``                              49.7         44.0      -5.7
FF      ``u_rx_snap1.u_ram/wd_in[60]``                              61.7         56.0      -5.7
FF      ``u_regs.pivot_min[4]$_SDFFE_PP0P_/SI``                     46.0         40.4      -5.7
FF      ``u_solver.u_factor.tap_re[19]$_DFFE_PP_/SI``               56.3         50.6      -5.7
FF      ``u_array.g_unit[2].u_cmac.ri_part[2][2]$_DFF_P_/D``        61.6         56.0      -5.7
FF      ``u_array.g_unit[3].u_cmac.yi[0]$_DFFE_PP_/D``              45.3         39.7      -5.7
FF      ``u_solver.ro_in_re[22]$_DFF_P_/D``                         38.3         32.7      -5.7
FF      ``u_rx_snap1.u_ram/wd_in[61]``                              60.1         54.5      -5.6
FF      ``u_tx_snap3.u_ram/wd_in[57]``                              48.5         42.9      -5.6
FF      ``u_tx_snap3.u_ram/wd_in[0]``                               44.0         38.3      -5.6
FF      ``u_array.g_unit[3].u_cmac.xi[11]$_DFFE_PP_/D``             44.5         38.8      -5.6
FF      ``u_snapshot.tx_write_data[23]$_DFFE_PP_/D``                44.9         39.2      -5.6
FF      ``u_tx_snap1.u_ram/wd_in[12]``                              43.4         37.7      -5.6
FF      ``u_array.g_unit[1].u_cmac.xr[22]$_DFFE_PP_/D``             57.4         51.8      -5.6
FF      ``u_array.g_unit[3].u_cmac.negate_ir$_DFF_P_/D``            46.8         41.2      -5.6
FF      ``u_array.g_unit[1].u_cmac.xr[15]$_DFFE_PP_/D``             45.0         39.4      -5.6
FF      ``u_snapshot.history[0][8]$_SDFFE_PP0P_/D``                 58.0         52.4      -5.6
FF      ``u_rx_snap0.u_ram/wd_in[14]``                              44.9         39.3      -5.6
FF      ``u_solver.ro_in_im[20]$_DFF_P_/D``                         40.3         34.7      -5.6
FF      ``u_solver.ro_in_re[35]$_DFF_P_/D``                         37.0         31.4      -5.6
FF      ``u_solver.u_factor.x_im[1]$_DFFE_PP_/SI``                  40.1         34.5      -5.6
FF      ``u_array.g_unit[1].u_cmac.xi[20]$_DFFE_PP_/D``             62.2         56.6      -5.6
FF      ``u_array.g_unit[3].u_cmac.valid_3$_SDFF_PP0_/SI``          58.6         53.0      -5.6
FF      ``u_array.g_unit[3].u_cmac.yr[4]$_DFFE_PP_/D``              48.5         43.0      -5.6
FF      ``u_solver.ro_in_re[14]$_DFF_P_/D``                         34.2         28.6      -5.6
FF      ``u_tx_snap0.u_ram/wd_in[12]``                              42.5         37.0      -5.6
FF      ``u_tx_snap3.u_ram/wd_in[31]``                              58.8         53.2      -5.6
FF      ``u_solver.ro_in_re[32]$_DFF_P_/D``                         32.7         27.1      -5.6
FF      ``u_rx_snap1.u_ram/wd_in[11]``                              57.5         52.0      -5.6
FF      ``u_solver.ro_in_im[10]$_DFF_P_/D``                         44.5         39.0      -5.6
FF      ``u_array.delay_line[59]$_SDFFE_PP0P_/D``                   39.7         34.2      -5.5
FF      ``u_tx_snap2.u_ram/addr_in[0]``                             65.1         59.6      -5.5
FF      ``u_snapshot.tx_data[0][40]$_DFFE_PP_/D``                   62.5         56.9      -5.5
FF      ``u_solver.ro_in_im[27]$_DFF_P_/D``                         53.1         47.6      -5.5
FF      ``u_solver.ro_in_shift[3]$_DFF_P_/SI``                      59.5         54.0      -5.5
FF      ``u_solver.u_factor.fac_data[43]$_DFFE_PP_/D``              61.0         55.5      -5.5
FF      ``u_tx_snap2.u_ram/wd_in[42]``                              41.0         35.4      -5.5
FF      ``u_array.g_unit[3].u_cmac.xr[9]$_DFFE_PP_/D``              43.2         37.7      -5.5
FF      ``u_snapshot.tx_snap_addr[21]$_DFFE_PP_/SI``                49.9         44.4      -5.5
FF      ``u_tx_ingress.x1_q[13]$_SDFFE_PP0P_/D``                    32.5         27.0      -5.5
FF      ``u_tx_snap2.u_ram/addr_in[5]``                             57.6         52.1      -5.5
FF      ``u_rx_snap1.u_ram/wd_in[5]``                               47.6         42.1      -5.5
FF      ``u_solver.bound_value[6]$_DFFE_PP_/D``                     45.6         40.1      -5.5
FF      ``u_tx_snap1.u_ram/addr_in[1]``                             35.1         29.6      -5.5
FF      ``u_fifo.storage[7][14]$_DFFE_PP_/SI``                      47.0         41.5      -5.5
FF      ``u_rx_snap1.u_ram/wd_in[57]``                              54.9         49.4      -5.5
FF      ``u_array.g_unit[1].u_cmac.xr[17]$_DFFE_PP_/D``             49.2         43.8      -5.5
FF      ``u_array.g_unit[2].u_cmac.yi[7]$_DFFE_PP_/SI``             48.2         42.7      -5.5
FF      ``u_rx_snap0.u_ram/wd_in[19]``                              61.9         56.4      -5.5
FF      ``u_tx_snap0.u_ram/addr_in[2]``                             37.3         31.9      -5.5
FF      ``u_solver.ro_in_re[41]$_DFF_P_/D``                         29.8         24.4      -5.4
FF      ``u_rx_snap1.u_ram/wd_in[49]``                              45.4         39.9      -5.4
FF      ``u_solver.ro_in_re[47]$_DFF_P_/SI``                        43.2         37.8      -5.4
FF      ``u_array.g_unit[1].u_cmac.xr[21]$_DFFE_PP_/D``             54.4         49.0      -5.4
FF      ``u_snapshot.history[0][48]$_SDFFE_PP0P_/D``                37.5         32.0      -5.4
FF      ``u_tx_snap0.u_ram/addr_in[4]``                             32.9         27.4      -5.4
FF      ``u_rx_snap1.u_ram/wd_in[16]``                              53.7         48.3      -5.4
FF      ``u_solver.ro_in_im[3]$_DFF_P_/D``                          32.2         26.8      -5.4
FF      ``u_solver.ro_in_re[18]$_DFF_P_/D``                         37.5         32.1      -5.4
FF      ``u_tx_snap0.u_ram/wd_in[15]``                              56.1         50.7      -5.4
FF      ``u_solver.ro_in_im[6]$_DFF_P_/D``                          29.3         23.9      -5.4
FF      ``u_array.delay_line[20]$_SDFFE_PP0P_/D``                   53.8         48.4      -5.4
FF      ``u_regs.op_addr[3]$_DFFE_PP_/SI``                          54.8         49.4      -5.4
FF      ``u_array.g_unit[3].u_cmac.product_im[41]$_DFF_P_/SI``      53.0         47.6      -5.4
FF      ``u_builder.ii_low[11]$_DFF_P_/SI``                         27.1         21.7      -5.4
FF      ``u_tx_snap1.u_ram/wd_in[15]``                              56.6         51.2      -5.4
FF      ``u_rx_snap1.u_ram/wd_in[1]``                               49.6         44.2      -5.4
FF      ``u_array.g_unit[3].u_cmac.product_im[43]$_DFF_P_/SI``      54.0         48.6      -5.4
FF      ``u_snapshot.history[0][51]$_SDFFE_PP0P_/D``                33.1         27.8      -5.4
FF      ``u_array.g_unit[3].u_cmac.product_im[30]$_DFF_P_/SI``      47.2         41.8      -5.4
FF      ``u_solver.bound_value[31]$_DFFE_PP_/D``                    33.6         28.2      -5.4
FF      ``u_solver.ro_in_re[8]$_DFF_P_/D``                          43.2         37.9      -5.4
FF      ``u_tx_snap2.u_ram/wd_in[59]``                              54.9         49.5      -5.4
FF      ``u_snapshot.history[0][49]$_SDFFE_PP0P_/D``                32.1         26.7      -5.4
FF      ``u_snapshot.tx_data[3][61]$_DFFE_PP_/SI``                  60.4         55.0      -5.3
FF      ``u_tx_ingress.x2_i[3]$_SDFFE_PP0P_/D``                     31.4         26.0      -5.3
FF      ``u_array.g_unit[2].u_cmac.ir_part[0][5]$_DFF_P_/D``        65.2         59.9      -5.3
FF      ``u_array.delay_line[47]$_SDFFE_PP0P_/D``                   48.2         42.9      -5.3
FF      ``u_snapshot.tx_data[0][62]$_DFFE_PP_/D``                   63.5         58.2      -5.3
FF      ``u_solver.ro_in_im[22]$_DFF_P_/D``                         49.8         44.4      -5.3
FF      ``u_taps.shadow_im[222]$_SDFFE_PP0P_/D``                    54.3         49.0      -5.3
FF      ``u_tx_snap2.u_ram/wd_in[55]``                              64.2         58.9      -5.3
FF      ``u_array.g_unit[3].u_cmac.product_re[39]$_DFF_P_/SI``      53.7         48.4      -5.3
FF      ``u_array.delay_line[30]$_SDFFE_PP0P_/D``                   48.6         43.4      -5.3
FF      ``u_snapshot.tx_snap_addr[24]$_DFFE_PP_/SI``                45.0         39.7      -5.3
FF      ``u_taps.active_im[73]$_SDFFE_PP0P_/SI``                    27.2         22.0      -5.3
FF      ``u_solver.ro_in_re[0]$_DFF_P_/D``                          26.1         20.8      -5.3
FF      ``u_solver.ro_in_im[31]$_DFF_P_/D``                         51.3         46.0      -5.3
FF      ``u_solver.u_factor.fac_data[37]$_DFFE_PP_/D``              65.2         59.9      -5.2
FF      ``u_regs.sw_tap_re[1]$_DFFE_PP_/SI``                        56.0         50.8      -5.2
FF      ``u_snapshot.tx_data[0][34]$_DFFE_PP_/D``                   61.5         56.2      -5.2
FF      ``u_solver.u_readout.stage_tag[8]$_DFF_P_/D``               49.3         44.0      -5.2
FF      ``u_solver.u_factor.u_rsqrt.mantissa[22]$_SDFFE_PP0P_/SI``  47.2         42.0      -5.2
FF      ``u_solver.ro_in_im[1]$_DFF_P_/D``                          36.1         30.9      -5.2
FF      ``u_tx_ingress.x1_q[15]$_SDFFE_PP0P_/D``                    31.9         26.7      -5.2
FF      ``u_snapshot.tx_data[0][50]$_DFFE_PP_/D``                   56.5         51.3      -5.2
FF      ``u_solver.u_factor.sum_re[6]$_DFFE_PP_/SI``                63.7         58.5      -5.2
FF      ``u_solver.ro_in_im[39]$_DFF_P_/D``                         34.2         29.0      -5.2
FF      ``u_solver.u_factor.u_rsqrt.y[12]$_DFFE_PP_/SI``            48.3         43.1      -5.2
FF      ``u_solver.ro_in_im[16]$_DFF_P_/D``                         44.0         38.9      -5.2
FF      ``u_array.g_unit[2].u_cmac.ri_part[2][29]$_DFF_P_/SI``      42.1         36.9      -5.2
FF      ``u_array.g_unit[3].u_cmac.xi[9]$_DFFE_PP_/D``              52.0         46.9      -5.2
FF      ``u_builder.base_word[6]$_SDFFE_PP0P_/D``                   52.0         46.8      -5.2
FF      ``u_solver.ro_in_im[12]$_DFF_P_/D``                         47.9         42.8      -5.2
FF      ``u_array.g_unit[3].u_cmac.product_im[44]$_DFF_P_/SI``      49.0         43.9      -5.2
FF      ``u_array.g_unit[3].u_cmac.ir[33]$_DFF_P_/SI``              42.1         37.0      -5.2
FF      ``u_builder.sum_im[27]$_DFF_P_/SI``                         35.6         30.4      -5.2
FF      ``u_solver.u_factor.issue_xi[11]$_DFFE_PP_/SI``             53.8         48.6      -5.2
FF      ``u_tx_snap2.u_ram/wd_in[31]``                              61.7         56.6      -5.2
FF      ``u_array.g_unit[3].u_cmac.ri_part[2][6]$_DFF_P_/SI``       36.6         31.5      -5.1
FF      ``u_fifo.word[31]$_DFFE_PP_/SI``                            53.9         48.8      -5.1
FF      ``u_ahb_bridge.transfer_addr[8]$_DFFE_PP_/D``               24.6         19.4      -5.1
FF      ``u_array.g_unit[1].u_cmac.xr[19]$_DFFE_PP_/D``             54.6         49.5      -5.1
FF      ``u_array.g_unit[2].u_cmac.product_im[29]$_DFF_P_/D``       60.3         55.2      -5.1
FF      ``u_tx_snap2.u_ram/wd_in[38]``                              61.0         55.9      -5.1
FF      ``u_taps.shadow_im[126]$_SDFFE_PP0P_/D``                    58.4         53.3      -5.1
FF      ``u_solver.ro_in_im[21]$_DFF_P_/D``                         43.3         38.1      -5.1
FF      ``u_solver.u_factor.u_rsqrt.pair_high[11]$_DFF_P_/D``       55.0         49.9      -5.1
FF      ``u_array.delay_line[19]$_SDFFE_PP0P_/D``                   48.5         43.4      -5.1
FF      ``u_array.g_unit[3].u_cmac.xr[14]$_DFFE_PP_/D``             51.1         46.0      -5.1
FF      ``u_array.g_unit[3].u_cmac.ii[12]$_DFF_P_/D``               52.0         46.9      -5.1
FF      ``u_solver.mat_addr[2]$_DFFE_PP_/SI``                       43.3         38.2      -5.1
FF      ``u_taps.active_im[51]$_SDFFE_PP0P_/D``                     48.2         43.1      -5.1
FF      ``u_array.g_unit[2].u_cmac.product_re[34]$_DFF_P_/D``       61.1         56.0      -5.1
FF      ``u_solver.ro_in_im[38]$_DFF_P_/D``                         33.5         28.4      -5.1
FF      ``u_solver.ro_in_re[19]$_DFF_P_/D``                         32.3         27.2      -5.1
FF      ``u_array.g_unit[3].u_cmac.product_re[37]$_DFF_P_/SI``      51.2         46.1      -5.1
FF      ``u_snapshot.rx_write_data[6]$_DFFE_PP_/D``                 62.9         57.9      -5.1
FF      ``u_solver.u_factor.u_rsqrt.pair_high[9]$_DFF_P_/D``        45.4         40.3      -5.1
FF      ``u_array.g_unit[3].u_cmac.yr[8]$_DFFE_PP_/D``              45.9         40.8      -5.1
FF      ``u_snapshot.rx_read_delay[1]$_SDFF_PP0_/SI``               41.0         36.0      -5.1
FF      ``u_solver.ro_in_im[8]$_DFF_P_/D``                          29.5         24.4      -5.1
FF      ``u_snapshot.rx_write_data[58]$_DFFE_PP_/SI``               50.6         45.6      -5.0
FF      ``u_solver.bound_value[28]$_DFFE_PP_/D``                    47.1         42.1      -5.0
FF      ``u_rx_snap1.u_ram/wd_in[2]``                               35.0         30.0      -5.0
FF      ``u_snapshot.history[0][56]$_SDFFE_PP0P_/D``                46.8         41.8      -5.0
FF      ``u_tx_ingress.x1_q[9]$_SDFFE_PP0P_/SI``                    31.5         26.4      -5.0
FF      ``u_snapshot.history[0][58]$_SDFFE_PP0P_/D``                42.6         37.6      -5.0
FF      ``u_tx_snap3.u_ram/wd_in[30]``                              59.0         54.0      -5.0
======  ==========================================================  ===========  ========  ==========
