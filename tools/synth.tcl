# Synthesis of the block at the slow corner, for the placer and the equivalence check.
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries, primary Vt first
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# Every flop must have a scan twin, because the layout swaps DFFHQN and DFFLQN for
# SDFH and SDFL after the floorplan. Scan flops themselves come only from that swap.
# The set-reset flop stays usable for reset_sync alone, which shift mode bypasses.
set_dont_use $::env(SYNTH_DONT_USE)

read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)

# Registers keep their names and polarity, so that the checks that pair them by name
# (signoff's rtl check and the equivalence check) can follow the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints source sign-off's procedures for clock arrivals, which lie outside
# the project, so their folder is opened to them.
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FUNC)

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 4 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$::env(DESIGN_TOP).v
write_reference -findings $out_dir/reference.found $out_dir/reference.v
