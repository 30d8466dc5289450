# scan_en against every enable pin in shift mode, at one corner a session
set corner $::env(ENABLE_CORNER)
set out $::env(ENABLE_OUT)
set_thread_count $::env(THREADS)
foreach lib [expr {$corner eq "ff" ? $::env(FAST_LIBS) : $::env(SYNTH_LIBS)}] {
  read_liberty $lib
}
read_db $::env(ENABLE_ODB)

# The constraints pick each clock's mean register arrival as the port reference, so
# the parasitics come first. The port loads that they then set are timed right only
# once the parasitics are read again.
read_spef $::env(ENABLE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
read_spef $::env(ENABLE_SPEF)
file mkdir $out

set port_name scan_en
set port [get_ports $port_name]
set block [ord::get_db_block]

# buffer tree
# Walk from the port through buffers and inverters. Any other load that is not the
# test enable of a clock gate or the scan enable of a scan flop is a stray load.
# The database escapes the brackets of instance names, which the timer does not.
proc is_enable {master pin} {
  expr {$pin eq "SE" && [regexp {^(ICG|SDF)} $master]}
}

set tree_nets {}
set leaves {}
set strays {}
set nets [list [list [[$block findBTerm $port_name] getNet] 0]]
while {[llength $nets]} {
  set next {}
  foreach entry $nets {
    lassign $entry net depth
    lappend tree_nets $entry
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[is_enable $master [[$iterm getMTerm] getName]]} {
        dict set leaves $name $depth
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      } else {
        lappend strays $name
      }
    }
  }
  set nets $next
}

# Every enable pin of the netlist must be a leaf of the tree.
set enable_pins {}
foreach pin [get_pins -hierarchical */SE] {
  set master [get_property [get_property [get_property $pin liberty_port] lib_cell] name]
  if {[is_enable $master SE]} {
    lappend enable_pins $pin
  }
}
set tree [open $out/tree_$corner.tsv w]
puts $tree "item\tvalue"
puts $tree "nets\t[llength $tree_nets]"
puts $tree "enable_pins\t[llength $enable_pins]"
puts $tree "leaves\t[dict size $leaves]"
foreach name [lsort $strays] {
  puts $tree "stray\t$name"
}
foreach pin $enable_pins {
  if {![dict exists $leaves [get_full_name $pin]]} {
    puts $tree "off_tree\t[get_full_name $pin]"
  }
}
close $tree

# arrivals and tester times
# The delay from the port is the path's arrival at the pin less its arrival at the
# port, so it holds for the input delay of every clock. A scan_en edge at the port
# must lead the capture edge at the clock port by the target edge time less the
# required time plus that delay (settle), and after the edge it must wait the
# required time less the delay less the edge time (release). Paths under the max
# delay bound between clocks ignore latency and give no tester time. Every pin also
# has a path from its own clock, which does.
proc path_figures {end} {
  set points [get_property $end points]
  set delay [expr {[get_property $end arrival] - [get_property [lindex $points 0] arrival]}]
  set edge [expr {[$end target_clk_time] * 1e12}]
  list $delay [get_property $end required] $edge [get_property $end slack] [$end is_path_delay]
}

set figures {}
foreach {kind bound} {max setup min hold} {
  foreach end [find_timing_paths -from $port -to $enable_pins -path_delay $kind -group_path_count 1000000 \
      -endpoint_path_count 12] {
    set name [get_full_name [get_property $end endpoint]]
    lassign [path_figures $end] delay required edge slack bounded
    dict lappend figures $name $bound $delay $required $edge $slack $bounded \
      [get_full_name [get_property $end endpoint_clock]]
  }
}

set table [open $out/pins_$corner.tsv w]
puts $table "pin\tkind\tclock\tdepth\tlate_ps\tearly_ps\tsetup_slack_ps\thold_slack_ps\tsettle_ps\trelease_ps"
foreach pin $enable_pins {
  set name [get_full_name $pin]
  set master [get_property [get_property [get_property $pin liberty_port] lib_cell] name]
  set kind [expr {[string match ICG* $master] ? "gate" : "flop"}]
  set clock -
  set late -
  set early -
  set setup_slack -
  set hold_slack -
  set settle -
  set release -
  if {[dict exists $figures $name]} {
    foreach {bound delay required edge slack bounded capture} [dict get $figures $name] {
      if {$bound eq "setup"} {
        set late [expr {$late eq "-" ? $delay : max($late, $delay)}]
        set setup_slack [expr {$setup_slack eq "-" ? $slack : min($setup_slack, $slack)}]
        if {!$bounded} {
          set clock $capture
          set need [expr {$edge - $required + $delay}]
          set settle [expr {$settle eq "-" ? $need : max($settle, $need)}]
        }
      } else {
        set early [expr {$early eq "-" ? $delay : min($early, $delay)}]
        set hold_slack [expr {$hold_slack eq "-" ? $slack : min($hold_slack, $slack)}]
        if {!$bounded} {
          set need [expr {$required - $delay - $edge}]
          set release [expr {$release eq "-" ? $need : max($release, $need)}]
        }
      }
    }
  }
  set depth [expr {[dict exists $leaves $name] ? [dict get $leaves $name] : "-"}]
  set row [list $name $kind $clock $depth]
  foreach value [list $late $early $setup_slack $hold_slack $settle $release] {
    lappend row [expr {$value eq "-" ? "-" : [format %.2f $value]}]
  }
  puts $table [join $row \t]
}
close $table
