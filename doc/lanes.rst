.. Made by make lane-table from scripts/clock_lanes.py on the routed design.

Receive lanes and clocks
========================

Clock arrivals at every sink, macro clock pins included, at SS and FF:

======  ===============  =====  =============  ==============  =========
corner  sinks of         count  earliest (ps)  insertion (ps)  skew (ps)
======  ===============  =====  =============  ==============  =========
SS      clk_core         10317  220.4          234.3           13.9
SS      clk_core macros  8      226.9          229.9           3.0
SS      rx_fclk capture  34     104.9          109.2           4.2
SS      rx_fclk          320    104.9          162.6           57.6
SS      hclk             129    146.0          147.3           1.2
FF      clk_core         10317  126.0          142.4           16.4
FF      clk_core macros  8      130.2          136.9           6.7
FF      rx_fclk capture  34     52.6           55.3            2.7
FF      rx_fclk          320    52.6           97.6            45.0
FF      hclk             129    95.3           96.8            1.5
======  ===============  =====  =============  ==============  =========

Each receive lane's pin-to-flop data delay and clock arrival, with their offsets from the
lane-group mean (limit 40 ps), and its setup and hold slack, at SS and FF:

======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
corner  lane         edge  data (ps)  offset  clock (ps)  skew offset  setup (ps)  hold (ps)
======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
SS      rx_data[15]  rise  44.0       -20.9   106.0       +19.7        124.7       115.0
SS      rx_data[15]  fall  85.8       +21.0   108.7       -19.4        77.3        119.7
SS      rx_data[14]  rise  44.9       -19.9   105.7       +18.5        123.1       116.5
SS      rx_data[14]  fall  86.8       +22.0   108.5       -20.8        76.1        121.0
SS      rx_data[13]  rise  43.9       -20.9   106.0       +19.8        124.8       115.0
SS      rx_data[13]  fall  85.9       +21.0   108.7       -19.5        77.2        119.8
SS      rx_data[12]  rise  43.8       -21.1   106.0       +19.9        125.0       114.8
SS      rx_data[12]  fall  85.4       +20.6   108.7       -19.1        77.7        119.3
SS      rx_data[11]  rise  43.8       -21.1   105.9       +19.8        124.9       115.0
SS      rx_data[11]  fall  85.7       +20.9   108.6       -19.4        77.3        119.7
SS      rx_data[10]  rise  43.8       -21.0   105.7       +19.5        124.6       115.2
SS      rx_data[10]  fall  85.8       +20.9   108.5       -19.6        77.1        120.0
SS      rx_data[9]   rise  43.7       -21.1   105.6       +19.5        124.6       115.3
SS      rx_data[9]   fall  85.6       +20.8   108.4       -19.6        77.2        119.9
SS      rx_data[8]   rise  44.4       -20.4   105.0       +18.3        123.2       116.7
SS      rx_data[8]   fall  86.4       +21.6   108.0       -20.8        76.0        121.3
SS      rx_data[7]   rise  43.9       -20.9   104.9       +18.7        123.9       116.2
SS      rx_data[7]   fall  85.5       +20.7   106.7       -21.1        76.1        121.6
SS      rx_data[6]   rise  43.9       -20.9   105.0       +18.7        123.9       116.1
SS      rx_data[6]   fall  86.3       +21.5   107.6       -21.1        75.8        121.6
SS      rx_data[5]   rise  43.7       -21.1   105.4       +19.3        124.5       115.5
SS      rx_data[5]   fall  85.2       +20.4   108.1       -19.5        77.5        119.7
SS      rx_data[4]   rise  43.8       -21.0   105.8       +19.6        124.7       115.1
SS      rx_data[4]   fall  85.7       +20.9   108.7       -19.4        77.3        119.7
SS      rx_data[3]   rise  44.1       -20.7   106.4       +20.0        124.9       114.8
SS      rx_data[3]   fall  85.7       +20.9   109.1       -19.0        77.7        119.2
SS      rx_data[2]   rise  43.8       -21.0   106.4       +20.2        125.2       114.5
SS      rx_data[2]   fall  85.5       +20.7   109.0       -18.9        77.8        119.0
SS      rx_data[1]   rise  44.0       -20.8   106.5       +20.1        125.0       114.6
SS      rx_data[1]   fall  85.9       +21.1   109.0       -19.2        77.5        119.4
SS      rx_data[0]   rise  43.5       -21.3   106.4       +20.5        125.6       114.2
SS      rx_data[0]   fall  85.6       +20.8   109.1       -18.9        77.7        119.1
SS      rx_frame     rise  47.8       -17.0   106.4       +16.3        119.5       119.2
SS      rx_frame     fall  80.0       +15.2   109.2       -13.1        84.6        116.3
FF      rx_data[15]  rise  20.1       -9.5    54.4        +9.5         112.4       147.9
FF      rx_data[15]  fall  39.2       +9.5    54.8        -9.1         93.3        156.5
FF      rx_data[14]  rise  20.7       -9.0    54.0        +8.6         111.4       148.8
FF      rx_data[14]  fall  39.7       +10.1   54.5        -9.9         92.5        157.3
FF      rx_data[13]  rise  20.1       -9.6    54.3        +9.6         112.4       147.9
FF      rx_data[13]  fall  39.2       +9.5    54.8        -9.1         93.3        156.5
FF      rx_data[12]  rise  20.0       -9.6    54.3        +9.6         112.5       147.8
FF      rx_data[12]  fall  38.9       +9.3    54.7        -8.9         93.5        156.3
FF      rx_data[11]  rise  20.0       -9.6    54.2        +9.5         112.4       147.9
FF      rx_data[11]  fall  39.0       +9.4    54.7        -9.1         93.4        156.5
FF      rx_data[10]  rise  20.1       -9.6    54.0        +9.3         112.2       148.2
FF      rx_data[10]  fall  39.1       +9.4    54.5        -9.2         93.2        156.7
FF      rx_data[9]   rise  20.0       -9.6    53.8        +9.1         112.1       148.3
FF      rx_data[9]   fall  39.0       +9.4    54.4        -9.3         93.1        156.8
FF      rx_data[8]   rise  20.3       -9.3    53.3        +8.2         111.2       149.2
FF      rx_data[8]   fall  39.4       +9.8    54.0        -10.1        92.4        157.7
FF      rx_data[7]   rise  20.1       -9.5    53.1        +8.3         111.4       149.1
FF      rx_data[7]   fall  39.0       +9.3    52.6        -11.1        91.7        158.7
FF      rx_data[6]   rise  20.1       -9.5    53.2        +8.5         111.5       149.0
FF      rx_data[6]   fall  39.4       +9.8    53.6        -10.5        92.0        158.1
FF      rx_data[5]   rise  20.0       -9.6    53.6        +8.9         111.9       148.5
FF      rx_data[5]   fall  38.8       +9.2    54.1        -9.4         93.1        156.9
FF      rx_data[4]   rise  20.0       -9.6    54.1        +9.3         112.3       148.1
FF      rx_data[4]   fall  39.1       +9.4    54.7        -9.1         93.4        156.5
FF      rx_data[3]   rise  20.2       -9.4    54.8        +9.8         112.6       147.6
FF      rx_data[3]   fall  39.1       +9.5    55.1        -8.7         93.8        156.0
FF      rx_data[2]   rise  20.1       -9.5    54.8        +10.0        112.8       147.5
FF      rx_data[2]   fall  39.0       +9.4    55.1        -8.6         93.8        156.0
FF      rx_data[1]   rise  20.2       -9.5    54.8        +9.9         112.7       147.5
FF      rx_data[1]   fall  39.1       +9.5    55.1        -8.7         93.7        156.1
FF      rx_data[0]   rise  19.9       -9.7    54.7        +10.1        113.0       147.3
FF      rx_data[0]   fall  39.0       +9.4    55.2        -8.6         93.8        155.9
FF      rx_frame     rise  22.3       -7.3    54.7        +7.7         109.9       150.1
FF      rx_frame     fall  37.1       +7.5    55.3        -6.5         96.2        154.2
======  ===========  ====  =========  ======  ==========  ===========  ==========  =========
