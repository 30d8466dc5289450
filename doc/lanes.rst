.. Made by make lane-table from scripts/clock_lanes.py on the routed design.

Receive lanes and clocks
========================

Clock arrivals at every sink, macro clock pins included, at SS and FF:

======  ==================  =====  =============  ==============  =========
corner  sinks of            count  earliest (ps)  insertion (ps)  skew (ps)
======  ==================  =====  =============  ==============  =========
SS      clk_core            10323  244.4          266.6           22.2
SS      clk_core registers  10315  244.4          266.6           22.2
SS      clk_core macros     8      249.5          258.3           8.8
SS      rx_fclk capture     34     84.1           90.8            6.7
SS      rx_fclk             320    84.1           151.1           67.1
SS      hclk                129    147.6          148.9           1.3
FF      clk_core            10323  137.7          157.9           20.2
FF      clk_core registers  10315  137.7          157.9           20.2
FF      clk_core macros     8      144.4          145.2           0.8
FF      rx_fclk capture     34     46.3           47.8            1.5
FF      rx_fclk             320    46.3           97.8            51.5
FF      hclk                129    96.0           97.4            1.4
======  ==================  =====  =============  ==============  =========

Each receive lane's pin-to-flop data delay and clock arrival, with their offsets from the
lane-group mean (limit 40 ps), and its setup and hold slack, at SS and FF:

