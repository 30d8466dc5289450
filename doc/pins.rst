.. Made by make pin-table from scripts/pin_table.py on the LEF abstract (im2c).

The 239 signal pins (west 83, south 28, east 34, north 94) lie on the outline of 249.480 x 124.740 um, each 0.024 um
wide and 0.084 um deep. Positions are pin centres in um from the origin, along y on the west and east edges and along
x on the south and north edges. A row of bus bits is listed from its first pin to its last in that direction, and its
steps are the distances between neighbouring pins.

=====  ==================================  =========  =====  ==================  ============
side   pins                                direction  layer  position (um)       steps (um)
=====  ==================================  =========  =====  ==================  ============
west   ``rx_data[0]`` to ``rx_data[15]``   input      M4     2.940 to 17.916     0.960, 1.008
west   ``rx_frame``                        input      M4     18.924              --
west   ``tx0_i[0]`` to ``tx0_i[15]``       input      M4     40.380 to 55.404    0.960, 1.008
west   ``tx0_q[0]`` to ``tx0_q[15]``       input      M4     56.364 to 71.388    0.960, 1.008
west   ``tx0_valid``                       input      M4     72.396              --
west   ``tx1_i[0]`` to ``tx1_i[15]``       input      M4     73.404 to 88.380    0.960, 1.008
west   ``tx1_q[0]`` to ``tx1_q[15]``       input      M4     89.388 to 104.364   0.960, 1.008
west   ``tx1_valid``                       input      M4     105.372             --
south  ``rx_fclk``                         input      M5     3.996               --
south  ``rx_rst_n``                        input      M5     5.004               --
south  ``clk_core``                        input      M5     134.652             --
south  ``hclk``                            input      M5     192.444             --
south  ``rst_core_n``                      input      M5     193.452             --
south  ``hresetn``                         input      M5     194.412             --
south  ``scan_en``                         input      M5     195.420             --
south  ``scan_mode``                       input      M5     196.428             --
south  ``scan_in[0]`` to ``scan_in[9]``    input      M5     197.436 to 206.412  0.960, 1.008
south  ``scan_out[0]`` to ``scan_out[9]``  output     M5     207.420 to 216.444  0.960, 1.008
east   ``ul_i[0]`` to ``ul_i[15]``         output     M4     45.852 to 60.876    0.960, 1.008
east   ``ul_q[0]`` to ``ul_q[15]``         output     M4     61.884 to 76.860    0.960, 1.008
east   ``ul_valid``                        output     M4     77.868              --
east   ``ul_frame``                        output     M4     78.876              --
north  ``hsel``                            input      M5     76.956              --
north  ``haddr[0]`` to ``haddr[11]``       input      M5     77.436 to 82.956    0.480, 0.528
north  ``htrans[0]`` to ``htrans[1]``      input      M5     83.436 to 83.964    0.528
north  ``hwrite``                          input      M5     84.444              --
north  ``hsize[0]`` to ``hsize[2]``        input      M5     84.924 to 85.932    0.480, 0.528
north  ``hburst[0]`` to ``hburst[2]``      input      M5     86.460 to 87.420    0.480
north  ``hprot[0]`` to ``hprot[3]``        input      M5     87.948 to 89.436    0.480, 0.528
north  ``hmastlock``                       input      M5     89.964              --
north  ``hwdata[0]`` to ``hwdata[31]``     input      M5     90.444 to 105.948   0.480, 0.528
north  ``hready``                          input      M5     106.428             --
north  ``hrdata[0]`` to ``hrdata[31]``     output     M5     106.956 to 122.460  0.480, 0.528
north  ``hreadyout``                       output     M5     122.940             --
north  ``hresp``                           output     M5     123.420             --
=====  ==================================  =========  =====  ==================  ============

The supply pins are straps that run north to south:

===  ======  =====  ======  ==========  ============  ===========  ==========  ================
net  use     layer  straps  width (um)  first x (um)  last x (um)  pitch (um)  y (um)
===  ======  =====  ======  ==========  ============  ===========  ==========  ================
VDD  power   M9     11      1.600       18.798        234.798      21.600      1.881 to 122.859
VSS  ground  M9     12      1.600       7.998         245.598      21.600      1.881 to 122.859
===  ======  =====  ======  ==========  ============  ===========  ==========  ================
