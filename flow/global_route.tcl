# Global route, repair on routed estimates at both corners, antenna check
source flow/settings.tcl
load_corners $build/4_1_cts.odb
set_routing_layers -signal $signal_layers -clock $clock_min_layer-$max_signal_layer
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set report $build/reports/grt
global_route -congestion_report_file $report.congestion.rpt -verbose

# repair on the routes
# The timer gives no slew on a net that case analysis holds constant, but the slew limit
# still applies there. scan_mode reaches the 42 clock gates across the die, and one of
# its branches left the gates' test enables up to 22 ps over the limit at SS, so both
# scan controls are freed for the slew repair and held again for the timing repair.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports [list $scan_enable_port $scan_mode_port]]
repair_design -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports [list $scan_enable_port $scan_mode_port]]
if {$route_area_per_period > 0} {
  source $::env(PNR_HOOKS)
  set_repair_price $route_area_per_period
}
repair_timing -setup -setup_margin $route_setup_margin

# The macros' hold checks move more from the routes to sign-off than the flops' do,
# so where they get a larger margin, the repair sees a larger hold uncertainty at each
# macro's clock pin. That uncertainty is taken off again before the reports.
# A macro's own margin, where the settings give one, comes before the common one.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set wrapper [lindex [split [$inst getName] .] 0]
  set margin [expr {[dict exists $macro_hold_margins $wrapper] ? [dict get $macro_hold_margins $wrapper] : $macro_hold_margin}]
  if {$margin > $hold_margin} {
    set pin [get_pins "[$inst getName]/clk"]
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $margin - $hold_margin}] $pin
    lappend macro_clock_pins $pin
  }
}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
set_dont_use $hold_delay_cells
if {[llength $macro_clock_pins]} {
  unset_clock_uncertainty -hold $macro_clock_pins
}
detailed_placement
global_route -end_incremental -congestion_report_file $report.congestion_final.rpt

# antennas
check_antennas -report_file $report.antenna.txt

estimate_parasitics -global_routing
report_wns > $report.wns.txt
report_tns > $report.tns.txt
report_worst_slack -max > $report.setup.txt
report_worst_slack -min > $report.hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.hold_paths.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report.limits.txt

check_placement -verbose -report_file_name $build/reports/grt_placement_faults.txt
global_connect
set checks_stage grt
source flow/checks.tcl

stage_done 5_1_grt
