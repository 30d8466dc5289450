# Clock trees, then setup and hold repair at both corners on the built trees
source flow/settings.tcl
load_corners $build/3_3_spares.odb 0
set_routing_layers -signal $signal_layers -clock $clock_min_layer-$max_signal_layer
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# The eight SRAMs are clocked through their own clock gates, which stand beside
# their clock pins and are sinks of the register tree like the flops in the
# channels, so the tree builder balances them with those flops. The tree is built
# for balance alone, without looking at the data paths, so that every gate's branch
# reaches its sinks at the latency of the free-running leaves.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -no_timing -apply_ndr none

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
set upstream [$capture_port getNet]
lassign [$capture_port getFirstPinLocation] ok x y
set sum_y 0
foreach pin $capture_pins {
  set sum_y [expr {$sum_y + [lindex [[$pin getInst] getLocation] 1]}]
}
set stages [list $x [expr {[[$block getCoreArea] yMin]}] $x [expr {$sum_y / [llength $capture_pins]}]]

# A chain of clock buffers in the capture fence, one at each location, fed from the
# net given. Returns the net that the last buffer drives.
proc capture_chain {name masters upstream locations} {
  set block [ord::get_db_block]
  set index 0
  foreach master $masters {x y} $locations {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_${name}_$index"]
    set net [odb::dbNet_create $block "clknet_${name}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$block findGroup rx_capture] addInst $buffer
    set upstream $net
    incr index
  }
  return $upstream
}
set upstream [capture_chain capture $capture_buffers $upstream $stages]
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

# one-sided receive tree
# Where the settings ask for it, the rest of the rx_fclk tree hangs on the first
# buffer of the capture branch, beside the pin, instead of on the pin itself. The
# capture flops then take one buffer after the shared one and the rest their own
# tree, so that no rx_fclk register is clocked before the capture flops and the mean
# arrival that the shift budgets count from lies after them (Rajshahi-IM2C
# specification, Receive clock tree of the derivative). Buffers that the settings
# name go between the shared buffer and the rest, for a tree too shallow to reach
# the planned window behind the capture flops.
if {$capture_rest_tap eq "branch"} {
  set first_buffer [$block findInst clkbuf_capture_0]
  set source [[$first_buffer findITerm Y] getNet]
  set locations [lrepeat [llength $capture_rest_buffers] {*}[$first_buffer getLocation]]
  set source [capture_chain capture_rest $capture_rest_buffers $source $locations]
  set moved 0
  foreach iterm [[$capture_port getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $first_buffer} {
      $iterm disconnect
      $iterm connect $source
      incr moved
    }
  }
  if {!$moved} {
    error "one-sided receive tree: the rx_fclk pin drives nothing but the capture branch"
  }
  puts "one-sided receive tree: $moved pins moved from the rx_fclk pin to [$source getName]"
}

# macro clocks
# Where the plan taps the macros at their gates, the buffers that the tree builder
# put between each macro's clock gate and its clock pin go, and the gate drives the
# pin. The macro is then clocked that much earlier than the registers that feed its
# inputs, which their 50 ps hold time asks for and their setup slack pays
# (Clocks, setup and hold at the SRAM macros).
if {$macro_clock_tap eq "gate"} {
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach inst $macros {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set buffers {}
    while {1} {
      set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      if {[llength $drivers] != 1} {
        error "macro clock of [$inst getName]: net [$net getName] has [llength $drivers] drivers"
      }
      set driver [[lindex $drivers 0] getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        break
      }
      if {![string match BUF* $master] || [llength [$net getITerms]] != 2} {
        error "macro clock of [$inst getName]: [$driver getName] ($master) is no buffer of this pin alone"
      }
      lappend buffers $driver
      set net [[$driver findITerm A] getNet]
    }
    if {[llength $buffers]} {
      $pin disconnect
      $pin connect $net
      foreach buffer $buffers {
        set out [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
      }
    }
    puts "macro clock of [$inst getName] from [$driver getName] directly, [llength $buffers] buffers taken out"
  }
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
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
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
