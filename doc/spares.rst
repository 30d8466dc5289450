.. Made by make eco-spare-table from scripts/spare_table.py, from 6_final.def and changes.tsv of ECO 1.

Spare cells
===========

The spare stage placed 707 spare cells (622 gates and 85 D flip-flops) in the layout of ``im2c``, so that a later
fix can be made in metal alone. It adds 1% of the logic cells that placement leaves, which is 0.9% of the 78,907
other logic cells of this layout once the clock trees and the repairs have added theirs. ECO 1 uses 7 of them, and
700 spares are left (616 gates and 84 D flip-flops). The spares left stand in 128 clusters, each around a tie-low
cell that holds all their inputs at 0, clock pins included. Their outputs are open. Every spare is named
``spare_<kind>_<n>``, and each tie cell ``spare_tie_<n>`` with its net ``spare_tie_net_<n>``. The spares left are
on no scan chain and no clock net, and the repairs after their stage leave the gates and tie cells alone. The flops
are left free for the tree builder, which stops on a held flop.

``make eco-spare-check`` finds every spare of the list that the spare stage wrote (``spares.tsv`` in the build
folder) in the final layout of ECO 1, with its master and at its place in the layout that the ECO started from. A
spare that the change list of the ECO (``changes.tsv``) uses must have every pin that the list names on the net
that the list gives, and a net that the ECO made on a spare output must reach exactly the pins that the list gives
it. Every other spare input must be on its own tie net and every other spare output open. The check fails
otherwise.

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

Spares used by ECO 1
--------------------

ECO 1 uses 7 spares (6 gates and 1 D flip-flop). Every pin of them that its change list names is on the net that
the list gives. No input of these spares is left on a tie net. The flop ``spare_dff_78`` takes its clock from
``clknet_leaf_162_clk_core``. The function of each spare below is the one that the change list gives, and its place
is the lower left corner of its placement in um, the same as before the ECO:

==============  ===================================  ====================  =======  =======
name            function                             master                x        y
==============  ===================================  ====================  =======  =======
spare_inv_91    done_seen: update_done               INVx1_ASAP7_75t_R     113.616  112.590
spare_nor2_104  done_seen: write of 1 to STATUS[13]  NOR2x1_ASAP7_75t_R    113.076  112.590
spare_nor2_105  done_seen: held unless cleared       NOR2x1_ASAP7_75t_R    130.950  107.460
spare_ao22_65   done_seen: next state                AO22x1_ASAP7_75t_R    115.074  112.590
spare_dff_78    done_seen register                   DFFHQNx1_ASAP7_75t_R  113.778  112.590
spare_nor2_89   read: STATUS selected and done_seen  NOR2x1_ASAP7_75t_R    114.426  92.070
spare_ao21_52   read: rdata[13] next state           AO21x1_ASAP7_75t_R    115.614  112.860
==============  ===================================  ====================  =======  =======

Types
-----

The library has no 2:1 mux. An AO22 spare with an inverter spare of its cluster serves as one. These counts and
those of the places below are of the spares left.

=====  ====================  =======================================================  =====
kind   master                function                                                 count
=====  ====================  =======================================================  =====
nand2  NAND2x1_ASAP7_75t_R   2-input NAND                                             113
nor2   NOR2x1_ASAP7_75t_R    2-input NOR                                              110
inv    INVx1_ASAP7_75t_R     inverter                                                 98
buf    BUFx2_ASAP7_75t_R     buffer                                                   71
ao21   AO21x1_ASAP7_75t_R    (A1 & A2) | B                                            56
ao22   AO22x1_ASAP7_75t_R    (A1 & A2) | (B1 & B2), a 2:1 mux with an inverter spare  70
oa21   OA21x2_ASAP7_75t_R    (A1 | A2) & B                                            56
oa22   OA22x2_ASAP7_75t_R    (A1 | A2) & (B1 | B2)                                    42
dff    DFFHQNx1_ASAP7_75t_R  D flip-flop on the rising edge, output QN                84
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
CMAC array (u_array)  82        397    55
solver (u_solver)     21        103    12
rest of the core      25        116    17
====================  ========  =====  =====

Spares, gates and flops, in each sixth of the die (83.2 x 62.4 um):

=====  ====  ======  ====
half   west  middle  east
=====  ====  ======  ====
north  165   137     106
south  22    38      232
=====  ====  ======  ====

Every spare left and every tie cell, with the lower left corner of its placement in um:

