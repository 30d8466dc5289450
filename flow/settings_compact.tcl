# Settings of the compact derivative that differ from the block's, by stage

# floorplan
# The outline is the derivative's slot in the second chip, fixed before its first
# placement: 405 rows inside the block's core insets, 2:1, 25,596.8 um2.
set die_size {226.260 113.130}
set utilization 0.68
set floorplan_plan compact
# The registers of the FIFO's write side join the capture fence in the column beside
# it, as the plan puts them, so that the rx_fclk tree reaches no farther than the
# south-west corner. Placed freely they went east with the read side, which stretched
# the tree to 191 ps against the capture branch's 92 ps.
set fifo_write_patterns {u_fifo.storage* u_fifo.write_* u_fifo.overflow_* u_fifo.u_read_gray_sync.* u_reset.u_rx_release.*}

# power grid
# The mesh keeps the block's straps and pitches. Its first straps are set so that the
# 21 straps on M9 and the 10 on M8 stand evenly inside the core.
set mesh_offset_m8 6.07
set mesh_offset_m9 3.13

# repair on the routes
# The macros' input pins of the first compact layout read up to 13.9 ps less hold
# slack at sign-off than on the global routes (u_mat; flops about 2 ps), so each
# macro's pins are repaired to a margin that leaves 10 ps after its own worst drift.
set macro_hold_margins {u_mat 24 u_fac 20 u_rx_snap0 17 u_rx_snap1 19 u_tx_snap0 21 u_tx_snap1 23 u_tx_snap2 21 u_tx_snap3 20}

# hand-off views
# The cell stays im2c, so only the files and the libraries are named apart.
set view_prefix ${design_top}_compact

# placement
# The free area between the macros is about two thirds full, so the density target
# sits near that share with room for the repairs.
set place_density 0.74
