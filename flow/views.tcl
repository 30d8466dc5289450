# Hand-off views at one corner: Liberty model, and at the slow corner the LEF abstract and the constraints
source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

foreach lib [expr {$corner eq "ff" ? $::env(FAST_LIBS) : $slow_libs}] {
  read_liberty $lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1

# The model is timed from a copy of the constraints without the port driving
# cells, since the model would count the slow library's driver into every arc.
# Each corner writes its own copy, so that the two sessions can run side by side.
set source [open $sdc_func]
set model_sdc [open $views/model_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $model_sdc $line
  }
}
close $source
close $model_sdc
read_sdc $views/model_$corner.sdc
read_spef $build/6_final.spef
write_timing_model -library_name ${design_top}_$corner $views/${design_top}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
}
