.. Made by scripts/check_views.py (make check-views) from the hand-off views and the routed layout.

Each row gives the worst slack of a port path, or the arrival of a clock, at SS and FF. The
model figures come from a wrapper that holds the block as one instance of the mode's Liberty
view and the LEF abstract. The wrapper is timed with the written constraints of the mode as they
stand at the block's pins, so a port delay that counts from a register inside the block counts
from the block's clock pin plus the model's clock tree delay, and a bound that ignores clock
latency is shortened by the model's early clock tree delay. The model's arcs carry the block's
derates, so the wrapper sets none. The flat figures come from the routed layout with its
parasitics and the same constraints. The limit is 2% of the clock's functional period in both
modes.

Flat timing here takes no clock reconvergence credit. The register that a port delay counts
from stands for a register of the chip, which shares no clock path inside the block with the
block's own registers, so the chip never gets that credit at the block's ports.

The insertion rows give the arrival at the register that the port delays count from, and for
the model the arrival at the block's clock pin plus the clock tree delay. The model's late and
early clock tree delays reach the latest and the earliest register, which the register rows
compare, so the insertion rows differ by where that register sits in the tree. The same offset
moves the model's port rows of that clock, whose port delays then count from the latest or the
earliest register, and whose bounds that ignore clock latency take the earliest register's delay.

Functional mode
~~~~~~~~~~~~~~~

=============================  =====  ========  =======  =======  ========  =======  =======  =====
path                           check  SS model  SS flat  SS diff  FF model  FF flat  FF diff  limit
=============================  =====  ========  =======  =======  ========  =======  =======  =====
rx_data[0] to rising capture   setup  108.7     108.0    +0.7     107.9     107.3    +0.6     81
rx_data[0] to rising capture   hold   133.6     133.4    +0.2     153.2     153.5    -0.3     81
rx_data[0] to falling capture  setup  104.9     104.3    +0.6     107.7     107.1    +0.5     81
rx_data[0] to falling capture  hold   104.5     104.3    +0.2     145.8     146.1    -0.2     81
tx0_i[0] in                    setup  241.9     247.6    -5.7     390.5     391.9    -1.4     20
tx0_i[0] in                    hold   108.5     118.9    -10.4    30.4      44.8     -14.4    20
ul_i[0] out                    setup  257.9     267.5    -9.6     357.2     371.4    -14.2    20
ul_i[0] out                    hold   83.2      87.9     -4.7     32.8      33.8     -0.9     20
haddr[0] in                    setup  1755.8    1754.3   +1.5     2043.5    2043.2   +0.2     80
haddr[0] in                    hold   116.0     115.5    +0.5     49.4      50.2     -0.8     80
hrdata[0] out                  setup  2105.5    2104.2   +1.2     2206.9    2207.5   -0.6     80
hrdata[0] out                  hold   123.3     120.7    +2.6     51.6      50.9     +0.7     80
scan_in[0] in                  setup  742.8     734.4    +8.4     877.3     868.3    +9.0     20
rst_core_n in                  setup  1816.0    1810.0   +6.0     1911.6    1904.8   +6.8     20
rx_rst_n in                    setup  1790.1    1696.8   +93.3    1908.0    1842.0   +66.1    81
clk_core insertion             late   291.0     282.2    +8.9     174.0     169.9    +4.2     20
clk_core insertion             early  232.9     242.4    -9.6     134.1     146.6    -12.5    20
hclk insertion                 late   134.6     133.4    +1.2     83.1      81.1     +2.0     80
hclk insertion                 early  115.7     114.2    +1.5     70.8      69.8     +1.0     80
clk_core latest register       late   291.0     290.1    +1.0     174.0     172.0    +2.0     20
clk_core earliest register     early  232.9     229.7    +3.2     134.1     131.3    +2.8     20
hclk latest register           late   134.6     133.6    +1.0     83.1      81.3     +1.8     80
hclk earliest register         early  115.7     113.0    +2.7     70.8      68.5     +2.3     80
rx_fclk latest register        late   191.2     191.1    +0.1     121.4     121.1    +0.3     81
rx_fclk earliest register      early  71.8      71.1     +0.7     40.1      39.5     +0.6     81
=============================  =====  ========  =======  =======  ========  =======  =======  =====

Shift mode
~~~~~~~~~~

