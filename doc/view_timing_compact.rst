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
rx_data[0] to rising capture   setup  106.8     106.7    +0.1     107.1     107.0    +0.0     81
rx_data[0] to rising capture   hold   135.6     135.4    +0.1     153.9     153.8    +0.1     81
rx_data[0] to falling capture  setup  102.9     102.8    +0.1     107.1     107.1    +0.0     81
rx_data[0] to falling capture  hold   106.3     106.2    +0.1     146.2     146.2    +0.1     81
tx0_i[0] in                    setup  261.5     272.5    -11.1    397.3     405.4    -8.1     20
tx0_i[0] in                    hold   105.9     110.5    -4.6     30.0      38.1     -8.1     20
ul_i[0] out                    setup  142.7     146.8    -4.1     292.6     300.7    -8.2     20
ul_i[0] out                    hold   188.7     198.7    -10.0    91.9      99.7     -7.8     20
haddr[0] in                    setup  1698.5    1698.7   -0.2     2014.8    2015.1   -0.3     80
haddr[0] in                    hold   145.2     144.8    +0.4     64.2      64.2     +0.0     80
hrdata[0] out                  setup  2068.5    2067.2   +1.3     2191.6    2191.2   +0.4     80
hrdata[0] out                  hold   149.6     148.6    +1.0     65.1      64.9     +0.2     80
scan_in[0] in                  setup  758.8     753.8    +5.0     887.4     881.0    +6.4     20
rst_core_n in                  setup  1802.1    1794.4   +7.7     1901.9    1892.2   +9.7     20
rx_rst_n in                    setup  1913.8    1880.6   +33.2    1961.0    1939.5   +21.5    81
clk_core insertion             late   267.1     253.7    +13.4    157.3     147.3    +9.9     20
clk_core insertion             early  211.7     215.8    -4.1     119.5     126.3    -6.8     20
hclk insertion                 late   122.9     122.1    +0.8     81.0      80.3     +0.6     80
hclk insertion                 early  104.2     103.9    +0.3     69.1      69.1     +0.0     80
clk_core latest register       late   267.1     266.4    +0.6     157.3     155.9    +1.3     20
clk_core earliest register     early  211.7     209.4    +2.3     119.5     117.6    +1.9     20
hclk latest register           late   122.9     122.9    +0.0     81.0      80.9     +0.1     80
hclk earliest register         early  104.2     103.7    +0.5     69.1      68.8     +0.3     80
rx_fclk latest register        late   128.2     128.2    +0.0     75.8      75.8     +0.0     81
rx_fclk earliest register      early  70.4      70.3     +0.1     40.1      40.0     +0.1     81
=============================  =====  ========  =======  =======  ========  =======  =======  =====

Shift mode
~~~~~~~~~~

=============================  =====  ========  =======  =======  ========  =======  =======  =====
path                           check  SS model  SS flat  SS diff  FF model  FF flat  FF diff  limit
=============================  =====  ========  =======  =======  ========  =======  =======  =====
rx_data[0] to rising capture   setup  6778.6    6783.8   -5.3     6831.3    6834.6   -3.3     81
rx_data[0] to rising capture   hold   5.9       40.7     -34.8    -6.0      16.5     -22.5    81
rx_data[0] to falling capture  setup  1774.7    1780.0   -5.3     1831.3    1834.6   -3.3     81
rx_data[0] to falling capture  hold   4976.7    5011.4   -34.8    4986.3    5008.8   -22.5    81
tx0_i[0] in                    setup  6711.5    6722.5   -11.1    6847.3    6855.4   -8.1     20
tx0_i[0] in                    hold   105.9     110.5    -4.6     30.0      38.1     -8.1     20
ul_i[0] out                    setup  6642.7    6646.8   -4.1     6792.6    6800.7   -8.2     20
ul_i[0] out                    hold   188.7     198.7    -10.0    91.9      99.7     -7.8     20
haddr[0] in                    setup  6298.5    6298.7   -0.2     6614.8    6615.1   -0.3     80
haddr[0] in                    hold   145.2     144.8    +0.4     64.2      64.2     +0.0     80
hrdata[0] out                  setup  6668.5    6667.2   +1.3     6791.6    6791.2   +0.4     80
hrdata[0] out                  hold   149.6     148.6    +1.0     65.1      64.9     +0.2     80
scan_in[0] in                  setup  6673.4    6684.5   -11.1    6819.7    6827.8   -8.1     20
scan_in[0] in                  hold   126.2     130.9    -4.6     53.0      61.1     -8.1     20
scan_in[9] in                  setup  1676.5    1681.7   -5.3     1771.6    1774.8   -3.3     81
scan_in[9] in                  hold   5068.1    5102.9   -34.8    5036.9    5059.4   -22.5    81
scan_out[0] out                setup  6534.4    6538.6   -4.2     6749.6    6757.9   -8.2     20
scan_out[0] out                hold   282.4     292.4    -10.0    128.8     136.4    -7.6     20
scan_out[9] out                setup  6463.2    6498.2   -35.0    6679.6    6702.3   -22.7    81
scan_out[9] out                hold   312.4     317.4    -5.0     141.8     145.1    -3.2     81
scan_en in clk_core            setup  5948.1    5959.2   -11.1    6452.3    6460.4   -8.1     20
scan_en in clk_core            hold   162.3     167.0    -4.6     80.7      88.8     -8.1     20
scan_en in hclk                setup  6246.3    6246.5   -0.3     6558.6    6558.9   -0.3     80
scan_en in hclk                hold   339.9     339.5    +0.4     180.2     180.2    +0.0     80
scan_en in rx_fclk             setup  1305.8    1311.1   -5.3     1576.6    1579.8   -3.3     81
scan_en in rx_fclk             hold   341.9     376.6    -34.8    183.3     205.8    -22.5    81
rst_core_n in                  setup  6052.2    6063.2   -11.1    6486.2    6494.3   -8.1     20
rst_core_n in                  hold   76.5      81.1     -4.7     28.1      36.2     -8.1     20
rx_rst_n in                    setup  5985.6    5990.9   -5.3     6450.3    6453.6   -3.3     81
rx_rst_n in                    hold   32.0      66.8     -34.8    3.9       26.4     -22.5    81
clk_core insertion             late   267.1     253.7    +13.4    157.3     147.3    +9.9     20
clk_core insertion             early  211.7     215.8    -4.1     119.5     126.3    -6.8     20
hclk insertion                 late   122.9     122.1    +0.8     81.0      80.3     +0.6     80
hclk insertion                 early  104.2     103.9    +0.3     69.1      69.1     +0.0     80
rx_fclk insertion              late   128.2     122.8    +5.3     75.8      72.5     +3.3     81
rx_fclk insertion              early  70.4      105.2    -34.9    40.1      62.6     -22.6    81
clk_core latest register       late   267.1     266.4    +0.6     157.3     155.9    +1.3     20
clk_core earliest register     early  211.7     209.4    +2.3     119.5     117.6    +1.9     20
hclk latest register           late   122.9     122.9    +0.0     81.0      80.9     +0.1     80
hclk earliest register         early  104.2     103.7    +0.5     69.1      68.8     +0.3     80
rx_fclk latest register        late   128.2     128.2    +0.0     75.8      75.8     +0.0     81
rx_fclk earliest register      early  70.4      70.3     +0.1     40.1      40.0     +0.1     81
=============================  =====  ========  =======  =======  ========  =======  =======  =====

All figures are in ps.
