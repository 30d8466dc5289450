.. Made by make lane-table from scripts/clock_lanes.py on the routed design.

Receive lanes and clocks
========================

Clock arrivals at every sink, macro clock pins included, at SS and FF:

======  ===============  =====  =============  ==============  =========
corner  sinks of         count  earliest (ps)  insertion (ps)  skew (ps)
======  ===============  =====  =============  ==============  =========
SS      clk_core         10317  220.7          234.8           14.1
SS      clk_core macros  8      227.5          230.5           2.9
SS      rx_fclk capture  34     104.1          108.5           4.3
SS      rx_fclk          320    104.1          161.9           57.8
SS      hclk             129    145.5          146.7           1.2
FF      clk_core         10317  126.2          142.3           16.1
FF      clk_core macros  8      130.6          136.8           6.2
FF      rx_fclk capture  34     52.6           54.8            2.3
FF      rx_fclk          320    52.6           97.2            44.7
FF      hclk             129    94.9           96.4            1.5
======  ===============  =====  =============  ==============  =========

Each receive lane's pin-to-flop data delay and clock arrival, with their offsets from the
lane-group mean (limit 40 ps), and its setup and hold slack, at SS and FF:

======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
corner  lane         edge  data (ps)  offset  clock (ps)  skew offset  setup (ps)  hold (ps)
======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
SS      rx_data[15]  fall  43.9       -0.0    108.0       +1.6         118.2       89.7
SS      rx_data[15]  rise  43.9       -0.0    105.2       -1.1         124.1       116.0
SS      rx_data[14]  fall  44.6       +0.7    107.7       +0.6         117.1       90.9
SS      rx_data[14]  rise  44.6       +0.7    104.9       -2.2         122.8       117.2
SS      rx_data[13]  fall  43.5       -0.4    108.0       +2.1         118.8       89.2
SS      rx_data[13]  rise  43.4       -0.5    105.2       -0.7         124.7       115.5
SS      rx_data[12]  fall  43.3       -0.6    108.0       +2.1         118.9       89.2
SS      rx_data[12]  rise  43.3       -0.6    105.2       -0.6         124.8       115.4
SS      rx_data[11]  fall  43.3       -0.6    107.9       +2.1         118.9       89.1
SS      rx_data[11]  rise  43.3       -0.6    105.1       -0.7         124.9       115.4
SS      rx_data[10]  fall  43.4       -0.5    107.8       +1.9         118.6       89.5
SS      rx_data[10]  rise  43.4       -0.5    104.9       -1.0         124.5       115.8
SS      rx_data[9]   fall  43.4       -0.5    107.7       +1.8         118.5       89.6
SS      rx_data[9]   rise  43.4       -0.5    104.8       -1.1         124.4       115.9
SS      rx_data[8]   fall  44.1       +0.2    107.2       +0.6         117.4       90.9
SS      rx_data[8]   rise  44.2       +0.3    104.3       -2.4         122.9       117.4
SS      rx_data[7]   fall  43.6       -0.3    106.4       +0.3         117.4       91.2
SS      rx_data[7]   rise  43.6       -0.3    104.1       -2.0         123.6       116.9
SS      rx_data[6]   fall  43.6       -0.3    106.9       +0.8         117.7       90.7
SS      rx_data[6]   rise  43.6       -0.2    104.2       -2.0         123.6       116.9
SS      rx_data[5]   fall  43.6       -0.3    106.4       +0.3         117.4       91.2
SS      rx_data[5]   rise  43.5       -0.4    104.5       -1.5         123.9       116.4
SS      rx_data[4]   fall  43.5       -0.4    107.9       +1.9         118.7       89.4
SS      rx_data[4]   rise  43.5       -0.4    104.9       -1.0         124.5       115.8
SS      rx_data[3]   fall  44.0       +0.1    108.3       +1.9         118.4       89.5
SS      rx_data[3]   rise  44.0       +0.1    105.6       -0.9         124.3       115.7
SS      rx_data[2]   fall  43.9       +0.0    108.2       +1.8         118.4       89.6
SS      rx_data[2]   rise  43.9       +0.0    105.6       -0.8         124.3       115.7
SS      rx_data[1]   fall  43.7       -0.2    108.3       +2.1         118.7       89.2
SS      rx_data[1]   rise  43.7       -0.2    105.6       -0.6         124.7       115.3
SS      rx_data[0]   fall  43.1       -0.7    108.4       +2.7         119.4       88.5
SS      rx_data[0]   rise  43.1       -0.8    105.5       -0.1         125.4       114.8
SS      rx_frame     fall  47.6       +3.7    108.5       -1.7         113.9       93.8
SS      rx_frame     rise  47.6       +3.7    105.5       -4.5         119.0       120.1
FF      rx_data[15]  fall  20.2       +0.0    54.4        +0.5         111.8       141.0
FF      rx_data[15]  rise  20.2       +0.0    53.9        +0.0         111.9       148.5
FF      rx_data[14]  fall  20.6       +0.4    54.1        -0.2         111.0       141.8
FF      rx_data[14]  rise  20.6       +0.4    53.6        -0.7         111.1       149.3
FF      rx_data[13]  fall  19.9       -0.2    54.4        +0.7         112.0       140.8
FF      rx_data[13]  rise  19.9       -0.3    53.9        +0.3         112.2       148.2
FF      rx_data[12]  fall  19.9       -0.3    54.3        +0.7         112.0       140.8
FF      rx_data[12]  rise  19.9       -0.3    53.9        +0.3         112.3       148.2
FF      rx_data[11]  fall  19.8       -0.3    54.3        +0.7         112.0       140.8
FF      rx_data[11]  rise  19.8       -0.3    53.8        +0.2         112.2       148.2
FF      rx_data[10]  fall  19.9       -0.3    54.1        +0.5         111.8       141.1
FF      rx_data[10]  rise  19.9       -0.3    53.6        -0.0         112.0       148.5
FF      rx_data[9]   fall  19.9       -0.3    54.0        +0.4         111.7       141.2
FF      rx_data[9]   rise  19.9       -0.3    53.4        -0.2         111.8       148.7
FF      rx_data[8]   fall  20.2       +0.1    53.5        -0.4         110.9       142.1
FF      rx_data[8]   rise  20.3       +0.1    52.9        -1.1         110.8       149.7
FF      rx_data[7]   fall  20.0       -0.2    52.6        -1.2         110.4       142.8
FF      rx_data[7]   rise  20.0       -0.2    52.7        -1.0         111.1       149.6
FF      rx_data[6]   fall  20.0       -0.2    53.2        -0.5         110.9       142.2
FF      rx_data[6]   rise  20.0       -0.2    52.8        -1.0         111.1       149.5
FF      rx_data[5]   fall  20.0       -0.2    52.6        -1.1         110.5       142.8
FF      rx_data[5]   rise  19.9       -0.2    53.1        -0.5         111.5       149.1
FF      rx_data[4]   fall  19.9       -0.2    54.2        +0.6         112.0       140.9
FF      rx_data[4]   rise  19.9       -0.3    53.6        -0.0         112.0       148.5
FF      rx_data[3]   fall  20.2       +0.0    54.7        +0.8         112.0       140.7
FF      rx_data[3]   rise  20.2       +0.0    54.3        +0.4         112.2       148.1
FF      rx_data[2]   fall  20.1       -0.0    54.6        +0.8         112.0       140.8
FF      rx_data[2]   rise  20.2       +0.0    54.3        +0.4         112.2       148.1
FF      rx_data[1]   fall  20.0       -0.1    54.7        +0.9         112.2       140.6
FF      rx_data[1]   rise  20.1       -0.1    54.3        +0.6         112.4       147.9
FF      rx_data[0]   fall  19.8       -0.4    54.7        +1.2         112.5       140.3
FF      rx_data[0]   rise  19.7       -0.4    54.2        +0.8         112.7       147.7
FF      rx_frame     fall  22.3       +2.1    54.8        -1.2         109.6       142.8
FF      rx_frame     rise  22.2       +2.1    54.2        -1.7         109.5       150.6
======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