=============================  =====  ========  =======  =======  ========  =======  =======  =====
path                           check  SS model  SS flat  SS diff  FF model  FF flat  FF diff  limit
=============================  =====  ========  =======  =======  ========  =======  =======  =====
rx_data[0] to rising capture   setup  6717.6    6719.4   -1.8     6786.5    6791.0   -4.5     81
rx_data[0] to rising capture   hold   5.5       95.6     -90.2    -6.7      54.4     -61.1    81
rx_data[0] to falling capture  setup  1713.7    1715.6   -1.9     1786.3    1790.8   -4.6     81
rx_data[0] to falling capture  hold   4976.4    5066.5   -90.2    4985.9    5046.9   -61.0    81
tx0_i[0] in                    setup  6691.9    6697.6   -5.7     6840.5    6841.9   -1.4     20
tx0_i[0] in                    hold   108.5     118.9    -10.4    30.4      44.8     -14.4    20
ul_i[0] out                    setup  6757.9    6767.5   -9.6     6857.2    6871.4   -14.1    20
ul_i[0] out                    hold   83.2      87.9     -4.7     32.8      33.8     -0.9     20
haddr[0] in                    setup  6355.8    6354.3   +1.5     6643.4    6643.2   +0.2     80
haddr[0] in                    hold   116.0     115.5    +0.5     49.4      50.2     -0.8     80
hrdata[0] out                  setup  6705.5    6704.2   +1.2     6806.9    6807.5   -0.6     80
hrdata[0] out                  hold   123.3     120.7    +2.6     51.6      50.9     +0.7     80
scan_in[0] in                  setup  6654.7    6660.4   -5.7     6807.4    6808.9   -1.4     20
scan_in[0] in                  hold   132.7     143.2    -10.4    60.4      74.8     -14.4    20
scan_in[9] in                  setup  1613.4    1615.3   -1.9     1725.9    1730.5   -4.6     81
scan_in[9] in                  hold   5071.6    5161.7   -90.2    5036.7    5097.8   -61.0    81
scan_out[0] out                setup  6590.8    6601.0   -10.2    6779.1    6793.4   -14.3    20
scan_out[0] out                hold   228.4     233.4    -4.9     99.0      100.0    -1.0     20
scan_out[9] out                setup  6545.5    6634.6   -89.1    6710.8    6771.4   -60.6    81
scan_out[9] out                hold   163.0     163.1    -0.1     67.7      71.5     -3.8     81
scan_en in clk_core            setup  5416.0    5421.7   -5.7     6214.9    6216.4   -1.4     20
scan_en in clk_core            hold   57.6      68.0     -10.5    13.3      27.7     -14.4    20
scan_en in hclk                setup  5849.1    5847.6   +1.5     6370.8    6370.5   +0.2     80
scan_en in hclk                hold   308.1     307.6    +0.5     161.1     161.9    -0.8     80
scan_en in rx_fclk             setup  913.0     914.9    -1.9     1391.0    1395.5   -4.6     81
scan_en in rx_fclk             hold   81.4      171.8    -90.4    16.5      77.6     -61.1    81
rst_core_n in                  setup  5945.6    5951.3   -5.7     6425.4    6426.7   -1.4     20
rst_core_n in                  hold   88.9      99.3     -10.5    30.8      45.3     -14.4    20
rx_rst_n in                    setup  5692.2    5693.8   -1.6     6307.0    6311.5   -4.5     81
rx_rst_n in                    hold   125.9     216.3    -90.4    41.4      102.4    -61.0    81
clk_core insertion             late   291.0     282.2    +8.9     174.0     169.9    +4.2     20
clk_core insertion             early  232.9     242.4    -9.6     134.1     146.6    -12.5    20
hclk insertion                 late   134.6     133.4    +1.2     83.1      81.1     +2.0     80
hclk insertion                 early  115.7     114.2    +1.5     70.8      69.8     +1.0     80
rx_fclk insertion              late   191.2     188.6    +2.5     121.4     116.3    +5.1     81
rx_fclk insertion              early  71.8      162.2    -90.4    40.1      100.9    -60.8    81
clk_core latest register       late   291.0     290.1    +1.0     174.0     172.0    +2.0     20
clk_core earliest register     early  232.9     229.7    +3.2     134.1     131.3    +2.8     20
hclk latest register           late   134.6     133.6    +1.0     83.1      81.3     +1.8     80
hclk earliest register         early  115.7     113.0    +2.7     70.8      68.5     +2.3     80
rx_fclk latest register        late   191.2     191.1    +0.1     121.4     121.1    +0.3     81
rx_fclk earliest register      early  71.8      71.1     +0.7     40.1      39.5     +0.6     81
=============================  =====  ========  =======  =======  ========  =======  =======  =====

All figures are in ps.
