.. Made by make lane-table from scripts/clock_lanes.py on the routed design.

Receive lanes and clocks
========================

Clock arrivals at every sink, macro clock pins included, at SS and FF:

======  ===============  =====  =============  ==============  =========
corner  sinks of         count  earliest (ps)  insertion (ps)  skew (ps)
======  ===============  =====  =============  ==============  =========
SS      clk_core         10322  233.9          264.5           30.6
SS      clk_core macros  8      236.7          259.7           23.0
SS      rx_fclk capture  34     103.1          108.1           5.0
SS      rx_fclk          320    103.1          139.7           36.6
SS      hclk             129    142.4          144.3           1.9
FF      clk_core         10322  133.8          154.7           21.0
FF      clk_core macros  8      134.3          146.4           12.0
FF      rx_fclk capture  34     52.3           55.0            2.7
FF      rx_fclk          320    52.3           84.3            32.0
FF      hclk             129    91.7           93.7            2.0
======  ===============  =====  =============  ==============  =========

Each receive lane's pin-to-flop data delay and clock arrival, with their offsets from the
lane-group mean (limit 40 ps), and its setup and hold slack, at SS and FF:

======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
corner  lane         edge  data (ps)  offset  clock (ps)  skew offset  setup (ps)  hold (ps)
======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
SS      rx_data[15]  fall  43.3       -0.4    107.7       +2.2         118.6       89.3
SS      rx_data[15]  rise  43.3       -0.4    104.8       -0.8         124.2       115.9
SS      rx_data[14]  fall  43.4       -0.4    107.7       +2.1         118.5       89.4
SS      rx_data[14]  rise  43.3       -0.4    104.7       -0.8         124.1       115.9
SS      rx_data[13]  fall  43.4       -0.4    107.5       +1.9         118.3       89.6
SS      rx_data[13]  rise  43.4       -0.4    104.6       -1.0         124.0       116.1
SS      rx_data[12]  fall  43.7       -0.1    107.4       +1.5         117.9       90.1
SS      rx_data[12]  rise  43.7       -0.0    104.3       -1.6         123.3       116.8
SS      rx_data[11]  fall  46.6       +2.8    108.1       -0.7         114.8       92.9
SS      rx_data[11]  rise  46.3       +2.6    103.1       -5.4         118.4       121.3
SS      rx_data[10]  fall  43.4       -0.4    107.1       +1.6         118.1       90.0
SS      rx_data[10]  rise  43.3       -0.4    104.1       -1.4         123.6       116.6
SS      rx_data[9]   fall  43.4       -0.4    107.0       +1.4         117.9       90.3
SS      rx_data[9]   rise  43.4       -0.4    103.5       -2.1         123.0       117.4
SS      rx_data[8]   fall  43.4       -0.4    106.7       +1.1         117.8       90.6
SS      rx_data[8]   rise  43.3       -0.4    103.8       -1.8         123.3       117.0
SS      rx_data[7]   fall  43.4       -0.3    106.4       +0.7         117.5       91.0
SS      rx_data[7]   rise  43.5       -0.3    103.5       -2.2         122.9       117.5
SS      rx_data[6]   fall  44.1       +0.4    107.2       +0.8         117.2       91.0
SS      rx_data[6]   rise  44.2       +0.5    105.0       -1.5         123.1       116.7
SS      rx_data[5]   fall  43.6       -0.2    107.4       +1.6         118.0       90.0
SS      rx_data[5]   rise  43.5       -0.2    104.4       -1.4         123.5       116.6
SS      rx_data[4]   fall  43.7       -0.0    107.8       +1.8         118.2       89.7
SS      rx_data[4]   rise  43.7       -0.0    104.8       -1.1         123.7       116.2
SS      rx_data[3]   fall  43.7       -0.0    107.7       +1.8         118.1       89.8
SS      rx_data[3]   rise  43.7       -0.0    104.8       -1.2         123.7       116.3
SS      rx_data[2]   fall  44.4       +0.6    108.0       +1.4         117.5       90.3
SS      rx_data[2]   rise  44.4       +0.7    105.2       -1.5         123.0       116.7
SS      rx_data[1]   fall  43.3       -0.4    107.8       +2.3         118.7       89.2
SS      rx_data[1]   rise  43.3       -0.5    104.8       -0.7         124.3       115.7
SS      rx_data[0]   fall  43.7       -0.0    108.1       +2.2         118.4       89.3
SS      rx_data[0]   rise  43.7       -0.0    105.2       -0.7         124.0       115.9
SS      rx_frame     fall  43.3       -0.4    107.7       +2.2         118.6       89.2
SS      rx_frame     rise  43.3       -0.5    104.8       -0.7         124.3       115.8
FF      rx_data[15]  fall  19.9       -0.2    54.5        +0.8         112.3       140.5
FF      rx_data[15]  rise  19.8       -0.2    54.0        +0.3         112.4       148.0
FF      rx_data[14]  fall  19.9       -0.2    54.5        +0.7         112.3       140.6
FF      rx_data[14]  rise  19.8       -0.2    54.0        +0.2         112.4       148.0
FF      rx_data[13]  fall  19.9       -0.2    54.3        +0.5         112.1       140.8
FF      rx_data[13]  rise  19.8       -0.2    53.9        +0.1         112.3       148.1
FF      rx_data[12]  fall  20.0       -0.0    54.2        +0.3         111.9       141.0
FF      rx_data[12]  rise  20.0       -0.0    53.6        -0.4         111.8       148.7
FF      rx_data[11]  fall  21.6       +1.6    54.9        -0.6         110.6       141.9
FF      rx_data[11]  rise  21.3       +1.2    52.3        -2.9         108.9       151.5
FF      rx_data[10]  fall  19.9       -0.2    53.9        +0.1         111.8       141.2
FF      rx_data[10]  rise  19.8       -0.2    53.4        -0.4         111.9       148.7
FF      rx_data[9]   fall  19.9       -0.2    53.8        -0.0         111.6       141.4
FF      rx_data[9]   rise  19.8       -0.2    52.6        -1.1         111.2       149.5
FF      rx_data[8]   fall  19.9       -0.2    53.4        -0.4         111.3       141.7
FF      rx_data[8]   rise  19.9       -0.2    53.0        -0.8         111.5       149.0
FF      rx_data[7]   fall  19.9       -0.1    53.1        -0.7         111.0       142.1
FF      rx_data[7]   rise  19.9       -0.1    52.6        -1.2         111.1       149.5
FF      rx_data[6]   fall  20.2       +0.2    54.0        -0.2         111.3       141.6
FF      rx_data[6]   rise  20.3       +0.3    54.2        -0.0         112.0       148.3
FF      rx_data[5]   fall  20.0       -0.1    54.2        +0.3         111.9       141.0
FF      rx_data[5]   rise  19.9       -0.1    53.6        -0.2         112.0       148.5
FF      rx_data[4]   fall  20.1       +0.0    54.6        +0.6         112.2       140.6
FF      rx_data[4]   rise  20.1       +0.0    54.1        +0.1         112.2       148.1
FF      rx_data[3]   fall  20.1       +0.0    54.5        +0.5         112.1       140.7
FF      rx_data[3]   rise  20.1       -0.0    54.0        +0.1         112.2       148.2
FF      rx_data[2]   fall  20.4       +0.3    54.8        +0.5         112.0       140.7
FF      rx_data[2]   rise  20.4       +0.4    54.5        +0.1         112.1       148.2
FF      rx_data[1]   fall  19.8       -0.2    54.6        +0.8         112.4       140.4
FF      rx_data[1]   rise  19.8       -0.2    54.1        +0.4         112.6       147.9
FF      rx_data[0]   fall  20.1       +0.0    55.0        +1.0         112.5       140.2
FF      rx_data[0]   rise  20.1       +0.0    54.5        +0.5         112.5       147.8
FF      rx_frame     fall  19.8       -0.2    54.5        +0.8         112.4       140.4
FF      rx_frame     rise  19.8       -0.2    54.1        +0.3         112.5       147.9
======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
