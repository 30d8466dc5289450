# Hand-off views of one mode at one corner: Liberty model, and with the functional one at SS the LEF abstract
source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $build/views
file mkdir $views

foreach lib [expr {$corner eq "ff" ? $::env(FAST_LIBS) : $slow_libs}] {
  read_liberty $lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1

# The model is timed from a copy of the constraints without the port driving
# cells, since the model would count the slow library's driver into every arc.
# Each corner and mode writes its own copy, so that the sessions can run side by side.
set source [open [dict get [dict create func $sdc_func shift $sdc_shift] $mode]]
set model_sdc [open $views/model_${mode}_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $model_sdc $line
  }
}
close $source
close $model_sdc
read_sdc $views/model_${mode}_$corner.sdc
read_spef $build/6_final.spef

set name [expr {$mode eq "func" ? "${view_prefix}_$corner" : "${view_prefix}_${mode}_$corner"}]
write_timing_model -library_name $name -cell_name $design_top $views/$name.lib.raw

# derates of the delay arcs
# The model writer takes the derates into the setup and hold checks, but writes the
# clock-to-output and clock tree delays as if none were set. Each of those tables is
# therefore scaled by the ratio of the derated to the plain delay that the timer
# gives from the clock edge to its pin: the output for a clock-to-output arc, and the
# latest or earliest register clock pin for a clock tree arc. The ratio is 1.05 or
# 0.95 where only the cells' and wires' 5% apply, and larger on a path through an SRAM.
proc delays {} {
  set found {}
  foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    set edges [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
    dict set ::rise_edge $port [lindex $edges 0]
    foreach side {max min} pick {max min} {
      foreach edge {rise fall} start $edges {
        set times {}
        foreach pin [all_registers -clock $clock -clock_pins] {
          set time [get_property $pin arrival_${side}_$edge]
          if {[string is double -strict $time] && abs($time) < 1e9} {
            lappend times [expr {$time - $start}]
          }
        }
        if {[llength $times]} {
          dict set found $port,$side,$edge [tcl::mathfunc::$pick {*}$times]
        }
      }
    }
  }
  foreach port [all_outputs] {
    foreach side {max min} {
      foreach edge {rise fall} {
        set time [get_property $port arrival_${side}_$edge]
        if {[string is double -strict $time] && abs($time) < 1e9} {
          dict set found [get_full_name $port],$side,$edge $time
        }
      }
    }
  }
  return $found
}

set derated [delays]
unset_timing_derate
set plain [delays]

# Early delays stand in the groups that carry an sdf_cond.
set raw [open $views/$name.lib.raw]
set lines [split [read $raw] "\n"]
close $raw
set model_lines [list "/* make views: flow/views.tcl derated the clock-to-output and clock tree delays */"]
set pin ""
set table ""
set scaled {}
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set type combinational
    set related ""
    set side max
    set table ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    set side min
  } elseif {[regexp {^\s*(\w+)\s*\(\s*\w*\s*\)\s*\{} $line -> table]} {
    if {$table in {cell_rise cell_fall}} {
      # An output's arrival counts from the rising edge of the clock of its arc.
      switch $type {
        rising_edge { set start [dict get $rise_edge $related] }
        max_clock_tree_path { set side max; set start 0 }
        min_clock_tree_path { set side min; set start 0 }
        default { error "no derate rule for a $type delay at $pin" }
      }
      set key $pin,$side,[string range $table 5 end]
      if {![dict exists $derated $key] || ![dict exists $plain $key] || [dict get $plain $key] - $start < 1.0} {
        error "no delay at $pin for its $type arc ($key)"
      }
      set factor [expr {([dict get $derated $key] - $start) / ([dict get $plain $key] - $start)}]
      dict lappend scaled $side $factor
    }
  } elseif {[string trim $line] eq "\}"} {
    set table ""
  } elseif {$table in {cell_rise cell_fall} && [regexp {^(\s*(?:values\s*\(\s*)?")([^"]*)(".*)$} $line -> head numbers tail]} {
    set numbers [join [lmap value [split $numbers ,] {format %.2f [expr {$value * $factor}]}] ,]
    set line $head$numbers$tail
  }
  lappend model_lines $line
}
set model [open $views/$name.lib.new w]
puts -nonewline $model [join $model_lines "\n"]
close $model
file rename -force $views/$name.lib.new $views/$name.lib
file delete $views/$name.lib.raw
foreach side {max min} {
  set factors [lsort -real [dict get $scaled $side]]
  puts [format "derated %d %s delay tables by %.4f to %.4f" [llength $factors] $side [lindex $factors 0] [lindex $factors end]]
}

if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$view_prefix.lef
}
