.. Made by make hold-table from scripts/hold_buffers.py.

Hold buffers
============

Hold repair leaves 986 buffers in the routed netlist, 1.3% of its 76,434 placed cells (taps and macros not
counted). Their names begin with ``hold`` and a number.

===================  =======
cell                 buffers
===================  =======
BUFx2_ASAP7_75t_R    12
HB1xp67_ASAP7_75t_R  675
HB2xp67_ASAP7_75t_R  98
HB3xp67_ASAP7_75t_R  82
HB4xp67_ASAP7_75t_R  119
all                  986
===================  =======

A buffer may drive further hold buffers. The 986 buffers form 705 buffer chains, each begun by a buffer whose input
no other hold buffer drives:

=================  ======
buffers in series  chains
=================  ======
1                  491
2                  149
3                  63
4                  2
=================  ======

Pins reached
------------

Each buffer is followed past further hold buffers to the pins that it finally drives. Such a pin is a scan input
(SI), the data input of a flop (D), an input of a combinational cell (logic), an SRAM pin (macro) or an output
port. The SRAM buses count bit by bit. The unit is the first level of the reached cell's name, with each array unit
counted apart, and cells that synthesis renamed are shown as unnamed. A buffer counts once for each class of pin
that it leads to.

=====  ============  =======
pin    pins reached  buffers
=====  ============  =======
SI     90            102
D      175           297
logic  96            126
macro  421           461
port   0             0
=====  ============  =======

By unit:

=============  ==  ===  =====  =====  ====  ===
unit           SI  D    logic  macro  port  all
=============  ==  ===  =====  =====  ====  ===
unnamed cells  0   0    96     0      0     96
u_tx_ingress   5   75   0      0      0     80
u_fac          0   0    0      74     0     74
u_mat          0   0    0      74     0     74
u_tx_snap2     0   0    0      58     0     58
u_tx_snap3     0   0    0      58     0     58
array unit 3   6   48   0      0      0     54
u_tx_snap1     0   0    0      48     0     48
u_tx_snap0     0   0    0      47     0     47
u_rx_snap0     0   0    0      31     0     31
u_rx_snap1     0   0    0      31     0     31
u_solver       25  6    0      0      0     31
u_out          17  4    0      0      0     21
array unit 0   11  9    0      0      0     20
array unit 2   3   11   0      0      0     14
u_ahb_bridge   0   10   0      0      0     10
u_fifo         1   9    0      0      0     10
array unit 1   5   3    0      0      0     8
u_snapshot     8   0    0      0      0     8
u_array        6   0    0      0      0     6
u_taps         2   0    0      0      0     2
u_read         1   0    0      0      0     1
all            90  175  96     421    0     782
=============  ==  ===  =====  =====  ====  ===

0 buffers lead both to scan inputs and to other pins, so their delay is paid on a functional path as well as on the
shift path.

Scan inputs reached, by scan chain:

=====  =======
chain  SI pins
=====  =======
0      16
1      21
2      4
3      4
4      6
5      24
6      8
7      6
8      0
9      1
=====  =======

Worst setup endpoints
---------------------

Of the endpoints of the 100 worst setup paths at SS (see the clock branch tables), 0 have hold buffers right before
the endpoint pin, listed here from the pin backwards.
