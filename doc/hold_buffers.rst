.. Made by make hold-table from scripts/hold_buffers.py.

Hold buffers
============

Hold repair leaves 1,079 buffers in the routed netlist, 1.4% of its 79,912 placed cells (taps and macros not
counted). Their names begin with ``hold`` and a number.

===================  =======
cell                 buffers
===================  =======
BUFx2_ASAP7_75t_R    22
BUFx4_ASAP7_75t_R    1
HB1xp67_ASAP7_75t_R  782
HB2xp67_ASAP7_75t_R  66
HB3xp67_ASAP7_75t_R  114
HB4xp67_ASAP7_75t_R  94
all                  1079
===================  =======

A buffer may drive further hold buffers. The 1,079 buffers form 736 buffer chains, each begun by a buffer whose
input no other hold buffer drives:

=================  ======
buffers in series  chains
=================  ======
1                  419
2                  298
3                  19
=================  ======

Pins reached
------------

Each buffer is followed past further hold buffers to the pins that it finally drives. Such a pin is a scan input
(SI), the data input of a flop (D), an input of a combinational cell (logic), an SRAM pin (macro) or an output
port. The SRAM buses count bit by bit. The unit is the first level of the reached cell's name, with each array unit
counted apart, and cells that synthesis renamed are shown as unnamed. A buffer counts once for each class of pin
that it leads to.

===========  ============  =======
pin          pins reached  buffers
===========  ============  =======
SI           144           154
D            167           240
logic        151           167
macro        369           514
port         0             0
flop RESETN  2             2
flop SE      17            4
===========  ============  =======

By unit:

=============  ===  ===  =====  =====  ====  ===========  =======  ===
unit           SI   D    logic  macro  port  flop RESETN  flop SE  all
=============  ===  ===  =====  =====  ====  ===========  =======  ===
unnamed cells  0    0    151    0      0     0            0        151
u_solver       87   4    0      0      0     0            8        99
u_fac          0    0    0      74     0     0            0        74
u_mat          0    0    0      74     0     0            0        74
u_tx_ingress   1    66   0      0      0     0            0        67
u_rx_snap0     0    0    0      61     0     0            0        61
u_rx_snap1     0    0    0      57     0     0            0        57
array unit 1   6    44   0      0      0     0            0        50
u_tx_snap1     0    0    0      31     0     0            0        31
u_tx_snap0     0    0    0      30     0     0            0        30
u_ahb_bridge   0    24   0      0      0     0            0        24
u_tx_snap2     0    0    0      22     0     0            0        22
array unit 2   1    19   0      0      0     0            0        20
u_tx_snap3     0    0    0      20     0     0            0        20
u_fifo         8    1    0      0      0     0            8        17
array unit 0   10   1    0      0      0     0            0        11
u_taps         7    3    0      0      0     0            0        10
array unit 3   4    4    0      0      0     0            1        9
u_builder      5    1    0      0      0     0            0        6
u_regs         6    0    0      0      0     0            0        6
u_array        5    0    0      0      0     0            0        5
u_snapshot     3    0    0      0      0     0            0        3
u_reset        0    0    0      0      0     2            0        2
u_scheduler    1    0    0      0      0     0            0        1
all            144  167  151    369    0     2            17       850
=============  ===  ===  =====  =====  ====  ===========  =======  ===

0 buffers lead both to scan inputs and to other pins, so their delay is paid on a functional path as well as on the
shift path.

Scan inputs reached, by scan chain:

=====  =======
chain  SI pins
=====  =======
0      9
1      6
2      29
3      53
4      11
5      15
6      15
7      5
8      0
9      1
=====  =======

Worst setup endpoints
---------------------

Of the endpoints of the 100 worst setup paths at SS (see the clock branch tables), 0 have hold buffers right before
the endpoint pin, listed here from the pin backwards.
