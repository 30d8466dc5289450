.. Made by make lane-table from scripts/clock_lanes.py on the routed design.

Receive lanes and clocks
========================

Clock arrivals at every sink, macro clock pins included, at SS and FF:

======  ==================  =====  =============  ==============  =========
corner  sinks of            count  earliest (ps)  insertion (ps)  skew (ps)
======  ==================  =====  =============  ==============  =========
SS      clk_core            10323  244.7          266.4           21.7
SS      clk_core registers  10315  244.7          266.4           21.7
SS      clk_core macros     8      247.3          264.0           16.7
SS      rx_fclk capture     34     83.8           90.5            6.7
SS      rx_fclk             320    83.8           128.2           44.4
SS      hclk                129    121.8          122.9           1.1
FF      clk_core            10323  137.5          155.9           18.4
FF      clk_core registers  10315  137.9          155.9           18.0
FF      clk_core macros     8      137.5          150.6           13.1
FF      rx_fclk capture     34     47.2           48.9            1.6
FF      rx_fclk             320    47.2           75.8            28.5
FF      hclk                129    79.9           80.9            1.0
======  ==================  =====  =============  ==============  =========

Each receive lane's pin-to-flop data delay and clock arrival, with their offsets from the
lane-group mean (limit 40 ps), and its setup and hold slack, at SS and FF:

