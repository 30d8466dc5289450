.. Made by make pin-table from scripts/pin_table.py on the LEF abstract (im2c).

The 239 signal pins (west 83, south 28, east 34, north 94) lie on the outline of 226.260 x 113.130 um, each 0.024 um
wide and 0.084 um deep. Positions are pin centres in um from the origin, along y on the west and east edges and along
x on the south and north edges. A row of bus bits is listed from its first pin to its last in that direction, and its
steps are the distances between neighbouring pins.

=====  ==================================  =========  =====  ==================  ============
side   pins                                direction  layer  position (um)       steps (um)
=====  ==================================  =========  =====  ==================  ============
west   ``rx_data[0]`` to ``rx_data[15]``   input      M4     2.940 to 17.916     0.960, 1.008
west   ``rx_frame``                        input      M4     18.924              --
west   ``tx0_i[0]`` to ``tx0_i[15]``       input      M4     34.572 to 49.596    0.960, 1.008
west   ``tx0_q[0]`` to ``tx0_q[15]``       input      M4     50.604 to 65.580    0.960, 1.008
west   ``tx0_valid``                       input      M4     66.588              --
west   ``tx1_i[0]`` to ``tx1_i[15]``       input      M4     67.596 to 82.572    0.960, 1.008
west   ``tx1_q[0]`` to ``tx1_q[15]``       input      M4     83.580 to 98.604    0.960, 1.008
west   ``tx1_valid``                       input      M4     99.564              --
south  ``rx_fclk``                         input      M5     3.996               --
south  ``rx_rst_n``                        input      M5     5.004               --
south  ``clk_core``                        input      M5     118.620             --
south  ``hclk``                            input      M5     163.788             --
south  ``rst_core_n``                      input      M5     164.796             --
south  ``hresetn``                         input      M5     165.804             --
south  ``scan_en``                         input      M5     166.812             --
south  ``scan_mode``                       input      M5     167.772             --
south  ``scan_in[0]`` to ``scan_in[9]``    input      M5     168.780 to 177.804  0.960, 1.008
south  ``scan_out[0]`` to ``scan_out[9]``  output     M5     178.812 to 187.788  0.960, 1.008
east   ``ul_i[0]`` to ``ul_i[15]``         output     M4     18.060 to 33.036    0.960, 1.008
east   ``ul_q[0]`` to ``ul_q[15]``         output     M4     34.044 to 49.068    0.960, 1.008
east   ``ul_valid``                        output     M4     50.076              --
east   ``ul_frame``                        output     M4     51.036              --
north  ``hsel``                            input      M5     67.644              --
north  ``haddr[0]`` to ``haddr[11]``       input      M5     68.172 to 73.644    0.480, 0.528
north  ``htrans[0]`` to ``htrans[1]``      input      M5     74.172 to 74.652    0.480
north  ``hwrite``                          input      M5     75.132              --
north  ``hsize[0]`` to ``hsize[2]``        input      M5     75.660 to 76.668    0.480, 0.528
north  ``hburst[0]`` to ``hburst[2]``      input      M5     77.148 to 78.156    0.480, 0.528
north  ``hprot[0]`` to ``hprot[3]``        input      M5     78.636 to 80.172    0.480, 0.528
north  ``hmastlock``                       input      M5     80.652              --
north  ``hwdata[0]`` to ``hwdata[31]``     input      M5     81.132 to 96.636    0.480, 0.528
north  ``hready``                          input      M5     97.164              --
north  ``hrdata[0]`` to ``hrdata[31]``     output     M5     97.644 to 113.148   0.480, 0.528
north  ``hreadyout``                       output     M5     113.676             --
north  ``hresp``                           output     M5     114.156             --
=====  ==================================  =========  =====  ==================  ============

The supply pins are straps that run north to south:

===  ======  =====  ======  ==========  ============  ===========  ==========  ================
net  use     layer  straps  width (um)  first x (um)  last x (um)  pitch (um)  y (um)
===  ======  =====  ======  ==========  ============  ===========  ==========  ================
VDD  power   M9     10      1.600       15.928        210.328      21.600      1.881 to 111.249
VSS  ground  M9     11      1.600       5.128         221.128      21.600      1.881 to 111.249
===  ======  =====  ======  ==========  ============  ===========  ==========  ================
