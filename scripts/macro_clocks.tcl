# Clock arrivals and slack at the SRAM macros and their clock gates, at one corner
source flow/settings.tcl
set corner $::env(MACRO_CORNER)
set odb $::env(MACRO_ODB)
set parasitics $::env(MACRO_PARASITICS)
set out $::env(MACRO_OUT)

source scripts/timing_reading.tcl

# Both corners are loaded on the routes, so a pin's arrival then holds the latest and
# earliest of the two, and clock arrivals are read only at sign-off.
set arrivals [expr {$parasitics ne "global_routing"}]

# Worst path of one kind through the given options, or an error naming what has none.
proc worst_path {delay what args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay {*}$args {*}$::scene_args] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    error "FAIL timing: $what has no [expr {$delay eq "min" ? "hold" : "setup"}] path at $::corner"
  }
  return $worst
}

proc pin_edge {pin} {
  set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  expr {[regexp {^(SDFL|DFFL)} $cell] ? "fall" : "rise"}
}

# Late or early clock latency of a clock pin, from the port of its clock.
proc latency {pin kind} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "FAIL timing: [get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set edge [pin_edge $pin]
  set port [get_ports [get_name [lindex $clocks 0]]]
  expr {[get_property $pin arrival_${kind}_$edge] - [get_property $port arrival_${kind}_$edge]}
}

proc ps {value} {
  format %.2f $value
}

proc spread {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set ordered [lsort -real $values]
  list [ps [expr {$total / [llength $values]}]] [ps [lindex $ordered 0]] [ps [lindex $ordered end]]
}

# macros and their clock gates
# The gate is found behind the buffers of the macro's clock net and must sit in the
# macro's own wrapper.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [string map {\\ ""} [$inst getName]]
  }
}
set macros [lsort $macros]
if {![llength $macros]} {
  error "FAIL read: $odb holds no macro"
}

proc clock_gate {macro} {
  set inst [$::block findInst $macro]
  set net [[$inst findITerm clk] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "FAIL tree: the clock net of $macro has no driving cell"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      break
    }
    if {![string match BUF* $master]} {
      error "FAIL tree: the clock of $macro passes [$cell getName], a $master, before any clock gate"
    }
    set net [[$cell findITerm A] getNet]
  }
  set gate [string map {\\ ""} [$cell getName]]
  set wrapper [lindex [split $macro .] 0]
  if {![string match $wrapper.* $gate]} {
    error "FAIL tree: the clock gate of $macro is $gate, outside its wrapper $wrapper"
  }
  return $gate
}

set stream [open $out w]
puts $stream "# made by make macro-table with scripts/macro_clocks.tcl"
puts $stream "reading\t$corner\t$source_label\t[file tail $odb]"
set pin_count 0
foreach macro $macros {
  set gate [clock_gate $macro]
  set clock_pin [get_pins $macro/clk]

  # data inputs
  set drivers {}
  foreach pin [get_pins $macro/*] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] ne "input" || $name eq "$macro/clk"} {
      continue
    }
    set port [lindex [split $name /] end]
    switch -regexp -- $port {
      {^addr_in\[} { set kind address }
      {^wd_in\[} { set kind write_data }
      {^w_mask_in\[} { set kind mask }
      {^(ce_in|we_in)$} { set kind enable }
      default { error "FAIL pins: $name is an input of no known kind" }
    }
    set hold [worst_path min $name -to $pin]
    set setup [worst_path max $name -to $pin]
    set start [get_property $hold startpoint]
    set start_clock [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start] -filter "is_register_clock"]
    set launch -
    if {$arrivals && [llength $start_clock]} {
      set launch [ps [latency [lindex $start_clock 0] min]]
    }
    puts $stream [join [list pin $name $kind [ps [get_property $hold slack]] [ps [get_property $setup slack]] $launch \
      [get_full_name $start]] \t]
    incr pin_count

    # Every register in the pin's fan-in counts once for the macro, however many
    # of its pins it reaches.
    foreach source [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $source is_register_clock]} {
        dict set drivers [get_full_name $source] 1
      }
    }
  }

  # gate enable and read paths
  set enable [get_pins $gate/ENA]
  set enable_setup [worst_path max $gate/ENA -to $enable]
  set enable_hold [worst_path min $gate/ENA -to $enable]
  set read_setup [worst_path max "the read data of $macro" -from $clock_pin]
  set read_hold [worst_path min "the read data of $macro" -from $clock_pin]
  puts $stream [join [list macro $macro $gate [ps [get_property $enable_setup slack]] [ps [get_property $enable_hold slack]] \
    [ps [get_property $read_setup slack]] [ps [get_property $read_hold slack]]] \t]

  # clock arrivals, sign-off only
  if {$arrivals} {
    if {![dict size $drivers]} {
      error "FAIL timing: no register drives the inputs of $macro"
    }
    set late {}
    set early {}
    foreach name [dict keys $drivers] {
      lappend late [latency [get_pins $name] max]
      lappend early [latency [get_pins $name] min]
    }
    puts $stream [join [concat [list clock $macro [ps [latency $clock_pin max]] [ps [latency $clock_pin min]] \
      [ps [latency [get_pins $gate/CLK] max]] [dict size $drivers]] [spread $late] [spread $early]] \t]
  }
}
puts $stream "end\t[llength $macros]\t$pin_count"
close $stream
puts "macro reading $corner, $source_label: [llength $macros] macros, $pin_count input pins"
