# Shapes of the clk_core tree by branch, for the clock tree picture
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set by_name([string map {\\ ""} [$inst getName]]) $inst
}

proc box_line {kind name box} {
  return [join [list $kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
}

# tree cells and the branch of each, from the branch table's walk
set handle [open $::env(PICTURE_TREE)]
set header [gets $handle]
if {$header ne "role\tinstance\tmaster\tbranch\tdriver\tpin\tedge\tlate_ps\tearly_ps"} {
  error "FAIL read: $::env(PICTURE_TREE) is no tree table"
}
set tree {}
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] role name master branch
  if {![info exists by_name($name)]} {
    error "FAIL read: $name of the tree table is not in $::env(PICTURE_DEF)"
  }
  lappend tree $role $name $branch
}
close $handle

set shapes [open $::env(PICTURE_SHAPES) w]
puts $shapes [box_line die [$block getName] [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $shapes [box_line macro [string map {\\ ""} [$inst getName]] [$inst getBBox]]
  } elseif {![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    puts $shapes [box_line cell - [$inst getBBox]]
  }
}

# routed wires of each tree net, vias left out
proc wire_lines {shapes net branch} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    error "FAIL read: the clock net [$net getName] has no routed wire"
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      if {![$shape isVia]} {
        puts $shapes [join [list wire $branch [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] "\t"]
      }
    }
  }
}

wire_lines $shapes [[$block findBTerm $::env(PICTURE_CLOCK)] getNet] free
foreach {role name branch} $tree {
  set inst $by_name($name)
  switch $role {
    buffer {
      wire_lines $shapes [[$inst findITerm Y] getNet] $branch
      puts $shapes [box_line buffer $branch [$inst getBBox]]
    }
    gate {
      wire_lines $shapes [[$inst findITerm GCLK] getNet] $name
      puts $shapes [box_line gate $name [$inst getBBox]]
    }
    default {
      puts $shapes [box_line sink $branch [$inst getBBox]]
    }
  }
}
close $shapes
puts "tree cells [expr {[llength $tree] / 3}]"
