# Checks and figures of the placed design, for CI and the table of runs
set block [ord::get_db_block]
set checks_file [expr {[info exists checks_stage] ? "${checks_stage}_" : ""}]
set dbu [expr {double([$block getDefUnits])}]
set results {}

proc check {name ok detail} {
  lappend ::results "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
}

# cell figures
set counts [dict create cells 0 taps 0 slvt 0 lvt 0 rvt 0 macros 0 buffers 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    switch $vt {
      SL { dict incr counts slvt }
      L { dict incr counts lvt }
      default { dict incr counts rvt }
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]
set slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]

# timing at the slow corner
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]

# unconstrained endpoints
# check_setup also lists pins that only a set_max_delay bounds, such as the scan
# inputs' first flops. A pin counts as constrained when a path to it has a slack.
check_setup -unconstrained_endpoints -verbose > $build/reports/${checks_file}unconstrained.txt
set listing [open $build/reports/${checks_file}unconstrained.txt]
set missing {}
foreach line [split [read $listing] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} {
    continue
  }
  set slash [string last / $name]
  if {$slash < 0} {
    set pin [get_ports $name]
  } else {
    set cell [get_cells [string range $name 0 [expr {$slash - 1}]]]
    set pin [get_pins -of_objects $cell -filter "name == [string range $name [expr {$slash + 1}] end]"]
  }
  set paths [find_timing_paths -to $pin -path_delay max]
  if {[llength $paths] == 0 || [[lindex $paths 0] slack] > 1e29} {
    lappend missing $name
  }
}
close $listing
check unconstrained_endpoints [expr {[llength $missing] == 0}] \
  "[llength $missing] endpoints[expr {[llength $missing] ? ": [join [lrange $missing 0 9] { }]" : {}}]"

# macros
# Each must lie inside the core, fixed in place, in R0 or MY, clear of the others.
set faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "[$inst getName] turned [$inst getOrient]"
  }
  foreach other $boxes {
    if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] &&
        [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
      lappend faults "[$inst getName] overlaps a macro"
    }
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
check macros [expr {[llength $faults] == 0 && [dict get $counts macros] == 8}] \
  "[dict get $counts macros] macros[expr {[llength $faults] ? ", [join $faults {, }]" : {}}]"

# supplies
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -error_file $build/reports/grid_$net.txt} message]}]
  check supply_$net $ok [expr {$ok ? "connected" : $message}]
}
check supply_pins [expr {$open_pins == 0}] "$open_pins cell supply pins on no net"

# placement and port buffers
check placement [expr {![file exists $build/reports/${checks_file}placement_faults.txt]}] "check_placement"
set bare {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
  if {[llength [$net getITerms]] == 0 && [$port getIoType] eq "INPUT"} {
    continue
  }
  # scan_en feeds the scan buffer and, in the RTL, the clock gates' port buffer
  if {[llength $loads] < 1 || ([llength $loads] != [llength [$net getITerms]])} {
    lappend bare [$port getName]
  }
}
check port_buffers [expr {[llength $bare] == 0}] "[llength $bare] ports without their own buffer[expr {[llength $bare] ? ": [join [lrange $bare 0 9] { }]" : {}}]"
check slvt_share [expr {$slvt_share <= 32.0}] [format "%.1f%% of cells" $slvt_share]

set out [open $build/reports/${checks_file}checks.txt w]
puts $out [join $results "\n"]
close $out

set out [open $build/reports/${checks_file}figures.txt w]
puts $out [format "cells %d\ncell_area_um2 %.1f\ntaps %d\nmacro_area_um2 %.1f\ncore_area_um2 %.1f" \
  [dict get $counts cells] [dict get $areas cells] [dict get $counts taps] [dict get $areas macros] $core_area]
puts $out [format "utilization_pct %.1f\nslvt_pct %.1f\nlvt_pct %.1f" $utilization $slvt_share \
  [expr {100.0 * [dict get $counts lvt] / [dict get $counts cells]}]]
puts $out [format "setup_wns_ns %.3f\nsetup_tns_ns %.1f\nhold_wns_ns %.3f" \
  [expr {$setup_wns / 1e-9}] [expr {$setup_tns / 1e-9}] [expr {$hold_wns / 1e-9}]]
close $out
puts [join $results "\n"]
