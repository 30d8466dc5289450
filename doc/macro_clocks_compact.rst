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
u_fac       255.10    177.54   74       265.1  263.1  265.9  -10.0   143.99    103.21   74       155.0  151.1  156.4  -11.0
u_mat       255.43    177.33   74       265.5  262.0  266.5  -10.1   143.96    102.98   74       155.6  151.7  156.5  -11.6
u_rx_snap0  252.89    175.03   74       257.5  250.1  259.2  -4.6    141.39    100.74   74       146.7  144.7  148.0  -5.3
u_rx_snap1  250.80    174.03   74       257.5  250.3  259.2  -6.7    139.68    99.76    74       146.7  144.7  148.0  -7.0
u_tx_snap0  256.35    176.88   74       259.9  255.1  262.5  -3.5    146.52    104.11   74       148.5  147.1  150.3  -2.0
u_tx_snap1  255.28    175.53   74       259.9  255.1  262.5  -4.6    145.02    102.84   74       148.4  147.1  150.6  -3.4
u_tx_snap2  265.10    187.19   74       259.9  257.9  262.5  +5.2    151.47    110.14   74       148.5  147.1  150.8  +3.0
u_tx_snap3  267.41    187.68   74       259.8  257.3  262.5  +7.6    152.81    110.69   74       148.4  147.1  150.9  +4.4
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
u_fac       584.5    592.7       609.8    660.6        631.2       544.5
u_mat       586.9    588.6       605.1    635.9        629.8       546.9
u_rx_snap0  585.0    540.4       675.8    702.5        634.2       500.4
u_rx_snap1  616.9    540.7       665.8    699.5        640.5       500.7
u_tx_snap0  627.1    570.2       680.4    685.5        613.5       530.2
u_tx_snap1  626.6    574.0       602.1    606.9        600.0       534.0
u_tx_snap2  535.5    471.6       652.9    661.5        608.8       431.6
u_tx_snap3  595.6    474.4       653.6    675.4        602.9       434.4
==========  =======  ==========  =======  ===========  ==========  =====

An earlier macro clock also takes the same delay from the hold slack of the read paths, whose worst at FF is 163.0
ps (u_fac).

Hold at FF
----------

The hold slack at FF of every data input, on the global routes of the route stage and at sign-off. The differences
are the sign-off reading less the route stage's, over the macro's pins, and the margin is the route-stage hold
slack that keeps 10 ps at sign-off after the worst difference (10 ps less that difference). The padded pins are
those that a hold buffer (``hold`` and a number) reaches through buffers alone in the routed netlist, and a buffer
counts once for each macro that it reaches. The hold buffer table follows hold buffers alone and so counts only the
pins of the next column. At SS the worst hold slack of a macro input is 104.0 ps at sign-off, and its differences
run from -26.0 to +10.4 ps.

==========  ====  ===========  ==========  ============  ===========  ========  =====  ====  ====  ================
macro       pins  padded pins  hold table  hold buffers  route stage  sign-off  min    mean  max   margin for 10 ps
==========  ====  ===========  ==========  ============  ===========  ========  =====  ====  ====  ================
u_fac       74    74           74          117           31.5         30.4      -2.4   -0.1  +3.1  12.4
u_mat       74    74           74          142           35.6         31.8      -5.8   -0.6  +3.6  15.8
u_rx_snap0  74    69           55          88            34.0         29.2      -14.0  -6.8  -1.1  24.0
u_rx_snap1  74    67           52          84            29.2         19.5      -13.2  -5.9  -0.2  23.2
u_tx_snap0  74    56           13          73            30.4         22.7      -10.3  -1.2  +6.7  20.3
u_tx_snap1  74    58           14          76            27.1         20.9      -10.8  -1.3  +6.5  20.8
u_tx_snap2  74    63           53          117           35.9         30.6      -12.1  -4.3  +3.0  22.1
u_tx_snap3  74    68           59          128           30.3         26.8      -12.5  -4.2  +3.5  22.5
all         592   529          394         612           27.1         19.5      -14.0  -3.1  +6.7  24.0
==========  ====  ===========  ==========  ============  ===========  ========  =====  ====  ====  ================
