.. Made by make macro-table from scripts/macro_clocks.py.

Clocks, setup and hold at the SRAM macros
=========================================

Each of the 8 macros is clocked through the clock gate in its own wrapper. The readings are taken in func mode with
propagated clocks, on the routed layout (6_final.odb) with the sign-off's own extraction, one corner per session,
and on the global routes of the route stage (5_2_shift_hold.odb) with both corners loaded, as the hold repair saw
them. Arrivals are late clock latencies in ps from the clock port. The drivers are the registers in the fan-in of
the macro's data inputs, and the offset is the arrival at the macro's clock pin less the drivers' mean arrival, so
a negative offset is a macro clocked earlier than the registers that feed it.

==========  ========  =======  =======  =====  =====  =====  ======  ========  =======  =======  =====  =====  =====  ======
macro       SS clock  SS gate  drivers  mean   min    max    offset  FF clock  FF gate  drivers  mean   min    max    offset
==========  ========  =======  =======  =====  =====  =====  ======  ========  =======  =======  =====  =====  =====  ======
u_fac       257.36    184.50   74       257.0  252.9  258.9  +0.3    146.69    108.44   74       148.9  146.2  152.5  -2.2
u_mat       259.24    185.29   74       257.8  255.0  258.9  +1.4    147.85    108.92   74       150.2  148.2  152.6  -2.3
u_rx_snap0  259.38    182.74   74       260.2  254.2  263.3  -0.8    145.99    105.90   74       152.8  148.2  155.6  -6.8
u_rx_snap1  259.52    182.85   74       260.2  254.3  263.3  -0.7    146.12    106.02   74       152.8  148.3  155.6  -6.7
u_tx_snap0  253.94    174.19   74       255.2  253.8  258.4  -1.2    147.90    105.62   74       149.2  147.6  155.1  -1.3
u_tx_snap1  253.89    174.44   74       255.1  253.8  258.5  -1.2    147.92    105.87   74       149.2  147.6  155.3  -1.3
u_tx_snap2  260.66    184.27   74       255.1  253.8  257.1  +5.6    146.94    106.95   74       149.1  147.6  153.5  -2.2
u_tx_snap3  260.98    184.14   74       255.0  253.8  257.1  +5.9    146.87    106.81   74       149.1  147.6  153.6  -2.2
==========  ========  =======  =======  =====  =====  =====  ======  ========  =======  =======  =====  =====  =====  ======

The gate column is the arrival at the gate's clock pin. At FF the macros' clock latency is 57% of that at SS, so a
clock tapped earlier by some delay at SS gains about that share of it at FF.

Setup at SS
-----------

The worst setup slack at SS of the paths into each kind of macro input, of the gate's enable (ENA) and of the read
paths launched by the macro clock, in ps. The fakeram_256x64 has no write mask, so no pin is of that kind. A macro
clock tapped earlier costs its input paths and, where the tap moves ahead of the gate, its enable the same delay,
while its read paths gain it. The room is the worst of the input and enable slacks less the 40 ps setup goal, the
most by which the macro clock could be tapped earlier at SS.

==========  =======  ==========  =======  ===========  ==========  =====
macro       address  write data  enables  gate enable  read paths  room
==========  =======  ==========  =======  ===========  ==========  =====
u_fac       603.2    592.2       610.5    687.3        593.3       552.2
u_mat       596.2    585.8       600.6    644.3        617.5       545.8
u_rx_snap0  557.3    545.6       640.1    561.4        623.4       505.6
u_rx_snap1  543.7    561.0       611.2    662.2        620.8       503.7
u_tx_snap0  621.6    524.8       661.7    666.2        635.3       484.8
u_tx_snap1  607.3    523.8       655.9    658.8        615.8       483.8
u_tx_snap2  591.2    512.5       624.0    633.4        608.9       472.5
u_tx_snap3  602.1    564.8       611.3    619.2        615.0       524.8
==========  =======  ==========  =======  ===========  ==========  =====

An earlier macro clock also takes the same delay from the hold slack of the read paths, whose worst at FF is 168.1
ps (u_rx_snap0).

Hold at FF
----------

The hold slack at FF of every data input, on the global routes of the route stage and at sign-off. The differences
are the sign-off reading less the route stage's, over the macro's pins, and the margin is the route-stage hold
slack that keeps 10 ps at sign-off after the worst difference (10 ps less that difference). The padded pins are
those that a hold buffer (``hold`` and a number) reaches through buffers alone in the routed netlist, and a buffer
counts once for each macro that it reaches. The hold buffer table follows hold buffers alone and so counts only the
pins of the next column. At SS the worst hold slack of a macro input is 83.1 ps at sign-off, and its differences
run from -30.1 to +4.4 ps.

==========  ====  ===========  ==========  ============  ===========  ========  =====  ====  ====  ================
macro       pins  padded pins  hold table  hold buffers  route stage  sign-off  min    mean  max   margin for 10 ps
==========  ====  ===========  ==========  ============  ===========  ========  =====  ====  ====  ================
u_fac       74    74           74          122           33.2         26.7      -9.5   -5.0  +0.9  19.5
u_mat       74    74           74          143           33.2         27.1      -8.7   -4.2  -1.2  18.7
u_rx_snap0  74    61           61          104           16.4         13.1      -9.5   -3.3  +3.9  19.5
u_rx_snap1  74    57           57          109           27.9         27.8      -17.4  -4.0  +2.5  27.4
u_tx_snap0  74    44           30          77            29.3         27.6      -7.0   -2.0  +4.3  17.0
u_tx_snap1  74    44           31          77            30.9         26.9      -6.4   -0.8  +5.9  16.4
u_tx_snap2  74    41           22          66            28.6         26.9      -8.8   -1.2  +6.1  18.8
u_tx_snap3  74    42           20          62            29.2         25.9      -13.0  -1.3  +6.5  23.0
all         592   437          369         553           16.4         13.1      -17.4  -2.7  +6.5  27.4
==========  ====  ===========  ==========  ============  ===========  ========  =====  ====  ====  ================