======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
corner  lane         edge  data (ps)  offset  clock (ps)  skew offset  setup (ps)  hold (ps)
======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
SS      rx_data[15]  fall  43.5       -0.3    90.8        +3.7         102.4       106.6
SS      rx_data[15]  rise  43.5       -0.3    84.9        -2.2         105.5       136.0
SS      rx_data[14]  fall  43.6       -0.3    90.8        +3.6         102.4       106.6
SS      rx_data[14]  rise  43.6       -0.3    85.1        -2.0         105.7       135.7
SS      rx_data[13]  fall  43.3       -0.5    90.7        +3.8         102.6       106.4
SS      rx_data[13]  rise  43.3       -0.5    85.1        -1.8         106.0       135.5
SS      rx_data[12]  fall  43.6       -0.3    90.5        +3.3         102.2       107.0
SS      rx_data[12]  rise  43.6       -0.3    85.0        -2.2         105.5       135.9
SS      rx_data[11]  fall  43.9       +0.0    90.1        +2.7         101.6       107.7
SS      rx_data[11]  rise  43.9       +0.0    84.5        -3.0         104.8       136.8
SS      rx_data[10]  fall  43.7       -0.1    90.0        +2.7         101.6       107.7
SS      rx_data[10]  rise  43.8       -0.1    84.4        -3.0         104.8       136.8
SS      rx_data[9]   fall  43.9       +0.0    90.0        +2.5         101.4       107.9
SS      rx_data[9]   rise  43.9       +0.0    84.2        -3.3         104.5       137.2
SS      rx_data[8]   fall  43.2       -0.6    90.0        +3.2         102.2       107.1
SS      rx_data[8]   rise  43.2       -0.6    84.4        -2.4         105.5       136.2
SS      rx_data[7]   fall  43.4       -0.5    89.7        +2.7         101.8       107.6
SS      rx_data[7]   rise  43.4       -0.5    84.1        -2.9         105.1       136.7
SS      rx_data[6]   fall  43.8       -0.1    89.8        +2.4         101.3       108.0
SS      rx_data[6]   rise  43.8       -0.0    84.2        -3.2         104.5       137.1
SS      rx_data[5]   fall  43.6       -0.2    89.8        +2.6         101.6       107.8
SS      rx_data[5]   rise  43.7       -0.2    84.4        -2.9         104.9       136.7
SS      rx_data[4]   fall  43.5       -0.3    89.8        +2.7         101.8       107.6
SS      rx_data[4]   rise  43.5       -0.3    84.2        -2.9         105.0       136.7
SS      rx_data[3]   fall  44.0       +0.2    90.5        +2.8         101.6       107.5
SS      rx_data[3]   rise  44.0       +0.2    84.7        -2.9         104.7       136.8
SS      rx_data[2]   fall  43.7       -0.2    90.2        +3.0         101.8       107.4
SS      rx_data[2]   rise  43.7       -0.1    84.7        -2.6         105.2       136.4
SS      rx_data[1]   fall  43.4       -0.4    90.5        +3.5         102.4       106.8
SS      rx_data[1]   rise  43.4       -0.4    84.9        -2.1         105.7       135.8
SS      rx_data[0]   fall  43.3       -0.5    90.6        +3.7         102.5       106.5
SS      rx_data[0]   rise  43.3       -0.6    85.0        -1.9         105.9       135.6
SS      rx_frame     fall  47.9       +4.0    90.5        -1.0         96.8        112.2
SS      rx_frame     rise  47.8       +4.0    84.8        -6.6         99.3        141.2
FF      rx_data[15]  fall  20.0       -0.2    47.8        +0.9         105.8       147.4
FF      rx_data[15]  rise  20.0       -0.2    47.2        +0.3         105.8       155.0
FF      rx_data[14]  fall  20.0       -0.1    47.8        +0.9         105.7       147.4
FF      rx_data[14]  rise  20.0       -0.1    47.5        +0.5         106.0       154.7
FF      rx_data[13]  fall  19.9       -0.3    47.8        +1.0         105.9       147.3
FF      rx_data[13]  rise  19.9       -0.3    47.4        +0.6         106.1       154.7
FF      rx_data[12]  fall  20.0       -0.1    47.5        +0.6         105.5       147.8
FF      rx_data[12]  rise  20.0       -0.2    47.3        +0.3         105.8       154.9
FF      rx_data[11]  fall  20.1       +0.0    47.1        +0.1         105.0       148.3
FF      rx_data[11]  rise  20.1       +0.0    46.7        -0.4         105.2       155.6
FF      rx_data[10]  fall  20.1       -0.1    47.0        -0.0         104.9       148.4
FF      rx_data[10]  rise  20.1       -0.0    46.6        -0.4         105.1       155.7
FF      rx_data[9]   fall  20.1       +0.0    47.0        -0.1         104.8       148.5
FF      rx_data[9]   rise  20.1       +0.0    46.4        -0.7         104.9       156.0
FF      rx_data[8]   fall  19.8       -0.4    47.0        +0.3         105.2       148.1
FF      rx_data[8]   rise  19.8       -0.3    46.6        -0.1         105.5       155.4
FF      rx_data[7]   fall  19.9       -0.2    46.7        -0.2         104.8       148.6
FF      rx_data[7]   rise  19.9       -0.3    46.3        -0.5         105.2       155.8
FF      rx_data[6]   fall  20.1       -0.1    46.8        -0.3         104.7       148.7
FF      rx_data[6]   rise  20.1       -0.0    46.4        -0.6         105.0       155.9
FF      rx_data[5]   fall  20.0       -0.2    46.8        -0.1         104.8       148.5
FF      rx_data[5]   rise  20.1       -0.1    46.6        -0.4         105.2       155.7
FF      rx_data[4]   fall  19.9       -0.2    46.8        -0.1         104.9       148.5
FF      rx_data[4]   rise  20.0       -0.2    46.5        -0.4         105.2       155.7
FF      rx_data[3]   fall  20.2       +0.1    47.5        +0.3         105.2       148.0
FF      rx_data[3]   rise  20.2       +0.1    47.0        -0.2         105.3       155.5
FF      rx_data[2]   fall  20.0       -0.1    47.2        +0.3         105.2       148.1
FF      rx_data[2]   rise  20.1       -0.1    47.0        +0.0         105.5       155.3
FF      rx_data[1]   fall  19.9       -0.2    47.5        +0.7         105.6       147.6
FF      rx_data[1]   rise  19.9       -0.2    47.2        +0.3         105.9       154.9
FF      rx_data[0]   fall  19.8       -0.3    47.6        +0.8         105.7       147.5
FF      rx_data[0]   rise  19.8       -0.3    47.3        +0.5         106.0       154.8
FF      rx_frame     fall  22.4       +2.2    47.5        -1.8         102.5       150.3
FF      rx_frame     rise  22.4       +2.2    47.1        -2.2         102.6       158.0
======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
