.. Made by make compact-plan from scripts/plan_budget.py.

=====  ==========  =====  ====  ========  =======
edge   port        layer  pins  from, um  to, um
=====  ==========  =====  ====  ========  =======
west   rx_data     M4     16    2.940     17.916
west   rx_frame    M4     1     18.924    18.924
west   tx0_i       M4     16    34.572    49.596
west   tx0_q       M4     16    50.604    65.580
west   tx0_valid   M4     1     66.588    66.588
west   tx1_i       M4     16    67.596    82.572
west   tx1_q       M4     16    83.580    98.604
west   tx1_valid   M4     1     99.564    99.564
north  hsel        M5     1     67.644    67.644
north  haddr       M5     12    68.172    73.644
north  htrans      M5     2     74.172    74.652
north  hwrite      M5     1     75.132    75.132
north  hsize       M5     3     75.660    76.668
north  hburst      M5     3     77.148    78.156
north  hprot       M5     4     78.636    80.172
north  hmastlock   M5     1     80.652    80.652
north  hwdata      M5     32    81.132    96.636
north  hready      M5     1     97.164    97.164
north  hrdata      M5     32    97.644    113.148
north  hreadyout   M5     1     113.676   113.676
north  hresp       M5     1     114.156   114.156
east   ul_i        M4     16    18.060    33.036
east   ul_q        M4     16    34.044    49.068
east   ul_valid    M4     1     50.076    50.076
east   ul_frame    M4     1     51.036    51.036
south  rx_fclk     M5     1     3.996     3.996
south  rx_rst_n    M5     1     5.004     5.004
south  clk_core    M5     1     118.620   118.620
south  hclk        M5     1     163.788   163.788
south  rst_core_n  M5     1     164.796   164.796
south  hresetn     M5     1     165.804   165.804
south  scan_en     M5     1     166.812   166.812
south  scan_mode   M5     1     167.772   167.772
south  scan_in     M5     10    168.780   177.804
south  scan_out    M5     10    178.812   187.788
=====  ==========  =====  ====  ========  =======
