# im2c scan shift mode (ps, fF)

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# clocks, 100 MHz from their ports
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name rx_fclk -period 10000 [get_ports rx_fclk]
set_clock_uncertainty -setup 100 [get_clocks rx_fclk]
set_clock_uncertainty -hold 8 [get_clocks rx_fclk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan mode held on
# Shift and capture both run with scan_mode high, so reset_sync is bypassed and the
# scan outputs are open. scan_en stays free: it is high in shift and falls before a
# capture edge, and is timed below as an input of each clock.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# core ports and chains 0 to 7
set core_reference [at_mean_arrival clk_core]
set core_inputs [get_ports {tx0_* tx1_* rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_reference -max 3000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set core_outputs [get_ports {ul_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_reference -max 3000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# AHB ports and chain 8
set host_reference [at_mean_arrival hclk]
set host_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready hresetn scan_in[8]}]
set_input_delay {*}$host_reference -max 3000 $host_inputs
set_input_delay {*}$host_reference -min 0 $host_inputs
set host_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[8]}]
set_output_delay {*}$host_reference -max 3000 $host_outputs
set_output_delay {*}$host_reference -min 0 $host_outputs

# receive ports and chain 9
set receive_reference [at_mean_arrival rx_fclk]
set receive_inputs [get_ports {rx_data[*] rx_frame rx_rst_n scan_in[9]}]
set_input_delay {*}$receive_reference -max 3000 $receive_inputs
set_input_delay {*}$receive_reference -min 0 $receive_inputs
set receive_outputs [get_ports {scan_out[9]}]
set_output_delay {*}$receive_reference -max 3000 $receive_outputs
set_output_delay {*}$receive_reference -min 0 $receive_outputs

# scan enable
# scan_en reaches the scan flops and clock gates of all three domains, so it gets the
# port budget against each clock and every enable pin is timed against its own.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_reference -max 3000 $scan_enable
set_input_delay {*}$core_reference -min 0 $scan_enable
set_input_delay {*}$host_reference -max 3000 -add_delay $scan_enable
set_input_delay {*}$host_reference -min 0 -add_delay $scan_enable
set_input_delay {*}$receive_reference -max 3000 -add_delay $scan_enable
set_input_delay {*}$receive_reference -min 0 -add_delay $scan_enable

# clock domain crossings
# No chain crosses a domain, so the functional crossings carry data only in capture,
# into the same synchronizers and handshakes as in functional mode. The tester still
# drives the three clocks apart, so each crossing is bounded to one shift period and
# its hold is not checked. rx_fclk and hclk meet only through scan_en, whose copies
# against a foreign clock take the same bound, and each enable pin keeps its full
# check against its own clock.
foreach {launch capture} {clk_core rx_fclk rx_fclk clk_core clk_core hclk hclk clk_core rx_fclk hclk hclk rx_fclk} {
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
