# Rajshahi-IM2C sign-off configuration
include = "signoff/im2c.limits.toml"
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/synth/im2c.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the AHB-Lite slave serves single 32-bit transfers: burst type, protection and lock are accepted and ignored, and htrans[1] alone tells an active transfer from IDLE and BUSY"
