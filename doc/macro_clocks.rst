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
u_fac       265.58    184.39   74       277.4  267.7  282.6  -11.8   150.83    108.73   74       163.2  157.8  167.0  -12.4
u_mat       266.88    184.20   74       278.3  271.4  282.9  -11.4   151.32    108.53   74       163.8  159.2  167.4  -12.5
u_rx_snap0  276.51    200.92   74       272.2  269.3  273.1  +4.3    160.55    120.47   74       158.9  157.8  160.8  +1.7
u_rx_snap1  275.14    201.16   74       272.0  261.8  273.1  +3.2    159.94    120.71   74       158.7  154.3  159.6  +1.2
u_tx_snap0  269.74    191.62   74       274.8  273.8  277.6  -5.1    155.82    114.88   74       160.6  159.5  163.7  -4.8
u_tx_snap1  272.76    192.27   74       274.6  266.8  275.8  -1.8    158.43    115.48   74       160.5  157.6  161.6  -2.0
u_tx_snap2  270.51    192.77   74       274.7  270.4  275.8  -4.2    157.00    115.85   74       160.6  159.5  161.6  -3.6
u_tx_snap3  273.12    193.44   74       274.8  271.6  275.8  -1.6    158.51    116.49   74       160.6  159.5  165.0  -2.1
==========  ========  =======  =======  =====  =====  =====  ======  ========  =======  =======  =====  =====  =====  ======

The gate column is the arrival at the gate's clock pin. At FF the macros' clock latency is 58% of that at SS, so a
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
u_fac       586.6    610.3       623.9    664.4        633.8       546.6
u_mat       598.5    610.2       638.0    532.9        629.9       492.9
u_rx_snap0  630.1    607.0       681.6    707.9        623.0       567.0
u_rx_snap1  629.6    606.4       593.4    696.8        630.7       553.4
u_tx_snap0  637.5    485.5       671.6    676.6        627.4       445.5
u_tx_snap1  626.5    489.0       666.4    691.9        625.9       449.0
u_tx_snap2  618.5    577.1       649.5    655.1        577.2       537.1
u_tx_snap3  613.1    565.2       580.3    671.4        622.1       525.2
==========  =======  ==========  =======  ===========  ==========  =====

An earlier macro clock also takes the same delay from the hold slack of the read paths, whose worst at FF is 157.3
ps (u_fac).

Hold at FF
----------

The hold slack at FF of every data input, on the global routes of the route stage and at sign-off. The differences
are the sign-off reading less the route stage's, over the macro's pins, and the margin is the route-stage hold
slack that keeps 10 ps at sign-off after the worst difference (10 ps less that difference). The padded pins are
those that a hold buffer (``hold`` and a number) reaches through buffers alone in the routed netlist, and a buffer
counts once for each macro that it reaches. The hold buffer table follows hold buffers alone and so counts only the
pins of the next column. At SS the worst hold slack of a macro input is 98.2 ps at sign-off, and its differences
run from -40.0 to +5.7 ps.

==========  ====  ===========  ==========  ============  ===========  ========  =====  ====  ====  ================
macro       pins  padded pins  hold table  hold buffers  route stage  sign-off  min    mean  max   margin for 10 ps
==========  ====  ===========  ==========  ============  ===========  ========  =====  ====  ====  ================
u_fac       74    73           73          83            32.1         15.7      -17.9  -8.8  -5.0  27.9
u_mat       74    73           73          86            32.7         21.6      -18.3  -8.6  -4.8  28.3
u_rx_snap0  74    73           73          146           25.8         22.9      -5.5   -2.9  -0.7  15.5
u_rx_snap1  74    73           73          153           28.3         25.8      -7.8   -2.6  -0.6  17.8
u_tx_snap0  74    47           46          51            26.9         19.0      -10.3  -3.2  +2.2  20.3
u_tx_snap1  74    49           48          57            28.8         26.7      -7.5   -2.8  +2.9  17.5
u_tx_snap2  74    33           29          35            24.1         24.0      -11.0  -2.1  +4.9  21.0
u_tx_snap3  74    36           32          37            25.7         25.8      -8.7   -1.2  +5.0  18.7
all         592   457          447         501           24.1         15.7      -18.3  -4.0  +5.0  28.3
==========  ====  ===========  ==========  ============  ===========  ========  =====  ====  ====  ================
