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
rx_data[0] to rising capture   setup  126.8     124.0    +2.8     115.1     112.5    +2.6     81
rx_data[0] to rising capture   hold   115.2     115.9    -0.7     145.9     147.8    -1.9     81
rx_data[0] to falling capture  setup  120.9     118.4    +2.5     115.0     112.5    +2.5     81
rx_data[0] to falling capture  hold   88.8      89.3     -0.6     138.4     140.2    -1.8     81
tx0_i[0] in                    setup  319.7     334.9    -15.2    422.6     434.6    -12.0    20
tx0_i[0] in                    hold   46.9      59.1     -12.1    4.7       12.5     -7.8     20
ul_i[0] out                    setup  236.1     247.4    -11.3    349.3     356.9    -7.5     20
ul_i[0] out                    hold   96.9      111.1    -14.1    41.1      52.7     -11.5    20
haddr[0] in                    setup  1694.4    1693.9   +0.5     2014.4    2014.2   +0.2     80
haddr[0] in                    hold   158.7     159.5    -0.9     67.3      68.5     -1.2     80
hrdata[0] out                  setup  2098.1    2098.0   +0.1     2202.3    2203.2   -0.9     80
hrdata[0] out                  hold   122.9     121.3    +1.6     51.7      50.9     +0.8     80
scan_in[0] in                  setup  722.6     711.1    +11.5    872.8     859.9    +12.9    20
rst_core_n in                  setup  1775.0    1765.3   +9.6     1893.7    1884.7   +9.0     20
rx_rst_n in                    setup  1690.9    1661.5   +29.4    1861.0    1835.1   +25.9    81
clk_core insertion             late   264.5     247.9    +16.6    155.1     142.2    +12.9    20
clk_core insertion             early  197.6     209.9    -12.2    114.1     121.6    -7.5     20
hclk insertion                 late   144.3     144.3    +0.0     93.8      93.7     +0.0     80
hclk insertion                 early  121.7     122.7    -1.0     79.2      80.5     -1.3     80
clk_core latest register       late   264.5     264.5    +0.0     155.1     154.7    +0.4     20
clk_core earliest register     early  197.6     196.3    +1.3     114.1     113.2    +0.9     20
hclk latest register           late   144.3     144.3    +0.0     93.8      93.7     +0.0     80
hclk earliest register         early  121.7     121.2    +0.5     79.2      79.0     +0.3     80
rx_fclk latest register        late   140.5     139.7    +0.8     86.0      84.3     +1.6     81
rx_fclk earliest register      early  91.2      88.4     +2.8     47.9      45.3     +2.6     81
=============================  =====  ========  =======  =======  ========  =======  =======  =====

Shift mode
~~~~~~~~~~

=============================  =====  ========  =======  =======  ========  =======  =======  =====
path                           check  SS model  SS flat  SS diff  FF model  FF flat  FF diff  limit
=============================  =====  ========  =======  =======  ========  =======  =======  =====
rx_data[0] to rising capture   setup  6786.3    6785.1   +1.2     6829.1    6828.6   +0.6     81
rx_data[0] to rising capture   hold   6.4       33.9     -27.5    -6.2      19.7     -25.9    81
rx_data[0] to falling capture  setup  1780.4    1779.5   +1.0     1829.0    1828.5   +0.5     81
rx_data[0] to falling capture  hold   4979.9    5007.4   -27.4    4986.3    5012.1   -25.8    81
tx0_i[0] in                    setup  6769.7    6784.9   -15.2    6872.6    6884.6   -12.0    20
tx0_i[0] in                    hold   46.9      59.1     -12.1    4.7       12.5     -7.8     20
ul_i[0] out                    setup  6736.1    6747.4   -11.3    6849.3    6856.9   -7.5     20
ul_i[0] out                    hold   96.9      111.1    -14.1    41.1      52.7     -11.5    20
haddr[0] in                    setup  6294.4    6293.9   +0.5     6614.4    6614.2   +0.2     80
haddr[0] in                    hold   158.7     159.5    -0.9     67.3      68.5     -1.2     80
hrdata[0] out                  setup  6698.1    6698.0   +0.1     6802.4    6803.2   -0.9     80
hrdata[0] out                  hold   122.9     121.3    +1.6     51.7      50.9     +0.8     80
scan_in[0] in                  setup  6625.8    6641.0   -15.2    6801.7    6813.8   -12.0    20
scan_in[0] in                  hold   158.8     170.9    -12.1    66.9      74.8     -7.8     20
scan_in[9] in                  setup  1664.8    1663.8   +1.0     1762.9    1762.4   +0.5     81
scan_in[9] in                  hold   5087.1    5114.6   -27.4    5042.4    5068.2   -25.8    81
scan_out[0] out                setup  6489.2    6501.3   -12.1    6738.0    6745.8   -7.7     20
scan_out[0] out                hold   294.1     308.4    -14.3    137.5     149.2    -11.7    20
scan_out[9] out                setup  6530.3    6557.1   -26.8    6711.5    6737.2   -25.7    81
scan_out[9] out                hold   255.3     253.0    +2.3     109.7     108.6    +1.1     81
scan_en in clk_core            setup  5796.2    5811.4   -15.3    6407.2    6419.3   -12.1    20
scan_en in clk_core            hold   -10.7     1.4      -12.1    -17.9     -10.0    -7.8     20
scan_en in hclk                setup  5792.8    5792.3   +0.4     6364.9    6364.7   +0.2     80
scan_en in hclk                hold   437.1     437.9    -0.8     219.5     220.7    -1.2     80
scan_en in rx_fclk             setup  1081.7    1080.8   +1.0     1485.3    1484.8   +0.5     81
scan_en in rx_fclk             hold   198.4     225.9    -27.6    86.6      112.2    -25.6    81
rst_core_n in                  setup  5981.6    5996.9   -15.2    6464.4    6476.4   -12.0    20
rst_core_n in                  hold   51.1      63.3     -12.1    12.4      20.2     -7.8     20
rx_rst_n in                    setup  5780.9    5779.6   +1.3     6358.9    6358.6   +0.4     81
rx_rst_n in                    hold   226.5     254.1    -27.5    90.5      116.1    -25.6    81
clk_core insertion             late   264.5     247.9    +16.6    155.1     142.2    +12.9    20
clk_core insertion             early  197.6     209.9    -12.2    114.1     121.6    -7.5     20
hclk insertion                 late   144.3     144.3    +0.0     93.8      93.7     +0.0     80
hclk insertion                 early  121.7     122.7    -1.0     79.2      80.5     -1.3     80
rx_fclk insertion              late   140.5     138.9    +1.6     86.0      84.0     +2.0     81
rx_fclk insertion              early  91.2      118.1    -26.9    47.9      71.9     -24.0    81
clk_core latest register       late   264.5     264.5    +0.0     155.1     154.7    +0.4     20
clk_core earliest register     early  197.6     196.3    +1.3     114.1     113.2    +0.9     20
hclk latest register           late   144.3     144.3    +0.0     93.8      93.7     +0.0     80
hclk earliest register         early  121.7     121.2    +0.5     79.2      79.0     +0.3     80
rx_fclk latest register        late   140.5     139.7    +0.8     86.0      84.3     +1.6     81
rx_fclk earliest register      early  91.2      88.4     +2.8     47.9      45.3     +2.6     81
=============================  =====  ========  =======  =======  ========  =======  =======  =====

All figures are in ps.
