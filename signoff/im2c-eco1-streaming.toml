# Rajshahi-IM2C power of the stream alone after ECO 1, in the window of release 1.1
include = "signoff/im2c-eco1.toml"

# The window of signoff/im2c-streaming.toml: from some 170 cycles after the second update's
# taps are swapped in to the end of the workload run.
[power]
from_ns = 198500
to_ns = 213719
