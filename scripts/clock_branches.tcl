# Branches of the clk_core tree behind each clock gate, and the tree's share of the worst setup paths
set corner $::env(BRANCH_CORNER)
set out $::env(BRANCH_OUT)
set spef $::env(BRANCH_SPEF)
set root_clock $::env(BRANCH_CLOCK)
set_thread_count $::env(THREADS)

foreach lib [expr {$corner eq "ff" ? $::env(FAST_LIBS) : $::env(SYNTH_LIBS)}] {
  read_liberty $lib
}
read_db $::env(BRANCH_ODB)
set ::clock_tree_built 1
read_sdc $::env(BRANCH_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Without parasitics the timer would fall back on pin loads alone and the table
# would look plausible, so a missing or partial SPEF stops the run.
if {![file readable $spef]} {
  error "FAIL read: no parasitics at $spef"
}
read_spef $spef
file mkdir $out

# walk of the tree
# Every cell that a clock net reaches is a buffer, a clock gate or a sink. A gate
# starts a branch of its own for all that lies behind it.
set block [ord::get_db_block]
set port [$block findBTerm $root_clock]
set tree {}
set queue [list [list [$port getNet] free $root_clock]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net branch driver
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    set pin "$name/[[$iterm getMTerm] getName]"
    if {[string match ICG* [$master getName]]} {
      lappend tree [list gate $name [$master getName] $branch $driver $pin]
      lappend queue [list [[$inst findITerm GCLK] getNet] $name $name]
    } elseif {[$master isBlock]} {
      lappend tree [list macro $name [$master getName] $branch $driver $pin]
    } elseif {[$master isSequential]} {
      lappend tree [list register $name [$master getName] $branch $driver $pin]
    } elseif {[string match BUF* [$master getName]]} {
      lappend tree [list buffer $name [$master getName] $branch $driver $pin]
      lappend queue [list [[$inst findITerm Y] getNet] $branch $name]
    } else {
      error "FAIL tree: $root_clock reaches $pin of a [$master getName], which is no buffer, gate or register"
    }
  }
}

# The walk must find exactly the registers that the timer clocks from the root.
set sink_count 0
foreach element $tree {
  if {[lindex $element 0] in {register macro}} {
    incr sink_count
  }
}
set clocked [llength [all_registers -clock $root_clock -edge_triggered -cells]]
if {$sink_count != $clocked} {
  error "FAIL tree: the walk from $root_clock reaches $sink_count sinks, the timer clocks $clocked"
}

# parasitics of every tree net
set unannotated $out/unannotated_$corner.txt
report_parasitic_annotation -report_unannotated > $unannotated
set missing {}
set drivers [list $root_clock]
foreach element $tree {
  lassign $element role name
  if {$role eq "buffer"} {
    lappend drivers "$name/Y"
  } elseif {$role eq "gate"} {
    lappend drivers "$name/GCLK"
  }
}
set handle [open $unannotated]
set listed [split [read $handle] "\n"]
close $handle
foreach line $listed {
  set line [string trim $line]
  if {$line in $drivers} {
    lappend missing $line
  }
}
if {[llength $missing]} {
  error "FAIL read: the parasitics miss [llength $missing] clock nets of $root_clock, driven by [lrange $missing 0 4]"
}

# arrivals, as latency from the clock port
proc pin_edge {pin} {
  set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  expr {[regexp {^(SDFL|DFFL)} $cell] ? "fall" : "rise"}
}

set port_pin [get_ports $root_clock]
set table [open $out/tree_$corner.tsv w]
puts $table "role\tinstance\tmaster\tbranch\tdriver\tpin\tedge\tlate_ps\tearly_ps"
foreach element $tree {
  lassign $element role name master branch driver pin_name
  set pin [get_pins $pin_name]
  set edge [pin_edge $pin]
  set late [expr {[get_property $pin arrival_max_$edge] - [get_property $port_pin arrival_max_$edge]}]
  set early [expr {[get_property $pin arrival_min_$edge] - [get_property $port_pin arrival_min_$edge]}]
  puts $table [format "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f" \
    $role $name $master $branch $driver $pin_name $edge $late $early]
  set parent($name) $driver
}
close $table

if {![info exists ::env(BRANCH_PATHS)] || $::env(BRANCH_PATHS) eq ""} {
  exit
}

# worst setup paths between registers of the root clock
# A path loses to the tree what its launch clock arrives after its capture clock,
# less the pessimism that the two share above their last common cell, which the
# timer gives back.
proc ancestors {name} {
  set chain {}
  while {[info exists ::parent($name)]} {
    set name $::parent($name)
    lappend chain $name
  }
  return $chain
}

proc output_pin {name} {
  if {$name eq $::root_clock} {
    return [get_ports $name]
  }
  set pin [get_pins -quiet $name/Y]
  if {![llength $pin]} {
    set pin [get_pins $name/GCLK]
  }
  return $pin
}

set wanted $::env(BRANCH_PATHS)
set paths [open $out/paths_$corner.tsv w]
puts $paths [join {rank slack_ps startpoint endpoint launch_pin capture_pin launch_ps capture_ps common pessimism_ps
  tree_ps} "\t"]
set rank 0
set passed 0
foreach path [find_timing_paths -path_delay max -group_path_count [expr {4 * $wanted}] -endpoint_path_count 1 \
                -sort_by_slack -path_group $root_clock] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch_clock [get_property $path startpoint_clock]
  set capture_clock [get_property $path endpoint_clock]
  set start_cell [get_cells -quiet -of_objects $start]
  if {![llength $start_cell] || ![llength $launch_clock] || ![llength $capture_clock]
      || [get_name $launch_clock] ne $root_clock || [get_name $capture_clock] ne $root_clock} {
    incr passed
    continue
  }
  set launch [get_pins -of_objects $start_cell -filter "is_register_clock"]
  set capture [get_property $path endpoint_clock_pin]
  set launch_cell [get_full_name $start_cell]
  set capture_cell [get_full_name [get_cells -of_objects $capture]]
  set launch_edge [pin_edge $launch]
  set capture_edge [pin_edge $capture]
  set launch_at [get_property $launch arrival_max_$launch_edge]
  set capture_at [get_property $capture arrival_min_$capture_edge]
  set common ""
  set capture_chain [ancestors $capture_cell]
  foreach name [ancestors $launch_cell] {
    if {$name in $capture_chain} {
      set common $name
      break
    }
  }
  if {$common eq ""} {
    error "FAIL tree: no common clock cell above $launch_cell and $capture_cell"
  }
  set common_pin [output_pin $common]
  set pessimism [expr {[get_property $common_pin arrival_max_$launch_edge]
                        - [get_property $common_pin arrival_min_$launch_edge]}]
  puts $paths [format "%d\t%.2f\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%s\t%.2f\t%.2f" [incr rank] [get_property $path slack] \
    [get_full_name $start] [get_full_name $end] [get_full_name $launch] [get_full_name $capture] $launch_at $capture_at \
    $common $pessimism [expr {$launch_at - $capture_at - $pessimism}]]
  if {$rank >= $wanted} {
    break
  }
}
close $paths
puts "paths $rank between registers of $root_clock, $passed others of its group passed over"
if {$rank < $wanted} {
  error "FAIL paths: only $rank of $wanted setup paths run between registers of $root_clock"
}
