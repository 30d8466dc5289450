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
set sdc_shift $::env(SDC_SHIFT)
set dont_use_cells $::env(SYNTH_DONT_USE)

# Repairs in the layout take no SLVT cells, so the SLVT share stays near what
# synthesis chose and below the 32% that the thermal budget allows.
set layout_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]

# floorplan
set site_name asap7sc7p5t
set utilization 0.54
set die_aspect 2.0
# The outline was frozen at RTL freeze: the die that 54% starting utilization gave
# for the trial netlist (run signoff-1). The floorplan keeps it whatever the netlist's
# area, and reports the utilization that results.
set die_size {249.480 124.740}
set core_margin 2.0
set macro_master fakeram_256x64
set macro_halo 2.0
set macro_channel 12.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set port_buffer BUFx4_ASAP7_75t_R
set capture_pattern {u_capture.*}
set fifo_write_patterns {}
# The FIFO's read word, whose multiplexer joins the fence where named, and the
# registers that the multiplexer selects from.
set fifo_read_word_patterns {}
set fifo_read_source_patterns {}
set clock_ports {clk_core rx_fclk hclk}

# power grid
# offsets of the first M8 and M9 straps from the core's edges
set mesh_offset_m8 4.0
set mesh_offset_m9 6.0

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing layers
set min_signal_layer M2
set max_signal_layer M7
set signal_layers $min_signal_layer-$max_signal_layer

# scan
set scan_enable_port scan_en
set scan_mode_port scan_mode
set scan_chain_count 10
set scan_out_gate AND2x2_ASAP7_75t_R
# The repair builds the scan_en tree unless a planned tree is asked for, with at most
# this many enable pins on a leaf (0: none).
set scan_enable_leaf_loads 0
set scan_enable_fanout 6
set scan_enable_leaf_buffer BUFx2_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R

# placement
# The array's part of the middle band is the most crowded place of the block. At a
# density of 0.62 and the placer's own route target (empty: its own), a single
# synthesis draw of the current RTL left it at 1.24 times the target in the worst
# 1% of gcells and 45 tracks over the adjusted capacity on M6 after the repairs. A
# density of 0.60 and cells swollen where the estimate passes 90% of the capacity
# spread it out.
set place_density 0.60
set place_routability_target 0.9
set place_seed 1

# spare cells
# About 1% of the logic cells stand by for a metal-only fix, as kind, master and
# share in percent. The library has no 2:1 mux, so an AO22 spare with an inverter
# spare beside it serves as one. Every input is tied low and every output is open.
set spare_fraction 0.01
set spare_mix {nand2 NAND2x1_ASAP7_75t_R 16 nor2 NOR2x1_ASAP7_75t_R 16 inv INVx1_ASAP7_75t_R 14 \
  buf BUFx2_ASAP7_75t_R 10 ao21 AO21x1_ASAP7_75t_R 8 ao22 AO22x1_ASAP7_75t_R 10 \
  oa21 OA21x2_ASAP7_75t_R 8 oa22 OA22x2_ASAP7_75t_R 6 dff DFFHQNx1_ASAP7_75t_R 12}
set spare_tie_master TIELOx1_ASAP7_75t_R
# One cluster of spares and its tie cell sits in each tile of a grid over the core.
# A tile that holds at least spare_dense_cells placed cells named after the dense
# units gets four clusters in place of one.
set spare_pitch 20.0
set spare_dense_units {u_array u_solver}
set spare_dense_cells 100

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

# clock tree
# Clock wires are estimated on M5, where the tree's trunks run.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# The builder reaches about 14 ps at any limit of 15 ps or less, and a looser limit
# let it keep skew on purpose, which left the gated branches of the array up to
# 27 ps apart and the routed tree at 31 ps.
set clock_max_skew 15
# The macros hang on the balanced tree like the registers ("tree"), or are clocked
# straight from their clock gates ("gate").
set macro_clock_tap tree
set capture_clock_port rx_fclk
set capture_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# The rest of the rx_fclk tree hangs on the pin ("pin"), or on the capture branch's
# first buffer ("branch").
set capture_rest_tap pin
# buffers between the branch's first buffer and the rest of the tree, where it hangs there
set capture_rest_buffers {}

# repair after the tree
# The repairs behind the tree take no SLVT cells either. Freeing them raised the
# share from 4% to 16% and gained no slack on the routed design.
set tree_dont_use $layout_dont_use
# The goal at sign-off is 40 ps of setup slack at SS. Sign-off has read the worst
# setup path 8 to 11 ps better than the global routes, so repair on the routes aims
# at the goal itself and keeps that difference in hand.
set setup_margin 0
set route_setup_margin 40
# The repair on the routes may spend this many percent of cell area for each percent
# of the period that it gains (0: the tool's own price). On the best of four synthesis
# draws the tool's own price reached 53 ps on the routes with 1,900 buffers, and a
# price of 30 reached 49 ps with 4,500.
set route_area_per_period 0
set hold_margin 15
# Hold repair on the routes keeps this much setup slack at every end that it pads, so
# that no hold buffer lands before the D pin of one of the worst setup endpoints. With
# the setup goal alone as its bound, it padded the worst endpoint of the derivative,
# which then stood at +57 ps.
set hold_setup_margin 80
# The macros' input pins get a hold margin of their own on the routes where it is
# larger than the flops' (Clocks, setup and hold at the SRAM macros).
set macro_hold_margin $hold_margin
set macro_hold_margins {}
set hold_uncertainty 8
# The hold repair in shift mode leaves the nets that lead only to data pins of flops
# as the route stage left them (1), or may pad them (0). It does not time functional
# setup, and padding them put hold buffers before the D pins of three of the block's
# 100 worst setup endpoints.
set shift_hold_data_pins_held 1
# Hold repair may use the delay cells, which the congestion list of the platform
# otherwise bars. One of them does the work of three or four small buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Extraction at sign-off read up to 7% more slew than the global routes on long
# repeater nets, so repair on the routes keeps 10% of each slew limit in hand.
set route_slew_margin 10
set slvt_limit_pct 32.0

# Load the stage before at the slow and the fast corner. The SRAM has a typical
# view only, so the same view serves both. Stages behind the tree read the
# constraints with the tree built.
proc load_corners {odb {tree_built 1} {sdc ""}} {
  set ::clock_tree_built $tree_built
  define_corners ss ff
  foreach lib $::slow_libs {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner ff $lib
  }
  read_db $odb
  read_sdc [expr {$sdc eq "" ? $::sdc_func : $sdc}]
  source $::platform/setRC.tcl
  set_dont_use $::tree_dont_use
}

# routing
# Signals stay on M2 to M7 and clocks on M4 to M7, below the M8 and M9 mesh.
set clock_min_layer M4
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# hand-off views
set view_prefix $design_top

# variant
# A derivative in another outline keeps every setting above that it does not set
# again in its own file.
set flow_variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
if {$flow_variant ne "base"} {
  source flow/settings_$flow_variant.tcl
}
