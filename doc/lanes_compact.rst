.. Made by make lane-table from scripts/clock_lanes.py on the routed design.

Receive lanes and clocks
========================

Clock arrivals at every sink, macro clock pins included, at SS and FF:

======  ==================  =====  =============  ==============  =========
corner  sinks of            count  earliest (ps)  insertion (ps)  skew (ps)
======  ==================  =====  =============  ==============  =========
SS      clk_core            10323  255.4          279.4           23.9
SS      clk_core registers  10315  255.4          279.4           23.9
SS      clk_core macros     8      263.4          275.8           12.4
SS      rx_fclk capture     34     71.3           80.1            8.8
SS      rx_fclk             320    71.3           137.5           66.3
SS      hclk                129    120.5          122.0           1.4
FF      clk_core            10323  148.0          162.3           14.3
FF      clk_core registers  10315  148.0          162.3           14.3
FF      clk_core macros     8      150.1          157.1           7.0
FF      rx_fclk capture     34     40.7           43.1            2.4
FF      rx_fclk             320    40.7           81.4            40.7
FF      hclk                129    78.2           79.7            1.5
======  ==================  =====  =============  ==============  =========

Each receive lane's pin-to-flop data delay and clock arrival, with their offsets from the
lane-group mean (limit 40 ps), and its setup and hold slack, at SS and FF:

