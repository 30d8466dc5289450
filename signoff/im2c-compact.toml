# Rajshahi-IM2C compact derivative sign-off configuration
# The derivative's layout is built from the block's synthesized netlist, so its
# files.synth is the block's.
include = ["signoff/im2c-compact.limits.toml", "signoff/im2c-common.toml"]
name = "im2c-compact"
design = "design.json"

[vars]
build = "build/compact"
synth_build = "build/flow"

[files]
synth = "$synth_build/synth/im2c.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"
