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
rx_data[0] to rising capture   setup  106.1     105.5    +0.6     106.8     106.5    +0.4     81
rx_data[0] to rising capture   hold   136.3     135.9    +0.3     154.2     154.2    +0.0     81
rx_data[0] to falling capture  setup  102.6     102.0    +0.6     106.6     106.2    +0.4     81
rx_data[0] to falling capture  hold   107.0     106.6    +0.4     146.8     146.8    +0.0     81
tx0_i[0] in                    setup  293.7     303.9    -10.2    412.8     422.3    -9.5     20
tx0_i[0] in                    hold   61.5      69.8     -8.2     18.9      22.5     -3.6     20
ul_i[0] out                    setup  226.9     234.6    -7.7     348.8     352.3    -3.5     20
ul_i[0] out                    hold   103.7     112.8    -9.2     41.6      50.6     -9.0     20
haddr[0] in                    setup  1768.0    1768.0   +0.0     2043.3    2043.8   -0.5     80
haddr[0] in                    hold   152.4     152.4    +0.0     64.0      64.7     -0.8     80
hrdata[0] out                  setup  2103.3    2102.3   +1.0     2204.0    2204.5   -0.4     80
hrdata[0] out                  hold   120.3     119.1    +1.2     50.2      50.1     +0.1     80
scan_in[0] in                  setup  763.1     755.3    +7.8     876.9     874.0    +2.9     20
rst_core_n in                  setup  1678.5    1663.7   +14.9    1850.8    1839.8   +11.1    20
rx_rst_n in                    setup  1816.4    1760.7   +55.7    1922.0    1879.6   +42.5    81
clk_core insertion             late   298.6     285.6    +13.0    174.4     162.6    +11.9    20
clk_core insertion             early  233.6     240.8    -7.2     137.1     138.9    -1.8     20
hclk insertion                 late   146.9     146.2    +0.7     94.4      93.5     +0.9     80
hclk insertion                 early  124.7     124.9    -0.2     79.6      80.3     -0.7     80
clk_core latest register       late   298.6     297.4    +1.1     174.4     172.5    +1.9     20
clk_core earliest register     early  233.6     230.8    +2.8     137.1     134.7    +2.4     20
hclk latest register           late   146.9     146.9    -0.1     94.4      94.2     +0.1     80
hclk earliest register         early  124.7     124.0    +0.7     79.6      79.2     +0.4     80
rx_fclk latest register        late   148.8     148.9    -0.1     97.0      96.9     +0.1     81
rx_fclk earliest register      early  69.5      68.9     +0.6     39.2      38.8     +0.4     81
=============================  =====  ========  =======  =======  ========  =======  =======  =====

Shift mode
~~~~~~~~~~

=============================  =====  ========  =======  =======  ========  =======  =======  =====
path                           check  SS model  SS flat  SS diff  FF model  FF flat  FF diff  limit
=============================  =====  ========  =======  =======  ========  =======  =======  =====
rx_data[0] to rising capture   setup  6757.2    6757.4   -0.1     6809.8    6811.0   -1.2     81
rx_data[0] to rising capture   hold   5.8       60.8     -55.0    -6.6      35.5     -42.1    81
rx_data[0] to falling capture  setup  1753.7    1753.9   -0.2     1809.5    1810.7   -1.2     81
rx_data[0] to falling capture  hold   4976.5    5031.4   -54.9    4986.0    5028.1   -42.1    81
tx0_i[0] in                    setup  6743.7    6753.9   -10.2    6862.8    6872.3   -9.5     20
tx0_i[0] in                    hold   61.5      69.8     -8.2     18.9      22.5     -3.6     20
ul_i[0] out                    setup  6726.9    6734.6   -7.7     6848.8    6852.3   -3.5     20
ul_i[0] out                    hold   103.7     112.8    -9.2     41.6      50.6     -9.0     20
haddr[0] in                    setup  6368.0    6368.0   +0.0     6643.3    6643.8   -0.5     80
haddr[0] in                    hold   152.4     152.4    +0.0     64.0      64.7     -0.8     80
hrdata[0] out                  setup  6703.3    6702.3   +1.0     6804.0    6804.5   -0.4     80
hrdata[0] out                  hold   120.3     119.1    +1.2     50.2      50.1     +0.1     80
scan_in[0] in                  setup  6668.1    6678.3   -10.2    6809.6    6819.1   -9.5     20
scan_in[0] in                  hold   121.8     130.0    -8.2     59.6      63.2     -3.6     20
scan_in[9] in                  setup  1627.8    1628.0   -0.2     1737.5    1738.7   -1.2     81
scan_in[9] in                  hold   5094.6    5149.6   -55.0    5047.8    5089.9   -42.1    81
scan_out[0] out                setup  6537.1    6545.0   -7.9     6759.8    6763.5   -3.7     20
scan_out[0] out                hold   274.5     283.7    -9.2     117.7     126.7    -9.0     20
scan_out[9] out                setup  6553.6    6607.4   -53.7    6717.0    6758.6   -41.6    81
scan_out[9] out                hold   201.7     200.2    +1.5     85.1      85.5     -0.4     81
scan_en in clk_core            setup  5296.0    5306.3   -10.2    6151.4    6161.0   -9.5     20
scan_en in clk_core            hold   61.9      70.1     -8.2     22.9      26.6     -3.6     20
scan_en in hclk                setup  5641.5    5641.5   +0.0     6271.9    6272.4   -0.5     80
scan_en in hclk                hold   688.2     688.2    +0.0     355.4     356.1    -0.8     80
scan_en in rx_fclk             setup  1144.2    1144.4   -0.2     1514.8    1516.0   -1.2     81
scan_en in rx_fclk             hold   14.1      69.2     -55.1    -18.1     24.0     -42.1    81
rst_core_n in                  setup  5820.2    5830.4   -10.2    6385.2    6394.7   -9.5     20
rst_core_n in                  hold   107.7     116.0    -8.2     41.0      44.6     -3.7     20
rx_rst_n in                    setup  5838.2    5838.2   +0.0     6368.3    6369.4   -1.1     81
rx_rst_n in                    hold   102.4     157.5    -55.1    32.8      74.9     -42.1    81
clk_core insertion             late   298.6     285.6    +13.0    174.4     162.6    +11.9    20
clk_core insertion             early  233.6     240.8    -7.2     137.1     138.9    -1.8     20
hclk insertion                 late   146.9     146.2    +0.7     94.4      93.5     +0.9     80
hclk insertion                 early  124.7     124.9    -0.2     79.6      80.3     -0.7     80
rx_fclk insertion              late   148.8     148.1    +0.8     97.0      95.5     +1.6     81
rx_fclk insertion              early  69.5      124.8    -55.3    39.2      81.3     -42.1    81
clk_core latest register       late   298.6     297.4    +1.1     174.4     172.5    +1.9     20
clk_core earliest register     early  233.6     230.8    +2.8     137.1     134.7    +2.4     20
hclk latest register           late   146.9     146.9    -0.1     94.4      94.2     +0.1     80
hclk earliest register         early  124.7     124.0    +0.7     79.6      79.2     +0.4     80
rx_fclk latest register        late   148.8     148.9    -0.1     97.0      96.9     +0.1     81
rx_fclk earliest register      early  69.5      68.9     +0.6     39.2      38.8     +0.4     81
=============================  =====  ========  =======  =======  ========  =======  =======  =====

All figures are in ps.