======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
corner  lane         edge  data (ps)  offset  clock (ps)  skew offset  setup (ps)  hold (ps)
======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
SS      rx_data[15]  fall  43.6       -0.0    80.0        +4.3         94.1        117.0
SS      rx_data[15]  rise  43.6       -0.0    73.0        -2.6         96.6        147.4
SS      rx_data[14]  fall  43.8       +0.1    79.9        +4.1         93.8        117.3
SS      rx_data[14]  rise  43.8       +0.1    72.8        -3.0         96.2        147.9
SS      rx_data[13]  fall  43.7       +0.0    79.8        +4.0         93.8        117.4
SS      rx_data[13]  rise  43.7       +0.0    72.8        -2.9         96.3        147.8
SS      rx_data[12]  fall  43.7       +0.1    79.5        +3.8         93.6        117.7
SS      rx_data[12]  rise  43.7       +0.0    72.6        -3.2         96.1        148.1
SS      rx_data[11]  fall  43.6       -0.0    79.4        +3.7         93.6        117.7
SS      rx_data[11]  rise  43.6       -0.0    72.4        -3.2         96.0        148.2
SS      rx_data[10]  fall  43.6       -0.0    79.2        +3.5         93.4        118.0
SS      rx_data[10]  rise  43.6       -0.0    72.2        -3.5         95.8        148.5
SS      rx_data[9]   fall  43.6       -0.0    78.3        +2.7         92.8        119.0
SS      rx_data[9]   rise  43.6       -0.0    71.7        -3.9         95.5        149.0
SS      rx_data[8]   fall  45.4       +1.8    79.0        +1.5         91.1        120.4
SS      rx_data[8]   rise  45.4       +1.8    72.1        -5.4         93.1        150.8
SS      rx_data[7]   fall  43.5       -0.1    78.3        +2.7         92.9        118.9
SS      rx_data[7]   rise  43.5       -0.1    71.3        -4.3         95.2        149.4
SS      rx_data[6]   fall  43.6       -0.1    78.3        +2.7         92.9        118.9
SS      rx_data[6]   rise  43.5       -0.1    71.3        -4.3         95.2        149.3
SS      rx_data[5]   fall  43.5       -0.1    78.7        +3.1         93.2        118.5
SS      rx_data[5]   rise  43.6       -0.1    71.5        -4.1         95.4        149.1
SS      rx_data[4]   fall  43.4       -0.2    78.9        +3.4         93.5        118.1
SS      rx_data[4]   rise  43.5       -0.2    71.8        -3.7         95.8        148.7
SS      rx_data[3]   fall  43.4       -0.2    79.1        +3.6         93.6        117.9
SS      rx_data[3]   rise  43.4       -0.2    72.0        -3.5         95.9        148.5
SS      rx_data[2]   fall  43.4       -0.3    79.2        +3.8         93.7        117.7
SS      rx_data[2]   rise  43.4       -0.3    72.2        -3.3         96.1        148.2
SS      rx_data[1]   fall  43.2       -0.4    79.3        +4.1         94.0        117.3
SS      rx_data[1]   rise  43.2       -0.4    72.3        -3.0         96.5        147.9
SS      rx_data[0]   fall  43.3       -0.4    79.3        +4.0         93.9        117.5
SS      rx_data[0]   rise  43.2       -0.4    72.3        -3.0         96.4        148.0
SS      rx_frame     fall  43.6       -0.1    80.1        +4.5         94.2        116.8
SS      rx_frame     rise  43.6       -0.0    73.1        -2.6         96.7        147.4
FF      rx_data[15]  fall  20.0       -0.0    43.0        +1.1         102.1       152.0
FF      rx_data[15]  rise  20.0       -0.0    42.6        +0.7         102.2       159.5
FF      rx_data[14]  fall  20.1       +0.1    42.9        +0.9         101.9       152.3
FF      rx_data[14]  rise  20.1       +0.1    42.4        +0.4         101.9       159.9
FF      rx_data[13]  fall  20.0       +0.0    42.7        +0.8         101.8       152.4
FF      rx_data[13]  rise  20.0       -0.0    42.3        +0.4         102.0       159.8
FF      rx_data[12]  fall  20.0       +0.0    42.5        +0.6         101.6       152.7
FF      rx_data[12]  rise  20.0       +0.0    42.1        +0.2         101.7       160.1
FF      rx_data[11]  fall  20.0       -0.0    42.4        +0.5         101.5       152.8
FF      rx_data[11]  rise  20.0       -0.0    42.0        +0.0         101.7       160.2
FF      rx_data[10]  fall  20.0       -0.0    42.1        +0.2         101.3       153.0
FF      rx_data[10]  rise  20.0       -0.0    41.7        -0.2         101.4       160.4
FF      rx_data[9]   fall  20.0       -0.0    41.2        -0.7         100.5       154.1
FF      rx_data[9]   rise  20.0       -0.0    41.2        -0.7         101.0       161.0
FF      rx_data[8]   fall  21.0       +1.0    42.0        -0.9         100.0       154.3
FF      rx_data[8]   rise  21.0       +1.0    41.5        -1.3         100.0       161.8
FF      rx_data[7]   fall  19.9       -0.1    41.2        -0.6         100.5       154.0
FF      rx_data[7]   rise  19.9       -0.1    40.7        -1.1         100.7       161.4
FF      rx_data[6]   fall  20.0       -0.0    41.2        -0.6         100.5       154.0
FF      rx_data[6]   rise  19.9       -0.1    40.8        -1.1         100.7       161.4
FF      rx_data[5]   fall  19.9       -0.1    41.6        -0.3         100.8       153.6
FF      rx_data[5]   rise  20.0       -0.0    41.0        -0.9         100.9       161.2
FF      rx_data[4]   fall  19.9       -0.1    41.8        +0.0         101.1       153.3
FF      rx_data[4]   rise  19.9       -0.1    41.3        -0.5         101.2       160.8
FF      rx_data[3]   fall  19.9       -0.1    42.0        +0.2         101.3       153.1
FF      rx_data[3]   rise  19.9       -0.1    41.4        -0.4         101.3       160.6
FF      rx_data[2]   fall  19.9       -0.1    42.1        +0.3         101.4       152.9
FF      rx_data[2]   rise  19.9       -0.1    41.7        -0.1         101.5       160.4
FF      rx_data[1]   fall  19.8       -0.2    42.3        +0.6         101.7       152.7
FF      rx_data[1]   rise  19.8       -0.2    41.8        +0.1         101.8       160.2
FF      rx_data[0]   fall  19.8       -0.2    42.2        +0.5         101.6       152.7
FF      rx_data[0]   rise  19.8       -0.2    41.8        +0.1         101.7       160.2
FF      rx_frame     fall  20.0       -0.0    43.1        +1.2         102.2       151.9
FF      rx_frame     rise  20.0       -0.0    42.6        +0.7         102.2       159.5
======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
