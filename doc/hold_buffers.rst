.. Made by make hold-table from scripts/hold_buffers.py.

Hold buffers
============

Hold repair leaves 1,000 buffers in the routed netlist, 1.3% of its 77,779 placed cells (taps and macros not
counted). Their names begin with ``hold`` and a number.

===================  =======
cell                 buffers
===================  =======
BUFx2_ASAP7_75t_R    14
HB1xp67_ASAP7_75t_R  734
HB2xp67_ASAP7_75t_R  40
HB3xp67_ASAP7_75t_R  152
HB4xp67_ASAP7_75t_R  60
all                  1000
===================  =======

A buffer may drive further hold buffers. The 1,000 buffers form 811 buffer chains, each begun by a buffer whose
input no other hold buffer drives:

=================  ======
buffers in series  chains
=================  ======
1                  635
2                  168
3                  8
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
SI       220           237
D        125           148
logic    150           116
macro    447           497
port     0             0
flop SE  1             2
=======  ============  =======

By unit:

=============  ===  ===  =====  =====  ====  =======  ===
unit           SI   D    logic  macro  port  flop SE  all
=============  ===  ===  =====  =====  ====  =======  ===
unnamed cells  0    0    150    0      0     0        150
u_fac          0    0    0      73     0     0        73
u_mat          0    0    0      73     0     0        73
u_rx_snap0     0    0    0      73     0     0        73
u_rx_snap1     0    0    0      73     0     0        73
u_tx_ingress   2    66   0      0      0     0        68
u_solver       60   6    0      0      0     1        67
u_tx_snap1     0    0    0      48     0     0        48
array unit 1   23   23   0      0      0     0        46
u_tx_snap0     0    0    0      46     0     0        46
array unit 3   19   15   0      0      0     0        34
u_tx_snap3     0    0    0      32     0     0        32
u_tx_snap2     0    0    0      29     0     0        29
array unit 2   26   2    0      0      0     0        28
u_builder      25   1    0      0      0     0        26
u_snapshot     21   1    0      0      0     0        22
array unit 0   20   1    0      0      0     0        21
u_read         8    5    0      0      0     0        13
u_array        12   0    0      0      0     0        12
u_ahb_bridge   0    4    0      0      0     0        4
u_out          2    0    0      0      0     0        2
u_scheduler    2    0    0      0      0     0        2
u_reset        0    1    0      0      0     0        1
all            220  125  150    447    0     1        943
=============  ===  ===  =====  =====  ====  =======  ===

0 buffers lead both to scan inputs and to other pins, so their delay is paid on a functional path as well as on the
shift path.

Scan inputs reached, by scan chain:

=====  =======
chain  SI pins
=====  =======
0      14
1      17
2      18
3      31
4      49
5      31
6      33
7      27
8      0
9      0
=====  =======

Worst setup endpoints
---------------------

Of the endpoints of the 100 worst setup paths at SS (see the clock branch tables), 0 have hold buffers right before
the endpoint pin, listed here from the pin backwards.
