# Pictures of the final layout for the README
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# routed view
if {$::env(PICTURE_VIEW) eq "routed"} {
  # The mesh would hide the cells and the signal wires.
  save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
  exit
}

# floorplan view: units, legend labels and colours, instance name patterns
# The first unit whose pattern matches names the cell, so the array units come
# before the rest of the array.
set units {
  array0    "CMAC array, units 0-3 and adder tree" #2456b0 {u_array.g_unit\\[0\\].*}
  array1    "CMAC array, units 0-3 and adder tree" #3b7de0 {u_array.g_unit\\[1\\].*}
  array2    "CMAC array, units 0-3 and adder tree" #68a4f5 {u_array.g_unit\\[2\\].*}
  array3    "CMAC array, units 0-3 and adder tree" #9cc6ff {u_array.g_unit\\[3\\].*}
  tree      "CMAC array, units 0-3 and adder tree" #6a5ae0 {u_array.*}
  solver    "solver"              #d94040 {u_solver.*}
  taps      "tap bank"            #4cb84c {u_taps.*}
  snapshot  "snapshot"            #f08c1e {u_snapshot.*}
  builder   "regressor builder"   #a066d8 {u_builder.*}
  ingress   "TX ingress"          #e86fb4 {u_tx_ingress.*}
  fifo      "RX FIFO and read"    #2ec4b6 {u_fifo.* u_read.*}
  out       "canceller output"    #e8d84a {u_out.*}
  capture   "RX capture"          #ffffff {u_capture.*}
  control   "registers and AHB"   #a07850 {u_regs.* u_ahb_bridge.*}
  scheduler "scheduler and reset" #c8ff50 {u_scheduler.* u_reset.*}
  other     "clock tree, other"   #707070 {clkbuf_*}
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set shapes [open $::env(PICTURE_SHAPES) w]
foreach {key label colour patterns} $units {
  puts $shapes [join [list unit $key $colour $label] "\t"]
}

proc box_line {kind name box} {
  return [join [list $kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
}
puts $shapes [box_line die [$block getName] [$block getDieArea]]
puts $shapes [box_line core [$block getName] [$block getCoreArea]]
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    puts $shapes [box_line region [$region getName] $boundary]
  }
}

# pin groups, labelled on the side where they sit
set pin_groups {
  tx0                  {tx0_*}
  tx1                  {tx1_*}
  rx                   {rx_data* rx_frame}
  ul                   {ul_*}
  rx_fclk              {rx_fclk rx_rst_n}
  clk_core             {clk_core}
  "hclk, resets, scan" {hclk hresetn rst_core_n scan_*}
  AHB                  {h*}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set group [regsub {\[.*} [$bterm getName] ""]
  foreach {label patterns} $pin_groups {
    if {[matches $patterns [$bterm getName]]} {
      set group $label
      break
    }
  }
  puts $shapes [box_line pin $group [$bterm getBBox]]
}

# units of the cells that keep their RTL names
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $shapes [box_line macro [$inst getName] [$inst getBBox]]
    continue
  }
  if {[$master isFiller] || [string match "TAPCELL*" [$master getName]]} {
    continue
  }
  set id [llength $cells]
  lappend cells $inst
  set cell_id([$inst getName]) $id
  set unit($id) ""
  set name [string map {\\ ""} [$inst getName]]
  foreach {key label colour patterns} $units {
    if {[matches $patterns $name]} {
      set unit($id) $key
      incr named($key)
      break
    }
  }
}
foreach {key label colour patterns} $units {
  if {![info exists named($key)]} {
    error "no cell in the design is named like the unit $key"
  }
}

# Cells that synthesis renamed take the unit that most of their neighbours have,
# spreading out from the named flops one net at a time. Clock and power nets and
# nets of high fanout (enables, resets) are left out, since they join every unit.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 12} {
    continue
  }
  set ids {}
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    if {[info exists cell_id($name)]} {
      lappend ids $cell_id($name)
    }
  }
  foreach id $ids {
    foreach other $ids {
      if {$other != $id} {
        lappend neighbours($id) $other
      }
    }
  }
}

for {set pass 0} {$pass < 100} {incr pass} {
  set found {}
  foreach id [array names neighbours] {
    if {$unit($id) ne ""} {
      continue
    }
    array unset votes
    foreach other $neighbours($id) {
      if {$unit($other) ne ""} {
        incr votes($unit($other))
      }
    }
    set best ""
    set most 0
    foreach {key tally} [array get votes] {
      if {$tally > $most} {
        set best $key
        set most $tally
      }
    }
    if {$best ne ""} {
      lappend found $id $best
    }
  }
  if {$found eq {}} {
    break
  }
  foreach {id key} $found {
    set unit($id) $key
  }
}

set unnamed 0
set id 0
foreach inst $cells {
  if {$unit($id) eq ""} {
    set unit($id) other
    incr unnamed
  }
  incr count($unit($id))
  puts $shapes [box_line cell $unit($id) [$inst getBBox]]
  incr id
}
close $shapes
puts "cells [llength $cells], passes $pass, left without a unit $unnamed"

# The unit of every cell, for the power table by unit.
if {[info exists ::env(PICTURE_UNIT_MAP)]} {
  set map [open $::env(PICTURE_UNIT_MAP) w]
  set id 0
  foreach inst $cells {
    puts $map "[$inst getName]\t$unit($id)"
    incr id
  }
  close $map
}
foreach key [lsort [array names count]] {
  puts [format "%-10s %6d" $key $count($key)]
}
