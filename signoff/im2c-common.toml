# Rajshahi-IM2C sign-off entries that the block and its compact derivative share: the
# modes, the macro, the goals, the entries of inserted ports and unread inputs, the
# clock domain crossings and the planted faults. Each configuration includes this file
# beside its own limits, so that the two cannot drift apart.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The radio unit's thermal budget holds the four blocks of the chip to 58 mW each on the
# workload at TT, the fixed macro power of the limits included.
[[goal]]
figure = "power_mw"
max = 58.0

# The clock tree is balanced across the clock gates so that the gated branches cost
# the worst paths no slack, and the design keeps 40 ps of setup slack at SS for the
# repairs of a later change in metal alone.
[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the AHB-Lite slave serves single 32-bit transfers: burst type, protection and lock are accepted and ignored, and htrans[1] alone tells an active transfer from IDLE and BUSY"

# The spare cells (spare_*) have no entry. With every input on a tie cell and every
# output open, structure, crossings, constrained, clocks and equiv find nothing in
# them, and an entry that matches no finding fails.

# clock domain crossings, functional mode
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rx_rst_n"]
to = ["u_reset.u_core_release.first_stage", "u_reset.u_core_release.second_stage", "u_reset.u_fifo_release.first_stage", "u_reset.u_fifo_release.second_stage", "u_reset.u_rx_release.first_stage", "u_reset.u_rx_release.second_stage"]
modes = ["func"]
reason = "asynchronous reset ports, asserted at any time and released through the reset synchronizers of each domain"

# Shift mode leaves scan_en free, so capture paths are timed there too, and scan_mode
# bypasses the reset synchronizers: each reset port then reaches the flops of both
# domains directly.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rx_rst_n"]
modes = ["shift"]
reason = "in shift and capture the reset synchronizers are bypassed and the tester holds both reset ports released, so they change only while the clocks are stopped; in functional mode the reset entry above applies"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_rx_release.fourth_stage"]
modes = ["func"]
reason = "the receive side's reset state, taken into the core through a two-stage synchronizer so that the core side holds the FIFO until the write side has left its reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.req", "u_ahb_bridge.down_seen", "u_regs.ack", "u_regs.core_down", "u_fifo.write_gray", "u_fifo.read_gray", "u_fifo.overflow_toggle"]
reason = "request and acknowledge toggles of the bridge, the core-reset flag and its echo, the FIFO's Gray pointers and its overflow toggle, each into a two-stage sync_cell. Each Gray pointer changes by one count at most once a core cycle (the write pointer once a word, the read pointer's copy one count a cycle after a flush), and the one-cycle bound on the crossing keeps the skew of its bits below that, so a sample is the old or the new count. A clear moves a pointer further only while the other side discards it: the core side holds through the write side's clear, and the write side's own clear follows the read side's"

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

# planted faults
# Each puts back a fault of the design review, and names the run or check that must catch it.
[[fault]]
name = "r1_arrival_pairing"
patch = "tests/faults/r1_arrival_pairing.patch"
fails = "bench:run/test=phases,rx_phase_ps=0"

[[fault]]
name = "r2_no_substitute"
patch = "tests/faults/r2_no_substitute.patch"
fails = "bench:run/test=gaps,rx_phase_ps=1500"

[[fault]]
name = "r2_nco_frozen"
patch = "tests/faults/r2_nco_frozen.patch"
command = "python3 tests/unit/tx_run.py --jobs 1"
says = "TX UNIT FAIL"

[[fault]]
name = "r3_fifo_core_reset_only"
patch = "tests/faults/r3_fifo_core_reset_only.patch"
fails = "bench:run/test=resets,rx_phase_ps=2500"

[[fault]]
name = "r3_fifo_rx_reset_only"
patch = "tests/faults/r3_fifo_rx_reset_only.patch"
fails = "bench:run/test=resets,rx_phase_ps=2500"

[[fault]]
name = "r4_hresetn_synchronized"
patch = "tests/faults/r4_hresetn_synchronized.patch"
fails = "bench:run/test=host,rx_phase_ps=2000"

[[fault]]
name = "r4_pending_waits"
patch = "tests/faults/r4_pending_waits.patch"
fails = "bench:run/test=host,rx_phase_ps=2000"

[[fault]]
name = "r5_loading_lost"
patch = "tests/faults/r5_loading_lost.patch"
fails = "bench:run/test=idle,rx_phase_ps=2000"

[[fault]]
name = "r5_no_pivot_check"
patch = "tests/faults/r5_no_pivot_check.patch"
fails = "bench:run/test=idle,rx_phase_ps=2000"

[[fault]]
name = "s1_align_no_flush"
patch = "tests/faults/s1_align_no_flush.patch"
fails = "bench:run/test=resets,rx_phase_ps=2500"

[[fault]]
name = "s2_no_fill_correction"
patch = "tests/faults/s2_no_fill_correction.patch"
fails = "bench:run/test=gaps,rx_phase_ps=1500"

# The bench cannot see where a reset lands in the setup window, so the crossing check must:
# the receive side's reset state then crosses into the core from a stage that the reset clears
# asynchronously. Only the logic is needed, from a synthesized netlist.
[[fault]]
name = "s3_async_into_domain"
patch = "tests/faults/s3_async_into_domain.patch"
build = "make -f tests/faults/faults.mk synth-def THREADS=1"
fails = "crossings:unlisted/func"

[[fault]]
name = "s4_substitute_issues"
patch = "tests/faults/s4_substitute_issues.patch"
fails = "bench:run/test=gaps,rx_phase_ps=1500"

[[fault]]
name = "s4_substitute_spacing"
patch = "tests/faults/s4_substitute_spacing.patch"
fails = "bench:run/test=gaps,rx_phase_ps=1500"

[[fault]]
name = "s5_visibility_at_strobe"
patch = "tests/faults/s5_visibility_at_strobe.patch"
fails = "bench:run/test=phases,rx_phase_ps=1000"
