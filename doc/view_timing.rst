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
rx_data[0] to rising capture   setup  105.8     105.2    +0.6     106.5     106.1    +0.4     81
rx_data[0] to rising capture   hold   136.6     136.2    +0.4     154.7     154.7    -0.1     81
rx_data[0] to falling capture  setup  102.4     101.8    +0.6     106.3     105.9    +0.4     81
rx_data[0] to falling capture  hold   107.2     106.8    +0.4     147.3     147.3    +0.0     81
tx0_i[0] in                    setup  300.4     309.4    -9.0     417.2     424.8    -7.6     20
tx0_i[0] in                    hold   62.1      68.5     -6.4     14.1      19.6     -5.5     20
ul_i[0] out                    setup  269.1     274.8    -5.7     361.1     366.3    -5.2     20
ul_i[0] out                    hold   74.2      82.0     -7.9     32.9      40.0     -7.1     20
haddr[0] in                    setup  1742.5    1742.5   +0.0     2032.3    2033.0   -0.7     80
haddr[0] in                    hold   104.8     104.9    +0.0     43.8      44.7     -0.9     80
hrdata[0] out                  setup  2077.3    2076.4   +0.9     2194.8    2195.5   -0.6     80
hrdata[0] out                  hold   138.1     136.9    +1.2     57.7      57.8     -0.1     80
scan_in[0] in                  setup  698.1     693.6    +4.5     857.8     853.3    +4.5     20
rst_core_n in                  setup  1781.2    1774.8   +6.3     1901.9    1894.5   +7.3     20
rx_rst_n in                    setup  1835.7    1782.7   +53.0    1927.2    1887.3   +40.0    81
clk_core insertion             late   278.2     267.8    +10.4    164.4     155.8    +8.7     20
clk_core insertion             early  219.8     226.1    -6.3     128.2     133.2    -4.9     20
hclk insertion                 late   151.6     150.8    +0.8     97.8      96.6     +1.2     80
hclk insertion                 early  128.8     129.0    -0.2     82.5      83.3     -0.8     80
clk_core latest register       late   278.2     278.0    +0.2     164.4     163.8    +0.7     20
clk_core earliest register     early  219.8     218.4    +1.4     128.2     127.2    +1.1     20
hclk latest register           late   151.6     151.6    +0.0     97.8      97.6     +0.2     80
hclk earliest register         early  128.8     128.0    +0.8     82.5      82.0     +0.5     80
rx_fclk latest register        late   145.0     145.1    -0.1     93.0      92.8     +0.2     81
rx_fclk earliest register      early  69.5      68.8     +0.6     38.9      38.4     +0.4     81
=============================  =====  ========  =======  =======  ========  =======  =======  =====

Shift mode
~~~~~~~~~~

=============================  =====  ========  =======  =======  ========  =======  =======  =====
path                           check  SS model  SS flat  SS diff  FF model  FF flat  FF diff  limit
=============================  =====  ========  =======  =======  ========  =======  =======  =====
rx_data[0] to rising capture   setup  6760.8    6761.1   -0.2     6813.5    6814.5   -0.9     81
rx_data[0] to rising capture   hold   6.0       57.4     -51.3    -6.5      32.6     -39.1    81
rx_data[0] to falling capture  setup  1757.4    1757.7   -0.3     1813.3    1814.3   -1.0     81
rx_data[0] to falling capture  hold   4976.7    5028.0   -51.3    4986.1    5025.2   -39.1    81
tx0_i[0] in                    setup  6750.4    6759.4   -9.0     6867.2    6874.8   -7.6     20
tx0_i[0] in                    hold   62.1      68.5     -6.4     14.1      19.6     -5.5     20
ul_i[0] out                    setup  6769.1    6774.8   -5.7     6861.1    6866.3   -5.2     20
ul_i[0] out                    hold   74.2      82.0     -7.9     32.9      40.0     -7.1     20
haddr[0] in                    setup  6342.5    6342.5   +0.0     6632.3    6633.0   -0.7     80
haddr[0] in                    hold   104.8     104.9    +0.0     43.8      44.7     -0.9     80
hrdata[0] out                  setup  6677.3    6676.4   +0.9     6794.9    6795.5   -0.6     80
hrdata[0] out                  hold   138.1     136.9    +1.2     57.7      57.8     -0.1     80
scan_in[0] in                  setup  6609.7    6618.7   -9.0     6791.6    6799.2   -7.6     20
scan_in[0] in                  hold   174.4     180.8    -6.4     80.1      85.6     -5.5     20
scan_in[9] in                  setup  1637.9    1638.2   -0.3     1743.7    1744.7   -1.0     81
scan_in[9] in                  hold   5087.7    5139.0   -51.3    5045.0    5084.1   -39.1    81
scan_out[0] out                setup  6616.0    6622.1   -6.0     6795.2    6800.4   -5.2     20
scan_out[0] out                hold   204.0     211.9    -7.9     89.5      96.7     -7.2     20
scan_out[9] out                setup  6579.7    6629.9   -50.1    6731.7    6770.3   -38.7    81
scan_out[9] out                hold   177.2     175.8    +1.4     75.8      76.0     -0.2     81
scan_en in clk_core            setup  5347.0    5355.9   -9.0     6158.6    6166.2   -7.6     20
scan_en in clk_core            hold   83.5      89.9     -6.4     25.6      31.1     -5.5     20
scan_en in hclk                setup  5825.6    5825.6   +0.0     6344.6    6345.3   -0.7     80
scan_en in hclk                hold   604.0     604.0    +0.0     315.0     315.9    -0.9     80
scan_en in rx_fclk             setup  600.3     600.6    -0.3     1233.4    1234.4   -1.0     81
scan_en in rx_fclk             hold   141.1     192.6    -51.5    54.7      93.8     -39.1    81
rst_core_n in                  setup  5909.3    5918.3   -9.0     6415.5    6423.1   -7.6     20
rst_core_n in                  hold   59.9      66.3     -6.4     18.0      23.5     -5.5     20
rx_rst_n in                    setup  5987.2    5987.3   -0.1     6446.0    6446.9   -0.9     81
rx_rst_n in                    hold   88.2      139.7    -51.5    29.3      68.4     -39.1    81
clk_core insertion             late   278.2     267.8    +10.4    164.4     155.8    +8.7     20
clk_core insertion             early  219.8     226.1    -6.3     128.2     133.2    -4.9     20
hclk insertion                 late   151.6     150.8    +0.8     97.8      96.6     +1.2     80
hclk insertion                 early  128.8     129.0    -0.2     82.5      83.3     -0.8     80
rx_fclk insertion              late   145.0     144.1    +0.9     93.0      91.6     +1.4     81
rx_fclk insertion              early  69.5      121.2    -51.7    38.9      77.9     -39.0    81
clk_core latest register       late   278.2     278.0    +0.2     164.4     163.8    +0.7     20
clk_core earliest register     early  219.8     218.4    +1.4     128.2     127.2    +1.1     20
hclk latest register           late   151.6     151.6    +0.0     97.8      97.6     +0.2     80
hclk earliest register         early  128.8     128.0    +0.8     82.5      82.0     +0.5     80
rx_fclk latest register        late   145.0     145.1    -0.1     93.0      92.8     +0.2     81
rx_fclk earliest register      early  69.5      68.8     +0.6     38.9      38.4     +0.4     81
=============================  =====  ========  =======  =======  ========  =======  =======  =====

All figures are in ps.
