# Final database, netlist, parasitics and timing at both corners
source flow/settings.tcl
load_corners $build/5_4_fill.odb
set_routing_layers -signal $signal_layers -clock $clock_min_layer-$max_signal_layer

# M8 and M9 carry only the mesh, and the platform gives them no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

stage_done 6_final
# Fillers carry no logic, and the cell models of the simulator have none.
write_verilog -remove_cells $filler_cells $build/6_final.v
write_sdc $build/6_final.sdc

# The database and DEF are written first, because extraction drops the router's
# patches from the database.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

set report $build/reports/final
report_wns > $report.wns.txt
report_tns > $report.tns.txt
report_worst_slack -max > $report.setup.txt
report_worst_slack -min > $report.hold.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $report.paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $report.hold_paths.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report.limits.txt
report_clock_latency -clocks {clk_core rx_fclk hclk} > $report.latency.txt
report_design_area > $report.area.txt

global_connect
set checks_stage final
source flow/checks.tcl
