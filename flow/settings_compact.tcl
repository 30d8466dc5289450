# Settings of the compact derivative that differ from the block's, by stage

# floorplan
# The outline is the derivative's slot in the second chip, fixed before its first
# placement: 405 rows inside the block's core insets, 2:1, 25,596.8 um2.
set die_size {226.260 113.130}
set utilization 0.68
set floorplan_plan compact

# power grid
# The mesh keeps the block's straps and pitches. Its first straps are set so that the
# 21 straps on M9 and the 10 on M8 stand evenly inside the core.
set mesh_offset_m8 6.07
set mesh_offset_m9 3.13

# repair on the routes
# The macros' input pins of the first compact layout read up to 13.9 ps less hold
# slack at sign-off than on the global routes (u_mat; flops about 2 ps), so they are
# repaired to a margin that leaves 10 ps after that drift.
set macro_hold_margin 24

# hand-off views
# The cell stays im2c, so only the files and the libraries are named apart.
set view_prefix ${design_top}_compact

# placement
# The free area between the macros is about two thirds full, so the density target
# sits near that share with room for the repairs.
set place_density 0.74
