# Clock arrivals at every sink and receive lane timing, at one corner a session
set corner $::env(MEASURE_CORNER)
set out $::env(MEASURE_OUT)
set libs [expr {$corner eq "ff" ? $::env(FAST_LIBS) : $::env(SYNTH_LIBS)}]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(MEASURE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
  read_spef $::env(MEASURE_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
file mkdir $out

# Latency of a pin against the clock port, on the edge that the sink uses. Both
# arrivals carry the same edge time, so the difference is the tree alone.
proc latency {pin port edge kind} {
  expr {[get_property $pin arrival_${kind}_$edge] - [get_property $port arrival_${kind}_$edge]}
}

proc sink_edge {cell} {
  expr {[regexp {^(SDFL|DFFL)} [get_property [get_lib_cells -of_objects $cell] name]] ? "fall" : "rise"}
}

# every sink of each clock
set sinks [open $out/sinks_$corner.tsv w]
puts $sinks "clock\tsink\tkind\tedge\tlate_ps\tearly_ps"
foreach clock {clk_core rx_fclk hclk} {
  set port [get_ports $clock]
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set master [get_lib_cells -of_objects $cell]
    set kind [expr {[string match fakeram* [get_property $master name]] ? "macro" : "register"}]
    set edge [sink_edge $cell]
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      puts $sinks [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $clock [get_full_name $pin] $kind $edge \
        [latency $pin $port $edge max] [latency $pin $port $edge min]]
    }
  }
}
close $sinks

# receive lanes
# Data delay runs from the pin to the D pin of each capture flop. The input delays
# at the pin are the same on every lane, so the difference of arrivals is the path.
set lanes [open $out/lanes_$corner.tsv w]
puts $lanes "lane\tflop\tedge\tdata_late_ps\tdata_early_ps\tclock_late_ps\tclock_early_ps\tsetup_slack_ps\thold_slack_ps"
set clock_port [get_ports rx_fclk]

# D pins of the flops behind a lane's pin, through the port buffer and any buffer that
# repair might add on the way (the lane nets are held, so none is expected)
proc lane_flops {name} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $name] getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found [get_pins "[$inst getName]/D"]
          }
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}
foreach port [get_ports {rx_data[*] rx_frame}] {
  foreach data [lane_flops [get_full_name $port]] {
    set cell [get_cells -of_objects $data]
    set edge [sink_edge $cell]
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
    set data_late [expr {max([get_property $data arrival_max_rise] - [get_property $port arrival_max_rise],
                             [get_property $data arrival_max_fall] - [get_property $port arrival_max_fall])}]
    set data_early [expr {min([get_property $data arrival_min_rise] - [get_property $port arrival_min_rise],
                              [get_property $data arrival_min_fall] - [get_property $port arrival_min_fall])}]
    puts $lanes [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" [get_full_name $port] [get_full_name $cell] $edge \
      $data_late $data_early [latency $clock_pin $clock_port $edge max] [latency $clock_pin $clock_port $edge min] \
      [get_property $data slack_max] [get_property $data slack_min]]
  }
}
close $lanes
