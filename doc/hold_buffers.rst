.. Made by make hold-table from scripts/hold_buffers.py.

Hold buffers
============

Hold repair leaves 3,867 buffers in the routed netlist, 4.8% of its 79,746 placed cells (taps and macros not
counted). Their names begin with ``hold`` and a number.

=================  =======
cell               buffers
=================  =======
BUFx2_ASAP7_75t_R  2703
BUFx4_ASAP7_75t_R  1164
all                3867
=================  =======

A buffer may drive further hold buffers. The 3,867 buffers form 2,967 buffer chains, each begun by a buffer whose
input no other hold buffer drives:

=================  ======
buffers in series  chains
=================  ======
1                  2357
2                  392
3                  146
4                  72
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
SI     2360          2612
D      171           256
logic  391           921
macro  112           121
port   0             0
=====  ============  =======

By unit:

=============  ====  ===  =====  =====  ====  ====
unit           SI    D    logic  macro  port  all
=============  ====  ===  =====  =====  ====  ====
u_taps         531   0    0      0      0     531
array unit 1   406   63   0      0      0     469
unnamed cells  0     0    391    0      0     391
u_solver       284   0    0      0      0     284
array unit 2   260   0    0      0      0     260
array unit 0   227   23   0      0      0     250
array unit 3   218   1    0      0      0     219
u_array        146   0    0      0      0     146
u_regs         87    1    0      0      0     88
u_tx_ingress   9     65   0      0      0     74
u_snapshot     59    0    0      0      0     59
u_out          58    0    0      0      0     58
u_tx_snap0     0     0    0      34     0     34
u_tx_snap1     0     0    0      34     0     34
u_fifo         27    2    0      0      0     29
u_builder      21    0    0      0      0     21
u_read         21    0    0      0      0     21
u_ahb_bridge   0     16   0      0      0     16
u_tx_snap2     0     0    0      12     0     12
u_tx_snap3     0     0    0      12     0     12
u_rx_snap0     0     0    0      9      0     9
u_rx_snap1     0     0    0      8      0     8
u_scheduler    6     0    0      0      0     6
u_fac          0     0    0      3      0     3
all            2360  171  391    112    0     3034
=============  ====  ===  =====  =====  ====  ====

43 buffers lead both to scan inputs and to other pins, so their delay is paid on a functional path as well as on
the shift path.

Scan inputs reached, by scan chain:

=====  =======
chain  SI pins
=====  =======
0      192
1      294
2      413
3      321
4      223
5      427
6      339
7      151
8      0
9      0
=====  =======

Worst setup endpoints
---------------------

Of the endpoints of the 100 worst setup paths at SS (see the clock branch tables), 5 have hold buffers right before
the endpoint pin, listed here from the pin backwards.

====  =====  =========================================  ===================================
rank  slack  endpoint                                   hold buffers
====  =====  =========================================  ===================================
1     6.8    u_array.g_unit[1].u_cmac.ri[46]$_DFF_P_/D  hold21079 (BUFx2) hold18522 (BUFx4)
2     15.3   u_array.g_unit[1].u_cmac.ir[41]$_DFF_P_/D  hold21119 (BUFx2) hold20295 (BUFx2)
3     20.5   u_array.g_unit[1].u_cmac.ii[41]$_DFF_P_/D  hold21071 (BUFx2)
4     31.1   u_array.g_unit[1].u_cmac.rr[43]$_DFF_P_/D  hold21077 (BUFx2)
35    40.5   u_array.g_unit[1].u_cmac.ri[44]$_DFF_P_/D  hold20672 (BUFx2)
====  =====  =========================================  ===================================
