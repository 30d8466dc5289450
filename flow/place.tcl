# Timing-driven global and detailed placement at the real clock
source flow/settings.tcl
load_stage $build/3_1_scan_stitch.odb
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# receive lane nets
# Each lane runs from its pin through the port buffer straight to its rising- and
# falling-edge capture flops, and both nets are held from here on, the scan swap being
# done. Hold repair otherwise pads the falling-edge flop, whose hold slack at SS is the
# smaller (SDFL has the longer hold time), although it holds by 70 ps or more at both
# corners. The pad cost the Q lanes 40 ps of setup against the I lanes.
foreach port [$block getBTerms] {
  if {[string match rx_data* [$port getName]] || [$port getName] eq "rx_frame"} {
    [$port getNet] setDoNotTouch 1
    foreach iterm [[$port getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
        [[[$iterm getInst] findITerm Y] getNet] setDoNotTouch 1
      }
    }
  }
}

# global placement
# It starts from the first placement, which the chains were ordered by.
set routability {}
if {$place_routability_target ne ""} {
  set routability [list -routability_target_rc_metric $place_routability_target]
}
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed {*}$routability

# port buffers at their pins
# Global placement pulls a port buffer towards the logic behind it. Each is put back
# at its pin, legalized there and fixed, so the wire between pin and buffer stays
# short and the logic takes the long wire.
set core [$block getCoreArea]
set margin [expr {round(0.6 * [$block getDefUnits])}]
set port_buffers {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $port_buffer || ![$inst isDoNotTouch]} {
      continue
    }
    lassign [$port getFirstPinLocation] ok x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($x - $width / 2, [$core xMin] + $margin), [$core xMax] - $margin - $width)}]
    set y [expr {min(max($y - $height / 2, [$core yMin] + $margin), [$core yMax] - $margin - $height)}]
    $inst setLocation $x $y
    lappend port_buffers $inst
  }
}

# Where the FIFO's write side stands in the fence, the receive reset's pin lies at the
# foot of its column, so that port's buffer joins the fence before legalization.
if {[llength $fifo_write_patterns]} {
  set fence_group [$block findGroup rx_capture]
  foreach iterm [[[$block findBTerm rx_rst_n] getNet] getITerms] {
    if {[[$iterm getInst] getGroup] eq "NULL"} {
      $fence_group addInst [$iterm getInst]
    }
  }
}

# scan_en tree
# Where the settings plan a tree for scan_en, it is built here on the global
# placement, and the repair below only mends what it leaves over a limit.
if {$scan_enable_leaf_loads > 0} {
  source flow/scan_enable_tree.tcl
}

detailed_placement
foreach inst $port_buffers {
  $inst setPlacementStatus FIRM
}

# design repair
# scan_en is held by case analysis, so only -case_ports gives it a buffer tree.
estimate_parasitics -placement
repair_design -case_ports

# detailed placement
detailed_placement
improve_placement
check_placement -verbose -report_file_name $build/reports/placement_faults.txt
estimate_parasitics -placement

# reports at the slow corner
set report $build/reports/place
report_wns > $report.wns.txt
report_tns > $report.tns.txt
report_worst_slack -max > $report.setup.txt
report_worst_slack -min > $report.hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.paths.txt
report_checks -path_delay min -group_path_count 3 > $report.hold_paths.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report.limits.txt
report_design_area > $report.area.txt

source flow/checks.tcl
write_verilog $build/3_2_place.v

stage_done 3_2_place
