# Unplaced DEF of the synthesized netlist, in place of the routed one, for a fault that
# only the logic checks need to see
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

write_def $build/6_final.def
