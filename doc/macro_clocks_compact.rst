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
u_fac       278.54    203.70   74       282.8  280.8  283.4  -4.2    162.82    123.76   74       165.4  161.3  166.6  -2.6
u_mat       280.23    203.59   74       283.1  280.6  283.9  -2.9    163.64    123.64   74       165.9  161.1  166.8  -2.3
u_rx_snap0  283.88    207.63   74       285.6  279.1  287.9  -1.8    168.16    127.56   74       170.3  167.6  171.3  -2.2
u_rx_snap1  283.19    207.47   74       285.6  279.0  287.9  -2.4    167.45    127.40   74       170.4  167.6  171.3  -2.9
u_tx_snap0  287.03    209.62   74       286.7  281.6  292.9  +0.4    170.22    129.27   74       170.2  168.8  171.3  +0.0
u_tx_snap1  292.03    218.38   74       286.8  281.6  292.8  +5.3    170.71    131.72   74       170.2  168.8  171.2  +0.5
u_tx_snap2  280.29    199.68   74       286.7  280.7  293.0  -6.4    162.60    120.90   74       170.2  168.7  171.4  -7.6
u_tx_snap3  289.36    214.62   74       286.8  280.5  293.0  +2.6    166.39    127.47   74       170.2  168.5  171.5  -3.8
==========  ========  =======  =======  =====  =====  =====  ======  ========  =======  =======  =====  =====  =====  ======

The gate column is the arrival at the gate's clock pin. At FF the macros' clock latency is 59% of that at SS, so a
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
u_fac       560.5    548.5       577.8    673.5        622.2       508.5
u_mat       573.9    553.4       560.0    682.3        620.4       513.4
u_rx_snap0  547.1    528.0       566.0    652.1        627.4       488.0
u_rx_snap1  537.3    459.9       581.8    669.0        631.1       419.9
u_tx_snap0  581.8    492.1       570.6    610.9        615.5       452.1
u_tx_snap1  579.2    490.8       579.8    618.8        607.0       450.8
u_tx_snap2  547.5    493.6       635.2    636.8        612.8       453.6
u_tx_snap3  551.7    440.8       605.8    647.3        603.8       400.8
==========  =======  ==========  =======  ===========  ==========  =====

An earlier macro clock also takes the same delay from the hold slack of the read paths, whose worst at FF is 170.7
ps (u_fac).

Hold at FF
----------

The hold slack at FF of every data input, on the global routes of the route stage and at sign-off. The differences
are the sign-off reading less the route stage's, over the macro's pins, and the margin is the route-stage hold
slack that keeps 10 ps at sign-off after the worst difference (10 ps less that difference). The padded pins are
those that a hold buffer (``hold`` and a number) reaches through buffers alone in the routed netlist, and a buffer
counts once for each macro that it reaches. The hold buffer table follows hold buffers alone and so counts only the
pins of the next column. At SS the worst hold slack of a macro input is 121.0 ps at sign-off, and its differences
run from -39.3 to +6.9 ps.

==========  ====  ===========  ==========  ============  ===========  ========  =====  ====  ====  ================
macro       pins  padded pins  hold table  hold buffers  route stage  sign-off  min    mean  max   margin for 10 ps
==========  ====  ===========  ==========  ============  ===========  ========  =====  ====  ====  ================
u_fac       74    74           74          169           43.0         36.9      -8.4   -5.9  -3.4  18.4
u_mat       74    74           74          154           41.1         32.5      -17.1  -6.5  -4.4  27.1
u_rx_snap0  74    74           74          184           43.7         40.3      -8.4   -3.1  -0.8  18.4
u_rx_snap1  74    74           74          187           44.6         35.6      -9.0   -3.0  -0.6  19.0
u_tx_snap0  74    72           71          96            39.0         36.0      -9.8   -3.5  +2.0  19.8
u_tx_snap1  74    72           71          95            43.1         38.6      -9.1   -3.6  +1.0  19.1
u_tx_snap2  74    66           61          106           37.9         38.9      -10.8  -1.9  +4.9  20.8
u_tx_snap3  74    67           62          114           35.2         37.0      -7.5   -1.6  +4.8  17.5
all         592   573          561         830           35.2         32.5      -17.1  -3.6  +4.9  27.1
==========  ====  ===========  ==========  ============  ===========  ========  =====  ====  ====  ================
