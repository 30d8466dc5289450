# Capacity, usage and blocked tracks of every gcell of a global-routed database
source flow/settings.tcl
set odb $::env(CONGESTION_ODB)
set out $::env(CONGESTION_OUT)
set layer_names {M2 M3 M4 M5 M6 M7}

if {![file readable $odb]} {
  error "FAIL read: no database at $odb"
}
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

set layers {}
foreach name $layer_names {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "FAIL read: no layer $name in the technology"
  }
  lappend layers $layer
}

# gcell_values: grid, what to read (Capacity or Usage)
# One list per layer, row by row from the south-west gcell.
proc gcell_values {grid what layers x_count y_count} {
  set values {}
  foreach layer $layers {
    set column {}
    for {set j 0} {$j < $y_count} {incr j} {
      for {set i 0} {$i < $x_count} {incr i} {
        lappend column [expr {int([$grid get$what $layer $i $j])}]
      }
    }
    lappend values $column
  }
  return $values
}

# stored grid
set start [clock milliseconds]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "FAIL read: $odb has no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set x_count [llength $grid_x]
set y_count [llength $grid_y]
if {!$x_count || !$y_count} {
  error "FAIL read: the gcell grid of $odb is empty"
}
set capacity [gcell_values $grid Capacity $layers $x_count $y_count]
set usage [gcell_values $grid Usage $layers $x_count $y_count]
if {[tcl::mathfunc::max {*}[concat {*}$capacity]] == 0} {
  error "FAIL read: every gcell of $odb has zero capacity, so it holds no global routes"
}
set read_time [expr {[clock milliseconds] - $start}]

# blocked tracks
# The grid keeps the raw track count as capacity, and its usage counts the tracks
# that obstructions and the layer adjustment take away as well as the wires. To set
# the wires against the adjusted capacity, the same layout is routed again in this
# session without its signal nets, and the usage of that route is what is blocked.
# The database on disk is never written.
set start [clock milliseconds]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
set_routing_layers -signal $signal_layers -clock $clock_min_layer-$max_signal_layer
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route
set empty_grid [$block getGCellGrid]
if {[$empty_grid getGridX] ne $grid_x || [$empty_grid getGridY] ne $grid_y} {
  error "FAIL read: the route without signal nets laid another gcell grid than $odb holds"
}
if {[gcell_values $empty_grid Capacity $layers $x_count $y_count] ne $capacity} {
  error "FAIL read: the route without signal nets gives other capacities than $odb holds"
}
set blocked [gcell_values $empty_grid Usage $layers $x_count $y_count]
set blocked_time [expr {[clock milliseconds] - $start}]

# outlines
set stream [open $out.new w]
puts $stream "# made by make congestion-map with scripts/congestion_map.tcl"
puts $stream "database\t[file tail $odb]\t[$block getName]\t[$block getDefUnits]"
set core [$block getCoreArea]
puts $stream "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
puts $stream "core\t[$core xMin]\t[$core yMin]\t[$core xMax]\t[$core yMax]"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros "macro\t[$inst getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
}
foreach line [lsort $macros] {
  puts $stream $line
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $stream "region\t[$region getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
}
set header {}
foreach name $layer_names layer $layers {
  lappend header $name [string tolower [$layer getDirection]]
}
puts $stream "layers\t[join $header \t]"
puts $stream "adjustment\t$routing_adjustment"
puts $stream "grid\t$x_count\t$y_count"

# gcells
# The last boundary of each axis starts the last gcell, which ends at the die edge.
set x_ends [concat [lrange $grid_x 1 end] [$die xMax]]
set y_ends [concat [lrange $grid_y 1 end] [$die yMax]]
set index 0
for {set j 0} {$j < $y_count} {incr j} {
  set y0 [lindex $grid_y $j]
  set y1 [lindex $y_ends $j]
  set lines {}
  for {set i 0} {$i < $x_count} {incr i} {
    set line "gcell\t$i\t$j\t[lindex $grid_x $i]\t$y0\t[lindex $x_ends $i]\t$y1"
    foreach layer_capacity $capacity layer_usage $usage layer_blocked $blocked {
      append line "\t[lindex $layer_capacity $index]\t[lindex $layer_usage $index]\t[lindex $layer_blocked $index]"
    }
    lappend lines $line
    incr index
  }
  puts $stream [join $lines \n]
}
puts $stream "end\t$index"
close $stream
file rename -force $out.new $out
puts "congestion map: $x_count x $y_count gcells on [llength $layers] layers, stored grid read in $read_time ms,\
  blocked tracks in $blocked_time ms"
