# Rajshahi-IM2C compact derivative: block limits, from the specification.
# The derivative is the same design (RTL, bench, constraints and every
# target of the block) in a smaller outline for a chip whose floorplan slot
# between the two neighbours is narrower. Names of clocks, modes and ports
# are the specification's and must be kept.
kind = "block"
kit = "asap7"

# a ceiling: twice the specification's estimate of 50,000 instances,
# since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.5 }

# clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_fclk"
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

# clocks, scan shift at 100 MHz on every domain
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["rx_fclk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# port drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# receive lanes: center-aligned DDR, valid 200 ps either side of each
# forwarded-clock edge at the pins
[[timing.port]]
name = ["rx_data*", "rx_frame"]
modes = ["func"]
input_ns = [0.2, 1.8345]
both_edges = true
against = "pin"

# transmit reference, west
[[timing.port]]
name = ["tx0_*", "tx1_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# cancelled uplink samples, east
[[timing.port]]
name = "ul_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# AHB-Lite, north
[[timing.port]]
# hresetn is released on hclk by the fabric and timed as an AHB input
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hwdata*", "hready", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 1.6]

# scan shift: 30% of the tester period on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# tap update time, from the workload run
[[goal]]
figure = "bench_update_cycles"
max = 110000

# latency from the receive FIFO output to the east port
[[goal]]
figure = "bench_max_rx_latency_cycles"
max = 8

[[goal]]
figure = "rx_latency_spread"
value = "bench_max_rx_latency_cycles - bench_min_rx_latency_cycles"
max = 0

# latency from the transmit reference port to the subtractor
[[goal]]
figure = "bench_max_tx_latency_cycles"
max = 22

[[goal]]
figure = "tx_latency_spread"
value = "bench_max_tx_latency_cycles - bench_min_tx_latency_cycles"
max = 0

# outline of the compact derivative: a rectangle twice as long east-west
# as north-south (about 226.3 x 113.1 um), 82% of the block's 31,120.2 um2,
# which puts the placed cells, taps and macros of the block near 68% of
# the core
[[goal]]
figure = "die_area_um2"
max = 25600.0
