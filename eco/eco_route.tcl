# Metal-only ECO: the pin changes of an edits file on a routed database, then a route of the
# changed nets alone
source flow/settings.tcl
load_corners $::env(ECO_START)
set_routing_layers -signal $signal_layers -clock $clock_min_layer-$max_signal_layer
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# edit commands of the plan
# The spares and their tie nets are dont_touch. Each one that the plan wires is freed for
# the edit and held again afterwards, so that no later step sizes, removes or buffers it.
set touched {}
set created {}
set low {}
set held {}
proc eco_free {instance} {
  set inst [[ord::get_db_block] findInst $instance]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::held $inst
  }
  return $inst
}
proc eco_free_net {net} {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::held $net
  }
  return $net
}
proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
  lappend ::created $name
}
proc eco_cut {instance pin} {
  set iterm [[eco_free $instance] findITerm $pin]
  lappend ::touched [[eco_free_net [$iterm getNet]] getName]
  $iterm disconnect
}
proc eco_low {net} {
  lappend ::low $net
}
proc eco_join {instance pin net} {
  set iterm [[eco_free $instance] findITerm $pin]
  $iterm connect [eco_free_net [[ord::get_db_block] findNet $net]]
  lappend ::touched $net
}

# No incremental global route: a net whose pins change in such a session loses all its
# wires. The detailed router keeps every sound wire and adds only the wire that the new
# connections need, and it removes what reached the pins that were cut.
source $::env(ECO_EDITS)
set touched [lsort -unique $touched]
foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}

# The new nets, and the tapped nets whose wires lie no higher, keep to M2 up to ECO_TOP_LAYER
# where the router can. A tapped net with wires above keeps them, since a layer range on it would have
# it routed anew.
set_net_routing -layers $min_signal_layer-$::env(ECO_TOP_LAYER) [get_nets [concat $created $low]]

set report $build/reports/eco_route
detailed_route -output_drc $report.drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer -bridge_antennas -verbose 1
check_antennas -report_file $report.antenna.txt

set wiring_faults [check_wiring -verbose]
if {$wiring_faults != 0} {
  error "$wiring_faults wiring faults after the route"
}
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  error "the route changed the cell count from $cells_before to $cells_after"
}
set out [open $build/reports/eco_touched_nets.txt w]
puts $out [join $touched \n]
close $out
stage_done 7_1_eco_route
