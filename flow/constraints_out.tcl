# Constraints of one mode as the timer reads them on the built trees
source flow/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc $::env(VIEW_OUT)
