.. Made by scripts/check_views.py (make check-views) from the hand-off views and the routed layout.

Each row gives the worst slack of a port path, or the insertion of a clock, at SS and FF. The
model figures come from a wrapper that holds the block as one instance of its Liberty model
and LEF abstract. The wrapper is timed with the written constraints of the mode as they stand
at the block's pins, so a port delay that counts from a register inside the block counts from
the block's clock pin plus the model's clock tree delay, and a bound that ignores clock latency
is shortened by the model's early clock tree delay. It takes none of the derates. The flat
figures come from the routed layout with its parasitics and the same constraints. For a clock,
they give the arrival at the register that the port delays count from, and the model figure is
the arrival at the block's clock pin plus the clock tree delay. The limit is 2% of the clock's
functional period in both modes.

The model's checks carry the block's derates, but its clock-to-output arcs and clock tree
delays are written without them. A chip that derates the instance as it does its own cells
therefore reads less slack at the outputs than shown here, mostly the clock reconvergence credit
that flat timing takes between the launching register and the register that the output delays
count from.

The models are written in the functional mode. In shift mode the resets reach every register
through the reset bypass, which the models do not hold, so the shift rows leave them out.

Functional mode
~~~~~~~~~~~~~~~

=============================  =====  ========  =======  =======  ========  =======  =======  =====
path                           check  SS model  SS flat  SS diff  FF model  FF flat  FF diff  limit
=============================  =====  ========  =======  =======  ========  =======  =======  =====
rx_data[0] to rising capture   setup  128.3     125.4    +2.9     115.4     112.7    +2.7     81
rx_data[0] to rising capture   hold   114.0     114.8    -0.7     145.7     147.7    -2.0     81
rx_data[0] to falling capture  setup  122.0     119.4    +2.6     115.1     112.5    +2.6     81
rx_data[0] to falling capture  hold   87.9      88.5     -0.6     138.3     140.3    -1.9     81
tx0_i[0] in                    setup  279.3     275.9    +3.4     403.9     407.1    -3.2     20
tx0_i[0] in                    hold   114.9     110.3    +4.5     39.8      39.1     +0.8     20
ul_i[0] out                    setup  279.5     273.2    +6.3     379.0     377.3    +1.7     20
ul_i[0] out                    hold   133.5     129.1    +4.4     51.9      54.6     -2.7     20
haddr[0] in                    setup  1741.0    1734.8   +6.2     2035.6    2031.9   +3.7     80
haddr[0] in                    hold   123.9     117.2    +6.7     52.4      48.3     +4.1     80
hrdata[0] out                  setup  2107.2    2099.4   +7.8     2210.1    2206.9   +3.2     80
hrdata[0] out                  hold   154.7     148.1    +6.6     69.0      66.4     +2.6     80
scan_in[0] in                  setup  689.3     695.3    -5.9     851.8     852.0    -0.2     20
rst_core_n in                  setup  1762.2    1761.0   +1.2     1883.5    1881.4   +2.1     20
rx_rst_n in                    setup  1835.3    1791.0   +44.3    1923.9    1888.8   +35.1    81
clk_core insertion             late   225.0     226.4    -1.4     137.0     132.3    +4.7     20
clk_core insertion             early  198.1     193.1    +5.0     115.8     114.0    +1.8     20
hclk insertion                 late   140.0     145.8    -5.8     91.9      95.4     -3.5     80
hclk insertion                 early  131.1     124.5    +6.6     86.2      82.2     +4.1     80
=============================  =====  ========  =======  =======  ========  =======  =======  =====

Shift mode
~~~~~~~~~~

=============================  =====  ========  =======  =======  ========  =======  =======  =====
path                           check  SS model  SS flat  SS diff  FF model  FF flat  FF diff  limit
=============================  =====  ========  =======  =======  ========  =======  =======  =====
rx_data[0] to rising capture   setup  6772.2    6765.8   +6.4     6820.6    6817.7   +2.9     81
rx_data[0] to rising capture   hold   9.4       50.6     -41.2    -4.5      29.1     -33.6    81
rx_data[0] to falling capture  setup  1765.9    1759.8   +6.1     1820.3    1817.5   +2.8     81
rx_data[0] to falling capture  hold   4983.2    5024.3   -41.1    4988.2    5021.7   -33.5    81
tx0_i[0] in                    setup  6729.3    6725.9   +3.4     6853.9    6857.1   -3.2     20
tx0_i[0] in                    hold   114.9     110.3    +4.5     39.8      39.1     +0.8     20
ul_i[0] out                    setup  6779.5    6773.2   +6.3     6879.0    6877.3   +1.7     20
ul_i[0] out                    hold   133.5     129.1    +4.4     51.9      54.6     -2.7     20
haddr[0] in                    setup  6341.0    6334.8   +6.2     6635.6    6631.9   +3.7     80
haddr[0] in                    hold   123.9     117.2    +6.7     52.4      48.3     +4.1     80
hrdata[0] out                  setup  6707.2    6699.4   +7.8     6810.1    6806.9   +3.2     80
hrdata[0] out                  hold   154.7     148.1    +6.6     69.0      66.4     +2.6     80
scan_in[0] in                  setup  6632.4    6629.0   +3.4     6800.6    6803.8   -3.2     20
clk_core insertion             late   225.0     226.4    -1.4     137.0     132.3    +4.7     20
clk_core insertion             early  198.1     193.1    +5.0     115.8     114.0    +1.8     20
hclk insertion                 late   140.0     145.8    -5.8     91.9      95.4     -3.5     80
hclk insertion                 early  131.1     124.5    +6.6     86.2      82.2     +4.1     80
rx_fclk insertion              late   156.1     159.6    -3.5     94.8      95.0     -0.2     81
rx_fclk insertion              early  95.4      135.8    -40.5    49.8      81.5     -31.6    81
=============================  =====  ========  =======  =======  ========  =======  =======  =====

All figures are in ps.
