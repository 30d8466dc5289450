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
u_fac       267.41    192.69   74       269.7  267.7  270.4  -2.2    152.39    113.08   74       155.3  153.1  156.5  -2.9
u_mat       269.04    192.58   74       270.3  268.8  272.4  -1.3    153.42    112.95   74       155.9  153.3  157.2  -2.5
u_rx_snap0  270.50    196.08   74       273.0  265.3  274.6  -2.5    153.05    113.88   74       159.4  157.1  160.7  -6.3
u_rx_snap1  269.63    194.98   74       273.1  265.4  274.6  -3.4    154.60    115.31   74       159.4  157.1  160.7  -4.8
u_tx_snap0  274.41    194.58   74       274.5  259.9  276.1  -0.0    157.99    115.60   74       160.6  154.8  162.0  -2.6
u_tx_snap1  275.66    194.33   74       274.6  259.8  276.1  +1.1    158.39    115.34   74       160.7  154.7  162.0  -2.3
u_tx_snap2  278.73    200.83   74       274.6  270.2  276.1  +4.1    159.05    118.54   74       160.6  158.1  162.0  -1.6
u_tx_snap3  278.16    200.83   74       274.7  270.8  276.1  +3.5    159.07    118.53   74       160.6  158.1  162.0  -1.6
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
u_fac       589.9    594.9       596.7    676.5        628.2       549.9
u_mat       583.3    573.2       586.5    641.5        621.3       533.2
u_rx_snap0  589.2    522.9       613.8    541.6        628.4       482.9
u_rx_snap1  588.6    522.3       623.7    699.8        629.8       482.3
u_tx_snap0  627.3    567.6       671.4    675.2        608.8       527.6
u_tx_snap1  608.8    569.8       597.5    641.1        608.8       529.8
u_tx_snap2  514.4    476.6       633.2    662.2        612.0       436.6
u_tx_snap3  567.8    476.9       624.1    672.0        610.0       436.9
==========  =======  ==========  =======  ===========  ==========  =====

An earlier macro clock also takes the same delay from the hold slack of the read paths, whose worst at FF is 163.9
ps (u_rx_snap0).

Hold at FF
----------

The hold slack at FF of every data input, on the global routes of the route stage and at sign-off. The differences
are the sign-off reading less the route stage's, over the macro's pins, and the margin is the route-stage hold
slack that keeps 10 ps at sign-off after the worst difference (10 ps less that difference). The padded pins are
those that a hold buffer (``hold`` and a number) reaches through buffers alone in the routed netlist, and a buffer
counts once for each macro that it reaches. The hold buffer table follows hold buffers alone and so counts only the
pins of the next column. At SS the worst hold slack of a macro input is 105.4 ps at sign-off, and its differences
run from -31.0 to +5.3 ps.

==========  ====  ===========  ==========  ============  ===========  ========  =====  ====  ====  ================
macro       pins  padded pins  hold table  hold buffers  route stage  sign-off  min    mean  max   margin for 10 ps
==========  ====  ===========  ==========  ============  ===========  ========  =====  ====  ====  ================
u_fac       74    74           74          94            32.5         27.7      -9.8   -4.6  +1.0  19.8
u_mat       74    74           74          130           36.7         27.3      -12.3  -5.4  +0.7  22.3
u_rx_snap0  74    52           31          54            41.5         31.6      -17.0  -8.2  -0.8  27.0
u_rx_snap1  74    52           31          53            39.8         30.9      -15.4  -6.7  +0.8  25.4
u_tx_snap0  74    53           47          59            30.6         26.5      -10.1  -5.7  +0.3  20.1
u_tx_snap1  74    54           48          58            29.0         25.4      -9.7   -5.3  +1.1  19.7
u_tx_snap2  74    62           58          82            42.4         34.3      -11.7  -7.5  -2.2  21.7
u_tx_snap3  74    62           58          90            38.0         34.4      -12.3  -8.0  -2.6  22.3
all         592   483          421         492           29.0         25.4      -17.0  -6.4  +1.1  27.0
==========  ====  ===========  ==========  ============  ===========  ========  =====  ====  ====  ================
