# Scan flop swap: DFFHQN and DFFLQN become SDFH and SDFL of the same drive and Vt
source flow/settings.tcl
load_stage $build/2_2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

set flops [open $build/scan_flops.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential]} {
    puts $flops "[$inst getName]\t[$master getName]"
  }
}
close $flops
exec python3 flow/scan.py swap $build/scan_flops.tsv $build/scan_swap.tsv $build/reports/scan_swap.txt

# scan enable
# The scan enables hang behind the port buffer of scan_en from the floorplan, and
# the placement stage builds the tree behind it.
set port [$block findBTerm $scan_enable_port]
if {[$port getNet] eq "NULL"} {
  $port connect [odb::dbNet_create $block $scan_enable_port]
}
set loads [[$port getNet] getITerms]
if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $port_buffer} {
  set scan_enable [[[[lindex $loads 0] getInst] findITerm Y] getNet]
} else {
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] scan_enable_buffer]
  [$buffer findITerm A] connect [$port getNet]
  set scan_enable [odb::dbNet_create $block scan_enable_tree]
  [$buffer findITerm Y] connect $scan_enable
  $buffer setDoNotTouch 1
}

# swap
# dbInst swapMaster needs equal pins, so each flop is built anew with its twin and
# takes over the old name, which the checks that pair registers go by.
set plan [open $build/scan_swap.tsv]
set swapped 0
while {[gets $plan line] >= 0} {
  lassign [split $line "\t"] name twin
  set old [$block findInst $name]
  set new [odb::dbInst_create $block [$db findMaster $twin] "${name}_scan"]
  if {[$old getGroup] ne "NULL"} {
    [$old getGroup] addInst $new
  }
  foreach pin {D CLK QN} {
    set net [[$old findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  [$new findITerm SE] connect $scan_enable
  odb::dbInst_destroy $old
  $new rename $name
  incr swapped
}
close $plan
puts "scan swap: $swapped flops"

stage_done 2_3_scan_swap
