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
rx_data[0] to rising capture   setup  106.4     106.3    +0.1     106.9     106.8    +0.0     81
rx_data[0] to rising capture   hold   135.9     135.8    +0.1     154.0     153.9    +0.1     81
rx_data[0] to falling capture  setup  102.7     102.6    +0.1     106.9     106.8    +0.0     81
rx_data[0] to falling capture  hold   106.7     106.6    +0.1     146.4     146.3    +0.1     81
tx0_i[0] in                    setup  260.8     274.9    -14.1    396.1     409.7    -13.6    20
tx0_i[0] in                    hold   95.1      94.4     +0.8     29.1      31.3     -2.2     20
ul_i[0] out                    setup  124.7     123.4    +1.2     272.3     274.7    -2.4     20
ul_i[0] out                    hold   204.8     217.8    -13.0    106.6     119.8    -13.2    20
haddr[0] in                    setup  1784.5    1784.7   -0.1     2051.4    2052.4   -0.9     80
haddr[0] in                    hold   145.0     144.2    +0.8     64.0      63.7     +0.3     80
hrdata[0] out                  setup  2072.7    2071.0   +1.7     2193.9    2193.3   +0.6     80
hrdata[0] out                  hold   148.6     147.5    +1.1     64.4      64.8     -0.4     80
scan_in[0] in                  setup  742.9     738.1    +4.8     877.7     871.6    +6.1     20
rst_core_n in                  setup  1778.3    1773.9   +4.4     1895.5    1884.5   +11.0    20
rx_rst_n in                    setup  1916.0    1895.7   +20.3    1961.5    1947.9   +13.6    81
clk_core insertion             late   284.1     267.7    +16.3    169.2     153.9    +15.3    20
clk_core insertion             early  227.2     226.1    +1.1     130.2     131.3    -1.1     20
hclk insertion                 late   118.0     117.2    +0.9     75.6      74.2     +1.4     80
hclk insertion                 early  100.2     99.6     +0.6     64.2      63.8     +0.4     80
clk_core latest register       late   284.1     283.6    +0.5     169.2     168.1    +1.1     20
clk_core earliest register     early  227.2     225.0    +2.2     130.2     128.4    +1.8     20
hclk latest register           late   118.0     118.1    -0.1     75.6      75.5     +0.2     80
hclk earliest register         early  100.2     99.5     +0.8     64.2      63.7     +0.5     80
rx_fclk latest register        late   112.4     112.4    +0.0     66.9      66.9     +0.0     81
rx_fclk earliest register      early  70.2      70.1     +0.1     39.9      39.8     +0.0     81
=============================  =====  ========  =======  =======  ========  =======  =======  =====

Shift mode
~~~~~~~~~~

=============================  =====  ========  =======  =======  ========  =======  =======  =====
path                           check  SS model  SS flat  SS diff  FF model  FF flat  FF diff  limit
=============================  =====  ========  =======  =======  ========  =======  =======  =====
rx_data[0] to rising capture   setup  6794.0    6796.9   -2.9     6840.0    6842.6   -2.7     81
rx_data[0] to rising capture   hold   6.0       28.6     -22.6    -6.1      8.9      -15.0    81
rx_data[0] to falling capture  setup  1790.3    1793.2   -2.9     1840.0    1842.6   -2.7     81
rx_data[0] to falling capture  hold   4976.9    4999.4   -22.6    4986.3    5001.3   -15.0    81
tx0_i[0] in                    setup  6710.8    6724.9   -14.1    6846.1    6859.7   -13.6    20
tx0_i[0] in                    hold   95.1      94.4     +0.8     29.1      31.3     -2.2     20
ul_i[0] out                    setup  6624.7    6623.4   +1.2     6772.3    6774.7   -2.4     20
ul_i[0] out                    hold   204.8     217.8    -13.0    106.6     119.8    -13.2    20
haddr[0] in                    setup  6384.5    6384.7   -0.1     6651.4    6652.4   -0.9     80
haddr[0] in                    hold   145.0     144.2    +0.8     64.0      63.7     +0.3     80
hrdata[0] out                  setup  6672.7    6671.0   +1.7     6793.9    6793.3   +0.6     80
hrdata[0] out                  hold   148.6     147.5    +1.1     64.4      64.8     -0.4     80
scan_in[0] in                  setup  6656.0    6670.1   -14.1    6808.7    6822.3   -13.6    20
scan_in[0] in                  hold   132.7     131.9    +0.8     60.7      62.9     -2.2     20
scan_in[9] in                  setup  1688.3    1691.2   -2.9     1777.6    1780.3   -2.7     81
scan_in[9] in                  hold   5070.6    5093.2   -22.6    5039.0    5054.0   -15.0    81
scan_out[0] out                setup  6626.6    6625.4   +1.2     6800.0    6801.9   -1.9     20
scan_out[0] out                hold   199.1     212.2    -13.0    84.1      97.3     -13.2    20
scan_out[9] out                setup  6487.0    6509.9   -22.9    6685.6    6700.9   -15.2    81
scan_out[9] out                hold   303.1     305.7    -2.6     141.8     144.5    -2.6     81
scan_en in clk_core            setup  5983.6    5997.7   -14.1    6472.0    6485.6   -13.6    20
scan_en in clk_core            hold   218.1     217.3    +0.8     103.5     105.7    -2.2     20
scan_en in hclk                setup  6333.4    6333.6   -0.1     6596.9    6597.9   -0.9     80
scan_en in hclk                hold   352.6     351.8    +0.8     191.6     191.2    +0.3     80
scan_en in rx_fclk             setup  1306.0    1308.9   -2.9     1575.7    1578.4   -2.7     81
scan_en in rx_fclk             hold   370.4     393.0    -22.6    201.6     216.6    -15.0    81
rst_core_n in                  setup  5991.8    6005.9   -14.1    6417.8    6431.4   -13.6    20
rst_core_n in                  hold   83.4      82.6     +0.8     28.1      30.3     -2.2     20
rx_rst_n in                    setup  5874.4    5877.3   -2.9     6396.3    6399.0   -2.7     81
rx_rst_n in                    hold   30.6      53.2     -22.6    7.1       22.1     -15.0    81
clk_core insertion             late   284.1     267.7    +16.3    169.2     153.9    +15.3    20
clk_core insertion             early  227.2     226.1    +1.1     130.2     131.3    -1.1     20
hclk insertion                 late   118.0     117.2    +0.9     75.6      74.2     +1.4     80
hclk insertion                 early  100.2     99.6     +0.6     64.2      63.8     +0.4     80
rx_fclk insertion              late   112.4     109.5    +3.0     66.9      64.2     +2.7     81
rx_fclk insertion              early  70.2      92.9     -22.7    39.9      55.0     -15.1    81
clk_core latest register       late   284.1     283.6    +0.5     169.2     168.1    +1.1     20
clk_core earliest register     early  227.2     225.0    +2.2     130.2     128.4    +1.8     20
hclk latest register           late   118.0     118.1    -0.1     75.6      75.5     +0.2     80
hclk earliest register         early  100.2     99.5     +0.8     64.2      63.7     +0.5     80
rx_fclk latest register        late   112.4     112.4    +0.0     66.9      66.9     +0.0     81
rx_fclk earliest register      early  70.2      70.1     +0.1     39.9      39.8     +0.0     81
=============================  =====  ========  =======  =======  ========  =======  =======  =====

All figures are in ps.
