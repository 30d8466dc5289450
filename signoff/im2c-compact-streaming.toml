# Rajshahi-IM2C compact derivative: power of the stream alone, after the workload's tap updates
include = "signoff/im2c-compact.toml"

# In an RTL run of the workload (test=workload, rx_phase_ps=2000) at release 1.0, the
# solver finishes the second update at 196,892.5 ns and its taps are swapped in at the
# boundary strobe of 198,323.5 ns, where the scheduler goes back to idle and starts no
# third update. The swap pipeline is empty at 198,330.5 ns and the run ends at
# 213,719.877 ns. The window starts some 170 cycles after the swap, so that the new
# taps have reached the output, and runs to the end: about 15,200 cycles of streaming
# and register reads.
[power]
from_ns = 198500
to_ns = 213719
