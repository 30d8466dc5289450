.. Made by make hold-table from scripts/hold_buffers.py.

Hold buffers
============

Hold repair leaves 1,081 buffers in the routed netlist, 1.4% of its 78,938 placed cells (taps and macros not
counted). Their names begin with ``hold`` and a number.

===================  =======
cell                 buffers
===================  =======
BUFx2_ASAP7_75t_R    22
HB1xp67_ASAP7_75t_R  812
HB2xp67_ASAP7_75t_R  34
HB3xp67_ASAP7_75t_R  147
HB4xp67_ASAP7_75t_R  66
all                  1081
===================  =======

A buffer may drive further hold buffers. The 1,081 buffers form 798 buffer chains, each begun by a buffer whose
input no other hold buffer drives:

=================  ======
buffers in series  chains
=================  ======
1                  547
2                  219
3                  32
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
SI     176           183
D      159           257
logic  84            108
macro  394           533
port   0             0
=====  ============  =======

By unit:

=============  ===  ===  =====  =====  ====  ===
unit           SI   D    logic  macro  port  all
=============  ===  ===  =====  =====  ====  ===
u_tx_ingress   14   86   0      0      0     100
unnamed cells  0    0    84     0      0     84
u_fac          0    0    0      74     0     74
u_mat          0    0    0      74     0     74
u_tx_snap3     0    0    0      59     0     59
u_rx_snap0     0    0    0      55     0     55
array unit 2   19   34   0      0      0     53
u_tx_snap2     0    0    0      53     0     53
u_rx_snap1     0    0    0      52     0     52
u_solver       41   4    0      0      0     45
array unit 0   22   9    0      0      0     31
array unit 1   26   2    0      0      0     28
array unit 3   18   9    0      0      0     27
u_snapshot     14   0    0      0      0     14
u_tx_snap1     0    0    0      14     0     14
u_tx_snap0     0    0    0      13     0     13
u_ahb_bridge   0    9    0      0      0     9
u_builder      8    0    0      0      0     8
u_out          3    5    0      0      0     8
u_array        6    0    0      0      0     6
u_fifo         2    1    0      0      0     3
u_regs         2    0    0      0      0     2
u_taps         1    0    0      0      0     1
all            176  159  84     394    0     813
=============  ===  ===  =====  =====  ====  ===

0 buffers lead both to scan inputs and to other pins, so their delay is paid on a functional path as well as on the
shift path.

Scan inputs reached, by scan chain:

=====  =======
chain  SI pins
=====  =======
0      19
1      25
2      13
3      12
4      15
5      30
6      27
7      35
8      0
9      0
=====  =======

Worst setup endpoints
---------------------

Of the endpoints of the 100 worst setup paths at SS (see the clock branch tables), 0 have hold buffers right before
the endpoint pin, listed here from the pin backwards.
