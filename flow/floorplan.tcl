# Floorplan: outline, macros, pins, the capture fence, taps and port buffers
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top
read_sdc $sdc_func

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# design facts for the floorplan script
# The scan swap comes after the floorplan, so the area that the SDFH and SDFL twins
# add is counted here already.
set cell_area 0.0
set scan_delta 0.0
set capture_area 0.0
set facts [open $build/floorplan_facts.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    puts $facts "macro\t$name\t[$master getName]\t[expr {[$master getWidth] / double($dbu)}]\t[expr {[$master getHeight] / double($dbu)}]"
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $capture_pattern $name]} {
    set capture_area [expr {$capture_area + $area}]
  }
  if {[regexp {^DFF([HL])QNx([0-9])_(.*)$} [$master getName] -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_$vt]
    set scan_delta [expr {$scan_delta + [master_area $twin] - $area}]
  }
}
set buffered_ports 0
foreach port [$block getBTerms] {
  puts $facts "port\t[$port getName]\t[$port getIoType]"
  if {[$port getSigType] ne "CLOCK"} {
    incr buffered_ports
  }
}
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
puts $facts "site\t$site_name\t[expr {[$site getWidth] / double($dbu)}]\t[expr {[$site getHeight] / double($dbu)}]"
puts $facts "cell_area\t$cell_area"
puts $facts "scan_delta\t$scan_delta"
puts $facts "capture_area\t$capture_area"
puts $facts "port_buffer_area\t[expr {$buffered_ports * [master_area [$db findMaster $port_buffer]]}]"
set tap [$db findMaster $tap_master]
puts $facts "tap\t[expr {[$tap getWidth] / double($dbu)}]\t$tap_distance"
puts $facts "settings\t$utilization\t$die_aspect\t$core_margin\t$macro_halo\t$macro_channel"
puts $facts "die_size\t[join $die_size \t]"
puts $facts "pin_layers\t$pin_layer_horizontal\t$pin_layer_vertical"
if {[info exists floorplan_plan]} {
  puts $facts "plan\t$floorplan_plan"
}
close $facts

# outline, macros, pins and fence as the floorplan script plans them
exec python3 flow/floorplan.py $build/floorplan_facts.tsv $build/floorplan_outline.tcl \
  $build/floorplan_plan.tcl $build/reports/floorplan.txt
source $build/floorplan_outline.tcl
source $platform/openRoad/make_tracks.tcl
source $build/floorplan_plan.tcl

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# capture fence
# The lane registers stay in an exclusive region at the south-west corner, so every
# lane has the same short route from its pin.
set region [odb::dbRegion_create $block rx_capture]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}[lmap value $fence_box {expr {round($value * $dbu)}}]
set fence_group [odb::dbGroup_create $region rx_capture]
foreach inst [$block getInsts] {
  if {[string match $capture_pattern [$inst getName]]} {
    $fence_group addInst $inst
  }
}

# FIFO write side
# Where the plan gives it a column beside the capture fence, the registers of the
# FIFO's write side join the fence there, so the rx_fclk tree stays in the corner.
if {[info exists fifo_box] && [llength $fifo_write_patterns]} {
  odb::dbBox_create $region {*}[lmap value $fifo_box {expr {round($value * $dbu)}}]
  foreach inst [$block getInsts] {
    foreach pattern $fifo_write_patterns {
      if {[string match $pattern [$inst getName]]} {
        $fence_group addInst $inst
        break
      }
    }
  }
}

# FIFO read multiplexer
# Where the settings name the FIFO's read word, the multiplexer in front of it joins
# the fence with the storage, so that one read word leaves the corner in place of
# every storage word (Rajshahi-IM2C specification, Compact derivative). The
# multiplexer is every cell in the fan-in of the read word's D pins whose own fan-in
# reaches no register but the storage and the read pointer; the word's load enable,
# which also takes signals of the read side, stays out.
proc fifo_read_source {inst} {
  global fifo_read_kind fifo_read_sources
  set name [$inst getName]
  if {[dict exists $fifo_read_kind $name]} {
    return [dict get $fifo_read_kind $name]
  }
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    set kind 0
    foreach pattern $fifo_read_sources {
      if {[string match $pattern $name]} {
        set kind 1
        break
      }
    }
    dict set fifo_read_kind $name $kind
    return $kind
  }
  # a combinational cell: mux when all its inputs come from the sources or muxes
  dict set fifo_read_kind $name 0
  set kind 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set drivers [lmap driver [[$iterm getNet] getITerms] {expr {[$driver isOutputSignal] ? $driver : [continue]}}]
    if {[llength $drivers] != 1 || ![fifo_read_source [[lindex $drivers 0] getInst]]} {
      set kind 0
    }
  }
  dict set fifo_read_kind $name $kind
  return $kind
}
if {[info exists fifo_box] && [llength $fifo_read_word_patterns]} {
  set fifo_read_kind [dict create]
  set fifo_read_sources $fifo_read_source_patterns
  set mux_cells {}
  set pending {}
  foreach inst [$block getInsts] {
    foreach pattern $fifo_read_word_patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend pending [$inst findITerm D]
        break
      }
    }
  }
  set visited [dict create]
  while {[llength $pending]} {
    set iterm [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach driver [[$iterm getNet] getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || [[$inst getMaster] isSequential] || [dict exists $visited [$inst getName]]} {
        continue
      }
      dict set visited [$inst getName] 1
      if {[fifo_read_source $inst]} {
        lappend mux_cells $inst
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending $input
        }
      }
    }
  }
  set mux_area 0.0
  foreach inst $mux_cells {
    $fence_group addInst $inst
    set master [$inst getMaster]
    set mux_area [expr {$mux_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  puts [format "FIFO read multiplexer: %d cells, %.1f um2, join the fence" [llength $mux_cells] $mux_area]
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# port buffers
# Clock inputs get the root buffer of their tree instead. The buffers are held, since
# repair otherwise merges a few into the gates behind them. The lane buffers join the
# fence, so that they stand between their pins and their capture registers.
set_dont_use $layout_dont_use
buffer_ports -buffer_cell $port_buffer

# Ports under case analysis (scan_mode) count as constant and get no buffer from
# buffer_ports, so they get one here, and so do inputs that the RTL leaves unread,
# so that every pin has the same load.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" && [$port getIoType] eq "INPUT"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  if {$net eq "NULL" || [$port getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[$port getIoType] eq "INPUT" && ([llength $loads] != 1 ||
      [[[[lindex $loads 0] getInst] getMaster] getName] ne $port_buffer)} {
    # Names made here take no brackets. The database keeps them unescaped, so the
    # netlist and the parasitics written later disagree on them, and sign-off timed
    # these nets without wires.
    set suffix [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "port_buffer_$suffix"]
    set inside [odb::dbNet_create $block "port_net_$suffix"]
    foreach iterm $loads {
      $iterm connect $inside
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inside
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
foreach port [$block getBTerms] {
  if {[string match rx_data* [$port getName]] || [$port getName] eq "rx_frame"} {
    foreach iterm [[$port getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$inst getGroup] eq "NULL"} {
        $fence_group addInst $inst
      }
    }
  }
}

stage_done 2_1_floorplan
