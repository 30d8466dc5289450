.. Made by make spare-table from scripts/spare_table.py, from 6_final.def.

Spare cells
===========

The layout of ``im2c`` carries 708 spare cells (623 gates and 85 D flip-flops), so that a later fix can be made in
metal alone. The spare stage adds 1% of the logic cells that placement leaves, which is 0.9% of the 79,072 other
logic cells of this layout once the clock trees and the repairs have added theirs. The spares stand in 128
clusters, each around a tie-low cell that holds all their inputs at 0, clock pins included. Their outputs are open.
Every spare is named ``spare_<kind>_<n>``, and each tie cell ``spare_tie_<n>`` with its net ``spare_tie_net_<n>``.
The spares are on no scan chain and no clock net, and the repairs after their stage leave the gates and tie cells
alone. The flops are left free for the tree builder, which stops on a held flop.

``make spare-check`` finds every spare of the list that the spare stage wrote (``spares.tsv`` in the build folder)
in the final layout, with its master, its inputs on its own tie net and its output open, and fails otherwise.

Metal-only changes
------------------

A fix made in metal alone changes signal wires and vias on M1 to M7 (V1 to V6) and nothing else. The base layers of
every cell stay as they are in this release: all that the cell library draws below M1, V0 included, and the cells'
own M1 shapes, for logic, spares, taps and fill alike. The supply stays too: the rails on M1 and M2, the straps on
M7, the mesh on M8 and M9 with the block's supply pins on M9, and the vias between them. Signal routing otherwise
keeps to M2 to M7, and M1 only reaches the cells' pins.

A fix takes the spares nearest to the logic that it changes. Each spare input that it uses is cut from the tie net
and wired to its new driver, the other inputs stay tied, and the output is wired to its loads. A spare flop that
joins a clock domain hangs on the nearest leaf net of that clock's tree. The sign-off's frozen check holds the fix
to this, with this release's final layout as its start and ``keep = ["base_layers"]``.

Types
-----

The library has no 2:1 mux. An AO22 spare with an inverter spare of its cluster serves as one.

=====  ====================  =======================================================  =====
kind   master                function                                                 count
=====  ====================  =======================================================  =====
nand2  NAND2x1_ASAP7_75t_R   2-input NAND                                             113
nor2   NOR2x1_ASAP7_75t_R    2-input NOR                                              113
inv    INVx1_ASAP7_75t_R     inverter                                                 99
buf    BUFx2_ASAP7_75t_R     buffer                                                   71
ao21   AO21x1_ASAP7_75t_R    (A1 & A2) | B                                            57
ao22   AO22x1_ASAP7_75t_R    (A1 & A2) | (B1 & B2), a 2:1 mux with an inverter spare  71
oa21   OA21x2_ASAP7_75t_R    (A1 | A2) & B                                            57
oa22   OA22x2_ASAP7_75t_R    (A1 | A2) & (B1 | B2)                                    42
dff    DFFHQNx1_ASAP7_75t_R  D flip-flop on the rising edge, output QN                85
tie    TIELOx1_ASAP7_75t_R   tie-low, holds the inputs of its cluster                 128
=====  ====================  =======================================================  =====

Places
------

The clusters stand on a grid of tiles of about 20 um over the core. A tile that holds 100 placed cells or more
named after ``u_array`` or ``u_solver`` has a cluster in each quarter, any other tile one at its centre, and no
cluster lies on a macro or its halo. So the spares are densest over the array and the solver logic:

====================  ========  =====  =====
tiles                 clusters  gates  flops
====================  ========  =====  =====
CMAC array (u_array)  78        378    53
solver (u_solver)     25        120    18
rest of the core      25        125    14
====================  ========  =====  =====

Spares, gates and flops, in each sixth of the die (83.2 x 62.4 um):

=====  ====  ======  ====
half   west  middle  east
=====  ====  ======  ====
north  132   161     139
south  22    39      215
=====  ====  ======  ====

Every spare and tie cell, with the lower left corner of its placement in um:

