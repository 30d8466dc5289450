# Scan chains stitched by location after a first global placement
source flow/settings.tcl
load_stage $build/2_3_scan_swap.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# first placement
# A quick placement without timing only has to tell where each flop lands.
set_routing_layers -signal $signal_layers
global_placement -density $place_density -random_seed $place_seed -skip_routability

# The clock of a pin is the port that its net traces back to, through buffers,
# inverters and clock gates, and its branch is the first clock gate on the way
# (free for a free-running leaf). Before the tree is built that is a short walk.
proc clock_branch {iterm} {
  set branch free
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none $branch]
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [list [[lindex $ports 0] getName] $branch]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none $branch]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$branch eq "free"} {
        set branch [$inst getName]
      }
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [list none $branch]
    }
  }
}

proc clock_of {iterm} {
  lindex [clock_branch $iterm] 0
}

# The first stage of a synchronizer is a flop whose data comes, through at most two
# gates (the clear of sync_cell), from a flop of another clock. Deeper cones, such as
# the FIFO's read multiplexer, are not synchronizers.
proc source_clocks {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential]} {
    set clock [$inst findITerm CLK]
    return [expr {$clock eq "NULL" ? {} : [list [clock_of $clock]]}]
  }
  if {[regexp {^(BUF|INV)} [$master getName]]} {
    return [source_clocks [$inst findITerm A] $depth]
  }
  if {$depth == 0} {
    return {}
  }
  set clocks {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend clocks {*}[source_clocks $input [expr {$depth - 1}]]
    }
  }
  return $clocks
}

# scan flops with clock, place and the first stages of synchronizers
set flops [open $build/scan_chain_flops.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDF* [$master getName]]} {
    continue
  }
  lassign [clock_branch [$inst findITerm CLK]] clock branch
  # The capture flops get a branch of their own from the port when the tree is built.
  if {[string match $capture_pattern [$inst getName]]} {
    set branch capture
  }
  set sync_first 0
  foreach source [source_clocks [$inst findITerm D] 2] {
    if {$source ne $clock} {
      set sync_first 1
    }
  }
  lassign [$inst getLocation] x y
  puts $flops "[$inst getName]\t[$master getName]\t$clock\t[expr {$x / double($dbu)}]\t[expr {$y / double($dbu)}]\t$sync_first\t$branch"
}
close $flops
exec python3 flow/scan.py chains $build/scan_chain_flops.tsv $build/scan_chains.tsv $build/reports/scan_chains.txt

# Every scan port gets a buffer at its pin, as all other ports do.
proc port_buffer {port_name direction} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set outside [$port getNet]
  if {$outside eq "NULL"} {
    set outside [odb::dbNet_create $block $port_name]
    $port connect $outside
  }
  set loads [$outside getITerms]
  if {$direction eq "input" && [llength $loads] == 1 &&
      [[[[lindex $loads 0] getInst] getMaster] getName] eq $::port_buffer} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {$direction eq "output"} {
    set driver [$outside getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster $::port_buffer]
      return [[$driver getInst] findITerm A]
    }
  }
  # Timing-driven placement drops buffers that it did not put in itself, unless
  # they are held.
  set suffix [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] "scan_port_buffer_$suffix"]
  set inside [odb::dbNet_create $block "scan_port_net_$suffix"]
  if {$direction eq "input"} {
    [$buffer findITerm A] connect $outside
    [$buffer findITerm Y] connect $inside
  } else {
    if {[$outside getFirstOutput] ne "NULL"} {
      [$outside getFirstOutput] disconnect
    }
    [$buffer findITerm Y] connect $outside
    [$buffer findITerm A] connect $inside
  }
  if {$direction eq "input"} {
    $buffer setDoNotTouch 1
  }
  return $inside
}

# stitch
# SDFH has only QN, so each chain inverts at every flop; the shift test allows for it.
# The last flop reaches scan_out through an AND with scan_mode, so that scan_out is 0
# in functional mode as the RTL has it. Without the gate, chains that end on a
# register without reset leave scan_out unknown after reset.
set mode_net [port_buffer $scan_mode_port input]
set chains [dict create]
set plan [open $build/scan_chains.tsv]
while {[gets $plan line] >= 0} {
  lassign [split $line "\t"] chain name
  dict lappend chains $chain $name
}
close $plan
dict for {chain names} $chains {
  set previous [port_buffer "scan_in\[$chain\]" input]
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }
  set last [port_buffer "scan_out\[$chain\]" output]
  if {[$last getNet] ne "NULL"} {
    $last disconnect
  }
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $mode_net
  [$gate findITerm Y] connect $gated
  $gate setDoNotTouch 1
  $last connect $gated
  [$last getInst] setDoNotTouch 1
}

# ties that no longer drive anything
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
    }
  }
}

stage_done 3_1_scan_stitch
