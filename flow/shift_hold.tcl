# Hold repair in scan shift, at both corners, on the global routes
source flow/settings.tcl
load_corners $build/5_1_grt.odb 1 $sdc_shift
set_routing_layers -signal $signal_layers -clock $clock_min_layer-$max_signal_layer

# The functional constraints hold scan_en at 0 and leave hold unchecked from the
# scan inputs, so the paths from scan_en to every clock gate and scan flop enable,
# from scan_in to the first flop of each chain, and a few flop to flop are only
# repaired here, against the shift mode's input delays. On placement estimates
# this repair left scan_in[2] 31 ps short at sign-off, so it waits for the routes.
estimate_parasitics -global_routing
set report $build/reports/shift_hold
report_worst_slack -min > $report.before.txt

# Every cell already placed is held during the repair. Shift mode has setup to
# spare everywhere, so the repair would otherwise resize cells on functional paths
# that this session does not time.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
global_route -start_incremental
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
foreach inst $held {
  $inst setDoNotTouch 0
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt.congestion_shift.rpt

# scan inputs and scan flops
estimate_parasitics -global_routing
report_worst_slack -min > $report.txt
set scan_report [open $report.scan.txt w]
puts $scan_report "port        hold_ps  endpoint"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set path [find_timing_paths -from [get_ports "scan_in\[$chain\]"] -path_delay min]
  puts $scan_report [format "%-10s %8.1f  %s" "scan_in\[$chain\]" [expr {[$path slack] * 1e12}] \
    [get_full_name [$path endpoint]]]
}
set path [lindex [find_timing_paths -from [get_ports $scan_enable_port] -path_delay min -sort_by_slack] 0]
puts $scan_report [format "%-10s %8.1f  %s" $scan_enable_port [expr {[$path slack] * 1e12}] \
  [get_full_name [$path endpoint]]]
set scan_pins [get_pins -hierarchical */SI]
set missed [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
  -to $scan_pins]
puts $scan_report "\n[llength $scan_pins] scan flop inputs, [llength $missed] missing hold"
foreach path $missed {
  puts $scan_report [format "%8.1f  %s" [expr {[$path slack] * 1e12}] [get_full_name [$path endpoint]]]
}
close $scan_report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $report.paths.txt

stage_done 5_2_shift_hold
