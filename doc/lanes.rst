.. Made by make lane-table from scripts/clock_lanes.py on the routed design.

Receive lanes and clocks
========================

Clock arrivals at every sink, macro clock pins included, at SS and FF:

======  ===============  =====  =============  ==============  =========
corner  sinks of         count  earliest (ps)  insertion (ps)  skew (ps)
======  ===============  =====  =============  ==============  =========
SS      clk_core         10323  257.6          278.0           20.5
SS      clk_core macros  8      261.8          271.1           9.3
SS      rx_fclk capture  34     82.1           90.4            8.4
SS      rx_fclk          320    82.1           145.1           63.0
SS      hclk             129    149.4          151.6           2.2
FF      clk_core         10323  148.4          163.8           15.4
FF      clk_core macros  8      148.4          156.8           8.5
FF      rx_fclk capture  34     44.9           48.0            3.1
FF      rx_fclk          320    44.9           92.8            47.9
FF      hclk             129    95.0           97.6            2.6
======  ===============  =====  =============  ==============  =========

Each receive lane's pin-to-flop data delay and clock arrival, with their offsets from the
lane-group mean (limit 40 ps), and its setup and hold slack, at SS and FF:

======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
corner  lane         edge  data (ps)  offset  clock (ps)  skew offset  setup (ps)  hold (ps)
======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
SS      rx_data[15]  fall  43.6       +0.0    90.4        +3.5         102.1       106.5
SS      rx_data[15]  rise  43.6       +0.0    84.7        -2.3         105.5       135.9
SS      rx_data[14]  fall  46.7       +3.1    90.2        +0.2         98.0        110.6
SS      rx_data[14]  rise  46.3       +2.7    84.6        -5.1         101.4       139.3
SS      rx_data[13]  fall  43.2       -0.4    90.3        +3.7         102.4       106.2
SS      rx_data[13]  rise  43.2       -0.4    84.5        -2.0         106.0       135.6
SS      rx_data[12]  fall  43.2       -0.4    90.2        +3.7         102.4       106.3
SS      rx_data[12]  rise  43.2       -0.4    84.5        -2.1         105.9       135.7
SS      rx_data[11]  fall  43.7       +0.1    90.1        +3.0         101.7       107.0
SS      rx_data[11]  rise  43.8       +0.2    84.0        -3.1         104.7       136.8
SS      rx_data[10]  fall  43.3       -0.3    89.9        +3.3         102.1       106.7
SS      rx_data[10]  rise  43.3       -0.3    84.1        -2.6         105.5       136.1
SS      rx_data[9]   fall  43.2       -0.4    89.7        +3.1         101.9       107.0
SS      rx_data[9]   rise  43.2       -0.4    83.9        -2.6         105.4       136.3
SS      rx_data[8]   fall  43.3       -0.3    89.5        +2.8         101.7       107.2
SS      rx_data[8]   rise  43.3       -0.3    83.6        -3.1         105.0       136.8
SS      rx_data[7]   fall  43.5       -0.1    88.9        +2.1         101.0       108.1
SS      rx_data[7]   rise  43.5       -0.1    83.1        -3.8         104.3       137.6
SS      rx_data[6]   fall  43.5       -0.1    89.1        +2.3         101.2       107.9
SS      rx_data[6]   rise  43.5       -0.0    82.1        -4.8         103.4       138.7
SS      rx_data[5]   fall  43.2       -0.3    89.3        +2.7         101.7       107.3
SS      rx_data[5]   rise  43.2       -0.3    83.6        -3.0         105.1       136.7
SS      rx_data[4]   fall  43.4       -0.2    89.5        +2.8         101.7       107.2
SS      rx_data[4]   rise  43.4       -0.2    83.9        -2.9         105.2       136.5
SS      rx_data[3]   fall  43.4       -0.2    89.9        +3.2         102.0       106.8
SS      rx_data[3]   rise  43.4       -0.2    84.2        -2.5         105.4       136.1
SS      rx_data[2]   fall  43.2       -0.4    90.0        +3.5         102.2       106.5
SS      rx_data[2]   rise  43.2       -0.4    84.3        -2.3         105.7       135.9
SS      rx_data[1]   fall  43.3       -0.3    90.1        +3.4         102.2       106.5
SS      rx_data[1]   rise  43.3       -0.3    84.3        -2.3         105.6       135.9
SS      rx_data[0]   fall  43.6       +0.1    90.2        +3.2         101.8       106.8
SS      rx_data[0]   rise  43.7       +0.1    84.4        -2.6         105.2       136.2
SS      rx_frame     fall  43.9       +0.3    90.4        +3.2         101.8       106.8
SS      rx_frame     rise  43.9       +0.3    84.7        -2.5         105.2       136.2
FF      rx_data[15]  fall  20.0       +0.0    48.0        +0.7         106.2       147.0
FF      rx_data[15]  rise  20.0       +0.0    47.7        +0.4         106.3       154.5
FF      rx_data[14]  fall  21.6       +1.7    47.8        -1.1         104.0       149.1
FF      rx_data[14]  rise  21.2       +1.2    47.6        -0.8         104.5       156.1
FF      rx_data[13]  fall  19.8       -0.2    47.9        +0.8         106.3       146.9
FF      rx_data[13]  rise  19.8       -0.2    47.5        +0.5         106.5       154.4
FF      rx_data[12]  fall  19.8       -0.2    47.8        +0.7         106.2       147.1
FF      rx_data[12]  rise  19.8       -0.2    47.5        +0.5         106.4       154.4
FF      rx_data[11]  fall  20.1       +0.1    47.6        +0.4         105.8       147.5
FF      rx_data[11]  rise  20.1       +0.1    47.0        -0.3         105.6       155.3
FF      rx_data[10]  fall  19.8       -0.2    47.4        +0.4         105.9       147.4
FF      rx_data[10]  rise  19.8       -0.2    47.0        +0.0         106.0       154.9
FF      rx_data[9]   fall  19.8       -0.2    47.2        +0.2         105.7       147.7
FF      rx_data[9]   rise  19.8       -0.2    46.9        -0.1         106.0       155.0
FF      rx_data[8]   fall  19.8       -0.2    47.0        -0.1         105.4       148.0
FF      rx_data[8]   rise  19.9       -0.1    46.5        -0.5         105.5       155.5
FF      rx_data[7]   fall  20.0       -0.0    46.4        -0.7         104.8       148.7
FF      rx_data[7]   rise  19.9       -0.1    46.0        -1.2         105.0       156.1
FF      rx_data[6]   fall  19.9       -0.0    46.6        -0.5         105.0       148.5
FF      rx_data[6]   rise  20.0       -0.0    44.9        -2.3         104.0       157.3
FF      rx_data[5]   fall  19.8       -0.2    46.9        -0.2         105.3       148.1
FF      rx_data[5]   rise  19.8       -0.2    46.5        -0.5         105.6       155.4
FF      rx_data[4]   fall  19.9       -0.1    47.1        -0.0         105.5       147.9
FF      rx_data[4]   rise  19.9       -0.1    46.9        -0.2         105.8       155.2
FF      rx_data[3]   fall  19.9       -0.1    47.5        +0.4         105.8       147.4
FF      rx_data[3]   rise  19.9       -0.1    47.2        +0.1         106.1       154.8
FF      rx_data[2]   fall  19.8       -0.2    47.5        +0.6         106.0       147.3
FF      rx_data[2]   rise  19.8       -0.2    47.2        +0.3         106.2       154.7
FF      rx_data[1]   fall  19.9       -0.1    47.6        +0.6         106.0       147.2
FF      rx_data[1]   rise  19.8       -0.2    47.3        +0.3         106.2       154.7
FF      rx_data[0]   fall  20.0       +0.0    47.7        +0.5         105.9       147.3
FF      rx_data[0]   rise  20.0       +0.0    47.4        +0.2         106.1       154.7
FF      rx_frame     fall  20.1       +0.2    48.0        +0.6         106.0       147.1
FF      rx_frame     rise  20.2       +0.2    47.7        +0.3         106.2       154.6
======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
