# Settings of the place-and-route tool that OpenROAD's commands do not carry.
# The layout stages source this file through PNR_HOOKS and call the procedures
# below only where their settings ask for them.

# price of setup repair
# The tool's setup repair takes a step only while the slack gained is worth the
# cell area it costs, at 1.2 % of area for 1 % of the period by default. A higher
# ratio lets it go on towards the setup margin where the core has room.
proc set_repair_price {area_per_period} {
  set_opt_config -area_per_period $area_per_period
}
