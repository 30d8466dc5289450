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
# Where the settings ask for it, the nets that lead only to data pins of flops are
# held too. Their hold is the functional mode's, which the route stage repaired on the
# same routes, while this session does not time their functional setup: on the fenced
# compact layout it padded the D pin of the worst setup endpoint in functional mode.
set held_nets {}
if {$shift_hold_data_pins_held} {
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set kinds {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend kinds [expr {[[[$iterm getInst] getMaster] isSequential] ? [[$iterm getMTerm] getName] : "other"}]
      }
    }
    if {[lsort -unique $kinds] eq "D"} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "nets held that lead only to data pins of flops: [llength $held_nets]"
}
global_route -start_incremental
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells

foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# scan padding apart from functional paths
# The repair pads a driver's net for every load that misses hold, so one buffer can
# serve a scan input and a functional pin together, and its delay then also sits on
# the functional path. Such a buffer gets a twin of the same cell on the same input,
# which takes over the loads that lead only to scan inputs. A load that is itself a
# hold buffer leads where its own loads do, so the pass repeats until none is mixed.
proc hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc load_kinds {iterm} {
  set inst [$iterm getInst]
  if {![hold_buffer $inst]} {
    return [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "other"}]
  }
  set kinds {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend kinds {*}[load_kinds $load]
    }
  }
  lsort -unique $kinds
}

set hold_number [tcl::mathfunc::max 0 {*}[lmap inst [$block getInsts] {
  expr {[hold_buffer $inst] ? [string range [$inst getName] 4 end] : 0}
}]]
set twins 0
for {set pass 0} {$pass < 10} {incr pass} {
  set split 0
  foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} {
      continue
    }
    set loads {}
    set kinds {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set load_kind [load_kinds $load]
        lappend loads [list $load $load_kind]
        lappend kinds {*}$load_kind
      }
    }
    set scan_loads [lmap entry $loads {
      expr {[lindex $entry 1] eq "scan" ? [lindex $entry 0] : [continue]}
    }]
    if {[lsort -unique $kinds] ne {other scan} || ![llength $scan_loads]} {
      continue
    }
    incr hold_number
    set twin [odb::dbInst_create $block [$inst getMaster] "hold$hold_number"]
    set twin_net [odb::dbNet_create $block "hold_net_scan_$hold_number"]
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    foreach load $scan_loads {
      $load disconnect
      $load connect $twin_net
    }
    incr split
  }
  incr twins $split
  if {!$split} {
    break
  }
}
foreach inst [$block getInsts] {
  if {[hold_buffer $inst] && [load_kinds [$inst findITerm A]] eq {other scan}} {
    error "[$inst getName] still leads to scan inputs and other pins"
  }
}
puts "hold buffer twins for scan inputs: $twins"

# port buffers ahead of hold buffers
# A hold buffer that the repairs put on the net between an input pin and its port
# buffer would leave the pin without its own buffer, so the port buffer moves to the
# pin and the hold buffers follow it. The delay stays the same.
set reordered 0
foreach port [$block getBTerms] {
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set padded [lmap load $loads {expr {[hold_buffer [$load getInst]] ? $load : [continue]}}]
  if {![llength $padded]} {
    continue
  }
  if {[$port getIoType] ne "INPUT" || [llength $loads] != 1} {
    error "hold buffer on the net of port [$port getName], which has [llength $loads] loads"
  }
  set first [[lindex $padded 0] getInst]
  set last $first
  while {1} {
    set next [lmap iterm [[[$last findITerm Y] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    set next_inst [[lindex $next 0] getInst]
    if {[llength $next] != 1 || ![hold_buffer $next_inst]} {
      break
    }
    set last $next_inst
  }
  set buffer_input [lindex $next 0]
  set buffer [$buffer_input getInst]
  if {[llength $next] != 1 || [[$buffer getMaster] getName] ne $port_buffer} {
    error "the hold buffers at port [$port getName] lead to no port buffer"
  }
  set buffer_output [$buffer findITerm Y]
  set load_net [$buffer_output getNet]
  set bridge [[$last findITerm Y] getNet]
  set inside [odb::dbNet_create $block "hold_net_port_[incr reordered]"]
  # The port buffers are held since the floorplan, and a held cell cannot be rewired.
  $buffer setDoNotTouch 0
  foreach iterm [list $buffer_input $buffer_output [$first findITerm A] [$last findITerm Y]] {
    $iterm disconnect
  }
  $buffer_input connect $port_net
  $buffer_output connect $inside
  [$first findITerm A] connect $inside
  [$last findITerm Y] connect $load_net
  odb::dbNet_destroy $bridge
  $buffer setDoNotTouch 1
}
puts "ports whose hold buffers now follow the port buffer: $reordered"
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
