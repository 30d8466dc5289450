# Rajshahi-IM2C sign-off configuration of ECO 1, made in metal alone on the routed layout of release 1.1
include = "signoff/im2c.limits.toml"
design = "$build/eco1/src/design.json"

[vars]
build = "build/flow"

[files]
# the synthesized netlist of release 1.1 with the change list applied, which the layout
# realizes (Rajshahi-IM2C ECO 1, Equivalence)
synth = "$build/eco1/im2c_patched.v"
def = "$build/eco1/6_final.def"
gds = "$build/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[goal]]
figure = "power_mw"
max = 58.0

# As for release 1.1: scan, the unread AHB inputs and the crossings
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the AHB-Lite slave serves single 32-bit transfers: burst type, protection and lock are accepted and ignored, and htrans[1] alone tells an active transfer from IDLE and BUSY"

# The spares that the ECO leaves unused have no entry. With every input on a tie cell and
# every output open, structure, crossings, constrained, clocks and equiv find nothing in
# them, and an entry that matches no finding fails.

# The layout holds STATUS.done_seen in the spare flop spare_dff_78, whose name is not the
# register's, so the checks cannot pair the two by name. What it feeds (rdata[13] of the
# register file) rests on the random runs, and make eco-equiv-final proves it.
[[retimed]]
registers = ["u_regs.done_seen"]
reason = "ECO 1 builds done_seen from a spare flop of the layout, named spare_dff_78"

# clock domain crossings, functional mode
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rx_rst_n"]
to = ["u_reset.u_core_release.first_stage", "u_reset.u_core_release.second_stage", "u_reset.u_fifo_release.first_stage", "u_reset.u_fifo_release.second_stage", "u_reset.u_rx_release.first_stage", "u_reset.u_rx_release.second_stage"]
modes = ["func"]
reason = "asynchronous reset ports, asserted at any time and released through the reset synchronizers of each domain"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_rx_release.fourth_stage"]
modes = ["func"]
reason = "the receive side's reset state, taken into the core through a two-stage synchronizer so that the core side holds the FIFO until the write side has left its reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.req", "u_ahb_bridge.down_seen", "u_regs.ack", "u_regs.core_down", "u_fifo.write_gray", "u_fifo.read_gray", "u_fifo.overflow_toggle"]
reason = "request and acknowledge toggles of the bridge, the core-reset flag and its echo, the FIFO's Gray pointers and its overflow toggle, each into a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.write", "u_ahb_bridge.addr", "u_ahb_bridge.wdata"]
reason = "request fields held from the request toggle until the acknowledge; the register file takes them only in the cycle its synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata", "u_regs.error"]
reason = "answer held from the acknowledge toggle until the next request; the bridge takes it only in the cycle its synchronized acknowledge enables"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
reason = "FIFO words, written a cycle before the write pointer moves and read only behind the synchronized write pointer"

# A change in metal alone on the routed layout of release 1.1. The layers listed are the
# ones held unchanged. The spare flop that holds STATUS.done_seen joins a free-running leaf
# of the clk_core tree, so the tree gains that one sink and nothing else.
[frozen]
start = "$build/6_final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8", "V9", "Pad"]
except = ["spare_dff_78"]
reason = "the spare flop of STATUS.done_seen, a new sink on the clk_core leaf nearest to it"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change list touches 26 nets: the 7 new nets of the flag, the 8 nets that it taps
# (the clock leaf among them), the 3 tie nets of the spares that it uses, and 8 nets of the
# scan_en and scan_mode trees for the test enables. The router may move a few neighbours to
# make way, so the bound is those 26 and a tenth more.
[[goal]]
figure = "nets_rerouted"
max = 29
