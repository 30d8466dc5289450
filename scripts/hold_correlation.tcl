# Hold slack of every endpoint in func mode at one corner, on global routes or on a SPEF
source flow/settings.tcl
set corner $::env(HOLD_CORNER)
set odb $::env(HOLD_ODB)
set parasitics $::env(HOLD_PARASITICS)
set out $::env(HOLD_OUT)
set window [expr {[info exists ::env(HOLD_WINDOW)] ? $::env(HOLD_WINDOW) : 60}]

source scripts/timing_reading.tcl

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
