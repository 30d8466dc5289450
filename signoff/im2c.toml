# Rajshahi-IM2C sign-off configuration
include = ["signoff/im2c.limits.toml", "signoff/im2c-common.toml"]
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/synth/im2c.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"