===============  ====================  =======  =======
name             master                x        y
===============  ====================  =======  =======
spare_tie_0      TIELOx1_ASAP7_75t_R   133.704  11.610
spare_buf_0      BUFx2_ASAP7_75t_R     135.864  11.880
spare_dff_0      DFFHQNx1_ASAP7_75t_R  134.784  11.880
spare_inv_0      INVx1_ASAP7_75t_R     134.622  11.880
spare_nand2_0    NAND2x1_ASAP7_75t_R   133.866  11.610
spare_nor2_0     NOR2x1_ASAP7_75t_R    134.514  12.420
spare_tie_1      TIELOx1_ASAP7_75t_R   174.474  12.150
spare_ao21_0     AO21x1_ASAP7_75t_R    175.284  12.150
spare_ao22_0     AO22x1_ASAP7_75t_R    174.798  11.610
spare_nand2_1    NAND2x1_ASAP7_75t_R   176.796  11.880
spare_nor2_1     NOR2x1_ASAP7_75t_R    177.120  11.880
spare_oa21_0     OA21x2_ASAP7_75t_R    175.446  11.610
spare_oa22_0     OA22x2_ASAP7_75t_R    176.256  11.880
spare_tie_2      TIELOx1_ASAP7_75t_R   190.080  6.750
spare_ao22_1     AO22x1_ASAP7_75t_R    192.132  7.020
spare_buf_1      BUFx2_ASAP7_75t_R     190.836  7.020
spare_dff_1      DFFHQNx1_ASAP7_75t_R  189.216  7.020
spare_inv_1      INVx1_ASAP7_75t_R     190.242  6.750
spare_nand2_2    NAND2x1_ASAP7_75t_R   193.428  7.020
spare_tie_3      TIELOx1_ASAP7_75t_R   200.070  7.020
spare_ao21_1     AO21x1_ASAP7_75t_R    200.718  7.020
spare_dff_2      DFFHQNx1_ASAP7_75t_R  201.420  7.020
spare_inv_2      INVx1_ASAP7_75t_R     200.556  7.020
spare_nand2_3    NAND2x1_ASAP7_75t_R   202.500  7.020
spare_nor2_2     NOR2x1_ASAP7_75t_R    200.232  7.020
spare_oa21_1     OA21x2_ASAP7_75t_R    201.042  7.020
spare_tie_4      TIELOx1_ASAP7_75t_R   190.188  16.470
spare_ao22_2     AO22x1_ASAP7_75t_R    191.430  17.010
spare_buf_2      BUFx2_ASAP7_75t_R     191.322  17.280
spare_inv_3      INVx1_ASAP7_75t_R     191.160  17.280
spare_nor2_3     NOR2x1_ASAP7_75t_R    190.026  17.280
spare_oa22_1     OA22x2_ASAP7_75t_R    191.106  16.470
spare_tie_5      TIELOx1_ASAP7_75t_R   200.286  17.010
spare_ao21_2     AO21x1_ASAP7_75t_R    202.122  17.010
spare_dff_3      DFFHQNx1_ASAP7_75t_R  201.042  16.740
spare_inv_4      INVx1_ASAP7_75t_R     202.824  17.010
spare_nand2_4    NAND2x1_ASAP7_75t_R   200.448  17.010
spare_nor2_4     NOR2x1_ASAP7_75t_R    200.502  17.280
spare_oa21_2     OA21x2_ASAP7_75t_R    202.446  17.010
spare_tie_6      TIELOx1_ASAP7_75t_R   210.276  7.020
spare_ao22_3     AO22x1_ASAP7_75t_R    210.924  7.290
spare_buf_3      BUFx2_ASAP7_75t_R     211.572  7.290
spare_dff_4      DFFHQNx1_ASAP7_75t_R  211.464  5.940
spare_nand2_5    NAND2x1_ASAP7_75t_R   210.438  7.020
spare_nor2_5     NOR2x1_ASAP7_75t_R    210.600  7.290
spare_tie_7      TIELOx1_ASAP7_75t_R   220.806  7.290
spare_ao21_3     AO21x1_ASAP7_75t_R    222.318  6.480
spare_inv_5      INVx1_ASAP7_75t_R     220.968  7.290
spare_nand2_6    NAND2x1_ASAP7_75t_R   221.076  5.940
spare_nor2_6     NOR2x1_ASAP7_75t_R    221.400  5.940
spare_oa21_3     OA21x2_ASAP7_75t_R    222.804  6.750
spare_oa22_2     OA22x2_ASAP7_75t_R    221.346  7.560
spare_tie_8      TIELOx1_ASAP7_75t_R   210.438  17.010
spare_ao22_4     AO22x1_ASAP7_75t_R    210.870  17.280
spare_buf_4      BUFx2_ASAP7_75t_R     210.600  17.010
spare_dff_5      DFFHQNx1_ASAP7_75t_R  210.870  16.740
spare_inv_6      INVx1_ASAP7_75t_R     212.436  17.010
spare_nand2_7    NAND2x1_ASAP7_75t_R   212.598  17.010
spare_tie_9      TIELOx1_ASAP7_75t_R   220.320  17.280
spare_buf_5      BUFx2_ASAP7_75t_R     222.966  17.010
spare_dff_6      DFFHQNx1_ASAP7_75t_R  221.886  17.010
spare_inv_7      INVx1_ASAP7_75t_R     222.156  17.280
spare_nand2_8    NAND2x1_ASAP7_75t_R   221.022  17.010
spare_nor2_7     NOR2x1_ASAP7_75t_R    220.914  17.550
spare_nor2_8     NOR2x1_ASAP7_75t_R    221.400  17.280
spare_tie_10     TIELOx1_ASAP7_75t_R   236.142  11.880
spare_ao21_4     AO21x1_ASAP7_75t_R    236.790  11.880
spare_ao22_5     AO22x1_ASAP7_75t_R    236.304  11.880
spare_nand2_9    NAND2x1_ASAP7_75t_R   238.032  11.880
spare_oa21_4     OA21x2_ASAP7_75t_R    237.114  11.880
spare_oa22_3     OA22x2_ASAP7_75t_R    237.492  11.880
spare_tie_11     TIELOx1_ASAP7_75t_R   133.434  32.400
spare_ao22_6     AO22x1_ASAP7_75t_R    135.324  31.860
spare_buf_6      BUFx2_ASAP7_75t_R     135.756  31.590
spare_dff_7      DFFHQNx1_ASAP7_75t_R  134.190  31.860
spare_inv_8      INVx1_ASAP7_75t_R     134.028  31.860
spare_nand2_10   NAND2x1_ASAP7_75t_R   136.350  32.400
spare_nor2_9     NOR2x1_ASAP7_75t_R    133.704  31.860
spare_tie_12     TIELOx1_ASAP7_75t_R   169.398  27.270
spare_ao21_5     AO21x1_ASAP7_75t_R    170.208  27.000
spare_dff_8      DFFHQNx1_ASAP7_75t_R  171.396  27.000
spare_inv_9      INVx1_ASAP7_75t_R     170.046  27.000
spare_nor2_10    NOR2x1_ASAP7_75t_R    169.776  26.730
spare_oa21_5     OA21x2_ASAP7_75t_R    170.532  27.270
spare_tie_13     TIELOx1_ASAP7_75t_R   179.766  27.000
spare_ao22_7     AO22x1_ASAP7_75t_R    181.872  27.000
spare_buf_7      BUFx2_ASAP7_75t_R     181.602  26.730
spare_inv_10     INVx1_ASAP7_75t_R     181.602  27.270
spare_nand2_11   NAND2x1_ASAP7_75t_R   179.928  27.000
spare_nor2_11    NOR2x1_ASAP7_75t_R    180.252  27.000
spare_oa22_4     OA22x2_ASAP7_75t_R    181.332  27.000
spare_tie_14     TIELOx1_ASAP7_75t_R   169.452  37.260
spare_ao21_6     AO21x1_ASAP7_75t_R    171.450  36.990
spare_dff_9      DFFHQNx1_ASAP7_75t_R  170.262  36.450
spare_nand2_12   NAND2x1_ASAP7_75t_R   169.614  37.260
spare_nor2_12    NOR2x1_ASAP7_75t_R    170.208  37.260
spare_oa21_6     OA21x2_ASAP7_75t_R    171.720  37.260
spare_tie_15     TIELOx1_ASAP7_75t_R   179.388  36.990
spare_ao22_8     AO22x1_ASAP7_75t_R    180.846  37.260
spare_buf_8      BUFx2_ASAP7_75t_R     180.576  37.260
spare_dff_10     DFFHQNx1_ASAP7_75t_R  180.792  37.800
spare_inv_11     INVx1_ASAP7_75t_R     180.090  37.260
spare_nand2_13   NAND2x1_ASAP7_75t_R   179.766  36.720
spare_nor2_13    NOR2x1_ASAP7_75t_R    180.252  37.260
spare_tie_16     TIELOx1_ASAP7_75t_R   190.026  25.920
spare_ao21_7     AO21x1_ASAP7_75t_R    191.430  27.000
spare_inv_12     INVx1_ASAP7_75t_R     190.134  27.270
spare_nand2_14   NAND2x1_ASAP7_75t_R   189.648  27.000
spare_nor2_14    NOR2x1_ASAP7_75t_R    191.052  27.000
spare_oa21_7     OA21x2_ASAP7_75t_R    191.754  27.000
spare_oa22_5     OA22x2_ASAP7_75t_R    191.484  27.270
spare_tie_17     TIELOx1_ASAP7_75t_R   200.124  27.270
spare_ao22_9     AO22x1_ASAP7_75t_R    200.556  27.270
spare_buf_9      BUFx2_ASAP7_75t_R     200.286  27.270
spare_dff_11     DFFHQNx1_ASAP7_75t_R  202.014  27.000
spare_inv_13     INVx1_ASAP7_75t_R     202.716  27.540
spare_nand2_15   NAND2x1_ASAP7_75t_R   202.392  26.460
spare_tie_18     TIELOx1_ASAP7_75t_R   189.810  36.990
spare_buf_10     BUFx2_ASAP7_75t_R     192.726  37.260
spare_dff_12     DFFHQNx1_ASAP7_75t_R  191.214  36.450
spare_inv_14     INVx1_ASAP7_75t_R     191.052  37.530
spare_nand2_16   NAND2x1_ASAP7_75t_R   190.728  36.720
spare_nor2_15    NOR2x1_ASAP7_75t_R    190.404  36.720
spare_nor2_16    NOR2x1_ASAP7_75t_R    190.728  37.530
spare_tie_19     TIELOx1_ASAP7_75t_R   200.340  37.530
spare_ao21_8     AO21x1_ASAP7_75t_R    200.988  37.530
spare_ao22_10    AO22x1_ASAP7_75t_R    200.502  37.530
spare_nand2_17   NAND2x1_ASAP7_75t_R   202.446  37.260
spare_oa21_8     OA21x2_ASAP7_75t_R    201.312  37.530
spare_oa22_6     OA22x2_ASAP7_75t_R    201.528  36.720
spare_tie_20     TIELOx1_ASAP7_75t_R   210.006  27.000
spare_ao22_11    AO22x1_ASAP7_75t_R    212.436  27.000
spare_buf_11     BUFx2_ASAP7_75t_R     212.004  27.270
spare_dff_13     DFFHQNx1_ASAP7_75t_R  210.168  27.000
spare_inv_15     INVx1_ASAP7_75t_R     210.762  26.730
spare_nand2_18   NAND2x1_ASAP7_75t_R   212.760  27.270
spare_nor2_17    NOR2x1_ASAP7_75t_R    210.438  26.730
spare_tie_21     TIELOx1_ASAP7_75t_R   220.320  27.270
spare_ao21_9     AO21x1_ASAP7_75t_R    221.400  26.730
spare_dff_14     DFFHQNx1_ASAP7_75t_R  222.102  26.730
spare_inv_16     INVx1_ASAP7_75t_R     221.184  27.540
spare_nor2_18    NOR2x1_ASAP7_75t_R    220.860  27.540
spare_oa21_9     OA21x2_ASAP7_75t_R    221.724  26.730
spare_tie_22     TIELOx1_ASAP7_75t_R   210.330  37.530
spare_ao22_12    AO22x1_ASAP7_75t_R    212.328  37.530
spare_buf_12     BUFx2_ASAP7_75t_R     212.058  37.530
spare_inv_17     INVx1_ASAP7_75t_R     211.896  36.720
spare_nand2_19   NAND2x1_ASAP7_75t_R   210.708  36.450
spare_nor2_19    NOR2x1_ASAP7_75t_R    211.032  36.450
spare_oa22_7     OA22x2_ASAP7_75t_R    211.356  36.720
spare_tie_23     TIELOx1_ASAP7_75t_R   220.320  37.260
spare_ao21_10    AO21x1_ASAP7_75t_R    222.966  37.530
spare_dff_15     DFFHQNx1_ASAP7_75t_R  221.886  37.530
spare_nand2_20   NAND2x1_ASAP7_75t_R   221.076  37.260
spare_nor2_20    NOR2x1_ASAP7_75t_R    221.022  37.530
spare_oa21_10    OA21x2_ASAP7_75t_R    223.452  37.260
spare_tie_24     TIELOx1_ASAP7_75t_R   235.872  32.400
spare_ao22_13    AO22x1_ASAP7_75t_R    237.114  32.130
spare_buf_13     BUFx2_ASAP7_75t_R     237.114  31.860
spare_dff_16     DFFHQNx1_ASAP7_75t_R  237.600  32.130
spare_inv_18     INVx1_ASAP7_75t_R     236.034  32.400
spare_nand2_21   NAND2x1_ASAP7_75t_R   236.034  31.860
spare_nor2_21    NOR2x1_ASAP7_75t_R    236.358  31.860
spare_tie_25     TIELOx1_ASAP7_75t_R   11.448   52.110
spare_ao21_11    AO21x1_ASAP7_75t_R    12.960   52.380
spare_inv_19     INVx1_ASAP7_75t_R     11.610   52.110
spare_nand2_22   NAND2x1_ASAP7_75t_R   11.772   52.110
spare_nor2_22    NOR2x1_ASAP7_75t_R    12.096   52.110
spare_oa22_8     OA22x2_ASAP7_75t_R    12.420   52.380
spare_tie_26     TIELOx1_ASAP7_75t_R   31.266   52.380
spare_ao22_14    AO22x1_ASAP7_75t_R    32.184   52.650
spare_buf_14     BUFx2_ASAP7_75t_R     31.698   52.110
spare_dff_17     DFFHQNx1_ASAP7_75t_R  32.454   51.570
spare_inv_20     INVx1_ASAP7_75t_R     33.750   51.840
spare_nand2_23   NAND2x1_ASAP7_75t_R   33.804   52.650
spare_oa21_11    OA21x2_ASAP7_75t_R    31.428   52.380
spare_tie_27     TIELOx1_ASAP7_75t_R   51.732   52.380
spare_dff_18     DFFHQNx1_ASAP7_75t_R  54.594   52.110
spare_inv_21     INVx1_ASAP7_75t_R     53.028   52.110
spare_nand2_24   NAND2x1_ASAP7_75t_R   52.326   52.380
spare_nor2_23    NOR2x1_ASAP7_75t_R    52.002   52.380
spare_nor2_24    NOR2x1_ASAP7_75t_R    52.704   52.110
spare_tie_28     TIELOx1_ASAP7_75t_R   72.360   52.650
spare_ao21_12    AO21x1_ASAP7_75t_R    73.278   52.380
spare_ao22_15    AO22x1_ASAP7_75t_R    72.792   52.380
spare_buf_15     BUFx2_ASAP7_75t_R     72.522   52.380
spare_nand2_25   NAND2x1_ASAP7_75t_R   74.520   52.110
spare_oa21_12    OA21x2_ASAP7_75t_R    73.602   52.380
spare_oa22_9     OA22x2_ASAP7_75t_R    73.980   52.110
spare_tie_29     TIELOx1_ASAP7_75t_R   92.826   52.380
spare_ao22_16    AO22x1_ASAP7_75t_R    94.932   52.110
spare_buf_16     BUFx2_ASAP7_75t_R     94.662   52.650
spare_dff_19     DFFHQNx1_ASAP7_75t_R  93.366   51.840
spare_inv_22     INVx1_ASAP7_75t_R     93.042   52.380
spare_nor2_25    NOR2x1_ASAP7_75t_R    92.988   52.650
spare_tie_30     TIELOx1_ASAP7_75t_R   113.184  52.110
spare_ao21_13    AO21x1_ASAP7_75t_R    114.156  52.110
spare_dff_20     DFFHQNx1_ASAP7_75t_R  115.290  51.570
spare_inv_23     INVx1_ASAP7_75t_R     113.994  52.110
spare_nand2_26   NAND2x1_ASAP7_75t_R   113.346  52.110
spare_nor2_26    NOR2x1_ASAP7_75t_R    113.670  52.110
spare_oa21_13    OA21x2_ASAP7_75t_R    114.480  52.110
spare_tie_31     TIELOx1_ASAP7_75t_R   133.812  52.380
spare_ao22_17    AO22x1_ASAP7_75t_R    135.756  52.110
spare_buf_17     BUFx2_ASAP7_75t_R     135.324  52.380
spare_inv_24     INVx1_ASAP7_75t_R     135.162  52.380
spare_nand2_27   NAND2x1_ASAP7_75t_R   133.974  52.380
spare_nor2_27    NOR2x1_ASAP7_75t_R    134.298  52.380
spare_oa22_10    OA22x2_ASAP7_75t_R    134.622  52.380
spare_tie_32     TIELOx1_ASAP7_75t_R   148.932  57.240
spare_ao21_14    AO21x1_ASAP7_75t_R    150.930  57.240
spare_dff_21     DFFHQNx1_ASAP7_75t_R  149.850  57.240
spare_nand2_28   NAND2x1_ASAP7_75t_R   149.202  57.510
spare_nor2_28    NOR2x1_ASAP7_75t_R    149.526  57.240
spare_oa21_14    OA21x2_ASAP7_75t_R    151.254  57.240
spare_tie_33     TIELOx1_ASAP7_75t_R   158.922  57.240
spare_ao22_18    AO22x1_ASAP7_75t_R    159.570  57.240
spare_buf_18     BUFx2_ASAP7_75t_R     159.786  57.780
spare_dff_22     DFFHQNx1_ASAP7_75t_R  161.460  58.050
spare_inv_25     INVx1_ASAP7_75t_R     159.084  57.240
spare_nand2_29   NAND2x1_ASAP7_75t_R   159.246  57.240
spare_nor2_29    NOR2x1_ASAP7_75t_R    159.462  57.780
spare_tie_34     TIELOx1_ASAP7_75t_R   169.884  47.250
spare_ao21_15    AO21x1_ASAP7_75t_R    171.450  47.520
spare_inv_26     INVx1_ASAP7_75t_R     170.046  47.250
spare_nand2_30   NAND2x1_ASAP7_75t_R   170.208  47.250
spare_nor2_30    NOR2x1_ASAP7_75t_R    170.532  47.250
spare_oa22_11    OA22x2_ASAP7_75t_R    170.586  47.520
spare_tie_35     TIELOx1_ASAP7_75t_R   179.712  47.250
spare_ao22_19    AO22x1_ASAP7_75t_R    180.360  46.980
spare_buf_19     BUFx2_ASAP7_75t_R     180.252  47.250
spare_dff_23     DFFHQNx1_ASAP7_75t_R  181.062  47.250
spare_inv_27     INVx1_ASAP7_75t_R     181.602  46.980
spare_nand2_31   NAND2x1_ASAP7_75t_R   181.764  46.980
spare_oa21_15    OA21x2_ASAP7_75t_R    179.874  47.250
spare_tie_36     TIELOx1_ASAP7_75t_R   169.560  57.240
spare_dff_24     DFFHQNx1_ASAP7_75t_R  170.964  58.320
spare_inv_28     INVx1_ASAP7_75t_R     170.424  57.240
spare_nand2_32   NAND2x1_ASAP7_75t_R   170.046  57.240
spare_nor2_31    NOR2x1_ASAP7_75t_R    169.722  57.240
spare_nor2_32    NOR2x1_ASAP7_75t_R    170.316  56.970
spare_tie_37     TIELOx1_ASAP7_75t_R   179.712  57.240
spare_ao21_16    AO21x1_ASAP7_75t_R    180.630  57.240
spare_ao22_20    AO22x1_ASAP7_75t_R    180.144  57.240
spare_buf_20     BUFx2_ASAP7_75t_R     179.874  57.240
spare_nand2_33   NAND2x1_ASAP7_75t_R   181.926  57.510
spare_oa21_16    OA21x2_ASAP7_75t_R    181.008  56.970
spare_oa22_12    OA22x2_ASAP7_75t_R    181.386  56.970
spare_tie_38     TIELOx1_ASAP7_75t_R   189.972  47.250
spare_ao22_21    AO22x1_ASAP7_75t_R    191.970  47.250
spare_buf_21     BUFx2_ASAP7_75t_R     191.700  47.250
spare_dff_25     DFFHQNx1_ASAP7_75t_R  190.620  47.250
spare_inv_29     INVx1_ASAP7_75t_R     190.458  47.250
spare_nor2_33    NOR2x1_ASAP7_75t_R    190.134  47.250
spare_tie_39     TIELOx1_ASAP7_75t_R   200.070  46.980
spare_ao21_17    AO21x1_ASAP7_75t_R    201.042  47.520
spare_dff_26     DFFHQNx1_ASAP7_75t_R  201.744  47.250
spare_inv_30     INVx1_ASAP7_75t_R     201.042  47.250
spare_nand2_34   NAND2x1_ASAP7_75t_R   200.232  46.980
spare_nor2_34    NOR2x1_ASAP7_75t_R    200.556  46.980
spare_oa21_17    OA21x2_ASAP7_75t_R    201.690  46.980
spare_tie_40     TIELOx1_ASAP7_75t_R   190.350  57.240
spare_buf_22     BUFx2_ASAP7_75t_R     192.078  57.240
spare_inv_31     INVx1_ASAP7_75t_R     191.916  57.240
spare_nand2_35   NAND2x1_ASAP7_75t_R   190.512  57.240
spare_nor2_35    NOR2x1_ASAP7_75t_R    190.836  57.240
spare_oa22_13    OA22x2_ASAP7_75t_R    191.376  57.240
spare_tie_41     TIELOx1_ASAP7_75t_R   200.286  57.510
spare_ao21_18    AO21x1_ASAP7_75t_R    202.608  56.970
spare_ao22_22    AO22x1_ASAP7_75t_R    199.098  57.510
spare_dff_27     DFFHQNx1_ASAP7_75t_R  200.988  58.050
spare_nand2_36   NAND2x1_ASAP7_75t_R   200.718  57.240
spare_nor2_36    NOR2x1_ASAP7_75t_R    200.772  57.510
spare_oa21_18    OA21x2_ASAP7_75t_R    202.068  56.970
spare_tie_42     TIELOx1_ASAP7_75t_R   210.816  47.520
spare_ao22_23    AO22x1_ASAP7_75t_R    211.572  47.520
spare_buf_23     BUFx2_ASAP7_75t_R     211.572  47.790
spare_inv_32     INVx1_ASAP7_75t_R     210.978  47.520
spare_nand2_37   NAND2x1_ASAP7_75t_R   211.140  47.520
spare_nor2_37    NOR2x1_ASAP7_75t_R    211.248  47.790
spare_tie_43     TIELOx1_ASAP7_75t_R   220.752  47.250
spare_ao21_19    AO21x1_ASAP7_75t_R    222.858  47.520
spare_dff_28     DFFHQNx1_ASAP7_75t_R  220.590  46.440
spare_inv_33     INVx1_ASAP7_75t_R     221.508  47.520
spare_nand2_38   NAND2x1_ASAP7_75t_R   221.670  47.520
spare_nor2_38    NOR2x1_ASAP7_75t_R    222.156  47.520
spare_oa22_14    OA22x2_ASAP7_75t_R    222.210  46.710
spare_tie_44     TIELOx1_ASAP7_75t_R   210.330  57.510
spare_ao22_24    AO22x1_ASAP7_75t_R    211.788  57.240
spare_buf_24     BUFx2_ASAP7_75t_R     210.978  57.240
spare_dff_29     DFFHQNx1_ASAP7_75t_R  211.734  57.510
spare_inv_34     INVx1_ASAP7_75t_R     212.814  57.510
spare_oa21_19    OA21x2_ASAP7_75t_R    210.492  57.510
spare_tie_45     TIELOx1_ASAP7_75t_R   220.536  57.510
spare_dff_30     DFFHQNx1_ASAP7_75t_R  222.156  57.510
spare_inv_35     INVx1_ASAP7_75t_R     221.994  57.240
spare_nand2_39   NAND2x1_ASAP7_75t_R   220.698  57.510
spare_nand2_40   NAND2x1_ASAP7_75t_R   221.346  57.510
spare_nor2_39    NOR2x1_ASAP7_75t_R    221.022  57.510
spare_nor2_40    NOR2x1_ASAP7_75t_R    221.670  57.510
spare_tie_46     TIELOx1_ASAP7_75t_R   230.796  46.980
spare_ao21_20    AO21x1_ASAP7_75t_R    231.984  47.520
spare_ao22_25    AO22x1_ASAP7_75t_R    231.228  46.980
spare_buf_25     BUFx2_ASAP7_75t_R     230.958  46.980
spare_oa21_20    OA21x2_ASAP7_75t_R    232.308  47.250
spare_oa22_15    OA22x2_ASAP7_75t_R    233.064  46.980
spare_tie_47     TIELOx1_ASAP7_75t_R   239.976  47.520
spare_ao22_26    AO22x1_ASAP7_75t_R    243.756  47.250
spare_buf_26     BUFx2_ASAP7_75t_R     242.838  47.250
spare_dff_31     DFFHQNx1_ASAP7_75t_R  241.704  46.710
spare_inv_36     INVx1_ASAP7_75t_R     241.542  46.710
spare_nand2_41   NAND2x1_ASAP7_75t_R   241.110  46.710
spare_nor2_41    NOR2x1_ASAP7_75t_R    242.352  48.060
spare_tie_48     TIELOx1_ASAP7_75t_R   230.742  57.510
spare_ao21_21    AO21x1_ASAP7_75t_R    231.660  57.240
spare_dff_32     DFFHQNx1_ASAP7_75t_R  232.740  57.510
spare_inv_37     INVx1_ASAP7_75t_R     231.498  57.240
spare_nand2_42   NAND2x1_ASAP7_75t_R   230.850  57.240
spare_nor2_42    NOR2x1_ASAP7_75t_R    231.174  57.240
spare_oa21_21    OA21x2_ASAP7_75t_R    232.038  56.970
spare_tie_49     TIELOx1_ASAP7_75t_R   241.920  57.240
spare_buf_27     BUFx2_ASAP7_75t_R     243.000  57.780
spare_inv_38     INVx1_ASAP7_75t_R     242.838  57.780
spare_nand2_43   NAND2x1_ASAP7_75t_R   242.082  57.240
spare_nor2_43    NOR2x1_ASAP7_75t_R    242.298  57.780
spare_oa22_16    OA22x2_ASAP7_75t_R    242.406  57.240
spare_tie_50     TIELOx1_ASAP7_75t_R   10.530   72.900
spare_ao21_22    AO21x1_ASAP7_75t_R    12.906   72.090
spare_ao22_27    AO22x1_ASAP7_75t_R    10.692   72.900
spare_dff_33     DFFHQNx1_ASAP7_75t_R  12.042   72.900
spare_nand2_44   NAND2x1_ASAP7_75t_R   11.394   72.900
spare_nor2_44    NOR2x1_ASAP7_75t_R    11.718   72.900
spare_oa21_22    OA21x2_ASAP7_75t_R    13.392   72.900
spare_tie_51     TIELOx1_ASAP7_75t_R   31.806   72.360
spare_ao22_28    AO22x1_ASAP7_75t_R    33.048   72.360
spare_buf_28     BUFx2_ASAP7_75t_R     32.778   72.360
spare_inv_39     INVx1_ASAP7_75t_R     31.968   72.360
spare_nand2_45   NAND2x1_ASAP7_75t_R   32.130   72.360
spare_nor2_45    NOR2x1_ASAP7_75t_R    32.454   72.360
spare_tie_52     TIELOx1_ASAP7_75t_R   46.548   67.230
spare_ao21_23    AO21x1_ASAP7_75t_R    49.140   67.770
spare_dff_34     DFFHQNx1_ASAP7_75t_R  46.710   67.230
spare_inv_40     INVx1_ASAP7_75t_R     47.790   67.230
spare_nand2_46   NAND2x1_ASAP7_75t_R   47.952   67.230
spare_nor2_46    NOR2x1_ASAP7_75t_R    48.276   67.230
spare_oa22_17    OA22x2_ASAP7_75t_R    48.600   67.230
spare_tie_53     TIELOx1_ASAP7_75t_R   56.592   67.500
spare_ao22_29    AO22x1_ASAP7_75t_R    57.726   68.040
spare_buf_29     BUFx2_ASAP7_75t_R     57.672   67.500
spare_dff_35     DFFHQNx1_ASAP7_75t_R  58.482   67.230
spare_inv_41     INVx1_ASAP7_75t_R     59.454   67.500
spare_oa21_23    OA21x2_ASAP7_75t_R    56.754   67.500
spare_tie_54     TIELOx1_ASAP7_75t_R   46.656   77.760
spare_dff_36     DFFHQNx1_ASAP7_75t_R  48.492   78.030
spare_inv_42     INVx1_ASAP7_75t_R     48.330   78.030
spare_nand2_47   NAND2x1_ASAP7_75t_R   46.818   77.490
spare_nand2_48   NAND2x1_ASAP7_75t_R   47.844   77.760
spare_nor2_47    NOR2x1_ASAP7_75t_R    46.818   77.760
spare_nor2_48    NOR2x1_ASAP7_75t_R    48.168   77.760
spare_tie_55     TIELOx1_ASAP7_75t_R   56.862   77.490
spare_ao21_24    AO21x1_ASAP7_75t_R    58.212   77.760
spare_ao22_30    AO22x1_ASAP7_75t_R    57.618   78.030
spare_buf_30     BUFx2_ASAP7_75t_R     57.024   77.490
spare_oa21_24    OA21x2_ASAP7_75t_R    58.428   77.220
spare_oa22_18    OA22x2_ASAP7_75t_R    58.590   77.760
spare_tie_56     TIELOx1_ASAP7_75t_R   67.068   67.500
spare_ao22_31    AO22x1_ASAP7_75t_R    69.390   67.500
spare_buf_31     BUFx2_ASAP7_75t_R     69.120   67.500
spare_dff_37     DFFHQNx1_ASAP7_75t_R  68.310   66.690
spare_inv_43     INVx1_ASAP7_75t_R     67.878   67.500
spare_nand2_49   NAND2x1_ASAP7_75t_R   67.230   67.500
spare_nor2_49    NOR2x1_ASAP7_75t_R    67.554   67.500
spare_tie_57     TIELOx1_ASAP7_75t_R   77.868   67.230
spare_ao21_25    AO21x1_ASAP7_75t_R    78.732   67.500
spare_inv_44     INVx1_ASAP7_75t_R     78.624   67.770
spare_nand2_50   NAND2x1_ASAP7_75t_R   78.030   67.230
spare_nor2_50    NOR2x1_ASAP7_75t_R    78.354   67.500
spare_oa21_25    OA21x2_ASAP7_75t_R    79.596   67.230
spare_tie_58     TIELOx1_ASAP7_75t_R   67.392   77.490
spare_buf_32     BUFx2_ASAP7_75t_R     69.930   77.220
spare_dff_38     DFFHQNx1_ASAP7_75t_R  68.256   78.300
spare_inv_45     INVx1_ASAP7_75t_R     69.768   77.220
spare_nand2_51   NAND2x1_ASAP7_75t_R   68.364   77.490
spare_nor2_51    NOR2x1_ASAP7_75t_R    68.688   77.490
spare_oa22_19    OA22x2_ASAP7_75t_R    68.850   77.760
spare_tie_59     TIELOx1_ASAP7_75t_R   77.112   77.490
spare_ao21_26    AO21x1_ASAP7_75t_R    80.028   77.490
spare_ao22_32    AO22x1_ASAP7_75t_R    77.274   76.950
spare_dff_39     DFFHQNx1_ASAP7_75t_R  77.922   77.220
spare_nand2_52   NAND2x1_ASAP7_75t_R   78.084   78.030
spare_nor2_52    NOR2x1_ASAP7_75t_R    78.354   78.300
spare_tie_60     TIELOx1_ASAP7_75t_R   92.988   72.360
spare_ao22_33    AO22x1_ASAP7_75t_R    94.932   72.360
spare_buf_33     BUFx2_ASAP7_75t_R     94.338   72.360
spare_inv_46     INVx1_ASAP7_75t_R     93.528   72.360
spare_nand2_53   NAND2x1_ASAP7_75t_R   93.690   72.360
spare_nor2_53    NOR2x1_ASAP7_75t_R    94.014   72.360
spare_oa21_26    OA21x2_ASAP7_75t_R    93.150   72.360
spare_tie_61     TIELOx1_ASAP7_75t_R   113.238  72.630
spare_dff_40     DFFHQNx1_ASAP7_75t_R  112.968  72.360
spare_inv_47     INVx1_ASAP7_75t_R     114.372  72.630
spare_nand2_54   NAND2x1_ASAP7_75t_R   114.642  71.820
spare_nor2_54    NOR2x1_ASAP7_75t_R    114.966  72.630
spare_oa22_20    OA22x2_ASAP7_75t_R    115.722  72.630
spare_tie_62     TIELOx1_ASAP7_75t_R   128.250  67.230
spare_ao21_27    AO21x1_ASAP7_75t_R    128.574  67.770
spare_ao22_34    AO22x1_ASAP7_75t_R    129.384  67.500
spare_buf_34     BUFx2_ASAP7_75t_R     129.114  67.500
spare_dff_41     DFFHQNx1_ASAP7_75t_R  130.464  66.960
spare_inv_48     INVx1_ASAP7_75t_R     131.382  67.500
spare_oa21_27    OA21x2_ASAP7_75t_R    128.898  67.770
spare_tie_63     TIELOx1_ASAP7_75t_R   138.726  67.500
spare_dff_42     DFFHQNx1_ASAP7_75t_R  140.346  67.770
spare_inv_49     INVx1_ASAP7_75t_R     140.184  67.500
spare_nand2_55   NAND2x1_ASAP7_75t_R   138.888  67.500
spare_nand2_56   NAND2x1_ASAP7_75t_R   139.536  67.500
spare_nor2_55    NOR2x1_ASAP7_75t_R    139.212  67.500
spare_nor2_56    NOR2x1_ASAP7_75t_R    139.860  67.500
spare_tie_64     TIELOx1_ASAP7_75t_R   128.790  77.760
spare_ao21_28    AO21x1_ASAP7_75t_R    129.492  77.220
spare_ao22_35    AO22x1_ASAP7_75t_R    129.006  77.760
spare_buf_35     BUFx2_ASAP7_75t_R     128.952  76.950
spare_oa21_28    OA21x2_ASAP7_75t_R    129.816  77.220
spare_oa22_21    OA22x2_ASAP7_75t_R    130.194  77.220
spare_tie_65     TIELOx1_ASAP7_75t_R   138.672  77.760
spare_ao22_36    AO22x1_ASAP7_75t_R    140.994  77.760
spare_buf_36     BUFx2_ASAP7_75t_R     140.940  77.490
spare_dff_43     DFFHQNx1_ASAP7_75t_R  139.644  78.300
spare_inv_50     INVx1_ASAP7_75t_R     139.482  77.220
spare_nand2_57   NAND2x1_ASAP7_75t_R   138.834  77.760
spare_nor2_57    NOR2x1_ASAP7_75t_R    139.158  77.760
spare_tie_66     TIELOx1_ASAP7_75t_R   149.472  67.500
spare_ao21_29    AO21x1_ASAP7_75t_R    150.444  67.500
spare_inv_51     INVx1_ASAP7_75t_R     150.282  67.500
spare_nand2_58   NAND2x1_ASAP7_75t_R   149.634  67.500
spare_nor2_58    NOR2x1_ASAP7_75t_R    149.958  67.500
spare_oa21_29    OA21x2_ASAP7_75t_R    150.768  67.500
spare_tie_67     TIELOx1_ASAP7_75t_R   159.084  67.500
spare_buf_37     BUFx2_ASAP7_75t_R     161.676  67.500
spare_dff_44     DFFHQNx1_ASAP7_75t_R  159.246  67.500
spare_inv_52     INVx1_ASAP7_75t_R     161.514  67.500
spare_nand2_59   NAND2x1_ASAP7_75t_R   160.326  67.500
spare_nor2_59    NOR2x1_ASAP7_75t_R    160.650  67.500
spare_oa22_22    OA22x2_ASAP7_75t_R    160.974  67.500
spare_tie_68     TIELOx1_ASAP7_75t_R   148.986  77.760
spare_ao21_30    AO21x1_ASAP7_75t_R    151.416  76.950
spare_ao22_37    AO22x1_ASAP7_75t_R    148.608  77.220
spare_dff_45     DFFHQNx1_ASAP7_75t_R  150.498  77.220
spare_nand2_60   NAND2x1_ASAP7_75t_R   149.526  77.220
spare_nor2_60    NOR2x1_ASAP7_75t_R    150.012  77.490
spare_tie_69     TIELOx1_ASAP7_75t_R   169.452  67.500
spare_ao22_38    AO22x1_ASAP7_75t_R    171.342  68.040
spare_buf_38     BUFx2_ASAP7_75t_R     170.964  67.230
spare_inv_53     INVx1_ASAP7_75t_R     170.262  68.040
spare_nand2_61   NAND2x1_ASAP7_75t_R   170.316  67.230
spare_nor2_61    NOR2x1_ASAP7_75t_R    170.640  67.230
spare_oa21_30    OA21x2_ASAP7_75t_R    169.776  67.500
spare_tie_70     TIELOx1_ASAP7_75t_R   179.874  67.230
spare_dff_46     DFFHQNx1_ASAP7_75t_R  180.522  68.310
spare_inv_54     INVx1_ASAP7_75t_R     180.900  67.500
spare_nand2_62   NAND2x1_ASAP7_75t_R   181.062  67.500
spare_nor2_62    NOR2x1_ASAP7_75t_R    181.386  67.500
spare_oa22_23    OA22x2_ASAP7_75t_R    181.710  67.500
spare_tie_71     TIELOx1_ASAP7_75t_R   189.810  67.230
spare_ao21_31    AO21x1_ASAP7_75t_R    189.972  67.230
spare_ao22_39    AO22x1_ASAP7_75t_R    190.674  67.230
spare_buf_39     BUFx2_ASAP7_75t_R     190.458  67.770
spare_dff_47     DFFHQNx1_ASAP7_75t_R  190.728  67.770
spare_inv_55     INVx1_ASAP7_75t_R     192.456  67.500
spare_oa21_31    OA21x2_ASAP7_75t_R    190.296  67.230
spare_tie_72     TIELOx1_ASAP7_75t_R   200.664  67.230
spare_inv_56     INVx1_ASAP7_75t_R     202.176  67.500
spare_nand2_63   NAND2x1_ASAP7_75t_R   200.826  67.770
spare_nand2_64   NAND2x1_ASAP7_75t_R   201.474  67.230
spare_nor2_63    NOR2x1_ASAP7_75t_R    201.150  67.770
spare_nor2_64    NOR2x1_ASAP7_75t_R    201.798  67.770
spare_tie_73     TIELOx1_ASAP7_75t_R   210.060  67.500
spare_ao21_32    AO21x1_ASAP7_75t_R    212.058  67.500
spare_ao22_40    AO22x1_ASAP7_75t_R    211.572  67.500
spare_buf_40     BUFx2_ASAP7_75t_R     211.302  67.500
spare_dff_48     DFFHQNx1_ASAP7_75t_R  210.222  67.500
spare_oa21_32    OA21x2_ASAP7_75t_R    212.382  67.230
spare_oa22_24    OA22x2_ASAP7_75t_R    212.328  66.960
spare_tie_74     TIELOx1_ASAP7_75t_R   220.212  67.230
spare_buf_41     BUFx2_ASAP7_75t_R     222.912  67.230
spare_dff_49     DFFHQNx1_ASAP7_75t_R  221.508  67.230
spare_inv_57     INVx1_ASAP7_75t_R     221.562  67.500
spare_nand2_65   NAND2x1_ASAP7_75t_R   221.130  67.230
spare_nor2_65    NOR2x1_ASAP7_75t_R    221.238  67.500
spare_tie_75     TIELOx1_ASAP7_75t_R   210.600  77.220
spare_ao21_33    AO21x1_ASAP7_75t_R    212.058  77.490
spare_ao22_41    AO22x1_ASAP7_75t_R    210.762  77.220
spare_inv_58     INVx1_ASAP7_75t_R     211.896  77.490
spare_nand2_66   NAND2x1_ASAP7_75t_R   211.248  77.220
spare_nor2_66    NOR2x1_ASAP7_75t_R    211.572  77.220
spare_oa21_33    OA21x2_ASAP7_75t_R    212.382  77.490
spare_tie_76     TIELOx1_ASAP7_75t_R   220.590  77.220
spare_dff_50     DFFHQNx1_ASAP7_75t_R  220.752  77.220
spare_inv_59     INVx1_ASAP7_75t_R     223.020  77.220
spare_nand2_67   NAND2x1_ASAP7_75t_R   221.832  77.490
spare_nor2_67    NOR2x1_ASAP7_75t_R    222.156  77.490
spare_oa22_25    OA22x2_ASAP7_75t_R    222.480  77.220
spare_tie_77     TIELOx1_ASAP7_75t_R   230.202  67.500
spare_ao21_34    AO21x1_ASAP7_75t_R    233.226  67.500
spare_ao22_42    AO22x1_ASAP7_75t_R    230.634  67.500
spare_buf_42     BUFx2_ASAP7_75t_R     230.364  67.500
spare_dff_51     DFFHQNx1_ASAP7_75t_R  232.200  68.040
spare_nand2_68   NAND2x1_ASAP7_75t_R   231.552  66.690
spare_nor2_68    NOR2x1_ASAP7_75t_R    231.876  68.040
spare_tie_78     TIELOx1_ASAP7_75t_R   241.542  67.230
spare_buf_43     BUFx2_ASAP7_75t_R     242.892  66.960
spare_inv_60     INVx1_ASAP7_75t_R     242.082  67.230
spare_nand2_69   NAND2x1_ASAP7_75t_R   242.244  67.230
spare_nor2_69    NOR2x1_ASAP7_75t_R    242.568  67.230
spare_oa21_34    OA21x2_ASAP7_75t_R    241.704  67.230
spare_tie_79     TIELOx1_ASAP7_75t_R   230.310  77.760
spare_ao22_43    AO22x1_ASAP7_75t_R    230.688  77.760
spare_dff_52     DFFHQNx1_ASAP7_75t_R  231.498  77.760
spare_inv_61     INVx1_ASAP7_75t_R     232.308  78.030
spare_nand2_70   NAND2x1_ASAP7_75t_R   232.632  77.490
spare_nor2_70    NOR2x1_ASAP7_75t_R    232.956  77.490
spare_oa22_26    OA22x2_ASAP7_75t_R    233.280  77.490
spare_tie_80     TIELOx1_ASAP7_75t_R   240.516  77.490
spare_ao21_35    AO21x1_ASAP7_75t_R    240.678  77.490
spare_ao22_44    AO22x1_ASAP7_75t_R    242.136  77.760
spare_buf_44     BUFx2_ASAP7_75t_R     241.866  77.760
spare_dff_53     DFFHQNx1_ASAP7_75t_R  242.298  77.220
spare_inv_62     INVx1_ASAP7_75t_R     243.648  77.490
spare_oa21_35    OA21x2_ASAP7_75t_R    241.434  78.030
spare_tie_81     TIELOx1_ASAP7_75t_R   11.394   92.610
spare_inv_63     INVx1_ASAP7_75t_R     12.852   92.340
spare_nand2_71   NAND2x1_ASAP7_75t_R   11.556   92.610
spare_nand2_72   NAND2x1_ASAP7_75t_R   12.204   92.340
spare_nor2_71    NOR2x1_ASAP7_75t_R    11.880   92.610
spare_nor2_72    NOR2x1_ASAP7_75t_R    12.528   92.340
spare_tie_82     TIELOx1_ASAP7_75t_R   30.996   92.610
spare_ao21_36    AO21x1_ASAP7_75t_R    33.318   92.340
spare_ao22_45    AO22x1_ASAP7_75t_R    32.454   92.880
spare_buf_45     BUFx2_ASAP7_75t_R     32.616   93.150
spare_dff_54     DFFHQNx1_ASAP7_75t_R  31.374   92.880
spare_oa21_36    OA21x2_ASAP7_75t_R    33.480   92.880
spare_oa22_27    OA22x2_ASAP7_75t_R    33.750   92.610
spare_tie_83     TIELOx1_ASAP7_75t_R   46.656   87.480
spare_buf_46     BUFx2_ASAP7_75t_R     48.654   87.480
spare_dff_55     DFFHQNx1_ASAP7_75t_R  47.520   86.940
spare_inv_64     INVx1_ASAP7_75t_R     47.736   87.480
spare_nand2_73   NAND2x1_ASAP7_75t_R   46.494   87.210
spare_nor2_73    NOR2x1_ASAP7_75t_R    47.466   88.290
spare_tie_84     TIELOx1_ASAP7_75t_R   57.186   87.480
spare_ao21_37    AO21x1_ASAP7_75t_R    58.644   87.480
spare_ao22_46    AO22x1_ASAP7_75t_R    57.348   87.480
spare_inv_65     INVx1_ASAP7_75t_R     58.482   87.480
spare_nand2_74   NAND2x1_ASAP7_75t_R   57.834   87.480
spare_nor2_74    NOR2x1_ASAP7_75t_R    58.158   87.480
spare_oa21_37    OA21x2_ASAP7_75t_R    58.968   87.480
spare_tie_85     TIELOx1_ASAP7_75t_R   46.710   97.740
spare_dff_56     DFFHQNx1_ASAP7_75t_R  46.872   97.740
spare_inv_66     INVx1_ASAP7_75t_R     48.978   97.470
spare_nand2_75   NAND2x1_ASAP7_75t_R   47.952   97.740
spare_nor2_75    NOR2x1_ASAP7_75t_R    47.952   98.010
spare_oa22_28    OA22x2_ASAP7_75t_R    48.276   98.010
spare_tie_86     TIELOx1_ASAP7_75t_R   56.754   97.740
spare_ao21_38    AO21x1_ASAP7_75t_R    59.454   97.200
spare_ao22_47    AO22x1_ASAP7_75t_R    57.024   97.470
spare_buf_47     BUFx2_ASAP7_75t_R     56.916   97.740
spare_dff_57     DFFHQNx1_ASAP7_75t_R  58.374   97.200
spare_nand2_76   NAND2x1_ASAP7_75t_R   57.510   97.470
spare_nor2_76    NOR2x1_ASAP7_75t_R    58.050   98.010
spare_tie_87     TIELOx1_ASAP7_75t_R   72.792   92.610
spare_buf_48     BUFx2_ASAP7_75t_R     74.088   92.340
spare_inv_67     INVx1_ASAP7_75t_R     73.278   92.340
spare_nand2_77   NAND2x1_ASAP7_75t_R   73.440   92.340
spare_nor2_77    NOR2x1_ASAP7_75t_R    73.764   92.340
spare_oa21_38    OA21x2_ASAP7_75t_R    72.900   92.340
spare_tie_88     TIELOx1_ASAP7_75t_R   92.394   92.880
spare_ao22_48    AO22x1_ASAP7_75t_R    92.556   92.880
spare_dff_58     DFFHQNx1_ASAP7_75t_R  93.366   92.070
spare_inv_68     INVx1_ASAP7_75t_R     94.014   92.610
spare_nand2_78   NAND2x1_ASAP7_75t_R   94.392   92.610
spare_nor2_78    NOR2x1_ASAP7_75t_R    94.716   92.610
spare_oa22_29    OA22x2_ASAP7_75t_R    95.040   92.610
spare_tie_89     TIELOx1_ASAP7_75t_R   107.946  86.940
spare_ao21_39    AO21x1_ASAP7_75t_R    108.108  86.940
spare_ao22_49    AO22x1_ASAP7_75t_R    109.620  87.480
spare_buf_49     BUFx2_ASAP7_75t_R     109.350  87.480
spare_dff_59     DFFHQNx1_ASAP7_75t_R  109.674  88.020
spare_oa21_39    OA21x2_ASAP7_75t_R    108.432  86.940
spare_tie_90     TIELOx1_ASAP7_75t_R   118.530  87.750
spare_inv_69     INVx1_ASAP7_75t_R     118.692  87.750
spare_inv_70     INVx1_ASAP7_75t_R     120.420  87.480
spare_nand2_79   NAND2x1_ASAP7_75t_R   119.178  87.210
spare_nand2_80   NAND2x1_ASAP7_75t_R   119.772  87.480
spare_nor2_79    NOR2x1_ASAP7_75t_R    119.394  87.750
spare_nor2_80    NOR2x1_ASAP7_75t_R    120.096  87.480
spare_tie_91     TIELOx1_ASAP7_75t_R   108.054  98.010
spare_ao21_40    AO21x1_ASAP7_75t_R    110.214  97.200
spare_ao22_50    AO22x1_ASAP7_75t_R    109.728  97.740
spare_buf_50     BUFx2_ASAP7_75t_R     109.296  97.470
spare_dff_60     DFFHQNx1_ASAP7_75t_R  108.216  98.010
spare_oa21_40    OA21x2_ASAP7_75t_R    110.214  97.740
spare_tie_92     TIELOx1_ASAP7_75t_R   118.152  97.470
spare_buf_51     BUFx2_ASAP7_75t_R     120.798  97.740
spare_dff_61     DFFHQNx1_ASAP7_75t_R  120.042  96.930
spare_inv_71     INVx1_ASAP7_75t_R     119.826  97.740
spare_nand2_81   NAND2x1_ASAP7_75t_R   119.178  97.740
spare_nor2_81    NOR2x1_ASAP7_75t_R    119.502  97.740
spare_oa22_30    OA22x2_ASAP7_75t_R    118.314  98.010
spare_tie_93     TIELOx1_ASAP7_75t_R   128.952  87.480
spare_ao21_41    AO21x1_ASAP7_75t_R    130.410  87.480
spare_ao22_51    AO22x1_ASAP7_75t_R    129.114  87.480
spare_inv_72     INVx1_ASAP7_75t_R     130.248  87.750
spare_nand2_82   NAND2x1_ASAP7_75t_R   129.384  87.750
spare_nor2_82    NOR2x1_ASAP7_75t_R    130.032  87.480
spare_tie_94     TIELOx1_ASAP7_75t_R   138.456  87.480
spare_dff_62     DFFHQNx1_ASAP7_75t_R  139.536  87.750
spare_inv_73     INVx1_ASAP7_75t_R     141.426  87.480
spare_nand2_83   NAND2x1_ASAP7_75t_R   140.454  87.210
spare_nor2_83    NOR2x1_ASAP7_75t_R    140.616  87.750
spare_oa21_41    OA21x2_ASAP7_75t_R    138.618  87.480
spare_oa22_31    OA22x2_ASAP7_75t_R    140.940  87.750
spare_tie_95     TIELOx1_ASAP7_75t_R   128.412  97.470
spare_ao21_42    AO21x1_ASAP7_75t_R    131.004  97.740
spare_ao22_52    AO22x1_ASAP7_75t_R    128.520  98.010
spare_buf_52     BUFx2_ASAP7_75t_R     128.628  97.740
spare_dff_63     DFFHQNx1_ASAP7_75t_R  129.546  97.470
spare_nand2_84   NAND2x1_ASAP7_75t_R   129.330  98.010
spare_nor2_84    NOR2x1_ASAP7_75t_R    129.600  97.740
spare_tie_96     TIELOx1_ASAP7_75t_R   139.266  97.740
spare_buf_53     BUFx2_ASAP7_75t_R     140.616  97.740
spare_inv_74     INVx1_ASAP7_75t_R     139.806  97.740
spare_nand2_85   NAND2x1_ASAP7_75t_R   139.968  97.740
spare_nor2_85    NOR2x1_ASAP7_75t_R    140.292  97.740
spare_oa21_42    OA21x2_ASAP7_75t_R    139.428  97.740
spare_tie_97     TIELOx1_ASAP7_75t_R   148.716  87.210
spare_ao22_53    AO22x1_ASAP7_75t_R    148.878  87.210
spare_dff_64     DFFHQNx1_ASAP7_75t_R  149.418  86.670
spare_inv_75     INVx1_ASAP7_75t_R     150.498  87.480
spare_nand2_86   NAND2x1_ASAP7_75t_R   150.660  87.480
spare_nor2_86    NOR2x1_ASAP7_75t_R    150.984  87.480
spare_oa22_32    OA22x2_ASAP7_75t_R    151.308  87.210
spare_tie_98     TIELOx1_ASAP7_75t_R   148.500  97.470
spare_ao21_43    AO21x1_ASAP7_75t_R    148.662  97.470
spare_ao22_54    AO22x1_ASAP7_75t_R    149.904  97.470
spare_buf_54     BUFx2_ASAP7_75t_R     150.336  97.740
spare_dff_65     DFFHQNx1_ASAP7_75t_R  150.228  96.930
spare_oa21_43    OA21x2_ASAP7_75t_R    149.472  96.930
spare_tie_99     TIELOx1_ASAP7_75t_R   210.222  87.480
spare_inv_76     INVx1_ASAP7_75t_R     210.978  86.940
spare_inv_77     INVx1_ASAP7_75t_R     212.436  87.750
spare_nand2_87   NAND2x1_ASAP7_75t_R   211.572  86.940
spare_nand2_88   NAND2x1_ASAP7_75t_R   211.896  87.480
spare_nor2_87    NOR2x1_ASAP7_75t_R    211.464  87.750
spare_nor2_88    NOR2x1_ASAP7_75t_R    212.112  87.750
spare_tie_100    TIELOx1_ASAP7_75t_R   220.536  87.210
spare_ao21_44    AO21x1_ASAP7_75t_R    222.048  87.480
spare_ao22_55    AO22x1_ASAP7_75t_R    221.778  87.210
spare_buf_55     BUFx2_ASAP7_75t_R     221.778  87.480
spare_dff_66     DFFHQNx1_ASAP7_75t_R  220.698  87.210
spare_oa21_44    OA21x2_ASAP7_75t_R    222.372  87.480
spare_tie_101    TIELOx1_ASAP7_75t_R   210.438  97.740
spare_buf_56     BUFx2_ASAP7_75t_R     213.030  97.470
spare_dff_67     DFFHQNx1_ASAP7_75t_R  212.436  97.740
spare_inv_78     INVx1_ASAP7_75t_R     211.734  97.740
spare_nand2_89   NAND2x1_ASAP7_75t_R   210.600  97.740
spare_nor2_89    NOR2x1_ASAP7_75t_R    211.302  98.010
spare_oa22_33    OA22x2_ASAP7_75t_R    210.600  98.010
spare_tie_102    TIELOx1_ASAP7_75t_R   221.184  97.470
spare_ao21_45    AO21x1_ASAP7_75t_R    222.588  97.740
spare_ao22_56    AO22x1_ASAP7_75t_R    221.346  97.470
spare_inv_79     INVx1_ASAP7_75t_R     222.426  97.740
spare_nand2_90   NAND2x1_ASAP7_75t_R   221.670  98.010
spare_nor2_90    NOR2x1_ASAP7_75t_R    221.994  98.010
spare_tie_103    TIELOx1_ASAP7_75t_R   230.634  87.480
spare_dff_68     DFFHQNx1_ASAP7_75t_R  231.174  87.210
spare_inv_80     INVx1_ASAP7_75t_R     233.442  87.480
spare_nand2_91   NAND2x1_ASAP7_75t_R   232.416  87.750
spare_nor2_91    NOR2x1_ASAP7_75t_R    232.578  87.480
spare_oa21_45    OA21x2_ASAP7_75t_R    230.796  87.480
spare_oa22_34    OA22x2_ASAP7_75t_R    232.902  87.480
spare_tie_104    TIELOx1_ASAP7_75t_R   240.948  87.750
spare_ao22_57    AO22x1_ASAP7_75t_R    240.948  87.210
spare_buf_57     BUFx2_ASAP7_75t_R     241.110  87.750
spare_dff_69     DFFHQNx1_ASAP7_75t_R  243.000  87.480
spare_nand2_92   NAND2x1_ASAP7_75t_R   242.352  87.480
spare_nor2_92    NOR2x1_ASAP7_75t_R    242.676  87.480
spare_tie_105    TIELOx1_ASAP7_75t_R   231.174  97.740
spare_ao21_46    AO21x1_ASAP7_75t_R    231.336  97.740
spare_buf_58     BUFx2_ASAP7_75t_R     232.848  97.740
spare_inv_81     INVx1_ASAP7_75t_R     232.038  97.740
spare_nand2_93   NAND2x1_ASAP7_75t_R   232.200  97.740
spare_nor2_93    NOR2x1_ASAP7_75t_R    232.524  97.740
spare_oa21_46    OA21x2_ASAP7_75t_R    231.660  97.740
spare_tie_106    TIELOx1_ASAP7_75t_R   241.110  97.740
spare_ao22_58    AO22x1_ASAP7_75t_R    241.272  97.740
spare_dff_70     DFFHQNx1_ASAP7_75t_R  241.758  97.740
spare_inv_82     INVx1_ASAP7_75t_R     242.838  97.740
spare_nand2_94   NAND2x1_ASAP7_75t_R   243.000  97.740
spare_nor2_94    NOR2x1_ASAP7_75t_R    243.324  97.740
spare_tie_107    TIELOx1_ASAP7_75t_R   10.584   112.860
spare_ao21_47    AO21x1_ASAP7_75t_R    11.286   112.860
spare_ao22_59    AO22x1_ASAP7_75t_R    12.258   112.860
spare_buf_59     BUFx2_ASAP7_75t_R     11.988   112.860
spare_dff_71     DFFHQNx1_ASAP7_75t_R  12.744   112.860
spare_oa21_47    OA21x2_ASAP7_75t_R    11.610   112.860
spare_oa22_35    OA22x2_ASAP7_75t_R    10.746   112.860
spare_tie_108    TIELOx1_ASAP7_75t_R   31.860   112.860
spare_inv_83     INVx1_ASAP7_75t_R     32.022   112.860
spare_nand2_95   NAND2x1_ASAP7_75t_R   32.184   112.860
spare_nand2_96   NAND2x1_ASAP7_75t_R   32.832   112.860
spare_nor2_95    NOR2x1_ASAP7_75t_R    32.508   112.860
spare_nor2_96    NOR2x1_ASAP7_75t_R    33.156   112.860
spare_tie_109    TIELOx1_ASAP7_75t_R   46.494   107.460
spare_ao21_48    AO21x1_ASAP7_75t_R    48.654   107.730
spare_ao22_60    AO22x1_ASAP7_75t_R    48.276   108.270
spare_buf_60     BUFx2_ASAP7_75t_R     48.330   107.730
spare_dff_72     DFFHQNx1_ASAP7_75t_R  47.088   106.650
spare_inv_84     INVx1_ASAP7_75t_R     46.818   107.460
spare_oa21_48    OA21x2_ASAP7_75t_R    49.356   108.000
spare_tie_110    TIELOx1_ASAP7_75t_R   56.970   107.460
spare_dff_73     DFFHQNx1_ASAP7_75t_R  58.212   108.270
spare_inv_85     INVx1_ASAP7_75t_R     58.050   108.270
spare_nand2_97   NAND2x1_ASAP7_75t_R   57.942   107.730
spare_nor2_97    NOR2x1_ASAP7_75t_R    58.266   107.730
spare_oa22_36    OA22x2_ASAP7_75t_R    57.402   107.730
spare_tie_111    TIELOx1_ASAP7_75t_R   46.548   117.720
spare_ao21_49    AO21x1_ASAP7_75t_R    48.654   117.990
spare_ao22_61    AO22x1_ASAP7_75t_R    47.412   117.720
spare_buf_61     BUFx2_ASAP7_75t_R     46.710   117.720
spare_inv_86     INVx1_ASAP7_75t_R     48.654   117.450
spare_nand2_98   NAND2x1_ASAP7_75t_R   47.790   116.910
spare_nor2_98    NOR2x1_ASAP7_75t_R    48.006   117.720
spare_tie_112    TIELOx1_ASAP7_75t_R   56.754   117.450
spare_dff_74     DFFHQNx1_ASAP7_75t_R  57.240   117.990
spare_inv_87     INVx1_ASAP7_75t_R     59.562   117.990
spare_nand2_99   NAND2x1_ASAP7_75t_R   58.320   117.990
spare_nor2_99    NOR2x1_ASAP7_75t_R    58.590   117.720
spare_oa21_49    OA21x2_ASAP7_75t_R    56.862   117.990
spare_oa22_37    OA22x2_ASAP7_75t_R    59.076   117.180
spare_tie_113    TIELOx1_ASAP7_75t_R   72.252   112.860
spare_ao22_62    AO22x1_ASAP7_75t_R    72.684   112.860
spare_buf_62     BUFx2_ASAP7_75t_R     72.414   112.860
spare_dff_75     DFFHQNx1_ASAP7_75t_R  73.818   112.860
spare_nand2_100  NAND2x1_ASAP7_75t_R   73.170   112.860
spare_nor2_100   NOR2x1_ASAP7_75t_R    73.494   112.860
spare_tie_114    TIELOx1_ASAP7_75t_R   93.096   112.860
spare_ao21_50    AO21x1_ASAP7_75t_R    93.258   112.860
spare_buf_63     BUFx2_ASAP7_75t_R     94.770   112.860
spare_inv_88     INVx1_ASAP7_75t_R     93.960   112.860
spare_nand2_101  NAND2x1_ASAP7_75t_R   94.122   112.860
spare_nor2_101   NOR2x1_ASAP7_75t_R    94.446   112.860
spare_oa21_50    OA21x2_ASAP7_75t_R    93.582   112.860
spare_tie_115    TIELOx1_ASAP7_75t_R   108.270  107.460
spare_ao22_63    AO22x1_ASAP7_75t_R    108.108  108.540
spare_dff_76     DFFHQNx1_ASAP7_75t_R  109.404  107.190
spare_inv_89     INVx1_ASAP7_75t_R     109.836  108.000
spare_nand2_102  NAND2x1_ASAP7_75t_R   109.998  107.460
spare_nor2_102   NOR2x1_ASAP7_75t_R    110.322  107.730
spare_tie_116    TIELOx1_ASAP7_75t_R   117.936  108.000
spare_ao21_51    AO21x1_ASAP7_75t_R    118.962  107.730
spare_ao22_64    AO22x1_ASAP7_75t_R    119.664  108.270
spare_buf_64     BUFx2_ASAP7_75t_R     119.286  107.730
spare_dff_77     DFFHQNx1_ASAP7_75t_R  121.554  107.730
spare_oa21_51    OA21x2_ASAP7_75t_R    119.178  108.000
spare_oa22_38    OA22x2_ASAP7_75t_R    118.044  107.460
spare_tie_117    TIELOx1_ASAP7_75t_R   108.594  117.720
spare_inv_90     INVx1_ASAP7_75t_R     108.756  117.720
spare_nand2_103  NAND2x1_ASAP7_75t_R   108.918  117.450
spare_nand2_104  NAND2x1_ASAP7_75t_R   109.080  117.720
spare_nor2_103   NOR2x1_ASAP7_75t_R    108.810  117.990
spare_nor2_104   NOR2x1_ASAP7_75t_R    110.052  117.720
spare_tie_118    TIELOx1_ASAP7_75t_R   117.990  117.720
spare_ao21_52    AO21x1_ASAP7_75t_R    120.096  117.990
spare_ao22_65    AO22x1_ASAP7_75t_R    119.610  118.260
spare_buf_65     BUFx2_ASAP7_75t_R     119.394  117.180
spare_dff_78     DFFHQNx1_ASAP7_75t_R  119.124  116.910
spare_inv_91     INVx1_ASAP7_75t_R     118.476  117.720
spare_oa21_52    OA21x2_ASAP7_75t_R    121.500  117.990
spare_tie_119    TIELOx1_ASAP7_75t_R   128.304  108.000
spare_dff_79     DFFHQNx1_ASAP7_75t_R  129.708  108.270
spare_inv_92     INVx1_ASAP7_75t_R     130.032  107.190
spare_nand2_105  NAND2x1_ASAP7_75t_R   129.330  107.730
spare_nor2_105   NOR2x1_ASAP7_75t_R    129.708  107.190
spare_oa22_39    OA22x2_ASAP7_75t_R    127.980  107.460
spare_tie_120    TIELOx1_ASAP7_75t_R   139.050  107.460
spare_ao21_53    AO21x1_ASAP7_75t_R    140.778  108.000
spare_ao22_66    AO22x1_ASAP7_75t_R    139.482  108.000
spare_buf_66     BUFx2_ASAP7_75t_R     139.428  107.730
spare_inv_93     INVx1_ASAP7_75t_R     140.616  107.730
spare_nand2_106  NAND2x1_ASAP7_75t_R   139.968  107.730
spare_nor2_106   NOR2x1_ASAP7_75t_R    140.292  107.730
spare_tie_121    TIELOx1_ASAP7_75t_R   128.466  118.260
spare_dff_80     DFFHQNx1_ASAP7_75t_R  129.006  118.260
spare_nand2_107  NAND2x1_ASAP7_75t_R   130.086  118.260
spare_nor2_107   NOR2x1_ASAP7_75t_R    130.410  118.260
spare_oa21_53    OA21x2_ASAP7_75t_R    128.628  118.260
spare_oa22_40    OA22x2_ASAP7_75t_R    130.734  118.260
spare_tie_122    TIELOx1_ASAP7_75t_R   138.618  117.990
spare_ao22_67    AO22x1_ASAP7_75t_R    139.212  117.990
spare_buf_67     BUFx2_ASAP7_75t_R     138.942  117.990
spare_dff_81     DFFHQNx1_ASAP7_75t_R  140.400  117.990
spare_inv_94     INVx1_ASAP7_75t_R     138.780  117.990
spare_nand2_108  NAND2x1_ASAP7_75t_R   139.968  117.720
spare_nor2_108   NOR2x1_ASAP7_75t_R    140.292  117.720
spare_tie_123    TIELOx1_ASAP7_75t_R   210.870  107.730
spare_ao21_54    AO21x1_ASAP7_75t_R    211.032  107.730
spare_inv_95     INVx1_ASAP7_75t_R     211.734  107.460
spare_nand2_109  NAND2x1_ASAP7_75t_R   211.788  108.000
spare_nor2_109   NOR2x1_ASAP7_75t_R    212.274  107.460
spare_oa21_54    OA21x2_ASAP7_75t_R    211.356  107.730
spare_tie_124    TIELOx1_ASAP7_75t_R   220.104  107.730
spare_ao22_68    AO22x1_ASAP7_75t_R    221.076  107.730
spare_buf_68     BUFx2_ASAP7_75t_R     220.266  107.730
spare_dff_82     DFFHQNx1_ASAP7_75t_R  221.238  107.460
spare_inv_96     INVx1_ASAP7_75t_R     222.318  107.460
spare_nand2_110  NAND2x1_ASAP7_75t_R   222.102  107.730
spare_nor2_110   NOR2x1_ASAP7_75t_R    222.426  107.730
spare_tie_125    TIELOx1_ASAP7_75t_R   210.924  117.720
spare_ao21_55    AO21x1_ASAP7_75t_R    211.518  117.990
spare_ao22_69    AO22x1_ASAP7_75t_R    212.274  117.720
spare_buf_69     BUFx2_ASAP7_75t_R     212.004  117.720
spare_oa21_55    OA21x2_ASAP7_75t_R    211.626  117.720
spare_oa22_41    OA22x2_ASAP7_75t_R    210.978  117.990
spare_tie_126    TIELOx1_ASAP7_75t_R   220.536  117.720
spare_dff_83     DFFHQNx1_ASAP7_75t_R  221.346  117.990
spare_inv_97     INVx1_ASAP7_75t_R     221.778  117.720
spare_nand2_111  NAND2x1_ASAP7_75t_R   221.940  117.720
spare_nand2_112  NAND2x1_ASAP7_75t_R   222.588  117.720
spare_nor2_111   NOR2x1_ASAP7_75t_R    222.264  117.720
spare_nor2_112   NOR2x1_ASAP7_75t_R    222.912  117.720
spare_tie_127    TIELOx1_ASAP7_75t_R   235.818  112.860
spare_ao21_56    AO21x1_ASAP7_75t_R    237.978  112.860
spare_ao22_70    AO22x1_ASAP7_75t_R    237.492  112.860
spare_buf_70     BUFx2_ASAP7_75t_R     237.222  112.860
spare_dff_84     DFFHQNx1_ASAP7_75t_R  236.142  112.860
spare_inv_98     INVx1_ASAP7_75t_R     235.980  112.860
spare_oa21_56    OA21x2_ASAP7_75t_R    238.302  112.860
===============  ====================  =======  =======
