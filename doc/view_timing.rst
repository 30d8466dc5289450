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
rx_data[0] to rising capture   setup  106.6     105.9    +0.6     106.5     106.0    +0.5     81
rx_data[0] to rising capture   hold   136.0     135.6    +0.3     154.7     154.8    -0.1     81
rx_data[0] to falling capture  setup  103.1     102.5    +0.6     106.1     105.7    +0.4     81
rx_data[0] to falling capture  hold   106.9     106.5    +0.4     147.4     147.5    -0.1     81
tx0_i[0] in                    setup  272.9     285.9    -13.0    403.3     416.2    -12.9    20
tx0_i[0] in                    hold   87.7      92.0     -4.3     20.6      25.3     -4.8     20
ul_i[0] out                    setup  183.7     187.2    -3.5     330.0     334.4    -4.4     20
ul_i[0] out                    hold   144.1     156.0    -11.9    57.4      70.0     -12.6    20
haddr[0] in                    setup  1726.8    1726.4   +0.4     2029.1    2029.0   +0.2     80
haddr[0] in                    hold   109.3     109.8    -0.5     46.0      46.8     -0.8     80
hrdata[0] out                  setup  2076.9    2076.4   +0.4     2194.3    2194.7   -0.4     80
hrdata[0] out                  hold   137.1     135.6    +1.6     58.7      58.0     +0.7     80
scan_in[0] in                  setup  695.4     685.0    +10.4    857.0     846.3    +10.7    20
rst_core_n in                  setup  1757.3    1748.0   +9.3     1889.1    1880.0   +9.1     20
rx_rst_n in                    setup  1789.9    1735.9   +54.0    1905.8    1864.5   +41.3    81
clk_core insertion             late   267.3     252.1    +15.3    159.2     144.6    +14.7    20
clk_core insertion             early  206.8     210.4    -3.7     118.7     122.2    -3.5     20
hclk insertion                 late   148.9     148.9    +0.0     97.4      97.4     +0.0     80
hclk insertion                 early  126.6     127.1    -0.6     83.2      84.1     -0.8     80
clk_core latest register       late   267.3     266.6    +0.7     159.2     157.9    +1.4     20
clk_core earliest register     early  206.8     204.5    +2.2     118.7     116.9    +1.8     20
hclk latest register           late   148.9     148.9    +0.0     97.4      97.4     +0.0     80
hclk earliest register         early  126.6     126.2    +0.4     83.2      83.0     +0.2     80
rx_fclk latest register        late   151.1     151.1    +0.0     98.0      97.8     +0.2     81
rx_fclk earliest register      early  71.1      70.5     +0.6     40.0      39.5     +0.5     81
=============================  =====  ========  =======  =======  ========  =======  =======  =====

Shift mode
~~~~~~~~~~

=============================  =====  ========  =======  =======  ========  =======  =======  =====
path                           check  SS model  SS flat  SS diff  FF model  FF flat  FF diff  limit
=============================  =====  ========  =======  =======  ========  =======  =======  =====
rx_data[0] to rising capture   setup  6755.5    6760.6   -5.1     6808.5    6811.4   -2.9     81
rx_data[0] to rising capture   hold   7.1       59.5     -52.4    -5.4      35.6     -41.0    81
rx_data[0] to falling capture  setup  1752.0    1757.2   -5.2     1808.1    1811.0   -2.9     81
rx_data[0] to falling capture  hold   4978.0    5030.4   -52.4    4987.4    5028.4   -41.0    81
tx0_i[0] in                    setup  6722.9    6735.9   -13.0    6853.3    6866.2   -12.9    20
tx0_i[0] in                    hold   87.7      92.0     -4.3     20.6      25.3     -4.8     20
ul_i[0] out                    setup  6683.7    6687.2   -3.5     6830.0    6834.4   -4.5     20
ul_i[0] out                    hold   144.1     156.0    -11.9    57.4      70.0     -12.6    20
haddr[0] in                    setup  6326.8    6326.4   +0.4     6629.1    6628.9   +0.2     80
haddr[0] in                    hold   109.3     109.8    -0.5     46.0      46.8     -0.8     80
hrdata[0] out                  setup  6676.9    6676.4   +0.4     6794.3    6794.7   -0.4     80
hrdata[0] out                  hold   137.1     135.6    +1.6     58.7      58.0     +0.7     80
scan_in[0] in                  setup  6604.8    6617.8   -13.0    6786.5    6799.4   -12.9    20
scan_in[0] in                  hold   174.1     178.3    -4.3     79.4      84.2     -4.8     20
scan_in[9] in                  setup  1614.3    1619.5   -5.2     1728.9    1731.9   -2.9     81
scan_in[9] in                  hold   5107.6    5159.9   -52.3    5055.1    5096.1   -41.0    81
scan_out[0] out                setup  6524.9    6528.8   -3.9     6749.4    6754.3   -4.8     20
scan_out[0] out                hold   283.1     295.0    -11.9    123.6     136.0    -12.4    20
scan_out[9] out                setup  6543.8    6594.9   -51.2    6711.4    6752.0   -40.5    81
scan_out[9] out                hold   211.0     214.5    -3.5     89.7      91.8     -2.1     81
scan_en in clk_core            setup  5214.9    5227.9   -13.0    6127.2    6140.1   -12.9    20
scan_en in clk_core            hold   75.8      80.1     -4.3     25.6      30.4     -4.8     20
scan_en in hclk                setup  5845.4    5845.0   +0.4     6397.0    6396.8   +0.2     80
scan_en in hclk                hold   579.7     580.2    -0.5     293.2     293.9    -0.8     80
scan_en in rx_fclk             setup  723.5     728.7    -5.2     1317.0    1320.0   -2.9     81
scan_en in rx_fclk             hold   16.8      69.3     -52.6    -18.1     22.9     -41.0    81
rst_core_n in                  setup  5975.5    5988.5   -13.0    6446.3    6459.2   -12.9    20
rst_core_n in                  hold   79.6      83.9     -4.3     27.0      31.8     -4.8     20
rx_rst_n in                    setup  5929.2    5934.2   -4.9     6425.5    6428.4   -2.9     81
rx_rst_n in                    hold   129.8     182.4    -52.5    46.1      87.1     -41.0    81
clk_core insertion             late   267.3     252.1    +15.3    159.2     144.6    +14.7    20
clk_core insertion             early  206.8     210.4    -3.7     118.7     122.2    -3.5     20
hclk insertion                 late   148.9     148.9    +0.0     97.4      97.4     +0.0     80
hclk insertion                 early  126.6     127.1    -0.6     83.2      84.1     -0.8     80
rx_fclk insertion              late   151.1     145.3    +5.7     98.0      94.7     +3.3     81
rx_fclk insertion              early  71.1      123.8    -52.7    40.0      80.9     -40.9    81
clk_core latest register       late   267.3     266.6    +0.7     159.2     157.9    +1.4     20
clk_core earliest register     early  206.8     204.5    +2.2     118.7     116.9    +1.8     20
hclk latest register           late   148.9     148.9    +0.0     97.4      97.4     +0.0     80
hclk earliest register         early  126.6     126.2    +0.4     83.2      83.0     +0.2     80
rx_fclk latest register        late   151.1     151.1    +0.0     98.0      97.8     +0.2     81
rx_fclk earliest register      early  71.1      70.5     +0.6     40.0      39.5     +0.5     81
=============================  =====  ========  =======  =======  ========  =======  =======  =====

All figures are in ps.
