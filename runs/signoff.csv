name,figure,value
im2c,bench_rx_latency_cycles,5
im2c,bench_tx_latency_cycles,21
im2c,bench_update_cycles,87500
im2c,cell_area_um2,11739.3
im2c,core_area_um2,29693.7
im2c,die_area_um2,31120.1
im2c,excepted_endpoints,44418
im2c,exceptions,11
im2c,hold_slack_ns,0.013173
im2c,max_delays_ns,13
im2c,period_ns,1
im2c,power_mw,50.3771
im2c,rx_latency_spread,0
im2c,setup_slack_ns,0.065695
im2c,synth_cells,65276
im2c,timed_endpoints,55267
im2c,tx_latency_spread,0
im2c,wire_length_um,530573
im2c-compact,bench_rx_latency_cycles,5
im2c-compact,bench_tx_latency_cycles,21
im2c-compact,bench_update_cycles,87500
im2c-compact,cell_area_um2,11384.4
im2c-compact,core_area_um2,24304.6
im2c-compact,die_area_um2,25596.8
im2c-compact,excepted_endpoints,44418
im2c-compact,exceptions,11
im2c-compact,hold_slack_ns,0.014089
im2c-compact,max_delays_ns,13
im2c-compact,period_ns,1
im2c-compact,power_mw,49.338
im2c-compact,rx_latency_spread,0
im2c-compact,setup_slack_ns,0.057861
im2c-compact,synth_cells,65276
im2c-compact,timed_endpoints,55267
im2c-compact,tx_latency_spread,0
im2c-compact,wire_length_um,482457
im2c-eco1,bench_rx_latency_cycles,5
im2c-eco1,bench_tx_latency_cycles,21
im2c-eco1,bench_update_cycles,87500
im2c-eco1,cell_area_um2,11691
im2c-eco1,core_area_um2,29693.7
im2c-eco1,die_area_um2,31120.1
im2c-eco1,excepted_endpoints,1218
im2c-eco1,exceptions,12
im2c-eco1,hold_slack_ns,0.006848
im2c-eco1,max_delays_ns,13
im2c-eco1,period_ns,1
im2c-eco1,power_mw,49.9845
im2c-eco1,rx_latency_spread,0
im2c-eco1,setup_slack_ns,0.016722
im2c-eco1,synth_cells,65656
im2c-eco1,timed_endpoints,44465
im2c-eco1,tx_latency_spread,0
im2c-eco1,wire_length_um,487466