===============  ====================  =======  =======
name             master                x        y
===============  ====================  =======  =======
spare_tie_0      TIELOx1_ASAP7_75t_R   133.812  11.880
spare_buf_0      BUFx2_ASAP7_75t_R     135.864  11.610
spare_dff_0      DFFHQNx1_ASAP7_75t_R  134.406  12.150
spare_inv_0      INVx1_ASAP7_75t_R     134.622  11.610
spare_nand2_0    NAND2x1_ASAP7_75t_R   133.974  11.880
spare_nor2_0     NOR2x1_ASAP7_75t_R    134.298  11.880
spare_tie_1      TIELOx1_ASAP7_75t_R   169.074  6.750
spare_ao21_0     AO21x1_ASAP7_75t_R    170.154  7.290
spare_ao22_0     AO22x1_ASAP7_75t_R    169.236  6.750
spare_nand2_1    NAND2x1_ASAP7_75t_R   171.450  6.480
spare_nor2_1     NOR2x1_ASAP7_75t_R    171.774  6.480
spare_oa21_0     OA21x2_ASAP7_75t_R    170.586  7.020
spare_oa22_0     OA22x2_ASAP7_75t_R    170.910  6.480
spare_tie_2      TIELOx1_ASAP7_75t_R   179.496  6.480
spare_ao22_1     AO22x1_ASAP7_75t_R    181.710  5.940
spare_buf_1      BUFx2_ASAP7_75t_R     181.116  6.210
spare_dff_1      DFFHQNx1_ASAP7_75t_R  180.414  6.750
spare_inv_1      INVx1_ASAP7_75t_R     180.198  6.480
spare_nand2_2    NAND2x1_ASAP7_75t_R   181.926  7.020
spare_tie_3      TIELOx1_ASAP7_75t_R   169.398  17.280
spare_ao21_1     AO21x1_ASAP7_75t_R    169.614  16.740
spare_dff_2      DFFHQNx1_ASAP7_75t_R  170.910  17.010
spare_inv_2      INVx1_ASAP7_75t_R     169.830  17.010
spare_nand2_3    NAND2x1_ASAP7_75t_R   171.990  17.010
spare_nor2_2     NOR2x1_ASAP7_75t_R    169.506  17.010
spare_oa21_1     OA21x2_ASAP7_75t_R    170.208  16.740
spare_tie_4      TIELOx1_ASAP7_75t_R   179.874  17.550
spare_ao22_2     AO22x1_ASAP7_75t_R    181.494  17.280
spare_buf_2      BUFx2_ASAP7_75t_R     181.008  16.740
spare_inv_3      INVx1_ASAP7_75t_R     180.846  16.740
spare_nor2_3     NOR2x1_ASAP7_75t_R    180.036  17.550
spare_oa22_1     OA22x2_ASAP7_75t_R    180.630  16.470
spare_tie_5      TIELOx1_ASAP7_75t_R   189.918  6.750
spare_ao21_2     AO21x1_ASAP7_75t_R    191.916  6.480
spare_dff_3      DFFHQNx1_ASAP7_75t_R  190.080  6.480
spare_inv_4      INVx1_ASAP7_75t_R     192.240  7.020
spare_nand2_4    NAND2x1_ASAP7_75t_R   189.756  6.480
spare_nor2_4     NOR2x1_ASAP7_75t_R    190.080  6.210
spare_oa21_2     OA21x2_ASAP7_75t_R    191.862  7.020
spare_tie_6      TIELOx1_ASAP7_75t_R   200.124  7.020
spare_ao22_3     AO22x1_ASAP7_75t_R    201.528  7.020
spare_buf_3      BUFx2_ASAP7_75t_R     200.610  7.020
spare_dff_4      DFFHQNx1_ASAP7_75t_R  202.014  7.020
spare_nand2_5    NAND2x1_ASAP7_75t_R   200.286  7.020
spare_nor2_5     NOR2x1_ASAP7_75t_R    200.610  6.750
spare_tie_7      TIELOx1_ASAP7_75t_R   189.918  16.740
spare_ao21_3     AO21x1_ASAP7_75t_R    191.754  16.740
spare_inv_5      INVx1_ASAP7_75t_R     190.242  17.280
spare_nand2_6    NAND2x1_ASAP7_75t_R   190.404  17.280
spare_nor2_6     NOR2x1_ASAP7_75t_R    190.782  17.280
spare_oa21_3     OA21x2_ASAP7_75t_R    191.970  17.010
spare_oa22_2     OA22x2_ASAP7_75t_R    191.052  17.550
spare_tie_8      TIELOx1_ASAP7_75t_R   200.232  17.010
spare_ao22_4     AO22x1_ASAP7_75t_R    200.664  16.740
spare_buf_4      BUFx2_ASAP7_75t_R     200.394  17.010
spare_dff_5      DFFHQNx1_ASAP7_75t_R  201.150  16.740
spare_inv_6      INVx1_ASAP7_75t_R     202.338  17.010
spare_nand2_7    NAND2x1_ASAP7_75t_R   202.392  16.740
spare_tie_9      TIELOx1_ASAP7_75t_R   210.330  6.480
spare_buf_5      BUFx2_ASAP7_75t_R     212.760  7.020
spare_dff_6      DFFHQNx1_ASAP7_75t_R  211.788  6.750
spare_inv_7      INVx1_ASAP7_75t_R     211.626  6.750
spare_nand2_8    NAND2x1_ASAP7_75t_R   210.816  6.210
spare_nor2_7     NOR2x1_ASAP7_75t_R    210.492  6.210
spare_nor2_8     NOR2x1_ASAP7_75t_R    211.302  7.290
spare_tie_10     TIELOx1_ASAP7_75t_R   220.806  7.020
spare_ao21_4     AO21x1_ASAP7_75t_R    221.454  7.020
spare_ao22_5     AO22x1_ASAP7_75t_R    220.968  7.020
spare_nand2_9    NAND2x1_ASAP7_75t_R   222.696  7.020
spare_oa21_4     OA21x2_ASAP7_75t_R    221.778  7.020
spare_oa22_3     OA22x2_ASAP7_75t_R    222.156  7.020
spare_tie_11     TIELOx1_ASAP7_75t_R   210.006  16.740
spare_ao22_6     AO22x1_ASAP7_75t_R    212.274  15.930
spare_buf_6      BUFx2_ASAP7_75t_R     212.112  16.740
spare_dff_7      DFFHQNx1_ASAP7_75t_R  210.330  16.470
spare_inv_8      INVx1_ASAP7_75t_R     210.168  16.740
spare_nand2_10   NAND2x1_ASAP7_75t_R   212.868  17.550
spare_nor2_9     NOR2x1_ASAP7_75t_R    210.330  17.550
spare_tie_12     TIELOx1_ASAP7_75t_R   220.698  17.010
spare_ao21_5     AO21x1_ASAP7_75t_R    221.346  17.010
spare_dff_8      DFFHQNx1_ASAP7_75t_R  222.048  17.010
spare_inv_9      INVx1_ASAP7_75t_R     221.184  17.010
spare_nor2_10    NOR2x1_ASAP7_75t_R    220.860  17.010
spare_oa21_5     OA21x2_ASAP7_75t_R    221.670  17.010
spare_tie_13     TIELOx1_ASAP7_75t_R   236.142  11.880
spare_ao22_7     AO22x1_ASAP7_75t_R    237.924  11.880
spare_buf_7      BUFx2_ASAP7_75t_R     237.654  11.880
spare_inv_10     INVx1_ASAP7_75t_R     237.492  11.880
spare_nand2_11   NAND2x1_ASAP7_75t_R   236.304  11.880
spare_nor2_11    NOR2x1_ASAP7_75t_R    236.628  11.880
spare_oa22_4     OA22x2_ASAP7_75t_R    236.952  11.880
spare_tie_14     TIELOx1_ASAP7_75t_R   133.704  32.130
spare_ao21_6     AO21x1_ASAP7_75t_R    135.540  32.400
spare_dff_9      DFFHQNx1_ASAP7_75t_R  134.460  32.400
spare_nand2_12   NAND2x1_ASAP7_75t_R   134.082  32.400
spare_nor2_12    NOR2x1_ASAP7_75t_R    134.460  31.590
spare_oa21_6     OA21x2_ASAP7_75t_R    135.864  32.400
spare_tie_15     TIELOx1_ASAP7_75t_R   169.452  27.270
spare_ao22_8     AO22x1_ASAP7_75t_R    170.424  26.730
spare_buf_8      BUFx2_ASAP7_75t_R     170.316  26.460
spare_dff_10     DFFHQNx1_ASAP7_75t_R  170.046  25.920
spare_inv_11     INVx1_ASAP7_75t_R     169.722  27.540
spare_nand2_13   NAND2x1_ASAP7_75t_R   169.884  27.270
spare_nor2_13    NOR2x1_ASAP7_75t_R    169.992  26.730
spare_tie_16     TIELOx1_ASAP7_75t_R   180.090  26.730
spare_ao21_7     AO21x1_ASAP7_75t_R    182.142  26.730
spare_inv_12     INVx1_ASAP7_75t_R     180.198  27.270
spare_nand2_14   NAND2x1_ASAP7_75t_R   180.360  27.270
spare_nor2_14    NOR2x1_ASAP7_75t_R    180.684  27.270
spare_oa22_5     OA22x2_ASAP7_75t_R    180.684  26.460
spare_tie_17     TIELOx1_ASAP7_75t_R   169.560  37.260
spare_ao22_9     AO22x1_ASAP7_75t_R    170.532  37.530
spare_buf_9      BUFx2_ASAP7_75t_R     170.262  36.450
spare_dff_11     DFFHQNx1_ASAP7_75t_R  170.316  37.260
spare_inv_13     INVx1_ASAP7_75t_R     171.504  36.990
spare_nand2_15   NAND2x1_ASAP7_75t_R   171.666  36.990
spare_oa21_7     OA21x2_ASAP7_75t_R    169.722  37.260
spare_tie_18     TIELOx1_ASAP7_75t_R   179.820  37.260
spare_dff_12     DFFHQNx1_ASAP7_75t_R  181.116  36.990
spare_inv_14     INVx1_ASAP7_75t_R     180.954  37.260
spare_nand2_16   NAND2x1_ASAP7_75t_R   180.306  37.260
spare_nor2_15    NOR2x1_ASAP7_75t_R    179.982  37.260
spare_nor2_16    NOR2x1_ASAP7_75t_R    180.630  37.260
spare_tie_19     TIELOx1_ASAP7_75t_R   189.972  27.000
spare_ao21_8     AO21x1_ASAP7_75t_R    190.674  27.000
spare_ao22_10    AO22x1_ASAP7_75t_R    190.134  27.270
spare_buf_10     BUFx2_ASAP7_75t_R     190.134  27.000
spare_nand2_17   NAND2x1_ASAP7_75t_R   192.240  26.730
spare_oa21_8     OA21x2_ASAP7_75t_R    191.862  26.730
spare_oa22_6     OA22x2_ASAP7_75t_R    191.754  27.000
spare_tie_20     TIELOx1_ASAP7_75t_R   200.232  27.000
spare_ao22_11    AO22x1_ASAP7_75t_R    202.230  27.270
spare_buf_11     BUFx2_ASAP7_75t_R     202.500  27.000
spare_dff_13     DFFHQNx1_ASAP7_75t_R  201.582  26.730
spare_inv_15     INVx1_ASAP7_75t_R     200.718  27.270
spare_nor2_17    NOR2x1_ASAP7_75t_R    200.394  27.000
spare_tie_21     TIELOx1_ASAP7_75t_R   190.080  37.260
spare_ao21_9     AO21x1_ASAP7_75t_R    190.836  37.260
spare_dff_14     DFFHQNx1_ASAP7_75t_R  191.538  37.260
spare_inv_16     INVx1_ASAP7_75t_R     190.674  37.260
spare_nand2_18   NAND2x1_ASAP7_75t_R   190.080  36.990
spare_nor2_18    NOR2x1_ASAP7_75t_R    190.350  37.260
spare_oa21_9     OA21x2_ASAP7_75t_R    191.160  37.260
spare_tie_22     TIELOx1_ASAP7_75t_R   200.340  37.530
spare_ao22_12    AO22x1_ASAP7_75t_R    202.122  37.530
spare_buf_12     BUFx2_ASAP7_75t_R     201.852  36.720
spare_inv_17     INVx1_ASAP7_75t_R     201.690  36.720
spare_nand2_19   NAND2x1_ASAP7_75t_R   200.502  37.260
spare_nor2_19    NOR2x1_ASAP7_75t_R    200.826  37.260
spare_oa22_7     OA22x2_ASAP7_75t_R    201.150  37.260
spare_tie_23     TIELOx1_ASAP7_75t_R   210.438  26.730
spare_ao21_10    AO21x1_ASAP7_75t_R    212.220  27.000
spare_dff_15     DFFHQNx1_ASAP7_75t_R  210.654  27.270
spare_nand2_20   NAND2x1_ASAP7_75t_R   210.600  26.730
spare_nor2_20    NOR2x1_ASAP7_75t_R    210.870  27.540
spare_oa21_10    OA21x2_ASAP7_75t_R    212.544  27.000
spare_tie_24     TIELOx1_ASAP7_75t_R   220.482  27.000
spare_ao22_13    AO22x1_ASAP7_75t_R    221.724  27.000
spare_buf_13     BUFx2_ASAP7_75t_R     221.454  27.000
spare_dff_16     DFFHQNx1_ASAP7_75t_R  222.210  27.000
spare_inv_18     INVx1_ASAP7_75t_R     220.644  27.000
spare_nand2_21   NAND2x1_ASAP7_75t_R   220.806  27.000
spare_nor2_21    NOR2x1_ASAP7_75t_R    221.130  27.000
spare_tie_25     TIELOx1_ASAP7_75t_R   210.762  36.720
spare_ao21_11    AO21x1_ASAP7_75t_R    212.274  37.260
spare_inv_19     INVx1_ASAP7_75t_R     210.924  36.990
spare_nand2_22   NAND2x1_ASAP7_75t_R   211.518  37.260
spare_nor2_22    NOR2x1_ASAP7_75t_R    211.842  37.260
spare_oa22_8     OA22x2_ASAP7_75t_R    211.788  37.530
spare_tie_26     TIELOx1_ASAP7_75t_R   220.104  37.260
spare_ao22_14    AO22x1_ASAP7_75t_R    221.292  37.530
spare_buf_14     BUFx2_ASAP7_75t_R     220.860  36.990
spare_dff_17     DFFHQNx1_ASAP7_75t_R  221.778  37.530
spare_inv_20     INVx1_ASAP7_75t_R     222.858  37.530
spare_nand2_23   NAND2x1_ASAP7_75t_R   223.020  37.530
spare_oa21_11    OA21x2_ASAP7_75t_R    220.752  36.720
spare_tie_27     TIELOx1_ASAP7_75t_R   236.088  32.130
spare_dff_18     DFFHQNx1_ASAP7_75t_R  237.384  32.130
spare_inv_21     INVx1_ASAP7_75t_R     237.222  32.130
spare_nand2_24   NAND2x1_ASAP7_75t_R   236.574  32.130
spare_nor2_23    NOR2x1_ASAP7_75t_R    236.250  32.130
spare_nor2_24    NOR2x1_ASAP7_75t_R    236.898  32.130
spare_tie_28     TIELOx1_ASAP7_75t_R   10.962   52.650
spare_ao21_12    AO21x1_ASAP7_75t_R    11.826   52.380
spare_ao22_15    AO22x1_ASAP7_75t_R    11.394   52.650
spare_buf_15     BUFx2_ASAP7_75t_R     11.124   52.650
spare_nand2_25   NAND2x1_ASAP7_75t_R   13.122   52.650
spare_oa21_12    OA21x2_ASAP7_75t_R    12.258   52.110
spare_oa22_9     OA22x2_ASAP7_75t_R    12.636   52.110
spare_tie_29     TIELOx1_ASAP7_75t_R   31.590   52.110
spare_ao22_16    AO22x1_ASAP7_75t_R    33.642   52.380
spare_buf_16     BUFx2_ASAP7_75t_R     32.940   52.380
spare_dff_19     DFFHQNx1_ASAP7_75t_R  31.806   52.110
spare_inv_22     INVx1_ASAP7_75t_R     32.022   52.380
spare_nor2_25    NOR2x1_ASAP7_75t_R    31.590   52.650
spare_tie_30     TIELOx1_ASAP7_75t_R   51.732   52.380
spare_ao21_13    AO21x1_ASAP7_75t_R    52.758   52.380
spare_dff_20     DFFHQNx1_ASAP7_75t_R  53.460   52.380
spare_inv_23     INVx1_ASAP7_75t_R     52.704   52.110
spare_nand2_26   NAND2x1_ASAP7_75t_R   51.948   52.650
spare_nor2_26    NOR2x1_ASAP7_75t_R    52.272   52.650
spare_oa21_13    OA21x2_ASAP7_75t_R    53.082   52.380
spare_tie_31     TIELOx1_ASAP7_75t_R   72.792   52.110
spare_buf_17     BUFx2_ASAP7_75t_R     74.196   51.840
spare_inv_24     INVx1_ASAP7_75t_R     74.196   52.110
spare_nand2_27   NAND2x1_ASAP7_75t_R   72.846   52.920
spare_nor2_27    NOR2x1_ASAP7_75t_R    73.278   52.650
spare_oa22_10    OA22x2_ASAP7_75t_R    73.116   52.380
spare_tie_32     TIELOx1_ASAP7_75t_R   92.502   52.380
spare_ao21_14    AO21x1_ASAP7_75t_R    94.824   52.380
spare_ao22_17    AO22x1_ASAP7_75t_R    92.664   52.380
spare_dff_21     DFFHQNx1_ASAP7_75t_R  93.744   52.380
spare_nand2_28   NAND2x1_ASAP7_75t_R   93.150   52.380
spare_nor2_28    NOR2x1_ASAP7_75t_R    93.690   52.110
spare_oa21_14    OA21x2_ASAP7_75t_R    95.148   52.380
spare_tie_33     TIELOx1_ASAP7_75t_R   108.540  57.510
spare_ao22_18    AO22x1_ASAP7_75t_R    110.538  57.510
spare_buf_18     BUFx2_ASAP7_75t_R     109.188  57.510
spare_inv_25     INVx1_ASAP7_75t_R     108.702  57.510
spare_nand2_29   NAND2x1_ASAP7_75t_R   108.864  57.510
spare_nor2_29    NOR2x1_ASAP7_75t_R    108.918  57.780
spare_tie_34     TIELOx1_ASAP7_75t_R   118.152  57.240
spare_ao21_15    AO21x1_ASAP7_75t_R    120.744  57.240
spare_dff_22     DFFHQNx1_ASAP7_75t_R  118.314  57.240
spare_inv_26     INVx1_ASAP7_75t_R     119.394  57.240
spare_nand2_30   NAND2x1_ASAP7_75t_R   119.556  57.240
spare_nor2_30    NOR2x1_ASAP7_75t_R    119.880  57.240
spare_oa22_11    OA22x2_ASAP7_75t_R    120.204  57.240
spare_tie_35     TIELOx1_ASAP7_75t_R   133.812  51.840
spare_ao22_19    AO22x1_ASAP7_75t_R    134.352  51.840
spare_buf_19     BUFx2_ASAP7_75t_R     134.082  51.840
spare_dff_23     DFFHQNx1_ASAP7_75t_R  135.432  51.570
spare_inv_27     INVx1_ASAP7_75t_R     136.080  52.110
spare_oa21_15    OA21x2_ASAP7_75t_R    133.812  52.650
spare_tie_36     TIELOx1_ASAP7_75t_R   154.062  52.380
spare_dff_24     DFFHQNx1_ASAP7_75t_R  155.682  52.380
spare_inv_28     INVx1_ASAP7_75t_R     155.520  52.380
spare_nand2_31   NAND2x1_ASAP7_75t_R   154.224  52.380
spare_nand2_32   NAND2x1_ASAP7_75t_R   154.872  52.380
spare_nor2_31    NOR2x1_ASAP7_75t_R    154.548  52.380
spare_nor2_32    NOR2x1_ASAP7_75t_R    155.196  52.380
spare_tie_37     TIELOx1_ASAP7_75t_R   169.506  47.250
spare_ao21_16    AO21x1_ASAP7_75t_R    170.424  47.250
spare_ao22_20    AO22x1_ASAP7_75t_R    169.938  47.250
spare_buf_20     BUFx2_ASAP7_75t_R     169.668  47.250
spare_oa21_16    OA21x2_ASAP7_75t_R    170.748  47.250
spare_oa22_12    OA22x2_ASAP7_75t_R    171.288  47.790
spare_tie_38     TIELOx1_ASAP7_75t_R   179.712  47.520
spare_ao22_21    AO22x1_ASAP7_75t_R    181.926  46.710
spare_buf_21     BUFx2_ASAP7_75t_R     181.656  46.710
spare_dff_25     DFFHQNx1_ASAP7_75t_R  181.116  47.520
spare_inv_29     INVx1_ASAP7_75t_R     180.522  46.980
spare_nand2_33   NAND2x1_ASAP7_75t_R   179.766  46.980
spare_nor2_33    NOR2x1_ASAP7_75t_R    180.090  47.790
spare_tie_39     TIELOx1_ASAP7_75t_R   169.938  57.510
spare_ao21_17    AO21x1_ASAP7_75t_R    170.694  57.240
spare_inv_30     INVx1_ASAP7_75t_R     170.532  57.240
spare_nand2_34   NAND2x1_ASAP7_75t_R   169.884  57.240
spare_nor2_34    NOR2x1_ASAP7_75t_R    170.208  57.240
spare_oa21_17    OA21x2_ASAP7_75t_R    171.234  56.970
spare_tie_40     TIELOx1_ASAP7_75t_R   179.820  57.510
spare_buf_22     BUFx2_ASAP7_75t_R     182.142  57.240
spare_dff_26     DFFHQNx1_ASAP7_75t_R  180.036  57.240
spare_inv_31     INVx1_ASAP7_75t_R     181.980  57.240
spare_nand2_35   NAND2x1_ASAP7_75t_R   180.792  57.510
spare_nor2_35    NOR2x1_ASAP7_75t_R    181.116  57.240
spare_oa22_13    OA22x2_ASAP7_75t_R    181.440  57.240
spare_tie_41     TIELOx1_ASAP7_75t_R   189.864  47.250
spare_ao21_18    AO21x1_ASAP7_75t_R    192.726  47.520
spare_ao22_22    AO22x1_ASAP7_75t_R    190.026  47.250
spare_dff_27     DFFHQNx1_ASAP7_75t_R  191.700  46.980
spare_nand2_36   NAND2x1_ASAP7_75t_R   190.458  46.980
spare_nor2_36    NOR2x1_ASAP7_75t_R    191.052  46.980
spare_tie_42     TIELOx1_ASAP7_75t_R   200.718  46.980
spare_ao22_23    AO22x1_ASAP7_75t_R    202.068  47.250
spare_buf_23     BUFx2_ASAP7_75t_R     201.744  46.980
spare_inv_32     INVx1_ASAP7_75t_R     200.934  46.980
spare_nand2_37   NAND2x1_ASAP7_75t_R   200.988  47.250
spare_nor2_37    NOR2x1_ASAP7_75t_R    201.312  47.250
spare_oa21_18    OA21x2_ASAP7_75t_R    200.610  47.250
spare_tie_43     TIELOx1_ASAP7_75t_R   189.756  57.240
spare_ao21_19    AO21x1_ASAP7_75t_R    192.348  56.970
spare_dff_28     DFFHQNx1_ASAP7_75t_R  189.918  57.240
spare_inv_33     INVx1_ASAP7_75t_R     190.998  57.240
spare_nand2_38   NAND2x1_ASAP7_75t_R   191.106  56.970
spare_nor2_38    NOR2x1_ASAP7_75t_R    191.592  56.970
spare_oa22_14    OA22x2_ASAP7_75t_R    191.376  57.240
spare_tie_44     TIELOx1_ASAP7_75t_R   200.178  56.970
spare_ao22_24    AO22x1_ASAP7_75t_R    200.988  56.970
spare_buf_24     BUFx2_ASAP7_75t_R     200.718  56.970
spare_dff_29     DFFHQNx1_ASAP7_75t_R  202.122  56.970
spare_inv_34     INVx1_ASAP7_75t_R     202.662  57.240
spare_oa21_19    OA21x2_ASAP7_75t_R    200.340  56.970
spare_tie_45     TIELOx1_ASAP7_75t_R   210.330  47.790
spare_dff_30     DFFHQNx1_ASAP7_75t_R  212.436  47.250
spare_inv_35     INVx1_ASAP7_75t_R     212.112  46.980
spare_nand2_39   NAND2x1_ASAP7_75t_R   210.006  47.520
spare_nand2_40   NAND2x1_ASAP7_75t_R   210.816  47.790
spare_nor2_39    NOR2x1_ASAP7_75t_R    210.330  47.520
spare_nor2_40    NOR2x1_ASAP7_75t_R    211.788  46.980
spare_tie_46     TIELOx1_ASAP7_75t_R   220.320  47.250
spare_ao21_20    AO21x1_ASAP7_75t_R    221.994  48.600
spare_ao22_25    AO22x1_ASAP7_75t_R    222.264  46.980
spare_buf_25     BUFx2_ASAP7_75t_R     220.482  47.250
spare_oa21_20    OA21x2_ASAP7_75t_R    221.994  47.790
spare_oa22_15    OA22x2_ASAP7_75t_R    221.724  47.520
spare_tie_47     TIELOx1_ASAP7_75t_R   210.276  57.240
spare_ao22_26    AO22x1_ASAP7_75t_R    212.490  56.970
spare_buf_26     BUFx2_ASAP7_75t_R     212.220  56.970
spare_dff_31     DFFHQNx1_ASAP7_75t_R  211.140  56.970
spare_inv_36     INVx1_ASAP7_75t_R     211.086  57.240
spare_nand2_41   NAND2x1_ASAP7_75t_R   210.438  57.240
spare_nor2_41    NOR2x1_ASAP7_75t_R    210.762  57.240
spare_tie_48     TIELOx1_ASAP7_75t_R   221.346  57.510
spare_ao21_21    AO21x1_ASAP7_75t_R    222.102  57.240
spare_inv_37     INVx1_ASAP7_75t_R     221.940  57.240
spare_nand2_42   NAND2x1_ASAP7_75t_R   221.400  57.240
spare_nor2_42    NOR2x1_ASAP7_75t_R    221.508  57.510
spare_oa21_21    OA21x2_ASAP7_75t_R    222.264  57.510
spare_tie_49     TIELOx1_ASAP7_75t_R   231.660  47.520
spare_buf_27     BUFx2_ASAP7_75t_R     233.874  46.710
spare_dff_32     DFFHQNx1_ASAP7_75t_R  229.986  46.440
spare_inv_38     INVx1_ASAP7_75t_R     233.496  46.710
spare_nand2_43   NAND2x1_ASAP7_75t_R   231.822  47.520
spare_nor2_43    NOR2x1_ASAP7_75t_R    232.146  47.520
spare_oa22_16    OA22x2_ASAP7_75t_R    232.092  47.790
spare_tie_50     TIELOx1_ASAP7_75t_R   240.678  47.520
spare_ao21_22    AO21x1_ASAP7_75t_R    243.108  47.790
spare_ao22_27    AO22x1_ASAP7_75t_R    240.840  47.520
spare_dff_33     DFFHQNx1_ASAP7_75t_R  243.540  46.980
spare_nand2_44   NAND2x1_ASAP7_75t_R   240.786  46.440
spare_nor2_44    NOR2x1_ASAP7_75t_R    241.650  47.250
spare_tie_51     TIELOx1_ASAP7_75t_R   230.472  57.510
spare_ao22_28    AO22x1_ASAP7_75t_R    233.226  57.780
spare_buf_28     BUFx2_ASAP7_75t_R     232.308  57.780
spare_inv_39     INVx1_ASAP7_75t_R     231.012  57.510
spare_nand2_45   NAND2x1_ASAP7_75t_R   231.174  57.510
spare_nor2_45    NOR2x1_ASAP7_75t_R    231.984  57.780
spare_oa21_22    OA21x2_ASAP7_75t_R    230.634  57.510
spare_tie_52     TIELOx1_ASAP7_75t_R   240.786  56.970
spare_dff_34     DFFHQNx1_ASAP7_75t_R  240.948  56.970
spare_inv_40     INVx1_ASAP7_75t_R     242.298  57.780
spare_nand2_46   NAND2x1_ASAP7_75t_R   242.082  57.510
spare_nor2_46    NOR2x1_ASAP7_75t_R    242.406  57.510
spare_oa22_17    OA22x2_ASAP7_75t_R    243.378  57.510
spare_tie_53     TIELOx1_ASAP7_75t_R   11.178   72.090
spare_ao21_23    AO21x1_ASAP7_75t_R    11.124   72.360
spare_ao22_29    AO22x1_ASAP7_75t_R    11.934   72.630
spare_buf_29     BUFx2_ASAP7_75t_R     11.448   72.360
spare_dff_35     DFFHQNx1_ASAP7_75t_R  12.420   72.630
spare_inv_41     INVx1_ASAP7_75t_R     13.554   72.360
spare_oa21_23    OA21x2_ASAP7_75t_R    11.556   72.900
spare_tie_54     TIELOx1_ASAP7_75t_R   32.076   73.170
spare_inv_42     INVx1_ASAP7_75t_R     33.426   72.090
spare_nand2_47   NAND2x1_ASAP7_75t_R   32.238   73.170
spare_nand2_48   NAND2x1_ASAP7_75t_R   33.102   72.090
spare_nor2_47    NOR2x1_ASAP7_75t_R    32.346   72.900
spare_nor2_48    NOR2x1_ASAP7_75t_R    33.264   72.900
spare_tie_55     TIELOx1_ASAP7_75t_R   46.386   67.500
spare_ao21_24    AO21x1_ASAP7_75t_R    48.384   67.500
spare_ao22_30    AO22x1_ASAP7_75t_R    47.520   66.690
spare_buf_30     BUFx2_ASAP7_75t_R     47.466   67.230
spare_dff_36     DFFHQNx1_ASAP7_75t_R  46.170   66.960
spare_oa21_24    OA21x2_ASAP7_75t_R    48.762   66.960
spare_oa22_18    OA22x2_ASAP7_75t_R    49.518   67.500
spare_tie_56     TIELOx1_ASAP7_75t_R   56.970   67.500
spare_buf_31     BUFx2_ASAP7_75t_R     59.562   67.500
spare_dff_37     DFFHQNx1_ASAP7_75t_R  58.212   67.500
spare_inv_43     INVx1_ASAP7_75t_R     57.996   67.230
spare_nand2_49   NAND2x1_ASAP7_75t_R   57.132   67.500
spare_nor2_49    NOR2x1_ASAP7_75t_R    57.672   67.230
spare_tie_57     TIELOx1_ASAP7_75t_R   47.466   77.490
spare_ao21_25    AO21x1_ASAP7_75t_R    49.248   78.030
spare_ao22_31    AO22x1_ASAP7_75t_R    47.574   76.950
spare_inv_44     INVx1_ASAP7_75t_R     48.060   76.950
spare_nand2_50   NAND2x1_ASAP7_75t_R   47.466   77.220
spare_nor2_50    NOR2x1_ASAP7_75t_R    48.276   78.300
spare_oa21_25    OA21x2_ASAP7_75t_R    48.546   76.950
spare_tie_58     TIELOx1_ASAP7_75t_R   56.970   76.950
spare_dff_38     DFFHQNx1_ASAP7_75t_R  55.890   77.220
spare_inv_45     INVx1_ASAP7_75t_R     59.724   77.490
spare_nand2_51   NAND2x1_ASAP7_75t_R   57.726   77.760
spare_nor2_51    NOR2x1_ASAP7_75t_R    58.050   77.760
spare_oa22_19    OA22x2_ASAP7_75t_R    59.022   76.950
spare_tie_59     TIELOx1_ASAP7_75t_R   66.744   67.500
spare_ao21_26    AO21x1_ASAP7_75t_R    69.660   67.500
spare_ao22_32    AO22x1_ASAP7_75t_R    67.338   67.770
spare_buf_32     BUFx2_ASAP7_75t_R     67.068   67.770
spare_dff_39     DFFHQNx1_ASAP7_75t_R  68.904   68.040
spare_nand2_52   NAND2x1_ASAP7_75t_R   67.554   67.230
spare_nor2_52    NOR2x1_ASAP7_75t_R    67.878   67.230
spare_tie_60     TIELOx1_ASAP7_75t_R   77.922   67.500
spare_buf_33     BUFx2_ASAP7_75t_R     79.272   67.500
spare_inv_46     INVx1_ASAP7_75t_R     78.462   67.500
spare_nand2_53   NAND2x1_ASAP7_75t_R   78.624   67.500
spare_nor2_53    NOR2x1_ASAP7_75t_R    78.948   67.500
spare_oa21_26    OA21x2_ASAP7_75t_R    78.084   67.500
spare_tie_61     TIELOx1_ASAP7_75t_R   66.960   77.760
spare_ao22_33    AO22x1_ASAP7_75t_R    67.122   77.760
spare_dff_40     DFFHQNx1_ASAP7_75t_R  67.986   76.680
spare_inv_47     INVx1_ASAP7_75t_R     68.904   77.490
spare_nand2_54   NAND2x1_ASAP7_75t_R   68.688   77.220
spare_nor2_54    NOR2x1_ASAP7_75t_R    69.012   77.220
spare_oa22_20    OA22x2_ASAP7_75t_R    69.498   76.410
spare_tie_62     TIELOx1_ASAP7_75t_R   77.382   77.490
spare_ao21_27    AO21x1_ASAP7_75t_R    77.544   77.490
spare_ao22_34    AO22x1_ASAP7_75t_R    78.516   77.490
spare_buf_34     BUFx2_ASAP7_75t_R     78.246   77.490
spare_dff_41     DFFHQNx1_ASAP7_75t_R  79.002   77.490
spare_oa21_27    OA21x2_ASAP7_75t_R    77.868   77.490
spare_tie_63     TIELOx1_ASAP7_75t_R   87.966   67.230
spare_inv_48     INVx1_ASAP7_75t_R     88.128   67.230
spare_inv_49     INVx1_ASAP7_75t_R     89.964   67.500
spare_nand2_55   NAND2x1_ASAP7_75t_R   88.398   66.960
spare_nand2_56   NAND2x1_ASAP7_75t_R   88.938   67.230
spare_nor2_55    NOR2x1_ASAP7_75t_R    88.722   66.960
spare_nor2_56    NOR2x1_ASAP7_75t_R    89.208   67.500
spare_tie_64     TIELOx1_ASAP7_75t_R   97.524   66.960
spare_ao21_28    AO21x1_ASAP7_75t_R    99.522   67.500
spare_ao22_35    AO22x1_ASAP7_75t_R    98.982   66.960
spare_buf_35     BUFx2_ASAP7_75t_R     98.712   66.960
spare_dff_42     DFFHQNx1_ASAP7_75t_R  97.848   67.500
spare_oa21_28    OA21x2_ASAP7_75t_R    100.008  68.040
spare_oa22_21    OA22x2_ASAP7_75t_R    100.548  67.500
spare_tie_65     TIELOx1_ASAP7_75t_R   87.804   77.490
spare_buf_36     BUFx2_ASAP7_75t_R     89.856   77.490
spare_dff_43     DFFHQNx1_ASAP7_75t_R  88.776   77.490
spare_inv_50     INVx1_ASAP7_75t_R     88.614   77.490
spare_nand2_57   NAND2x1_ASAP7_75t_R   87.966   77.490
spare_nor2_57    NOR2x1_ASAP7_75t_R    88.290   77.490
spare_tie_66     TIELOx1_ASAP7_75t_R   98.064   77.490
spare_ao21_29    AO21x1_ASAP7_75t_R    99.738   77.490
spare_ao22_36    AO22x1_ASAP7_75t_R    98.226   77.760
spare_inv_51     INVx1_ASAP7_75t_R     99.576   77.490
spare_nand2_58   NAND2x1_ASAP7_75t_R   98.658   77.220
spare_nor2_58    NOR2x1_ASAP7_75t_R    98.928   77.760
spare_oa21_29    OA21x2_ASAP7_75t_R    100.062  77.490
spare_tie_67     TIELOx1_ASAP7_75t_R   113.346  72.630
spare_dff_44     DFFHQNx1_ASAP7_75t_R  113.292  73.440
spare_inv_52     INVx1_ASAP7_75t_R     115.938  72.630
spare_nand2_59   NAND2x1_ASAP7_75t_R   114.048  72.630
spare_nor2_59    NOR2x1_ASAP7_75t_R    114.804  72.090
spare_oa22_22    OA22x2_ASAP7_75t_R    115.398  72.630
spare_tie_68     TIELOx1_ASAP7_75t_R   133.488  72.360
spare_ao21_30    AO21x1_ASAP7_75t_R    136.134  72.900
spare_ao22_37    AO22x1_ASAP7_75t_R    133.920  72.630
spare_buf_37     BUFx2_ASAP7_75t_R     133.650  72.630
spare_dff_45     DFFHQNx1_ASAP7_75t_R  134.568  72.360
spare_nand2_60   NAND2x1_ASAP7_75t_R   134.730  72.090
spare_nor2_60    NOR2x1_ASAP7_75t_R    135.054  72.090
spare_tie_69     TIELOx1_ASAP7_75t_R   149.094  67.500
spare_buf_38     BUFx2_ASAP7_75t_R     150.930  66.960
spare_inv_53     INVx1_ASAP7_75t_R     149.904  68.040
spare_nand2_61   NAND2x1_ASAP7_75t_R   149.796  67.500
spare_nor2_61    NOR2x1_ASAP7_75t_R    150.606  66.960
spare_oa21_30    OA21x2_ASAP7_75t_R    149.256  67.500
spare_tie_70     TIELOx1_ASAP7_75t_R   158.760  67.500
spare_ao22_38    AO22x1_ASAP7_75t_R    158.922  67.500
spare_dff_46     DFFHQNx1_ASAP7_75t_R  159.732  66.960
spare_inv_54     INVx1_ASAP7_75t_R     160.974  67.770
spare_nand2_62   NAND2x1_ASAP7_75t_R   160.920  67.500
spare_nor2_62    NOR2x1_ASAP7_75t_R    161.244  67.500
spare_oa22_23    OA22x2_ASAP7_75t_R    161.568  67.230
spare_tie_71     TIELOx1_ASAP7_75t_R   148.716  77.760
spare_ao21_31    AO21x1_ASAP7_75t_R    148.878  77.760
spare_ao22_39    AO22x1_ASAP7_75t_R    150.120  77.760
spare_buf_39     BUFx2_ASAP7_75t_R     150.498  77.490
spare_dff_47     DFFHQNx1_ASAP7_75t_R  151.794  76.680
spare_oa21_31    OA21x2_ASAP7_75t_R    149.040  77.220
spare_tie_72     TIELOx1_ASAP7_75t_R   169.884  67.500
spare_inv_55     INVx1_ASAP7_75t_R     170.046  67.500
spare_inv_56     INVx1_ASAP7_75t_R     171.504  67.770
spare_nand2_63   NAND2x1_ASAP7_75t_R   170.208  67.230
spare_nand2_64   NAND2x1_ASAP7_75t_R   170.640  67.770
spare_nor2_63    NOR2x1_ASAP7_75t_R    170.316  67.770
spare_nor2_64    NOR2x1_ASAP7_75t_R    170.640  67.500
spare_tie_73     TIELOx1_ASAP7_75t_R   179.658  67.500
spare_ao21_32    AO21x1_ASAP7_75t_R    181.656  67.500
spare_ao22_40    AO22x1_ASAP7_75t_R    181.170  67.500
spare_buf_40     BUFx2_ASAP7_75t_R     180.900  67.500
spare_dff_48     DFFHQNx1_ASAP7_75t_R  179.820  67.500
spare_oa21_32    OA21x2_ASAP7_75t_R    181.980  67.500
spare_tie_74     TIELOx1_ASAP7_75t_R   189.648  67.500
spare_buf_41     BUFx2_ASAP7_75t_R     192.402  67.230
spare_dff_49     DFFHQNx1_ASAP7_75t_R  191.214  67.770
spare_inv_57     INVx1_ASAP7_75t_R     191.160  67.500
spare_nand2_65   NAND2x1_ASAP7_75t_R   190.080  67.230
spare_nor2_65    NOR2x1_ASAP7_75t_R    190.350  67.500
spare_oa22_24    OA22x2_ASAP7_75t_R    189.810  67.500
spare_tie_75     TIELOx1_ASAP7_75t_R   200.556  67.500
spare_ao21_33    AO21x1_ASAP7_75t_R    202.176  67.500
spare_ao22_41    AO22x1_ASAP7_75t_R    200.718  67.500
spare_inv_58     INVx1_ASAP7_75t_R     202.014  67.500
spare_nand2_66   NAND2x1_ASAP7_75t_R   201.204  67.500
spare_nor2_66    NOR2x1_ASAP7_75t_R    201.690  67.500
spare_tie_76     TIELOx1_ASAP7_75t_R   210.222  67.500
spare_dff_50     DFFHQNx1_ASAP7_75t_R  210.762  67.500
spare_inv_59     INVx1_ASAP7_75t_R     213.138  67.230
spare_nand2_67   NAND2x1_ASAP7_75t_R   211.842  67.500
spare_nor2_67    NOR2x1_ASAP7_75t_R    211.842  67.770
spare_oa21_33    OA21x2_ASAP7_75t_R    210.384  67.500
spare_oa22_25    OA22x2_ASAP7_75t_R    212.922  66.960
spare_tie_77     TIELOx1_ASAP7_75t_R   220.050  67.500
spare_ao22_42    AO22x1_ASAP7_75t_R    221.130  66.960
spare_buf_42     BUFx2_ASAP7_75t_R     220.212  67.500
spare_dff_51     DFFHQNx1_ASAP7_75t_R  222.210  68.040
spare_nand2_68   NAND2x1_ASAP7_75t_R   221.346  67.500
spare_nor2_68    NOR2x1_ASAP7_75t_R    221.670  67.500
spare_tie_78     TIELOx1_ASAP7_75t_R   210.654  77.220
spare_ao21_34    AO21x1_ASAP7_75t_R    210.816  77.220
spare_buf_43     BUFx2_ASAP7_75t_R     212.382  77.490
spare_inv_60     INVx1_ASAP7_75t_R     211.572  77.220
spare_nand2_69   NAND2x1_ASAP7_75t_R   211.734  77.490
spare_nor2_69    NOR2x1_ASAP7_75t_R    212.058  77.490
spare_oa21_34    OA21x2_ASAP7_75t_R    211.302  77.490
spare_tie_79     TIELOx1_ASAP7_75t_R   220.698  77.220
spare_ao22_43    AO22x1_ASAP7_75t_R    220.698  77.490
spare_dff_52     DFFHQNx1_ASAP7_75t_R  221.292  76.680
spare_inv_61     INVx1_ASAP7_75t_R     222.480  77.220
spare_nand2_70   NAND2x1_ASAP7_75t_R   222.534  76.680
spare_nor2_70    NOR2x1_ASAP7_75t_R    223.182  78.030
spare_tie_80     TIELOx1_ASAP7_75t_R   230.526  67.770
spare_ao21_35    AO21x1_ASAP7_75t_R    231.444  67.230
spare_ao22_44    AO22x1_ASAP7_75t_R    232.524  67.230
spare_buf_44     BUFx2_ASAP7_75t_R     231.822  67.500
spare_dff_53     DFFHQNx1_ASAP7_75t_R  232.092  67.500
spare_oa21_35    OA21x2_ASAP7_75t_R    231.444  67.500
spare_oa22_26    OA22x2_ASAP7_75t_R    230.904  67.230
spare_tie_81     TIELOx1_ASAP7_75t_R   241.596  67.770
spare_inv_62     INVx1_ASAP7_75t_R     241.758  67.770
spare_nand2_71   NAND2x1_ASAP7_75t_R   241.920  67.230
spare_nand2_72   NAND2x1_ASAP7_75t_R   242.568  67.500
spare_nor2_71    NOR2x1_ASAP7_75t_R    242.244  67.230
spare_nor2_72    NOR2x1_ASAP7_75t_R    242.892  67.500
spare_tie_82     TIELOx1_ASAP7_75t_R   231.066  77.220
spare_ao21_36    AO21x1_ASAP7_75t_R    233.226  77.220
spare_ao22_45    AO22x1_ASAP7_75t_R    232.578  76.950
spare_buf_45     BUFx2_ASAP7_75t_R     231.984  77.490
spare_dff_54     DFFHQNx1_ASAP7_75t_R  230.904  76.950
spare_inv_63     INVx1_ASAP7_75t_R     231.228  77.220
spare_oa21_36    OA21x2_ASAP7_75t_R    233.172  77.490
spare_tie_83     TIELOx1_ASAP7_75t_R   241.056  77.220
spare_dff_55     DFFHQNx1_ASAP7_75t_R  242.190  77.760
spare_inv_64     INVx1_ASAP7_75t_R     242.676  77.220
spare_nand2_73   NAND2x1_ASAP7_75t_R   242.082  76.950
spare_nor2_73    NOR2x1_ASAP7_75t_R    242.352  77.220
spare_oa22_27    OA22x2_ASAP7_75t_R    241.542  76.950
spare_tie_84     TIELOx1_ASAP7_75t_R   11.178   92.610
spare_ao21_37    AO21x1_ASAP7_75t_R    13.500   92.880
spare_ao22_46    AO22x1_ASAP7_75t_R    11.610   92.340
spare_buf_46     BUFx2_ASAP7_75t_R     11.340   92.610
spare_inv_65     INVx1_ASAP7_75t_R     12.474   93.150
spare_nand2_74   NAND2x1_ASAP7_75t_R   12.096   92.340
spare_nor2_74    NOR2x1_ASAP7_75t_R    12.150   93.150
spare_tie_85     TIELOx1_ASAP7_75t_R   25.596   87.480
spare_dff_56     DFFHQNx1_ASAP7_75t_R  27.108   88.020
spare_inv_66     INVx1_ASAP7_75t_R     28.620   87.210
spare_nand2_75   NAND2x1_ASAP7_75t_R   27.756   87.210
spare_nor2_75    NOR2x1_ASAP7_75t_R    28.080   87.210
spare_oa21_37    OA21x2_ASAP7_75t_R    26.028   87.480
spare_oa22_28    OA22x2_ASAP7_75t_R    28.350   86.940
spare_tie_86     TIELOx1_ASAP7_75t_R   36.288   87.480
spare_ao22_47    AO22x1_ASAP7_75t_R    36.882   87.750
spare_buf_47     BUFx2_ASAP7_75t_R     36.882   87.480
spare_dff_57     DFFHQNx1_ASAP7_75t_R  38.016   87.480
spare_nand2_76   NAND2x1_ASAP7_75t_R   37.368   87.480
spare_nor2_76    NOR2x1_ASAP7_75t_R    37.692   87.480
spare_tie_87     TIELOx1_ASAP7_75t_R   26.460   97.470
spare_ao21_38    AO21x1_ASAP7_75t_R    26.622   97.470
spare_buf_48     BUFx2_ASAP7_75t_R     28.458   97.740
spare_inv_67     INVx1_ASAP7_75t_R     27.486   98.010
spare_nand2_77   NAND2x1_ASAP7_75t_R   28.188   97.470
spare_nor2_77    NOR2x1_ASAP7_75t_R    28.134   97.740
spare_oa21_38    OA21x2_ASAP7_75t_R    27.108   98.010
spare_tie_88     TIELOx1_ASAP7_75t_R   36.396   97.740
spare_ao22_48    AO22x1_ASAP7_75t_R    36.558   97.740
spare_dff_58     DFFHQNx1_ASAP7_75t_R  36.882   97.470
spare_inv_68     INVx1_ASAP7_75t_R     38.124   97.740
spare_nand2_78   NAND2x1_ASAP7_75t_R   38.286   97.740
spare_nor2_78    NOR2x1_ASAP7_75t_R    39.150   97.470
spare_tie_89     TIELOx1_ASAP7_75t_R   46.386   87.480
spare_ao21_39    AO21x1_ASAP7_75t_R    47.088   87.480
spare_ao22_49    AO22x1_ASAP7_75t_R    47.628   87.480
spare_buf_49     BUFx2_ASAP7_75t_R     47.520   87.210
spare_dff_59     DFFHQNx1_ASAP7_75t_R  49.464   87.480
spare_oa21_39    OA21x2_ASAP7_75t_R    46.980   87.210
spare_oa22_29    OA22x2_ASAP7_75t_R    46.548   87.480
spare_tie_90     TIELOx1_ASAP7_75t_R   57.186   88.290
spare_inv_69     INVx1_ASAP7_75t_R     57.510   87.210
spare_nand2_79   NAND2x1_ASAP7_75t_R   57.348   88.290
spare_nand2_80   NAND2x1_ASAP7_75t_R   58.968   88.290
spare_nor2_79    NOR2x1_ASAP7_75t_R    58.050   88.560
spare_nor2_80    NOR2x1_ASAP7_75t_R    59.076   87.750
spare_tie_91     TIELOx1_ASAP7_75t_R   46.386   97.470
spare_ao21_40    AO21x1_ASAP7_75t_R    48.762   97.740
spare_ao22_50    AO22x1_ASAP7_75t_R    48.654   98.010
spare_buf_50     BUFx2_ASAP7_75t_R     47.628   98.010
spare_dff_60     DFFHQNx1_ASAP7_75t_R  46.548   97.470
spare_inv_70     INVx1_ASAP7_75t_R     46.656   97.200
spare_oa21_40    OA21x2_ASAP7_75t_R    49.086   97.740
spare_tie_92     TIELOx1_ASAP7_75t_R   56.916   98.010
spare_dff_61     DFFHQNx1_ASAP7_75t_R  58.428   97.740
spare_inv_71     INVx1_ASAP7_75t_R     58.266   97.740
spare_nand2_81   NAND2x1_ASAP7_75t_R   57.726   97.470
spare_nor2_81    NOR2x1_ASAP7_75t_R    58.050   97.470
spare_oa22_30    OA22x2_ASAP7_75t_R    57.078   98.010
spare_tie_93     TIELOx1_ASAP7_75t_R   66.960   87.480
spare_ao21_41    AO21x1_ASAP7_75t_R    69.012   87.480
spare_ao22_51    AO22x1_ASAP7_75t_R    68.040   87.480
spare_buf_51     BUFx2_ASAP7_75t_R     68.148   87.750
spare_inv_72     INVx1_ASAP7_75t_R     68.850   87.480
spare_nand2_82   NAND2x1_ASAP7_75t_R   68.418   87.750
spare_nor2_82    NOR2x1_ASAP7_75t_R    68.526   87.480
spare_tie_94     TIELOx1_ASAP7_75t_R   77.328   87.750
spare_dff_62     DFFHQNx1_ASAP7_75t_R  77.868   88.020
spare_nand2_83   NAND2x1_ASAP7_75t_R   78.624   87.480
spare_nor2_83    NOR2x1_ASAP7_75t_R    78.948   87.480
spare_oa21_41    OA21x2_ASAP7_75t_R    77.490   87.750
spare_oa22_31    OA22x2_ASAP7_75t_R    80.136   87.480
spare_tie_95     TIELOx1_ASAP7_75t_R   66.960   97.470
spare_ao22_52    AO22x1_ASAP7_75t_R    67.824   97.470
spare_buf_52     BUFx2_ASAP7_75t_R     67.122   97.740
spare_dff_63     DFFHQNx1_ASAP7_75t_R  69.012   97.200
spare_inv_73     INVx1_ASAP7_75t_R     67.122   97.470
spare_nand2_84   NAND2x1_ASAP7_75t_R   68.310   97.470
spare_nor2_84    NOR2x1_ASAP7_75t_R    68.634   97.470
spare_tie_96     TIELOx1_ASAP7_75t_R   77.598   97.740
spare_ao21_42    AO21x1_ASAP7_75t_R    77.760   97.740
spare_inv_74     INVx1_ASAP7_75t_R     78.732   97.740
spare_nand2_85   NAND2x1_ASAP7_75t_R   77.760   97.200
spare_nor2_85    NOR2x1_ASAP7_75t_R    78.894   97.740
spare_oa21_42    OA21x2_ASAP7_75t_R    77.058   97.470
spare_tie_97     TIELOx1_ASAP7_75t_R   87.696   86.940
spare_ao22_53    AO22x1_ASAP7_75t_R    88.722   87.210
spare_buf_53     BUFx2_ASAP7_75t_R     87.696   87.750
spare_dff_64     DFFHQNx1_ASAP7_75t_R  89.586   87.480
spare_inv_75     INVx1_ASAP7_75t_R     89.208   87.750
spare_nand2_86   NAND2x1_ASAP7_75t_R   89.370   87.750
spare_nor2_86    NOR2x1_ASAP7_75t_R    90.666   87.480
spare_tie_98     TIELOx1_ASAP7_75t_R   98.064   87.480
spare_ao21_43    AO21x1_ASAP7_75t_R    98.766   87.480
spare_ao22_54    AO22x1_ASAP7_75t_R    99.738   87.480
spare_buf_54     BUFx2_ASAP7_75t_R     99.468   87.480
spare_oa21_43    OA21x2_ASAP7_75t_R    99.090   87.480
spare_oa22_32    OA22x2_ASAP7_75t_R    98.226   87.480
spare_tie_99     TIELOx1_ASAP7_75t_R   87.588   97.740
spare_dff_65     DFFHQNx1_ASAP7_75t_R  87.750   97.740
spare_inv_76     INVx1_ASAP7_75t_R     88.830   97.740
spare_nand2_87   NAND2x1_ASAP7_75t_R   88.938   97.470
spare_nand2_88   NAND2x1_ASAP7_75t_R   89.262   97.470
spare_nor2_87    NOR2x1_ASAP7_75t_R    89.208   97.740
spare_nor2_88    NOR2x1_ASAP7_75t_R    89.964   97.200
spare_tie_100    TIELOx1_ASAP7_75t_R   97.794   97.470
spare_ao21_44    AO21x1_ASAP7_75t_R    100.062  97.470
spare_ao22_55    AO22x1_ASAP7_75t_R    99.792   97.200
spare_buf_55     BUFx2_ASAP7_75t_R     99.036   97.470
spare_dff_66     DFFHQNx1_ASAP7_75t_R  98.712   97.200
spare_inv_77     INVx1_ASAP7_75t_R     97.956   97.470
spare_tie_101    TIELOx1_ASAP7_75t_R   113.184  92.340
spare_dff_67     DFFHQNx1_ASAP7_75t_R  115.074  92.340
spare_inv_78     INVx1_ASAP7_75t_R     114.966  92.880
spare_nand2_89   NAND2x1_ASAP7_75t_R   114.048  92.880
spare_oa21_44    OA21x2_ASAP7_75t_R    113.346  92.340
spare_oa22_33    OA22x2_ASAP7_75t_R    113.616  92.610
spare_tie_102    TIELOx1_ASAP7_75t_R   134.082  92.340
spare_ao22_56    AO22x1_ASAP7_75t_R    134.406  92.610
spare_buf_56     BUFx2_ASAP7_75t_R     134.244  92.340
spare_inv_79     INVx1_ASAP7_75t_R     135.648  92.880
spare_nand2_90   NAND2x1_ASAP7_75t_R   134.892  92.610
spare_nor2_90    NOR2x1_ASAP7_75t_R    135.324  92.070
spare_tie_103    TIELOx1_ASAP7_75t_R   148.770  87.480
spare_ao21_45    AO21x1_ASAP7_75t_R    148.932  87.480
spare_dff_68     DFFHQNx1_ASAP7_75t_R  149.634  87.210
spare_nand2_91   NAND2x1_ASAP7_75t_R   150.714  87.210
spare_nor2_91    NOR2x1_ASAP7_75t_R    151.038  87.480
spare_oa21_45    OA21x2_ASAP7_75t_R    149.256  87.480
spare_oa22_34    OA22x2_ASAP7_75t_R    151.308  87.210
spare_tie_104    TIELOx1_ASAP7_75t_R   149.472  97.740
spare_ao22_57    AO22x1_ASAP7_75t_R    149.688  97.740
spare_buf_57     BUFx2_ASAP7_75t_R     149.958  97.470
spare_inv_80     INVx1_ASAP7_75t_R     150.012  97.200
spare_nand2_92   NAND2x1_ASAP7_75t_R   150.768  98.010
spare_nor2_92    NOR2x1_ASAP7_75t_R    151.092  98.010
spare_tie_105    TIELOx1_ASAP7_75t_R   215.406  92.340
spare_ao21_46    AO21x1_ASAP7_75t_R    216.648  92.340
spare_dff_69     DFFHQNx1_ASAP7_75t_R  215.838  92.610
spare_inv_81     INVx1_ASAP7_75t_R     217.350  92.610
spare_nand2_93   NAND2x1_ASAP7_75t_R   217.512  92.610
spare_nor2_93    NOR2x1_ASAP7_75t_R    217.836  92.610
spare_oa21_46    OA21x2_ASAP7_75t_R    216.972  92.610
spare_tie_106    TIELOx1_ASAP7_75t_R   235.872  92.610
spare_ao22_58    AO22x1_ASAP7_75t_R    236.304  92.610
spare_buf_58     BUFx2_ASAP7_75t_R     236.034  92.610
spare_dff_70     DFFHQNx1_ASAP7_75t_R  236.790  92.610
spare_inv_82     INVx1_ASAP7_75t_R     237.870  92.610
spare_nand2_94   NAND2x1_ASAP7_75t_R   238.032  92.610
spare_nor2_94    NOR2x1_ASAP7_75t_R    238.356  92.610
spare_tie_107    TIELOx1_ASAP7_75t_R   11.124   112.860
spare_ao21_47    AO21x1_ASAP7_75t_R    11.826   112.860
spare_ao22_59    AO22x1_ASAP7_75t_R    12.798   112.860
spare_buf_59     BUFx2_ASAP7_75t_R     12.528   112.860
spare_oa21_47    OA21x2_ASAP7_75t_R    12.150   112.860
spare_oa22_35    OA22x2_ASAP7_75t_R    11.286   112.860
spare_tie_108    TIELOx1_ASAP7_75t_R   31.320   112.860
spare_dff_71     DFFHQNx1_ASAP7_75t_R  31.482   112.860
spare_inv_83     INVx1_ASAP7_75t_R     32.562   112.860
spare_nand2_95   NAND2x1_ASAP7_75t_R   32.724   112.860
spare_nand2_96   NAND2x1_ASAP7_75t_R   33.372   112.860
spare_nor2_95    NOR2x1_ASAP7_75t_R    33.048   112.860
spare_nor2_96    NOR2x1_ASAP7_75t_R    33.696   112.860
spare_tie_109    TIELOx1_ASAP7_75t_R   52.002   112.860
spare_ao21_48    AO21x1_ASAP7_75t_R    54.162   112.860
spare_ao22_60    AO22x1_ASAP7_75t_R    53.568   113.130
spare_buf_60     BUFx2_ASAP7_75t_R     53.082   112.860
spare_dff_72     DFFHQNx1_ASAP7_75t_R  52.218   112.320
spare_inv_84     INVx1_ASAP7_75t_R     52.164   112.860
spare_tie_110    TIELOx1_ASAP7_75t_R   67.014   108.000
spare_dff_73     DFFHQNx1_ASAP7_75t_R  69.552   107.190
spare_inv_85     INVx1_ASAP7_75t_R     68.958   108.000
spare_nand2_97   NAND2x1_ASAP7_75t_R   67.878   107.190
spare_nor2_97    NOR2x1_ASAP7_75t_R    68.634   108.000
spare_oa21_48    OA21x2_ASAP7_75t_R    66.960   107.460
spare_oa22_36    OA22x2_ASAP7_75t_R    67.338   107.460
spare_tie_111    TIELOx1_ASAP7_75t_R   77.706   107.730
spare_ao22_61    AO22x1_ASAP7_75t_R    78.138   107.730
spare_buf_61     BUFx2_ASAP7_75t_R     77.868   107.730
spare_inv_86     INVx1_ASAP7_75t_R     79.326   107.460
spare_nand2_98   NAND2x1_ASAP7_75t_R   78.678   107.460
spare_nor2_98    NOR2x1_ASAP7_75t_R    79.002   107.460
spare_tie_112    TIELOx1_ASAP7_75t_R   66.636   117.450
spare_ao21_49    AO21x1_ASAP7_75t_R    66.798   117.450
spare_dff_74     DFFHQNx1_ASAP7_75t_R  66.096   117.180
spare_nand2_99   NAND2x1_ASAP7_75t_R   68.796   117.450
spare_nor2_99    NOR2x1_ASAP7_75t_R    68.688   117.990
spare_oa21_49    OA21x2_ASAP7_75t_R    67.068   117.720
spare_oa22_37    OA22x2_ASAP7_75t_R    69.012   117.990
spare_tie_113    TIELOx1_ASAP7_75t_R   77.706   117.720
spare_ao22_62    AO22x1_ASAP7_75t_R    77.814   118.260
spare_buf_62     BUFx2_ASAP7_75t_R     78.192   117.450
spare_inv_87     INVx1_ASAP7_75t_R     77.868   117.720
spare_nand2_100  NAND2x1_ASAP7_75t_R   79.164   117.450
spare_nor2_100   NOR2x1_ASAP7_75t_R    79.488   117.450
spare_tie_114    TIELOx1_ASAP7_75t_R   87.480   108.000
spare_ao21_50    AO21x1_ASAP7_75t_R    88.182   108.000
spare_dff_75     DFFHQNx1_ASAP7_75t_R  87.750   106.380
spare_inv_88     INVx1_ASAP7_75t_R     88.830   107.460
spare_nand2_101  NAND2x1_ASAP7_75t_R   90.018   107.190
spare_nor2_101   NOR2x1_ASAP7_75t_R    90.234   108.000
spare_oa21_50    OA21x2_ASAP7_75t_R    88.506   108.000
spare_tie_115    TIELOx1_ASAP7_75t_R   97.578   107.730
spare_ao22_63    AO22x1_ASAP7_75t_R    98.226   108.270
spare_buf_63     BUFx2_ASAP7_75t_R     97.740   107.730
spare_dff_76     DFFHQNx1_ASAP7_75t_R  98.712   107.460
spare_inv_89     INVx1_ASAP7_75t_R     99.792   107.460
spare_nand2_102  NAND2x1_ASAP7_75t_R   100.062  107.190
spare_tie_116    TIELOx1_ASAP7_75t_R   87.696   117.990
spare_ao21_51    AO21x1_ASAP7_75t_R    88.506   117.990
spare_ao22_64    AO22x1_ASAP7_75t_R    89.856   117.720
spare_buf_64     BUFx2_ASAP7_75t_R     89.586   117.720
spare_nor2_102   NOR2x1_ASAP7_75t_R    87.858   117.720
spare_oa21_51    OA21x2_ASAP7_75t_R    89.208   117.720
spare_oa22_38    OA22x2_ASAP7_75t_R    87.966   117.990
spare_tie_117    TIELOx1_ASAP7_75t_R   97.956   117.720
spare_dff_77     DFFHQNx1_ASAP7_75t_R  98.118   117.450
spare_inv_90     INVx1_ASAP7_75t_R     99.198   117.450
spare_nand2_103  NAND2x1_ASAP7_75t_R   99.360   117.450
spare_nand2_104  NAND2x1_ASAP7_75t_R   99.846   118.260
spare_nor2_103   NOR2x1_ASAP7_75t_R    99.090   118.260
spare_tie_118    TIELOx1_ASAP7_75t_R   112.914  112.590
spare_buf_65     BUFx2_ASAP7_75t_R     114.858  112.320
spare_tie_119    TIELOx1_ASAP7_75t_R   128.898  108.000
spare_inv_92     INVx1_ASAP7_75t_R     130.302  107.730
spare_nand2_105  NAND2x1_ASAP7_75t_R   129.978  107.460
spare_oa21_52    OA21x2_ASAP7_75t_R    129.060  108.000
spare_oa22_39    OA22x2_ASAP7_75t_R    129.924  108.000
spare_tie_120    TIELOx1_ASAP7_75t_R   138.672  108.270
spare_ao22_66    AO22x1_ASAP7_75t_R    140.184  107.730
spare_buf_66     BUFx2_ASAP7_75t_R     139.914  107.730
spare_dff_79     DFFHQNx1_ASAP7_75t_R  138.834  108.270
spare_inv_93     INVx1_ASAP7_75t_R     141.318  107.730
spare_nand2_106  NAND2x1_ASAP7_75t_R   140.670  107.730
spare_nor2_106   NOR2x1_ASAP7_75t_R    140.994  107.730
spare_tie_121    TIELOx1_ASAP7_75t_R   128.574  117.720
spare_ao21_53    AO21x1_ASAP7_75t_R    128.736  117.720
spare_dff_80     DFFHQNx1_ASAP7_75t_R  129.438  117.720
spare_nand2_107  NAND2x1_ASAP7_75t_R   130.518  117.720
spare_nor2_107   NOR2x1_ASAP7_75t_R    130.842  117.720
spare_oa21_53    OA21x2_ASAP7_75t_R    129.060  117.720
spare_tie_122    TIELOx1_ASAP7_75t_R   138.942  117.720
spare_ao22_67    AO22x1_ASAP7_75t_R    140.076  117.720
spare_buf_67     BUFx2_ASAP7_75t_R     139.806  117.720
spare_inv_94     INVx1_ASAP7_75t_R     139.644  117.720
spare_nand2_108  NAND2x1_ASAP7_75t_R   140.562  117.720
spare_nor2_108   NOR2x1_ASAP7_75t_R    140.886  117.720
spare_oa22_40    OA22x2_ASAP7_75t_R    139.104  117.720
spare_tie_123    TIELOx1_ASAP7_75t_R   210.168  107.730
spare_ao21_54    AO21x1_ASAP7_75t_R    211.734  107.730
spare_dff_81     DFFHQNx1_ASAP7_75t_R  210.654  107.730
spare_inv_95     INVx1_ASAP7_75t_R     212.436  107.730
spare_nand2_109  NAND2x1_ASAP7_75t_R   212.598  107.730
spare_oa21_54    OA21x2_ASAP7_75t_R    212.058  107.730
spare_tie_124    TIELOx1_ASAP7_75t_R   220.698  107.460
spare_ao22_68    AO22x1_ASAP7_75t_R    221.724  108.000
spare_buf_68     BUFx2_ASAP7_75t_R     220.968  108.000
spare_dff_82     DFFHQNx1_ASAP7_75t_R  221.886  107.190
spare_inv_96     INVx1_ASAP7_75t_R     222.804  107.460
spare_nand2_110  NAND2x1_ASAP7_75t_R   222.966  107.460
spare_nor2_109   NOR2x1_ASAP7_75t_R    220.644  107.190
spare_tie_125    TIELOx1_ASAP7_75t_R   210.492  117.990
spare_ao21_55    AO21x1_ASAP7_75t_R    212.004  117.720
spare_buf_69     BUFx2_ASAP7_75t_R     212.436  117.720
spare_nor2_110   NOR2x1_ASAP7_75t_R    211.032  117.450
spare_oa21_55    OA21x2_ASAP7_75t_R    212.058  117.990
spare_oa22_41    OA22x2_ASAP7_75t_R    210.654  118.260
spare_tie_126    TIELOx1_ASAP7_75t_R   220.914  117.990
spare_ao22_69    AO22x1_ASAP7_75t_R    220.644  118.260
spare_dff_83     DFFHQNx1_ASAP7_75t_R  221.130  118.530
spare_inv_97     INVx1_ASAP7_75t_R     221.940  117.990
spare_nand2_111  NAND2x1_ASAP7_75t_R   222.102  117.990
spare_nand2_112  NAND2x1_ASAP7_75t_R   222.966  118.260
spare_nor2_111   NOR2x1_ASAP7_75t_R    222.642  118.260
spare_tie_127    TIELOx1_ASAP7_75t_R   235.872  112.860
spare_ao21_56    AO21x1_ASAP7_75t_R    238.356  112.860
spare_ao22_70    AO22x1_ASAP7_75t_R    237.870  112.860
spare_buf_70     BUFx2_ASAP7_75t_R     237.600  112.860
spare_dff_84     DFFHQNx1_ASAP7_75t_R  236.520  112.860
spare_inv_98     INVx1_ASAP7_75t_R     236.358  112.860
spare_nor2_112   NOR2x1_ASAP7_75t_R    236.034  112.860
===============  ====================  =======  =======
