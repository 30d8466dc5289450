# Settings of the layout stages, by stage

set design_top $::env(DESIGN_TOP)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# libraries, slow corner
set slow_libs $::env(SYNTH_LIBS)
set tech_lef $::env(TECH_LEF)
set cell_lefs $::env(CELL_LEFS)
set sdc_func $::env(SDC_FUNC)
set dont_use_cells $::env(SYNTH_DONT_USE)

# Repairs in the layout take no SLVT cells, so the SLVT share stays near what
# synthesis chose and below the 32% that the thermal budget allows.
set layout_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]

# floorplan
set site_name asap7sc7p5t
set utilization 0.54
set die_aspect 2.0
set core_margin 2.0
set macro_master fakeram_256x64
set macro_halo 2.0
set macro_channel 12.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set port_buffer BUFx4_ASAP7_75t_R
set capture_pattern {u_capture.*}
set clock_ports {clk_core rx_fclk hclk}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing layers
set min_signal_layer M2
set max_signal_layer M7
set signal_layers $min_signal_layer-$max_signal_layer

# scan
set scan_enable_port scan_en
set scan_chain_count 10

# placement
set place_density 0.62
set place_seed 1

# Read the cells and the database that the stage before wrote.
proc load_stage {odb} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_db $odb
  read_sdc $::sdc_func
  source $::platform/setRC.tcl
  set_dont_use $::layout_dont_use
}

# Cells that a stage added join the supplies before the database is written.
proc stage_done {name} {
  global_connect
  write_db $::build/$name.odb
  write_def $::build/$name.def
}
