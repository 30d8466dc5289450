.. Made by make lane-table from scripts/clock_lanes.py on the routed design.

Receive lanes and clocks
========================

Clock arrivals at every sink, macro clock pins included, at SS and FF:

======  ==================  =====  =============  ==============  =========
corner  sinks of            count  earliest (ps)  insertion (ps)  skew (ps)
======  ==================  =====  =============  ==============  =========
SS      clk_core            10323  270.8          290.1           19.3
SS      clk_core registers  10315  270.8          290.1           19.3
SS      clk_core macros     8      274.9          288.6           13.7
SS      rx_fclk capture     34     84.9           92.3            7.4
SS      rx_fclk             320    84.9           191.1           106.2
SS      hclk                129    131.8          133.6           1.8
FF      clk_core            10323  154.2          172.0           17.8
FF      clk_core registers  10315  154.2          172.0           17.8
FF      clk_core macros     8      159.9          168.0           8.1
FF      rx_fclk capture     34     46.4           48.8            2.4
FF      rx_fclk             320    46.4           121.1           74.7
FF      hclk                129    79.4           81.3            1.9
======  ==================  =====  =============  ==============  =========

Each receive lane's pin-to-flop data delay and clock arrival, with their offsets from the
lane-group mean (limit 40 ps), and its setup and hold slack, at SS and FF:

