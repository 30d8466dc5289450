# Hold slack of every endpoint in func mode at one corner, on global routes or on a SPEF
source flow/settings.tcl
set corner $::env(HOLD_CORNER)
set odb $::env(HOLD_ODB)
set parasitics $::env(HOLD_PARASITICS)
set out $::env(HOLD_OUT)
set window [expr {[info exists ::env(HOLD_WINDOW)] ? $::env(HOLD_WINDOW) : 60}]

if {$corner ni {ss ff}} {
  error "FAIL read: corner $corner is neither ss nor ff"
}
if {![file readable $odb]} {
  error "FAIL read: no database at $odb"
}

# route stage
# The database is loaded at both corners, as the repair on the routes saw it. A
# session of one corner times a few cells at FF differently, so the reading would
# no longer be the one that the repair worked from.
if {$parasitics eq "global_routing"} {
  load_corners $odb 1 $sdc_func
  if {![grt::have_routes]} {
    set_routing_layers -signal $signal_layers -clock $clock_min_layer-$max_signal_layer
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    global_route
  }
  estimate_parasitics -global_routing
  set scene_args [list -scenes $corner]
  set source_label "global routes"

# sign-off extraction
# One corner per session, as at sign-off. The SPEF is read again after the
# constraints, because the port budgets ask for clock arrivals before set_load
# runs, and the nets reduced then would keep the loads of that moment.
} else {
  if {![file readable $parasitics]} {
    error "FAIL read: no parasitics at $parasitics"
  }
  foreach lib [expr {$corner eq "ff" ? $::env(FAST_LIBS) : $slow_libs}] {
    read_liberty $lib
  }
  read_db $odb
  read_spef $parasitics
  set ::clock_tree_built 1
  read_sdc $sdc_func
  read_spef $parasitics
  set scene_args {}
  set source_label "SPEF [file tail $parasitics]"
}

foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    error "FAIL read: clock [get_name $clock] is not propagated"
  }
}

# parasitics on every driven net
# Spare cells, unused macro outputs and the unused outputs of adders drive no load,
# so they are the only drivers that may go without parasitics.
set annotation [file rootname $out].annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set block [ord::get_db_block]
set bare {}
set stream [open $annotation]
foreach line [split [read $stream] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set iterm [$block findITerm $name]
  set net [expr {$iterm eq "NULL" ? [[$block findBTerm $name] getNet] : [$iterm getNet]}]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend bare $name
  }
}
close $stream
if {[llength $bare]} {
  error "FAIL read: the parasitics miss [llength $bare] driven nets, the first driven by [lindex $bare 0]"
}

# hold slack by endpoint
# An endpoint can end paths of several groups, and its worst slack counts.
set slacks {}
set starts {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 {*}$scene_args] {
  set pin [get_full_name [get_property $end endpoint]]
  set slack [format %.2f [expr {[$end slack] * 1e12}]]
  if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
    dict set slacks $pin $slack
    dict set starts $pin [get_full_name [get_property $end startpoint]]
  }
}
if {![dict size $slacks]} {
  error "FAIL read: no endpoint has a hold check"
}

# Endpoints at or over the window are listed by name too, so that a join can tell
# an endpoint over the window from one that the other reading lacks.
set stream [open $out w]
puts $stream "# made by make hold-margin with scripts/hold_correlation.tcl"
puts $stream "reading\t$corner\t$source_label\t[file tail $odb]\t$window"
set under 0
set over 0
foreach pin [lsort [dict keys $slacks]] {
  set slack [dict get $slacks $pin]
  if {$slack < $window} {
    puts $stream "hold\t$slack\t$pin\t[dict get $starts $pin]"
    incr under
  } else {
    puts $stream "over\t$slack\t$pin"
    incr over
  }
}
puts $stream "end\t$under\t$over"
close $stream
puts "hold reading $corner, $source_label: $under endpoints under $window ps, $over over"
