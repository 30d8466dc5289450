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

# The reset ports reach the domains through the scan bypass cells of reset_sync, which
# synthesis does not buffer, and its estimate of that unbuffered net put the clock out of
# reach, so it relaxed every path. The layout buffers and times these paths against the
# constraints' own bounds, so synthesis leaves them out.
set_false_path -from [get_ports {rst_core_n rx_rst_n}]

# High effort builds the array's sums as fast adders. At the default effort the stage-2
# sums of cmac came out as ripple carries and the estimate missed the clock by 123 ps;
# at high it misses by 8 ps, in 40 s on 4 threads.
# The netlist depends on the order in which the gates are met, which any change of the
# RTL draws anew, so four draws are built and the best by the estimate is kept. The
# mended receive path's RTL drew accumulators 36 ps short in a single build, which
# setup repair on the routes bought back with 7,100 cells; the best of four is 1 ps
# short there, with 71 fewer cells.
synthesize -effort high -tries 4 -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 4 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$::env(DESIGN_TOP).v
write_reference -findings $out_dir/reference.found $out_dir/reference.v
