# im2c functional mode (ps, fF)

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# forwarded receive clock, both edges used
create_clock -name rx_fclk -period 4069 [get_ports rx_fclk]
set_clock_uncertainty -setup 100 [get_clocks rx_fclk]
set_clock_uncertainty -hold 8 [get_clocks rx_fclk]

# AHB clock
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan held off
# Functional mode runs with scan_en and scan_mode low, so scan muxes, clock gate test
# enables and the reset synchronizer bypass are timed in their functional state.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# receive lanes against the pin
# I is captured on the rising edge and Q on the falling edge, so each lane has a
# window around both edges. The data launched on one edge is captured on the next
# opposite edge, which gives 200 ps of setup and hold before uncertainty.
set receive_lanes [get_ports {rx_data[*] rx_frame}]
set_input_delay -clock rx_fclk -max 1834.5 $receive_lanes
set_input_delay -clock rx_fclk -min 200 $receive_lanes
set_input_delay -clock rx_fclk -clock_fall -max 1834.5 -add_delay $receive_lanes
set_input_delay -clock rx_fclk -clock_fall -min 200 -add_delay $receive_lanes

# transmit reference, west
set core_reference [at_mean_arrival clk_core]
set transmit_inputs [get_ports {tx0_* tx1_*}]
set_input_delay {*}$core_reference -max 450 $transmit_inputs
set_input_delay {*}$core_reference -min 0 $transmit_inputs

# uplink output, east
set uplink_outputs [get_ports ul_*]
set_output_delay {*}$core_reference -max 500 $uplink_outputs
set_output_delay {*}$core_reference -min 0 $uplink_outputs

# AHB-Lite, north
# hresetn is released on hclk by the fabric, so it is timed as an AHB input.
set host_reference [at_mean_arrival hclk]
set host_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready hresetn}]
set_input_delay {*}$host_reference -max 1600 $host_inputs
set_input_delay {*}$host_reference -min 0 $host_inputs
set host_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$host_reference -max 1600 $host_outputs
set_output_delay {*}$host_reference -min 0 $host_outputs

# asynchronous resets
# rst_core_n and rx_rst_n are asserted at any time and released through reset_sync,
# so they carry no clock. Two core cycles bound the assertion from the pin to every
# flop it clears, and hold is not checked because the release is synchronized.
set reset_inputs [get_ports {rst_core_n rx_rst_n}]
set_max_delay 2000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# scan ports
# In this mode scan_in reaches only scan inputs that scan_en deselects. It is bounded
# to one core cycle so that it stays constrained, and its hold is not checked. scan_out
# is gated low by scan_mode here, so it carries no path.
set scan_inputs [get_ports {scan_in[*]}]
set_max_delay 1000 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs

# clock domain crossings
# Every crossing between clk_core and rx_fclk or hclk is a two-stage sync_cell, a
# Gray pointer of rx_fifo or data held under the ahb_bridge and regs handshake. One
# core cycle bounds the skew between pointer bits and keeps held data ahead of its
# synchronized strobe. Each Gray pointer changes by one count at most once a core
# cycle (the read pointer's copy follows a flush one count a cycle), so a sample
# sees at most one bit in flight. Hold across these asynchronous clocks is meaningless.
# rx_fclk and hclk never meet, so that pair has no exception.
foreach {launch capture} {clk_core rx_fclk rx_fclk clk_core clk_core hclk hclk clk_core} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
