# Clock trees, then setup and hold repair at both corners on the built trees
source flow/settings.tcl
load_corners $build/3_2_place.odb 0
set_routing_layers -signal $signal_layers -clock $clock_min_layer-$max_signal_layer
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# macro clock pins off the tree
# The tree builder would put the eight SRAMs on a macro tree of their own, clocked
# well before their flops. Each is taken off and remembers the nearest flop on its
# clock, which stands in the channel beside the macro.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $macro_clock_pin]
  lassign [$pin getAvgXY] ok x y
  set nearest NULL
  set best inf
  foreach iterm [[$pin getNet] getITerms] {
    set flop [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![[$flop getMaster] isSequential]} {
      continue
    }
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best} {
      set nearest $iterm
      set best $distance
    }
  }
  lappend macro_pins $pin $nearest
  $pin disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -apply_ndr none

# receive capture branch
# The capture flops leave the balanced rx_fclk tree for a branch of two buffers
# straight from the pin, one at the pin and one amid the column, about 100 ps in
# all. A full tree would clock them 180 ps late and leave hold at the pins with
# under 50 ps, while the branch shares the window evenly between setup and hold.
# The rest of the domain keeps its tree, and hold repair pads the capture to
# FIFO paths that the earlier capture clock creates.
set capture_pins {}
foreach inst [$block getInsts] {
  if {[string match $capture_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend capture_pins [$inst findITerm CLK]
  }
}
set capture_port [$block findBTerm $capture_clock_port]
set capture_group [$block findGroup rx_capture]
set upstream [$capture_port getNet]
lassign [$capture_port getFirstPinLocation] ok x y
set sum_y 0
foreach pin $capture_pins {
  set sum_y [expr {$sum_y + [lindex [[$pin getInst] getLocation] 1]}]
}
set stages [list $x [expr {[[$block getCoreArea] yMin]}] $x [expr {$sum_y / [llength $capture_pins]}]]
set index 0
foreach master $capture_buffers {x y} $stages {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_capture_$index"]
  set net [odb::dbNet_create $block "clknet_capture_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $capture_group addInst $buffer
  set upstream $net
  incr index
}
foreach pin $capture_pins {
  set old_net [$pin getNet]
  $pin disconnect
  $pin connect $upstream
  # leaf buffers of the tree that no longer drive anything go
  while {[llength [$old_net getITerms]] == 1 && [[[lindex [$old_net getITerms] 0] getMTerm] getIoType] eq "OUTPUT"} {
    set leaf [[lindex [$old_net getITerms] 0] getInst]
    set next_net [[$leaf findITerm A] getNet]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }
}

# macro clock pins on the register tree
# A fakeram clock pin loads 25 fF, as much as a whole leaf of flops, so each macro
# gets a leaf buffer of its own beside its pin. The buffer is a copy of the leaf
# that clocks the nearest flop and hangs on the same branch, so the macro sits at
# the depth and about the latency of its flops.
foreach {pin flop_pin} $macro_pins {
  set leaf [[[$flop_pin getNet] getFirstOutput] getInst]
  set branch [[$leaf findITerm A] getNet]
  set name [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_macro_[string map {. _} $name]"]
  set net [odb::dbNet_create $block "clknet_macro_[string map {. _} $name]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$pin getAvgXY] ok x y
  set macro_box [[$pin getInst] getBBox]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - [[$buffer getMaster] getWidth]}]
  } else {
    set x [$macro_box xMax]
  }
  $buffer setLocation $x [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts "$name clocked from [$branch getName] beside [[$flop_pin getInst] getName]"
}
detailed_placement

# constraints again on the built trees
# The port budgets of the constraints count from the mean clock arrival, which the
# constraints take from the tree once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

set report $build/reports/cts
report_clock_latency -clocks {clk_core rx_fclk hclk} > $report.latency.txt
report_clock_skew > $report.skew.txt

# repair at the slow and the fast corner
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $build/reports/cts_placement_faults.txt
estimate_parasitics -placement

report_wns > $report.wns.txt
report_tns > $report.tns.txt
report_worst_slack -max > $report.setup.txt
report_worst_slack -min > $report.hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.hold_paths.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report.limits.txt
report_design_area > $report.area.txt
report_clock_latency -clocks {clk_core rx_fclk hclk} >> $report.latency.txt

global_connect
set checks_stage cts
source flow/checks.tcl

stage_done 4_1_cts
