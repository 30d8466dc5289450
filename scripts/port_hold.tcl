# Worst hold slack of the paths from each group of input ports, and to each group of output ports, at one corner
source flow/settings.tcl
set corner $::env(PORT_CORNER)
set odb $::env(PORT_ODB)
set parasitics $::env(PORT_PARASITICS)
set out $::env(PORT_OUT)
set goal $::env(PORT_GOAL)

source scripts/timing_reading.tcl

# port groups of the interface
set groups {
  "transmit reference" {tx0_i* tx0_q* tx0_valid tx1_i* tx1_q* tx1_valid}
  "tx0_valid"          {tx0_valid}
  "receive lanes"      {rx_data* rx_frame}
  "AHB inputs"         {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready hresetn}
  "AHB outputs"        {hrdata* hreadyout hresp}
  "uplink outputs"     {ul_*}
}

set stream [open $out w]
puts $stream "# made by make port-hold with scripts/port_hold.tcl"
puts $stream "reading\t$corner\t$source_label"
foreach {name patterns} $groups {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "FAIL read: no port matches the group $name"
  }
  set direction [get_property [lindex $ports 0] direction]
  set args [expr {$direction eq "input" ? [list -from $ports] : [list -to $ports]}]
  set worst ""
  foreach end [find_timing_paths -path_delay min {*}$args -group_path_count 1000 -endpoint_path_count 1 {*}$scene_args] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    error "FAIL timing: the group $name has no hold path at $corner"
  }
  set slack [format %.1f [expr {[$worst slack] * 1e12}]]
  set start [get_full_name [get_property $worst startpoint]]
  set finish [get_full_name [get_property $worst endpoint]]
  puts $stream "group\t$name\t$slack\t$start\t$finish"
  puts "$name: $slack ps, $start to $finish"
  if {$slack < $goal} {
    lappend short "$name $slack ps"
  }
}
close $stream
if {[info exists short]} {
  error "FAIL hold under the goal of $goal ps: [join $short {, }]"
}
