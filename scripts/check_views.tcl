# Port paths of im2c, timed flat on the routed layout or on the hand-off model in a wrapper
set role $::env(CHECK_ROLE)
set corner $::env(CHECK_CORNER)
set_thread_count $::env(THREADS)
set cell_libs [expr {$corner eq "ff" ? $::env(FAST_LIBS) : $::env(SYNTH_LIBS)}]
set references $::env(CHECK_REFERENCES)

# Linear in the slew, and straight on past the ends of the table
proc table_at {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set at 0} {$at < $last && $slew > [lindex $index $at+1]} {incr at} {}
  lassign [lrange $index $at $at+1] low high
  lassign [lrange $values $at $at+1] start end
  expr {$start + ($end - $start) * ($slew - $low) / ($high - $low)}
}

if {$role eq "flat"} {
  foreach lib $cell_libs {
    read_liberty $lib
  }
  read_db $::env(CHECK_ODB)
  read_sdc $::env(CHECK_SDC)
  read_spef $::env(CHECK_SPEF)

  # clock arrival at the register that the port delays count from
  dict for {clock pin} $references {
    set arrival($clock,max) [get_property [get_pins $pin] arrival_max_rise]
    set arrival($clock,min) [get_property [get_pins $pin] arrival_min_rise]
  }
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CHECK_LEF)
  read_liberty $::env(CHECK_LIB)
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)

  # The cell libraries come after the link, which needs only the block, and give
  # the port driving cells.
  foreach lib $cell_libs {
    read_liberty $lib
  }
  read_sdc $::env(CHECK_CLOCKS_SDC)

  # The clock insertion that the model gives for the slew at each clock pin.
  # The port delays are then read with it.
  source $::env(CHECK_CLOCK_TREE)
  foreach clock [array names clock_pin] {
    set pin [get_pins $::env(CHECK_INSTANCE)/$clock_pin($clock)]
    foreach side {max min} {
      set ::insertion($clock,$side) [table_at $clock_tree($clock,$side) [get_property $pin slew_${side}_rise]]
      set arrival($clock,$side) [expr {[get_property $pin arrival_${side}_rise] + $::insertion($clock,$side)}]
    }
  }
  puts "clock insertion: [array get ::insertion]"
  source $::env(CHECK_PORTS_SDC)
}

# Worst slack of the paths that the options select, or none.
proc worst {args} {
  set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  format %.2f [get_property [lindex $ends 0] slack]
}

# Resets and scan inputs carry no hold check in the functional mode. The reset
# paths are taken to registers only, because flat timing also ends them at the reset
# bypass gates that case analysis blocks, where the model has no pin. In shift mode
# the resets reach every register through that bypass, which the functional model
# does not hold, so they are compared in the functional mode alone.
set paths {
  {rx_data[0] to rising capture} rx_fclk {setup hold} {func shift}
    {-from [get_ports {rx_data[0]}] -rise_to [get_clocks rx_fclk]}
  {rx_data[0] to falling capture} rx_fclk {setup hold} {func shift}
    {-from [get_ports {rx_data[0]}] -fall_to [get_clocks rx_fclk]}
  {tx0_i[0] in} clk_core {setup hold} {func shift} {-from [get_ports {tx0_i[0]}]}
  {ul_i[0] out} clk_core {setup hold} {func shift} {-to [get_ports {ul_i[0]}]}
  {haddr[0] in} hclk {setup hold} {func shift} {-from [get_ports {haddr[0]}]}
  {hrdata[0] out} hclk {setup hold} {func shift} {-to [get_ports {hrdata[0]}]}
  {scan_in[0] in} clk_core {setup} {func shift} {-from [get_ports {scan_in[0]}]}
  {rst_core_n in} clk_core {setup} {func} {-from [get_ports rst_core_n] -to [get_clocks clk_core]}
  {rx_rst_n in} rx_fclk {setup} {func} {-from [get_ports rx_rst_n] -to [get_clocks rx_fclk]}
}

set out [open $::env(CHECK_OUT) w]
puts $out "path\tcheck\tclock\tvalue_ps"
foreach {name clock checks modes selection} $paths {
  if {$::env(CHECK_MODE) ni $modes} {
    continue
  }
  foreach check $checks {
    set delay [dict get {setup max hold min} $check]
    puts $out "$name\t$check\t$clock\t[worst {*}[subst $selection] -path_delay $delay]"
  }
}
foreach clock [lsort [dict keys $references]] {
  puts $out [format "%s insertion\tlate\t%s\t%.2f" $clock $clock $arrival($clock,max)]
  puts $out [format "%s insertion\tearly\t%s\t%.2f" $clock $clock $arrival($clock,min)]
}
close $out
