# Hold repair in scan shift, at both corners
source flow/settings.tcl
load_corners $build/4_1_cts.odb 1 $sdc_shift
set_routing_layers -signal $signal_layers -clock $clock_min_layer-$max_signal_layer

# The functional constraints leave hold unchecked from the scan inputs, so paths
# from scan_in to the first flop of each chain are only repaired here, against the
# shift mode's input delays.
estimate_parasitics -placement
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The functional mode sees no hold on these paths, so its later setup repair
# would take the new buffers out again. They are held.
set held 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "held $held hold cells of the shift mode"
estimate_parasitics -placement
report_worst_slack -min > $build/reports/shift_hold.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $build/reports/shift_hold_paths.txt

stage_done 4_2_shift_hold
