.. Made by make hold-table from scripts/hold_buffers.py.

Hold buffers
============

Hold repair leaves 1,361 buffers in the routed netlist, 1.7% of its 78,302 placed cells (taps and macros not
counted). Their names begin with ``hold`` and a number.

===================  =======
cell                 buffers
===================  =======
BUFx2_ASAP7_75t_R    18
HB1xp67_ASAP7_75t_R  998
HB2xp67_ASAP7_75t_R  106
HB3xp67_ASAP7_75t_R  89
HB4xp67_ASAP7_75t_R  150
all                  1361
===================  =======

A buffer may drive further hold buffers. The 1,361 buffers form 837 buffer chains, each begun by a buffer whose
input no other hold buffer drives:

=================  ======
buffers in series  chains
=================  ======
1                  487
2                  199
3                  142
4                  9
=================  ======

Pins reached
------------

Each buffer is followed past further hold buffers to the pins that it finally drives. Such a pin is a scan input
(SI), the data input of a flop (D), an input of a combinational cell (logic), an SRAM pin (macro) or an output
port. The SRAM buses count bit by bit. The unit is the first level of the reached cell's name, with each array unit
counted apart, and cells that synthesis renamed are shown as unnamed. A buffer counts once for each class of pin
that it leads to.

=======  ============  =======
pin      pins reached  buffers
=======  ============  =======
SI       212           214
D        132           252
logic    107           81
macro    561           813
port     0             0
flop SE  12            1
=======  ============  =======

By unit:

=============  ===  ===  =====  =====  ====  =======  ====
unit           SI   D    logic  macro  port  flop SE  all
=============  ===  ===  =====  =====  ====  =======  ====
unnamed cells  0    0    107    0      0     0        107
u_fac          0    0    0      74     0     0        74
u_mat          0    0    0      74     0     0        74
u_rx_snap0     0    0    0      74     0     0        74
u_rx_snap1     0    0    0      74     0     0        74
u_solver       67   7    0      0      0     0        74
u_tx_snap0     0    0    0      71     0     0        71
u_tx_snap1     0    0    0      71     0     0        71
u_tx_ingress   3    66   0      0      0     0        69
u_tx_snap3     0    0    0      62     0     0        62
u_tx_snap2     0    0    0      61     0     0        61
array unit 3   20   22   0      0      0     12       54
array unit 1   28   24   0      0      0     0        52
array unit 2   25   2    0      0      0     0        27
array unit 0   21   2    0      0      0     0        23
u_array        14   0    0      0      0     0        14
u_snapshot     12   0    0      0      0     0        12
u_ahb_bridge   0    9    0      0      0     0        9
u_out          9    0    0      0      0     0        9
u_regs         3    0    0      0      0     0        3
u_builder      2    0    0      0      0     0        2
u_fifo         2    0    0      0      0     0        2
u_read         2    0    0      0      0     0        2
u_taps         2    0    0      0      0     0        2
u_reset        1    0    0      0      0     0        1
u_scheduler    1    0    0      0      0     0        1
all            212  132  107    561    0     12       1024
=============  ===  ===  =====  =====  ====  =======  ====

0 buffers lead both to scan inputs and to other pins, so their delay is paid on a functional path as well as on the
shift path.

Scan inputs reached, by scan chain:

=====  =======
chain  SI pins
=====  =======
0      30
1      47
2      37
3      18
4      9
5      26
6      26
7      18
8      0
9      1
=====  =======

Worst setup endpoints
---------------------

Of the endpoints of the 100 worst setup paths at SS (see the clock branch tables), 0 have hold buffers right before
the endpoint pin, listed here from the pin backwards.