======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
corner  lane         edge  data (ps)  offset  clock (ps)  skew offset  setup (ps)  hold (ps)
======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
SS      rx_data[15]  fall  43.7       +0.2    91.8        +2.9         103.4       105.4
SS      rx_data[15]  rise  43.7       +0.2    86.2        -2.6         107.0       134.5
SS      rx_data[14]  fall  43.4       -0.1    91.7        +3.1         103.7       105.2
SS      rx_data[14]  rise  43.4       -0.1    86.1        -2.4         107.3       134.2
SS      rx_data[13]  fall  43.5       -0.0    91.5        +2.9         103.5       105.4
SS      rx_data[13]  rise  43.5       -0.0    86.1        -2.6         107.1       134.5
SS      rx_data[12]  fall  43.4       -0.1    91.0        +2.4         103.1       106.0
SS      rx_data[12]  rise  43.4       -0.1    86.0        -2.6         107.1       134.5
SS      rx_data[11]  fall  43.4       -0.1    91.3        +2.7         103.4       105.6
SS      rx_data[11]  rise  43.4       -0.1    85.5        -3.1         106.7       135.1
SS      rx_data[10]  fall  43.4       -0.1    91.1        +2.5         103.2       105.9
SS      rx_data[10]  rise  43.4       -0.1    85.5        -3.1         106.6       135.1
SS      rx_data[9]   fall  43.9       +0.4    90.7        +1.6         102.3       106.9
SS      rx_data[9]   rise  43.9       +0.4    85.4        -3.7         106.0       135.6
SS      rx_data[8]   fall  43.4       -0.1    90.4        +1.9         102.8       106.6
SS      rx_data[8]   rise  43.4       -0.1    84.9        -3.6         106.3       135.6
SS      rx_data[7]   fall  43.3       -0.2    90.0        +1.5         102.5       107.0
SS      rx_data[7]   rise  43.3       -0.2    85.2        -3.3         106.6       135.2
SS      rx_data[6]   fall  43.4       -0.1    91.3        +2.7         103.4       105.6
SS      rx_data[6]   rise  43.4       -0.1    85.5        -3.1         106.7       135.1
SS      rx_data[5]   fall  43.7       +0.2    91.2        +2.3         103.0       106.1
SS      rx_data[5]   rise  43.7       +0.2    85.7        -3.2         106.5       135.1
SS      rx_data[4]   fall  43.4       -0.1    91.6        +3.0         103.6       105.3
SS      rx_data[4]   rise  43.4       -0.1    86.1        -2.5         107.2       134.3
SS      rx_data[3]   fall  43.4       -0.1    91.9        +3.4         103.9       104.8
SS      rx_data[3]   rise  43.4       -0.1    86.3        -2.2         107.5       134.1
SS      rx_data[2]   fall  44.1       +0.6    92.3        +3.0         103.3       105.3
SS      rx_data[2]   rise  44.1       +0.6    86.7        -2.5         106.8       134.4
SS      rx_data[1]   fall  43.6       +0.1    92.3        +3.5         104.0       104.6
SS      rx_data[1]   rise  43.6       +0.1    86.8        -1.9         107.7       133.6
SS      rx_data[0]   fall  43.3       -0.2    92.3        +3.8         104.3       104.3
SS      rx_data[0]   rise  43.3       -0.2    86.8        -1.7         108.0       133.4
SS      rx_frame     fall  43.4       -0.1    91.8        +3.2         103.8       105.0
SS      rx_frame     rise  43.4       -0.1    86.3        -2.2         107.5       134.0
FF      rx_data[15]  fall  20.0       +0.1    48.3        +0.5         106.4       146.8
FF      rx_data[15]  rise  20.0       +0.1    47.9        +0.0         106.5       154.3
FF      rx_data[14]  fall  19.9       -0.1    48.1        +0.5         106.5       146.8
FF      rx_data[14]  rise  19.9       -0.1    47.8        +0.1         106.6       154.2
FF      rx_data[13]  fall  19.9       -0.0    48.0        +0.3         106.3       147.0
FF      rx_data[13]  rise  19.9       +0.0    47.7        -0.0         106.5       154.4
FF      rx_data[12]  fall  19.9       -0.1    47.5        -0.2         105.8       147.6
FF      rx_data[12]  rise  19.9       -0.1    47.6        -0.1         106.5       154.4
FF      rx_data[11]  fall  19.9       -0.1    47.8        +0.1         106.1       147.2
FF      rx_data[11]  rise  19.9       -0.1    47.1        -0.6         106.0       155.0
FF      rx_data[10]  fall  19.9       -0.0    47.6        -0.1         105.9       147.5
FF      rx_data[10]  rise  19.9       -0.1    47.0        -0.6         106.0       155.0
FF      rx_data[9]   fall  20.1       +0.2    47.1        -0.8         105.2       148.3
FF      rx_data[9]   rise  20.1       +0.2    47.0        -0.9         105.7       155.3
FF      rx_data[8]   fall  19.9       -0.1    46.8        -0.8         105.3       148.3
FF      rx_data[8]   rise  19.9       -0.1    46.4        -1.2         105.5       155.6
FF      rx_data[7]   fall  19.9       -0.1    46.4        -1.2         104.9       148.7
FF      rx_data[7]   rise  19.9       -0.1    46.8        -0.9         105.8       155.2
FF      rx_data[6]   fall  19.9       -0.0    47.8        +0.1         106.1       147.3
FF      rx_data[6]   rise  19.9       -0.1    47.1        -0.6         106.0       155.0
FF      rx_data[5]   fall  20.0       +0.1    47.6        -0.2         105.9       147.6
FF      rx_data[5]   rise  20.0       +0.1    47.3        -0.5         106.1       154.9
FF      rx_data[4]   fall  19.9       -0.0    48.1        +0.4         106.4       146.9
FF      rx_data[4]   rise  19.9       -0.0    47.8        +0.0         106.6       154.3
FF      rx_data[3]   fall  19.9       -0.1    48.4        +0.8         106.8       146.5
FF      rx_data[3]   rise  19.9       -0.1    48.0        +0.3         106.8       154.1
FF      rx_data[2]   fall  20.3       +0.3    48.8        +0.7         106.6       146.5
FF      rx_data[2]   rise  20.2       +0.3    48.3        +0.3         106.7       154.1
FF      rx_data[1]   fall  19.9       +0.0    48.8        +1.0         107.0       146.2
FF      rx_data[1]   rise  19.9       +0.0    48.5        +0.7         107.2       153.6
FF      rx_data[0]   fall  19.9       -0.1    48.8        +1.1         107.1       146.1
FF      rx_data[0]   rise  19.8       -0.1    48.5        +0.8         107.3       153.5
FF      rx_frame     fall  19.9       -0.1    48.3        +0.7         106.7       146.6
FF      rx_frame     rise  19.9       -0.1    48.0        +0.3         106.8       154.0
======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
