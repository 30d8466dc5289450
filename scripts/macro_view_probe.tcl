# Does an earlier macro clock move the Liberty model's early clock tree delay?
#
# One timing session at FF in functional mode on the routed layout and its
# extraction, with the model constraints that the views are written from. The model
# is written twice: as the layout stands, and with the clock gate and the buffer in
# front of one macro's clock pin given zero delay, which clocks that macro earlier
# than any register, as a tap ahead of its gate would. The early clock tree delay of
# clk_core in each model is compared with the earliest clk_core clock pin of the same
# session. The probe fails unless the first model follows the earliest register and
# the second follows the macro.
#
# Environment: FLOW_BUILD (the build with 6_final.odb, 6_final.spef and the views'
# model_func_ff.sdc), PROBE_MACRO (instance), PROBE_OUT (folder).

source flow/settings.tcl
foreach lib $::env(FAST_LIBS) {
  read_liberty $lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $build/views/model_func_ff.sdc
read_spef $build/6_final.spef
set out $::env(PROBE_OUT)
set macro $::env(PROBE_MACRO)
file mkdir $out
set report [open $out/report.txt w]

# earliest clk_core clock pin, early arrival at FF
proc earliest {} {
  set best {}
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set time [get_property $pin arrival_min_rise]
    if {[string is double -strict $time] && ($best eq "" || $time < [lindex $best 0])} {
      set best [list $time [get_full_name $pin]]
    }
  }
  if {$best eq ""} {
    error "FAIL no clk_core clock pin has an arrival"
  }
  return $best
}

# the first value of the model's min_clock_tree_path table of clk_core
proc model_early {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {pin\("clk_core"\).*?min_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9]+\.[0-9]+),} $text -> value]} {
    error "FAIL $path has no early clock tree delay for clk_core"
  }
  return $value
}

set block [ord::get_db_block]
set inst [$block findInst $macro]
if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
  error "FAIL $macro is no macro of the layout"
}
set pin_name "$macro/clk"
lassign [earliest] first_time first_pin
set macro_before [get_property [get_pins $pin_name] arrival_min_rise]
write_timing_model -library_name probe_base -cell_name $design_top $out/base.lib

# the cells in front of the macro's clock pin, up to and including its clock gate
set stages {}
set net [[$inst findITerm clk] getNet]
while {1} {
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    error "FAIL the clock net [$net getName] of $macro has [llength $drivers] drivers"
  }
  set driver [[lindex $drivers 0] getInst]
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master]} {
    lappend stages [list [$driver getName] CLK GCLK]
    break
  }
  if {![string match BUF* $master]} {
    error "FAIL $macro's clock passes [$driver getName] ($master), no buffer or gate"
  }
  lappend stages [list [$driver getName] A Y]
  set net [[$driver findITerm A] getNet]
}
foreach stage $stages {
  lassign $stage name from to
  set_assigned_delay -cell -from [get_pins $name/$from] -to [get_pins $name/$to] 0
}
lassign [earliest] second_time second_pin
set macro_after [get_property [get_pins $pin_name] arrival_min_rise]
write_timing_model -library_name probe_early -cell_name $design_top $out/early.lib

set base_model [model_early $out/base.lib]
set early_model [model_early $out/early.lib]
# The model's tables carry no derate, the arrivals carry the early 0.95.
set derate 0.95
puts $report "macro $macro, clock stages given zero delay: [join [lmap stage $stages {lindex $stage 0}] {, }]"
puts $report [format "as laid out: earliest clk_core pin %s at %.2f ps, the macro at %.2f ps; model early tree delay %.2f ps (%.2f ps derated)" \
  $first_pin $first_time $macro_before $base_model [expr {$base_model * $derate}]]
puts $report [format "macro earlier: earliest clk_core pin %s at %.2f ps, the macro at %.2f ps; model early tree delay %.2f ps (%.2f ps derated)" \
  $second_pin $second_time $macro_after $early_model [expr {$early_model * $derate}]]
set verdicts {}
lappend verdicts [expr {abs($base_model * $derate - $first_time) <= 1.0}]
lappend verdicts [expr {$second_pin eq $pin_name}]
lappend verdicts [expr {abs($early_model * $derate - $second_time) <= 1.0}]
if {[lsearch $verdicts 0] >= 0} {
  puts $report "FAIL the model's early clk_core tree delay does not follow the earliest clock pin, macros included"
} else {
  puts $report "PASS the model's early clk_core tree delay follows the earliest clock pin, and a macro clocked first sets it"
}
close $report
set handle [open $out/report.txt]
puts [read $handle]
close $handle
if {[lsearch $verdicts 0] >= 0} {
  exit 1
}
