# Detailed route, with the router's own antenna cure
source flow/settings.tcl
load_corners $build/5_2_shift_hold.odb
set_routing_layers -signal $signal_layers -clock $clock_min_layer-$max_signal_layer

set report $build/reports/route
detailed_route -output_drc $report.drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer -verbose 1

check_antennas -report_file $report.antenna.txt
stage_done 5_3_route
