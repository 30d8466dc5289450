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
rx_data[0] to rising capture   setup  126.8     124.0    +2.8     115.1     112.5    +2.6     81
rx_data[0] to rising capture   hold   115.2     115.9    -0.7     145.9     147.8    -1.9     81
rx_data[0] to falling capture  setup  120.9     118.4    +2.5     115.0     112.5    +2.5     81
rx_data[0] to falling capture  hold   88.8      89.3     -0.6     138.4     140.2    -1.8     81
tx0_i[0] in                    setup  331.6     334.9    -3.4     429.6     434.6    -5.0     20
tx0_i[0] in                    hold   56.6      59.1     -2.5     10.3      12.5     -2.2     20
ul_i[0] out                    setup  265.7     265.0    +0.7     365.9     366.7    -0.8     20
ul_i[0] out                    hold   127.5     128.6    -1.1     58.6      62.5     -3.9     20
haddr[0] in                    setup  1701.0    1693.9   +7.1     2018.7    2014.2   +4.5     80
haddr[0] in                    hold   164.8     159.5    +5.3     71.3      68.5     +2.8     80
hrdata[0] out                  setup  2119.5    2113.0   +6.5     2214.7    2212.5   +2.2     80
hrdata[0] out                  hold   143.7     136.2    +7.5     63.9      60.2     +3.7     80
scan_in[0] in                  setup  713.0     711.1    +1.8     867.1     859.9    +7.2     20
rst_core_n in                  setup  1765.3    1765.3   -0.1     1888.0    1884.7   +3.3     20
rx_rst_n in                    setup  1687.3    1661.5   +25.8    1859.0    1835.1   +23.9    81
clk_core insertion             late   252.6     247.9    +4.7     148.1     142.2    +5.8     20
clk_core insertion             early  207.3     209.9    -2.6     119.7     121.6    -1.8     20
hclk insertion                 late   137.7     144.3    -6.6     89.4      93.7     -4.3     80
hclk insertion                 early  127.9     122.7    +5.2     83.3      80.5     +2.8     80
=============================  =====  ========  =======  =======  ========  =======  =======  =====

Shift mode
~~~~~~~~~~

=============================  =====  ========  =======  =======  ========  =======  =======  =====
path                           check  SS model  SS flat  SS diff  FF model  FF flat  FF diff  limit
=============================  =====  ========  =======  =======  ========  =======  =======  =====
rx_data[0] to rising capture   setup  6791.8    6785.1   +6.8     6832.7    6828.6   +4.2     81
rx_data[0] to rising capture   hold   10.0      33.9     -23.9    -4.3      19.7     -23.9    81
rx_data[0] to falling capture  setup  1786.0    1779.5   +6.5     1832.6    1828.5   +4.1     81
rx_data[0] to falling capture  hold   4983.6    5007.4   -23.8    4988.3    5012.1   -23.9    81
tx0_i[0] in                    setup  6781.6    6784.9   -3.3     6879.6    6884.6   -5.0     20
tx0_i[0] in                    hold   56.6      59.1     -2.5     10.3      12.5     -2.2     20
ul_i[0] out                    setup  6765.7    6765.0   +0.7     6865.9    6866.7   -0.8     20
ul_i[0] out                    hold   127.5     128.6    -1.1     58.6      62.5     -3.9     20
haddr[0] in                    setup  6301.0    6293.9   +7.1     6618.7    6614.2   +4.5     80
haddr[0] in                    hold   164.8     159.5    +5.3     71.3      68.5     +2.8     80
hrdata[0] out                  setup  6719.5    6713.0   +6.5     6814.7    6812.5   +2.2     80
hrdata[0] out                  hold   143.7     136.2    +7.5     63.9      60.2     +3.7     80
scan_in[0] in                  setup  6637.7    6641.0   -3.4     6808.8    6813.8   -5.0     20
clk_core insertion             late   252.6     247.9    +4.7     148.1     142.2    +5.8     20
clk_core insertion             early  207.3     209.9    -2.6     119.7     121.6    -1.8     20
hclk insertion                 late   137.7     144.3    -6.6     89.4      93.7     -4.3     80
hclk insertion                 early  127.9     122.7    +5.2     83.3      80.5     +2.8     80
rx_fclk insertion              late   134.9     138.9    -4.0     82.4      84.0     -1.6     81
rx_fclk insertion              early  94.8      118.1    -23.3    49.9      71.9     -22.1    81
=============================  =====  ========  =======  =======  ========  =======  =======  =====

All figures are in ps.