======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
corner  lane         edge  data (ps)  offset  clock (ps)  skew offset  setup (ps)  hold (ps)
======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
SS      rx_data[15]  fall  45.4       +1.5    90.2        +1.5         100.2       108.8
SS      rx_data[15]  rise  45.3       +1.4    84.8        -3.8         104.0       137.7
SS      rx_data[14]  fall  46.5       +2.5    89.4        -0.3         98.3        111.1
SS      rx_data[14]  rise  46.4       +2.5    84.0        -5.6         101.8       139.8
SS      rx_data[13]  fall  43.8       -0.1    90.4        +3.3         102.4       106.6
SS      rx_data[13]  rise  43.8       -0.1    84.7        -2.4         106.2       135.9
SS      rx_data[12]  fall  43.5       -0.4    90.3        +3.5         102.7       106.4
SS      rx_data[12]  rise  43.5       -0.4    84.6        -2.2         106.4       135.7
SS      rx_data[11]  fall  43.6       -0.3    90.3        +3.5         102.6       106.4
SS      rx_data[11]  rise  43.5       -0.4    84.6        -2.2         106.5       135.7
SS      rx_data[10]  fall  43.5       -0.5    89.9        +3.2         102.4       106.8
SS      rx_data[10]  rise  43.4       -0.5    84.4        -2.4         106.4       135.8
SS      rx_data[9]   fall  43.9       -0.0    89.7        +2.5         101.8       107.6
SS      rx_data[9]   rise  43.9       +0.0    84.2        -3.0         105.6       136.5
SS      rx_data[8]   fall  43.9       -0.0    89.5        +2.3         101.6       107.8
SS      rx_data[8]   rise  43.9       -0.1    83.9        -3.2         105.4       136.8
SS      rx_data[7]   fall  43.4       -0.5    89.0        +2.3         101.8       107.8
SS      rx_data[7]   rise  43.4       -0.5    83.8        -2.9         105.9       136.4
SS      rx_data[6]   fall  43.4       -0.5    89.6        +2.9         102.3       107.1
SS      rx_data[6]   rise  43.4       -0.5    83.8        -2.9         106.0       136.4
SS      rx_data[5]   fall  43.6       -0.3    89.7        +2.8         102.1       107.2
SS      rx_data[5]   rise  43.6       -0.3    84.1        -2.8         105.9       136.3
SS      rx_data[4]   fall  43.6       -0.3    90.0        +3.2         102.4       106.8
SS      rx_data[4]   rise  43.6       -0.3    84.3        -2.5         106.2       136.0
SS      rx_data[3]   fall  43.6       -0.3    90.1        +3.2         102.4       106.7
SS      rx_data[3]   rise  43.6       -0.3    84.5        -2.4         106.3       135.9
SS      rx_data[2]   fall  43.6       -0.3    90.3        +3.4         102.5       106.5
SS      rx_data[2]   rise  43.6       -0.3    84.6        -2.3         106.3       135.7
SS      rx_data[1]   fall  44.1       +0.2    90.0        +2.6         101.7       107.5
SS      rx_data[1]   rise  44.0       +0.1    84.7        -2.6         105.8       136.2
SS      rx_data[0]   fall  43.4       -0.5    90.4        +3.7         102.8       106.2
SS      rx_data[0]   rise  43.4       -0.5    84.7        -2.0         106.7       135.4
SS      rx_frame     fall  43.8       -0.1    90.5        +3.5         102.5       106.4
SS      rx_frame     rise  43.7       -0.2    84.8        -2.2         106.4       135.6
FF      rx_data[15]  fall  20.9       +0.8    48.6        -0.3         105.7       147.5
FF      rx_data[15]  rise  20.8       +0.7    48.2        -0.5         105.8       154.9
FF      rx_data[14]  fall  21.5       +1.4    47.8        -1.7         104.2       149.0
FF      rx_data[14]  rise  21.4       +1.3    47.5        -1.9         104.4       156.3
FF      rx_data[13]  fall  20.1       -0.1    48.8        +0.7         106.9       146.3
FF      rx_data[13]  rise  20.1       -0.1    48.2        +0.2         106.8       154.0
FF      rx_data[12]  fall  19.9       -0.2    48.7        +0.8         107.0       146.2
FF      rx_data[12]  rise  19.9       -0.2    48.1        +0.2         106.9       154.0
FF      rx_data[11]  fall  20.0       -0.2    48.7        +0.8         107.0       146.3
FF      rx_data[11]  rise  19.9       -0.2    48.1        +0.2         106.9       154.0
FF      rx_data[10]  fall  19.9       -0.2    48.3        +0.4         106.6       146.7
FF      rx_data[10]  rise  19.9       -0.3    47.8        +0.0         106.8       154.2
FF      rx_data[9]   fall  20.1       -0.0    48.0        -0.0         106.2       147.2
FF      rx_data[9]   rise  20.1       -0.0    47.7        -0.4         106.3       154.6
FF      rx_data[8]   fall  20.1       +0.0    47.8        -0.3         105.9       147.5
FF      rx_data[8]   rise  20.1       -0.0    47.4        -0.7         106.1       154.9
FF      rx_data[7]   fall  19.9       -0.2    47.3        -0.5         105.8       147.8
FF      rx_data[7]   rise  19.9       -0.2    47.3        -0.6         106.3       154.8
FF      rx_data[6]   fall  19.9       -0.3    48.0        +0.1         106.4       147.0
FF      rx_data[6]   rise  19.9       -0.3    47.2        -0.6         106.3       154.8
FF      rx_data[5]   fall  20.0       -0.1    48.1        +0.1         106.3       147.0
FF      rx_data[5]   rise  20.0       -0.1    47.5        -0.4         106.4       154.6
FF      rx_data[4]   fall  20.0       -0.2    48.4        +0.5         106.7       146.6
FF      rx_data[4]   rise  20.0       -0.2    47.8        -0.1         106.6       154.3
FF      rx_data[3]   fall  20.0       -0.1    48.5        +0.5         106.7       146.6
FF      rx_data[3]   rise  20.0       -0.2    48.0        +0.0         106.7       154.2
FF      rx_data[2]   fall  20.0       -0.1    48.7        +0.7         106.9       146.3
FF      rx_data[2]   rise  20.0       -0.2    48.1        +0.2         106.9       154.0
FF      rx_data[1]   fall  20.2       +0.1    48.3        +0.2         106.3       147.0
FF      rx_data[1]   rise  20.1       +0.0    48.2        +0.1         106.7       154.2
FF      rx_data[0]   fall  19.9       -0.2    48.8        +0.9         107.1       146.2
FF      rx_data[0]   rise  19.9       -0.2    48.2        +0.3         107.0       153.8
FF      rx_frame     fall  20.1       -0.1    48.9        +0.8         107.0       146.2
FF      rx_frame     rise  20.0       -0.1    48.3        +0.3         107.0       153.8
======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
