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
rx_data[0] to rising capture   setup  96.5      96.4     +0.1     101.8     101.7    +0.0     81
rx_data[0] to rising capture   hold   148.1     148.0    +0.1     160.2     160.2    +0.1     81
rx_data[0] to falling capture  setup  94.0      93.9     +0.1     101.6     101.6    +0.0     81
rx_data[0] to falling capture  hold   117.6     117.5    +0.1     152.8     152.7    +0.1     81
tx0_i[0] in                    setup  254.6     262.8    -8.2     395.3     406.1    -10.8    20
tx0_i[0] in                    hold   104.4     109.9    -5.5     34.0      36.3     -2.2     20
ul_i[0] out                    setup  82.0      87.1     -5.1     260.0     261.9    -1.9     20
ul_i[0] out                    hold   233.3     240.5    -7.2     121.8     132.2    -10.4    20
haddr[0] in                    setup  1633.9    1634.5   -0.6     1980.6    1981.4   -0.8     80
haddr[0] in                    hold   165.4     165.0    +0.3     73.3      73.4     -0.1     80
hrdata[0] out                  setup  2012.4    2011.2   +1.3     2168.0    2167.8   +0.2     80
hrdata[0] out                  hold   190.1     189.5    +0.5     85.1      85.3     -0.2     80
scan_in[0] in                  setup  770.3     764.5    +5.8     886.6     881.8    +4.9     20
rst_core_n in                  setup  1682.2    1678.9   +3.4     1847.8    1840.8   +7.0     20
rx_rst_n in                    setup  1942.0    1887.4   +54.5    1978.9    1945.7   +33.2    81
clk_core insertion             late   279.7     270.0    +9.8     163.1     151.1    +11.9    20
clk_core insertion             early  221.2     226.4    -5.3     127.2     128.7    -1.6     20
hclk insertion                 late   121.9     120.8    +1.1     79.8      78.7     +1.0     80
hclk insertion                 early  102.5     102.3    +0.2     67.2      67.4     -0.2     80
clk_core latest register       late   279.7     279.4    +0.3     163.1     162.3    +0.8     20
clk_core earliest register     early  221.2     219.6    +1.5     127.2     126.0    +1.2     20
hclk latest register           late   121.9     122.0    +0.0     79.8      79.7     +0.0     80
hclk earliest register         early  102.5     102.1    +0.5     67.2      67.0     +0.3     80
rx_fclk latest register        late   137.5     137.5    +0.0     81.4      81.4     +0.0     81
rx_fclk earliest register      early  60.5      60.4     +0.1     35.0      35.0     +0.1     81
=============================  =====  ========  =======  =======  ========  =======  =======  =====

Shift mode
~~~~~~~~~~

=============================  =====  ========  =======  =======  ========  =======  =======  =====
path                           check  SS model  SS flat  SS diff  FF model  FF flat  FF diff  limit
=============================  =====  ========  =======  =======  ========  =======  =======  =====
rx_data[0] to rising capture   setup  6759.0    6762.1   -3.1     6820.4    6822.7   -2.3     81
rx_data[0] to rising capture   hold   8.6       61.8     -53.2    -4.7      28.1     -32.9    81
rx_data[0] to falling capture  setup  1756.5    1759.6   -3.1     1820.2    1822.5   -2.3     81
rx_data[0] to falling capture  hold   4978.1    5031.3   -53.2    4987.8    5020.7   -32.9    81
tx0_i[0] in                    setup  6704.6    6712.8   -8.2     6845.3    6856.1   -10.8    20
tx0_i[0] in                    hold   104.4     109.9    -5.5     34.0      36.3     -2.2     20
ul_i[0] out                    setup  6582.0    6587.1   -5.1     6760.0    6761.9   -1.9     20
ul_i[0] out                    hold   233.3     240.5    -7.2     121.8     132.2    -10.4    20
haddr[0] in                    setup  6233.9    6234.6   -0.7     6580.6    6581.4   -0.8     80
haddr[0] in                    hold   165.4     165.0    +0.3     73.3      73.4     -0.1     80
hrdata[0] out                  setup  6612.4    6611.1   +1.3     6768.0    6767.8   +0.2     80
hrdata[0] out                  hold   190.1     189.5    +0.5     85.1      85.3     -0.2     80
scan_in[0] in                  setup  6681.8    6690.0   -8.2     6820.7    6831.5   -10.8    20
scan_in[0] in                  hold   117.1     122.6    -5.5     50.9      53.2     -2.2     20
scan_in[9] in                  setup  1674.3    1677.4   -3.1     1769.9    1772.2   -2.3     81
scan_in[9] in                  hold   5055.6    5108.8   -53.2    5030.1    5062.9   -32.9    81
scan_out[0] out                setup  6627.9    6633.0   -5.1     6801.5    6803.6   -2.1     20
scan_out[0] out                hold   199.5     206.6    -7.1     82.1      92.5     -10.4    20
scan_out[9] out                setup  6454.1    6507.6   -53.5    6676.8    6709.7   -32.9    81
scan_out[9] out                hold   295.7     298.5    -2.8     134.6     136.9    -2.3     81
scan_en in clk_core            setup  5955.3    5963.6   -8.2     6461.6    6472.4   -10.8    20
scan_en in clk_core            hold   210.7     216.3    -5.5     95.8      98.1     -2.3     20
scan_en in hclk                setup  6045.4    6046.0   -0.7     6490.5    6491.2   -0.8     80
scan_en in hclk                hold   327.8     327.5    +0.3     170.1     170.2    -0.1     80
scan_en in rx_fclk             setup  1098.2    1101.2   -3.1     1455.7    1458.0   -2.3     81
scan_en in rx_fclk             hold   290.8     344.0    -53.2    173.5     206.4    -32.9    81
rst_core_n in                  setup  5850.5    5858.8   -8.2     6376.1    6386.8   -10.8    20
rst_core_n in                  hold   165.0     170.5    -5.5     69.2      71.4     -2.2     20
rx_rst_n in                    setup  5960.1    5963.2   -3.1     6446.9    6449.2   -2.3     81
rx_rst_n in                    hold   -2.1      51.1     -53.2    -13.8     19.1     -32.8    81
clk_core insertion             late   279.7     270.0    +9.8     163.1     151.1    +11.9    20
clk_core insertion             early  221.2     226.4    -5.3     127.2     128.7    -1.6     20
hclk insertion                 late   121.9     120.8    +1.1     79.8      78.7     +1.0     80
hclk insertion                 early  102.5     102.3    +0.2     67.2      67.4     -0.2     80
rx_fclk insertion              late   137.5     134.3    +3.2     81.4      79.0     +2.4     81
rx_fclk insertion              early  60.5      113.8    -53.3    35.0      68.0     -32.9    81
clk_core latest register       late   279.7     279.4    +0.3     163.1     162.3    +0.8     20
clk_core earliest register     early  221.2     219.6    +1.5     127.2     126.0    +1.2     20
hclk latest register           late   121.9     122.0    +0.0     79.8      79.7     +0.0     80
hclk earliest register         early  102.5     102.1    +0.5     67.2      67.0     +0.3     80
rx_fclk latest register        late   137.5     137.5    +0.0     81.4      81.4     +0.0     81
rx_fclk earliest register      early  60.5      60.4     +0.1     35.0      35.0     +0.1     81
=============================  =====  ========  =======  =======  ========  =======  =======  =====

All figures are in ps.
