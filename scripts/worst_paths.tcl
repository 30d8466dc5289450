# Worst setup or hold paths of one mode at one corner, a line each
set corner $::env(PATHS_CORNER)
set check $::env(PATHS_CHECK)
set count $::env(PATHS_COUNT)
foreach lib [expr {$corner eq "ff" ? $::env(FAST_LIBS) : $::env(SYNTH_LIBS)}] {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)

# Unit of a pin: the instance's hierarchy without its own name, or the port.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return "port $name"
  }
  set levels [split [regsub {/[^/]*$} $name {}] .]
  if {[llength $levels] < 2} {
    return "top"
  }
  return [join [lrange $levels 0 end-1] .]
}

# Clock arrival at the register or macro of a pin, early or late, or nothing for a port.
proc clock_arrival {pin kind} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return "-"
  }
  set clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
  if {![llength $clock]} {
    return "-"
  }
  format %.1f [get_property [lindex $clock 0] arrival_${kind}_rise]
}

set delay [expr {$check eq "hold" ? "min" : "max"}]
set launch_kind [expr {$check eq "hold" ? "min" : "max"}]
set capture_kind [expr {$check eq "hold" ? "max" : "min"}]
set out [open $::env(PATHS_OUT) w]
set shown 0
puts $out "slack_ps\tstart\tend\tstart_unit\tend_unit\tcells\tdata_ps\tlargest_stage\tlargest_ps\tlaunch_clock_ps\tcapture_clock_ps"
foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set end [get_property [lindex $points end] pin]
  set largest ""
  set largest_delay 0.0
  set cells 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      incr cells
      set step [expr {$arrival - $previous}]
      if {$step > $largest_delay} {
        set largest_delay $step
        set largest "[get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name])"
      }
    }
    set previous $arrival
  }
  set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  puts $out [format "%.1f\t%s\t%s\t%s\t%s\t%d\t%.1f\t%s\t%.1f\t%s\t%s" [get_property $path slack] [get_full_name $start] \
    [get_full_name $end] [unit_of $start] [unit_of $end] $cells $data $largest $largest_delay \
    [clock_arrival $start $launch_kind] [clock_arrival $end $capture_kind]]
  if {[incr shown] >= $count} {
    break
  }
}
close $out
report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  > [file rootname $::env(PATHS_OUT)].rpt
