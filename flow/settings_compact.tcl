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
# The read multiplexer in front of the FIFO's read word can join them, so that one
# word of 33 wires leaves the corner instead of the eight words of storage. On the
# fenced layout the placer already kept 254 of the 264 storage nets within 30 um of
# the corner, and the fenced multiplexer raised the global router's overflow from 117
# to 156 tracks (trial 15 of release 1.5), so it stays off.
set fifo_read_word_patterns {}
set fifo_read_source_patterns {u_fifo.storage* u_fifo.read_pointer*}

# receive clock tree
# The rest of the rx_fclk tree hangs on the capture branch's first buffer, so that
# it is clocked after the capture flops: with the FIFO's write side in the corner its
# own tree from the pin reached 82 to 89 ps at SS on the placement estimates, against
# 91 to 97 ps at the capture flops, and one more buffer put it 62 ps after them.
set capture_rest_tap branch
# The builder's tree for the rest has a root and one level of leaves on the best of
# four synthesis draws, which put its mean arrival only 6 ps after the capture flops
# at SS and left the lanes +6.6 ps of shift hold at FF. One buffer more puts it 39 ps
# after them, inside the planned window of 20 to 60 ps.
set capture_rest_buffers {BUFx4_ASAP7_75t_L}

# scan enable
# A planned tree from the port buffer: every enable pin behind the same number of
# buffers, leaves of at most 12 pins, which one hold buffer can drive, and at most 6
# buffers on a net above them (Rajshahi-IM2C specification, Compact derivative).
set scan_enable_leaf_loads 12

# power grid
# The mesh keeps the block's straps and pitches. Its first straps are set so that the
# 21 straps on M9 and the 10 on M8 stand evenly inside the core.
set mesh_offset_m8 6.07
set mesh_offset_m9 3.13

# repair on the routes
# Each macro's input pins are repaired on the global routes to a margin of 10 ps
# plus the most hold slack that any of its pins lost from the route stage to
# sign-off on the fenced layout (trial 19 of release 1.5, its hold margin table):
# u_rx_snap0 13.6 ps, u_rx_snap1 12.7, u_tx_snap3 12.0, u_tx_snap2 11.1, u_mat 8.6,
# u_tx_snap1 8.3, u_tx_snap0 8.2 and u_fac 4.9, rounded up. u_fac's 15 ps is the
# flops' own margin.
set macro_hold_margins {u_mat 19 u_fac 15 u_rx_snap0 24 u_rx_snap1 23 u_tx_snap0 19 u_tx_snap1 19 u_tx_snap2 22 u_tx_snap3 22}

# hand-off views
# The cell stays im2c, so only the files and the libraries are named apart.
set view_prefix ${design_top}_compact

# placement
# The free area between the macros is about two thirds full, so the density target
# sits near that share with room for the repairs.
set place_density 0.74
# The derivative keeps the placer's own route target: with cells swollen from 90% of
# the capacity its repaired routes overflowed by 93 tracks against 88.
set place_routability_target {}
