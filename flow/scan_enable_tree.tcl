# Planned scan_en tree, built after global placement where the settings ask for it
#
# Sourced by the placement stage with the block loaded and every cell at its global
# placement. The enable pins behind the port buffer of scan_en (scan flop SE and
# clock gate SE) are split into groups of at most scan_enable_leaf_loads pins by
# recursive halving along the longer side of their bounding box, and each group gets a
# leaf buffer at its centre. The leaf buffers are grouped the same way, at most
# scan_enable_fanout to a buffer, level by level, until at most scan_enable_fanout
# buffers are left, which the port buffer drives. Every enable pin therefore sits
# behind the same number of buffers, which gives the tree a floor as well as a
# ceiling: the nearest pin is as deep as the farthest (Rajshahi-IM2C specification,
# Compact derivative, scan enable tree). Pins inside the capture fence get leaves of
# their own, which join the fence, so that no leaf wire leaves it.
#
# Settings: scan_enable_leaf_loads (0 keeps the repair's tree), scan_enable_fanout,
# scan_enable_leaf_buffer, scan_enable_buffer.

proc scan_enable_groups {items size} {
  # items: {x y payload}; returns lists of at most size items, split at the median
  # of the longer side so that each half holds whole groups
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {($count * ($groups / 2)) / $groups}]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  concat [scan_enable_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [scan_enable_groups [lrange $sorted $first end] $size]
}

proc scan_enable_pin_items {iterms} {
  lmap iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    list $x $y $iterm
  }
}

# One buffer for each group of items, at the group's centre, driving the items'
# pins; returns the buffers' input pins as items of the next level.
proc scan_enable_level {block master groups level fence_group} {
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  set next {}
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    set fenced 1
    foreach item $group {
      lassign $item x y iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {[[$iterm getInst] getGroup] eq "NULL"} {
        set fenced 0
      }
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    set name "scan_enable_l${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$fenced && $fence_group ne "NULL"} {
      $fence_group addInst $buffer
    }
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $next
}

proc build_scan_enable_tree {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port [$block findBTerm $::scan_enable_port]
  set port_loads [[$port getNet] getITerms]
  if {[llength $port_loads] != 1 || [[[[lindex $port_loads 0] getInst] getMaster] getName] ne $::port_buffer} {
    error "scan_en tree: the port drives [llength $port_loads] pins, not its port buffer alone"
  }
  set port_buffer [[lindex $port_loads 0] getInst]
  set root [[$port_buffer findITerm Y] getNet]

  # the enable pins, through the buffers and inverter pairs that timing-driven
  # placement may have put in; an enable pin behind an odd number of inverters would
  # take the inverted scan_en, which the design has nowhere
  set pins {}
  set old_buffers {}
  set nets [list [list $root 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend old_buffers $inst
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
      } elseif {[[$iterm getMTerm] getName] eq "SE" && !$inverted} {
        lappend pins $iterm
      } else {
        error "scan_en tree: [$inst getName] ($master) pin [[$iterm getMTerm] getName] is no enable pin\
          taking scan_en unchanged"
      }
    }
  }
  foreach inst $old_buffers {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }

  set fence_group [$block findGroup rx_capture]
  set fenced [lmap iterm $pins {expr {[[$iterm getInst] getGroup] ne "NULL" ? $iterm : [continue]}}]
  set free [lmap iterm $pins {expr {[[$iterm getInst] getGroup] eq "NULL" ? $iterm : [continue]}}]
  set leaf_master [$db findMaster $::scan_enable_leaf_buffer]
  set master [$db findMaster $::scan_enable_buffer]

  set groups [concat [scan_enable_groups [scan_enable_pin_items $fenced] $::scan_enable_leaf_loads] \
    [scan_enable_groups [scan_enable_pin_items $free] $::scan_enable_leaf_loads]]
  set items [scan_enable_level $block $leaf_master $groups 0 $fence_group]
  set counts [list [llength $items]]
  set level 1
  while {[llength $items] > $::scan_enable_fanout} {
    set items [scan_enable_level $block $master [scan_enable_groups $items $::scan_enable_fanout] $level NULL]
    lappend counts [llength $items]
    incr level
  }
  foreach item $items {
    [lindex $item 2] connect $root
  }
  # The new buffers join the supplies before the stage's checks count them.
  global_connect
  # The port net and the root stay as built: repair puts no buffer on them.
  [$port getNet] setDoNotTouch 1
  $root setDoNotTouch 1
  puts "scan_en tree: [llength $pins] enable pins ([llength $fenced] in the fence), [llength $old_buffers]\
    buffers and inverters of the placement taken out, buffers by level from the leaves: [join $counts { }]"
}

build_scan_enable_tree
