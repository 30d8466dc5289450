# Spare cells for a later metal-only fix, on a grid over the placed core
source flow/settings.tcl
load_stage $build/3_2_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# masters
set masters [dict create]
foreach {kind name share} $spare_mix {
  dict set masters $kind $name
}
foreach name [concat [dict values $masters] $spare_tie_master] {
  if {[$db findMaster $name] eq "NULL"} {
    error "spare master $name is not in the libraries"
  }
  foreach pattern $layout_dont_use {
    if {[string match $pattern $name]} {
      error "spare master $name is barred by $pattern"
    }
  }
}

# count
set logic_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr logic_cells
  }
}
set spare_count [expr {round($spare_fraction * $logic_cells)}]

# tiles
# The grid is fitted to the core, so every tile lies inside it.
set columns [expr {max(1, round([$core dx] / ($spare_pitch * $dbu)))}]
set rows [expr {max(1, round([$core dy] / ($spare_pitch * $dbu)))}]
set tile_width [expr {[$core dx] / double($columns)}]
set tile_height [expr {[$core dy] / double($rows)}]

# dense tiles, from the placed cells that carry a dense unit's name
array set unit_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach unit $spare_dense_units {
    if {[string match $unit.* $name]} {
      lassign [$inst getLocation] x y
      set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}]
      set row [expr {min($rows - 1, int(($y - [$core yMin]) / $tile_height))}]
      incr unit_cells($column,$row,$unit)
    }
  }
}

# macro keep-out
set keep_out {}
set reach [expr {round(($macro_halo + 2.0) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}

# cluster points
# A dense tile takes a point at the centre of each quarter, any other tile one
# point at its centre. Points on a macro or its halo are dropped.
set points {}
set dense_tiles 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set units {}
    foreach unit $spare_dense_units {
      if {[info exists unit_cells($column,$row,$unit)] && $unit_cells($column,$row,$unit) >= $spare_dense_cells} {
        lappend units $unit
      }
    }
    if {[llength $units]} {
      incr dense_tiles
      set region [join $units +]
      set offsets {0.25 0.25 0.75 0.25 0.25 0.75 0.75 0.75}
    } else {
      set region core
      set offsets {0.5 0.5}
    }
    foreach {dx dy} $offsets {
      set x [expr {round([$core xMin] + ($column + $dx) * $tile_width)}]
      set y [expr {round([$core yMin] + ($row + $dy) * $tile_height)}]
      set blocked 0
      foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set blocked 1
        }
      }
      if {!$blocked} {
        lappend points [list $x $y $region]
      }
    }
  }
}

# kinds in turn
# Weighted round robin spreads the kinds evenly along the list, so that each
# cluster gets a different few.
set total_share 0
set credit [dict create]
foreach {kind name share} $spare_mix {
  incr total_share $share
  dict set credit $kind 0
}
set kinds {}
for {set index 0} {$index < $spare_count} {incr index} {
  set best ""
  foreach {kind name share} $spare_mix {
    dict incr credit $kind $share
    if {$best eq "" || [dict get $credit $kind] > [dict get $credit $best]} {
      set best $kind
    }
  }
  dict incr credit $best [expr {-$total_share}]
  lappend kinds $best
}

# spares and their tie cells
# Each cluster's inputs hang on one tie cell; the flops' clock pins are tied too,
# so they sit on no clock net. Gates and ties are held against sizing and removal.
# The flops are not, because a held flop stops the clock tree builder (ODB-0370).
set spares {}
set numbers [dict create]
set point_count [llength $points]
if {$point_count == 0 || $spare_count == 0} {
  error "no spares to place: $spare_count spares, $point_count cluster points"
}
for {set point 0} {$point < $point_count} {incr point} {
  lassign [lindex $points $point] x y region
  set first [expr {$point * $spare_count / $point_count}]
  set last [expr {($point + 1) * $spare_count / $point_count}]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] spare_tie_$point]
  set tie_net [odb::dbNet_create $block spare_tie_net_$point]
  foreach iterm [$tie getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      $iterm connect $tie_net
    }
  }
  $tie setDoNotTouch 1
  set cluster [list [list $tie tie $region]]
  foreach kind [lrange $kinds $first [expr {$last - 1}]] {
    set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
    dict set numbers $kind [expr {$number + 1}]
    set inst [odb::dbInst_create $block [$db findMaster [dict get $masters $kind]] spare_${kind}_$number]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        $iterm connect $tie_net
      }
    }
    if {$kind ne "dff"} {
      $inst setDoNotTouch 1
    }
    lappend cluster [list $inst $kind $region]
  }
  $tie_net setDoNotTouch 1

  # side by side about the point, legalized below
  set width 0
  foreach member $cluster {
    incr width [[[lindex $member 0] getMaster] getWidth]
  }
  set left [expr {$x - $width / 2}]
  foreach member $cluster {
    set inst [lindex $member 0]
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
    lappend spares [concat $member $point $x $y]
  }
}

# legalization
# Every cell placed before is locked, so only the spares move into free sites.
set held {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst [$inst getLocation]
  }
}
detailed_placement
foreach {inst location} $held {
  $inst setPlacementStatus PLACED
  if {[$inst getLocation] ne $location} {
    error "[$inst getName] moved in the legalization of the spares"
  }
}
check_placement -verbose -report_file_name $build/reports/spares_placement_faults.txt

# spare list, read by the spare check
set list [open $build/spares.tsv w]
puts $list "name\tkind\tmaster\tcluster\tregion\tx_um\ty_um"
set moved 0
set kind_counts [dict create]
foreach spare $spares {
  lassign $spare inst kind region point x y
  lassign [$inst getLocation] spare_x spare_y
  set moved [expr {max($moved, abs($spare_x - $x) + abs($spare_y - $y))}]
  puts $list [join [list [$inst getName] $kind [[$inst getMaster] getName] $point $region \
    [format %.3f [expr {$spare_x / double($dbu)}]] [format %.3f [expr {$spare_y / double($dbu)}]]] "\t"]
  dict incr kind_counts $kind
}
close $list

set report [open $build/reports/spares.txt w]
puts $report "logic cells $logic_cells, spares $spare_count, tie cells $point_count"
puts $report [format "grid %d x %d tiles of %.2f x %.2f um, %d dense, %d clusters" $columns $rows \
  [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] $dense_tiles $point_count]
puts $report "farthest spare from its cluster point [format %.2f [expr {$moved / double($dbu)}]] um"
dict for {kind count} $kind_counts {
  puts $report [format "%-6s %4d" $kind $count]
}
close $report

estimate_parasitics -placement
global_connect
set checks_stage spares
source flow/checks.tcl

stage_done 3_3_spares
