.. Made by make spare-table from scripts/spare_table.py, from 6_final.def.

Spare cells
===========

The layout of ``im2c`` carries 703 spare cells (619 gates and 84 D flip-flops), so that a later fix can be made in
metal alone. The spare stage adds 1% of the logic cells that placement leaves, which is 0.9% of the 80,224 other
logic cells of this layout once the clock trees and the repairs have added theirs. The spares stand in 117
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
buf    BUFx2_ASAP7_75t_R     buffer                                                   70
ao21   AO21x1_ASAP7_75t_R    (A1 & A2) | B                                            56
ao22   AO22x1_ASAP7_75t_R    (A1 & A2) | (B1 & B2), a 2:1 mux with an inverter spare  70
oa21   OA21x2_ASAP7_75t_R    (A1 | A2) & B                                            56
oa22   OA22x2_ASAP7_75t_R    (A1 | A2) & (B1 | B2)                                    42
dff    DFFHQNx1_ASAP7_75t_R  D flip-flop on the rising edge, output QN                84
tie    TIELOx1_ASAP7_75t_R   tie-low, holds the inputs of its cluster                 117
=====  ====================  =======================================================  =====

Places
------

The clusters stand on a grid of tiles of about 20 um over the core. A tile that holds 100 placed cells or more
named after ``u_array`` or ``u_solver`` has a cluster in each quarter, any other tile one at its centre, and no
cluster lies on a macro or its halo. So the spares are densest over the array and the solver logic:

====================  ========  =====  =====
tiles                 clusters  gates  flops
====================  ========  =====  =====
CMAC array (u_array)  68        360    48
u_array and u_solver  3         15     3
solver (u_solver)     18        95     13
rest of the core      28        149    20
====================  ========  =====  =====

Spares, gates and flops, in each sixth of the die (83.2 x 62.4 um):

=====  ====  ======  ====
half   west  middle  east
=====  ====  ======  ====
north  180   144     133
south  24    42      180
=====  ====  ======  ====

Every spare and tie cell, with the lower left corner of its placement in um:

===============  ====================  =======  =======
name             master                x        y
===============  ====================  =======  =======
spare_tie_0      TIELOx1_ASAP7_75t_R   133.542  11.880
spare_ao22_0     AO22x1_ASAP7_75t_R    135.864  11.880
spare_buf_0      BUFx2_ASAP7_75t_R     135.594  11.880
spare_dff_0      DFFHQNx1_ASAP7_75t_R  134.514  11.880
spare_inv_0      INVx1_ASAP7_75t_R     134.352  11.880
spare_nand2_0    NAND2x1_ASAP7_75t_R   134.136  12.690
spare_nor2_0     NOR2x1_ASAP7_75t_R    134.028  11.880
spare_tie_1      TIELOx1_ASAP7_75t_R   174.798  11.880
spare_ao21_0     AO21x1_ASAP7_75t_R    174.960  11.880
spare_inv_1      INVx1_ASAP7_75t_R     176.850  11.880
spare_nand2_1    NAND2x1_ASAP7_75t_R   176.202  11.880
spare_nor2_1     NOR2x1_ASAP7_75t_R    176.526  11.880
spare_oa21_0     OA21x2_ASAP7_75t_R    175.284  11.880
spare_oa22_0     OA22x2_ASAP7_75t_R    175.662  11.880
spare_tie_2      TIELOx1_ASAP7_75t_R   196.668  12.690
spare_ao22_1     AO22x1_ASAP7_75t_R    197.100  12.420
spare_buf_1      BUFx2_ASAP7_75t_R     196.830  12.420
spare_dff_1      DFFHQNx1_ASAP7_75t_R  195.588  12.690
spare_inv_2      INVx1_ASAP7_75t_R     197.586  12.420
spare_nand2_2    NAND2x1_ASAP7_75t_R   197.100  12.150
spare_nor2_2     NOR2x1_ASAP7_75t_R    197.424  12.150
spare_tie_3      TIELOx1_ASAP7_75t_R   215.676  12.150
spare_ao21_1     AO21x1_ASAP7_75t_R    215.352  12.150
spare_dff_2      DFFHQNx1_ASAP7_75t_R  215.406  11.880
spare_nand2_3    NAND2x1_ASAP7_75t_R   216.594  12.150
spare_nor2_3     NOR2x1_ASAP7_75t_R    216.918  12.150
spare_oa21_1     OA21x2_ASAP7_75t_R    216.216  12.150
spare_oa22_1     OA22x2_ASAP7_75t_R    217.836  11.880
spare_tie_4      TIELOx1_ASAP7_75t_R   235.872  11.880
spare_ao22_2     AO22x1_ASAP7_75t_R    236.466  11.880
spare_buf_2      BUFx2_ASAP7_75t_R     236.196  11.880
spare_dff_3      DFFHQNx1_ASAP7_75t_R  237.600  11.880
spare_inv_3      INVx1_ASAP7_75t_R     236.034  11.880
spare_nand2_4    NAND2x1_ASAP7_75t_R   236.952  11.880
spare_nor2_4     NOR2x1_ASAP7_75t_R    237.276  11.880
spare_tie_5      TIELOx1_ASAP7_75t_R   133.974  32.130
spare_ao21_2     AO21x1_ASAP7_75t_R    134.136  32.130
spare_buf_3      BUFx2_ASAP7_75t_R     135.486  31.860
spare_inv_4      INVx1_ASAP7_75t_R     134.838  32.130
spare_nand2_5    NAND2x1_ASAP7_75t_R   135.108  31.860
spare_nor2_5     NOR2x1_ASAP7_75t_R    135.324  32.130
spare_oa21_2     OA21x2_ASAP7_75t_R    134.460  32.130
spare_tie_6      TIELOx1_ASAP7_75t_R   168.426  27.810
spare_ao22_3     AO22x1_ASAP7_75t_R    167.724  26.460
spare_dff_4      DFFHQNx1_ASAP7_75t_R  167.238  27.810
spare_inv_5      INVx1_ASAP7_75t_R     171.396  26.730
spare_nand2_6    NAND2x1_ASAP7_75t_R   171.072  26.730
spare_nor2_6     NOR2x1_ASAP7_75t_R    171.072  27.000
spare_oa22_2     OA22x2_ASAP7_75t_R    172.476  26.730
spare_tie_7      TIELOx1_ASAP7_75t_R   179.442  27.270
spare_ao21_3     AO21x1_ASAP7_75t_R    179.334  27.000
spare_ao22_4     AO22x1_ASAP7_75t_R    180.198  26.460
spare_buf_4      BUFx2_ASAP7_75t_R     179.928  26.460
spare_dff_5      DFFHQNx1_ASAP7_75t_R  181.440  27.270
spare_inv_6      INVx1_ASAP7_75t_R     182.520  27.270
spare_oa21_3     OA21x2_ASAP7_75t_R    179.658  27.000
spare_tie_8      TIELOx1_ASAP7_75t_R   169.290  37.260
spare_dff_6      DFFHQNx1_ASAP7_75t_R  171.342  36.990
spare_inv_7      INVx1_ASAP7_75t_R     171.018  37.260
spare_nand2_7    NAND2x1_ASAP7_75t_R   169.560  37.800
spare_nand2_8    NAND2x1_ASAP7_75t_R   170.694  37.260
spare_nor2_7     NOR2x1_ASAP7_75t_R    169.884  37.530
spare_nor2_8     NOR2x1_ASAP7_75t_R    171.180  37.260
spare_tie_9      TIELOx1_ASAP7_75t_R   179.712  37.260
spare_ao21_4     AO21x1_ASAP7_75t_R    180.684  36.990
spare_ao22_5     AO22x1_ASAP7_75t_R    180.144  37.260
spare_buf_5      BUFx2_ASAP7_75t_R     179.874  37.260
spare_nand2_9    NAND2x1_ASAP7_75t_R   181.818  37.530
spare_oa21_4     OA21x2_ASAP7_75t_R    180.522  37.530
spare_oa22_3     OA22x2_ASAP7_75t_R    181.062  36.990
spare_tie_10     TIELOx1_ASAP7_75t_R   190.350  27.270
spare_ao22_6     AO22x1_ASAP7_75t_R    194.562  26.190
spare_buf_6      BUFx2_ASAP7_75t_R     194.130  26.190
spare_dff_7      DFFHQNx1_ASAP7_75t_R  190.620  27.540
spare_inv_8      INVx1_ASAP7_75t_R     190.458  27.540
spare_nand2_10   NAND2x1_ASAP7_75t_R   194.562  26.460
spare_nor2_9     NOR2x1_ASAP7_75t_R    190.026  27.270
spare_tie_11     TIELOx1_ASAP7_75t_R   201.042  27.000
spare_ao21_5     AO21x1_ASAP7_75t_R    200.556  27.000
spare_dff_8      DFFHQNx1_ASAP7_75t_R  201.582  27.810
spare_inv_9      INVx1_ASAP7_75t_R     200.880  27.000
spare_nand2_11   NAND2x1_ASAP7_75t_R   201.150  27.270
spare_nor2_10    NOR2x1_ASAP7_75t_R    200.664  26.730
spare_oa21_5     OA21x2_ASAP7_75t_R    201.204  27.000
spare_tie_12     TIELOx1_ASAP7_75t_R   190.080  36.990
spare_ao22_7     AO22x1_ASAP7_75t_R    191.592  36.720
spare_buf_7      BUFx2_ASAP7_75t_R     192.078  36.720
spare_inv_10     INVx1_ASAP7_75t_R     190.998  36.990
spare_nand2_12   NAND2x1_ASAP7_75t_R   191.862  37.260
spare_nor2_11    NOR2x1_ASAP7_75t_R    190.134  36.720
spare_oa22_4     OA22x2_ASAP7_75t_R    191.052  36.720
spare_tie_13     TIELOx1_ASAP7_75t_R   200.448  37.260
spare_ao21_6     AO21x1_ASAP7_75t_R    202.068  37.260
spare_dff_9      DFFHQNx1_ASAP7_75t_R  200.826  36.720
spare_inv_11     INVx1_ASAP7_75t_R     202.770  37.260
spare_nand2_13   NAND2x1_ASAP7_75t_R   202.500  36.990
spare_nor2_12    NOR2x1_ASAP7_75t_R    200.556  36.990
spare_oa21_6     OA21x2_ASAP7_75t_R    202.392  37.260
spare_tie_14     TIELOx1_ASAP7_75t_R   210.438  26.730
spare_ao22_8     AO22x1_ASAP7_75t_R    211.680  27.270
spare_buf_8      BUFx2_ASAP7_75t_R     211.464  27.000
spare_dff_10     DFFHQNx1_ASAP7_75t_R  212.760  26.730
spare_inv_12     INVx1_ASAP7_75t_R     212.382  27.000
spare_nand2_14   NAND2x1_ASAP7_75t_R   212.544  27.000
spare_nor2_13    NOR2x1_ASAP7_75t_R    210.600  26.730
spare_tie_15     TIELOx1_ASAP7_75t_R   220.158  27.540
spare_ao21_7     AO21x1_ASAP7_75t_R    221.400  27.000
spare_ao22_9     AO22x1_ASAP7_75t_R    223.020  27.270
spare_buf_9      BUFx2_ASAP7_75t_R     223.506  27.540
spare_nor2_14    NOR2x1_ASAP7_75t_R    220.482  26.460
spare_oa21_7     OA21x2_ASAP7_75t_R    221.724  27.000
spare_oa22_5     OA22x2_ASAP7_75t_R    220.806  26.460
spare_tie_16     TIELOx1_ASAP7_75t_R   210.438  37.530
spare_dff_11     DFFHQNx1_ASAP7_75t_R  210.168  38.340
spare_inv_13     INVx1_ASAP7_75t_R     211.410  37.260
spare_nand2_15   NAND2x1_ASAP7_75t_R   211.734  37.530
spare_nand2_16   NAND2x1_ASAP7_75t_R   212.382  37.530
spare_nor2_15    NOR2x1_ASAP7_75t_R    212.058  37.530
spare_nor2_16    NOR2x1_ASAP7_75t_R    212.274  36.720
spare_tie_17     TIELOx1_ASAP7_75t_R   220.266  36.990
spare_ao21_8     AO21x1_ASAP7_75t_R    222.642  37.530
spare_ao22_10    AO22x1_ASAP7_75t_R    222.156  37.530
spare_buf_10     BUFx2_ASAP7_75t_R     222.264  36.990
spare_dff_12     DFFHQNx1_ASAP7_75t_R  220.482  36.990
spare_inv_14     INVx1_ASAP7_75t_R     220.698  37.260
spare_oa21_8     OA21x2_ASAP7_75t_R    223.128  36.990
spare_tie_18     TIELOx1_ASAP7_75t_R   235.818  32.130
spare_buf_11     BUFx2_ASAP7_75t_R     238.410  32.130
spare_dff_13     DFFHQNx1_ASAP7_75t_R  237.330  32.130
spare_inv_15     INVx1_ASAP7_75t_R     237.168  32.130
spare_nand2_17   NAND2x1_ASAP7_75t_R   236.520  32.130
spare_nor2_17    NOR2x1_ASAP7_75t_R    236.844  32.130
spare_oa22_6     OA22x2_ASAP7_75t_R    235.980  32.130
spare_tie_19     TIELOx1_ASAP7_75t_R   11.502   52.110
spare_ao21_9     AO21x1_ASAP7_75t_R    13.230   52.110
spare_ao22_11    AO22x1_ASAP7_75t_R    11.718   51.840
spare_inv_16     INVx1_ASAP7_75t_R     11.988   52.110
spare_nand2_18   NAND2x1_ASAP7_75t_R   11.178   52.110
spare_nor2_18    NOR2x1_ASAP7_75t_R    11.664   52.110
spare_oa21_9     OA21x2_ASAP7_75t_R    13.554   52.110
spare_tie_20     TIELOx1_ASAP7_75t_R   31.266   52.380
spare_buf_12     BUFx2_ASAP7_75t_R     33.966   52.650
spare_dff_14     DFFHQNx1_ASAP7_75t_R  31.428   51.840
spare_inv_17     INVx1_ASAP7_75t_R     33.804   52.650
spare_nand2_19   NAND2x1_ASAP7_75t_R   32.508   51.840
spare_nor2_19    NOR2x1_ASAP7_75t_R    32.940   52.650
spare_oa22_7     OA22x2_ASAP7_75t_R    33.264   52.650
spare_tie_21     TIELOx1_ASAP7_75t_R   51.300   52.380
spare_ao21_10    AO21x1_ASAP7_75t_R    53.622   52.650
spare_ao22_12    AO22x1_ASAP7_75t_R    52.056   51.570
spare_dff_15     DFFHQNx1_ASAP7_75t_R  53.838   51.570
spare_nand2_20   NAND2x1_ASAP7_75t_R   52.326   52.380
spare_nor2_20    NOR2x1_ASAP7_75t_R    52.650   52.380
spare_oa21_10    OA21x2_ASAP7_75t_R    53.946   52.650
spare_tie_22     TIELOx1_ASAP7_75t_R   71.766   52.110
spare_ao22_13    AO22x1_ASAP7_75t_R    73.386   52.380
spare_buf_13     BUFx2_ASAP7_75t_R     73.062   52.650
spare_dff_16     DFFHQNx1_ASAP7_75t_R  73.818   52.110
spare_inv_18     INVx1_ASAP7_75t_R     71.928   52.110
spare_nand2_21   NAND2x1_ASAP7_75t_R   72.252   52.110
spare_nor2_21    NOR2x1_ASAP7_75t_R    73.062   52.380
spare_tie_23     TIELOx1_ASAP7_75t_R   92.934   52.110
spare_ao21_11    AO21x1_ASAP7_75t_R    94.662   52.380
spare_inv_19     INVx1_ASAP7_75t_R     93.096   52.110
spare_nand2_22   NAND2x1_ASAP7_75t_R   93.258   52.110
spare_nor2_22    NOR2x1_ASAP7_75t_R    93.582   52.110
spare_oa21_11    OA21x2_ASAP7_75t_R    94.932   52.110
spare_oa22_8     OA22x2_ASAP7_75t_R    94.392   52.110
spare_tie_24     TIELOx1_ASAP7_75t_R   112.968  52.380
spare_ao22_14    AO22x1_ASAP7_75t_R    113.724  52.110
spare_buf_14     BUFx2_ASAP7_75t_R     113.130  52.380
spare_dff_17     DFFHQNx1_ASAP7_75t_R  113.670  52.920
spare_inv_20     INVx1_ASAP7_75t_R     115.236  52.110
spare_nand2_23   NAND2x1_ASAP7_75t_R   115.398  52.110
spare_nor2_23    NOR2x1_ASAP7_75t_R    115.722  52.110
spare_tie_25     TIELOx1_ASAP7_75t_R   128.574  57.240
spare_ao22_15    AO22x1_ASAP7_75t_R    130.896  58.050
spare_buf_15     BUFx2_ASAP7_75t_R     130.950  57.510
spare_dff_18     DFFHQNx1_ASAP7_75t_R  129.816  58.050
spare_inv_21     INVx1_ASAP7_75t_R     129.924  57.510
spare_nand2_24   NAND2x1_ASAP7_75t_R   129.006  56.700
spare_nor2_24    NOR2x1_ASAP7_75t_R    129.600  57.510
spare_tie_26     TIELOx1_ASAP7_75t_R   139.482  57.240
spare_ao21_12    AO21x1_ASAP7_75t_R    138.942  57.510
spare_inv_22     INVx1_ASAP7_75t_R     141.156  57.510
spare_nand2_25   NAND2x1_ASAP7_75t_R   140.832  57.510
spare_nor2_25    NOR2x1_ASAP7_75t_R    140.886  56.970
spare_oa21_12    OA21x2_ASAP7_75t_R    140.292  57.240
spare_oa22_9     OA22x2_ASAP7_75t_R    140.670  57.240
spare_tie_27     TIELOx1_ASAP7_75t_R   154.008  52.380
spare_ao22_16    AO22x1_ASAP7_75t_R    155.520  52.380
spare_buf_16     BUFx2_ASAP7_75t_R     155.250  52.380
spare_dff_19     DFFHQNx1_ASAP7_75t_R  154.170  52.380
spare_inv_23     INVx1_ASAP7_75t_R     156.654  52.380
spare_nand2_26   NAND2x1_ASAP7_75t_R   156.006  52.380
spare_nor2_26    NOR2x1_ASAP7_75t_R    156.330  52.380
spare_tie_28     TIELOx1_ASAP7_75t_R   169.182  47.250
spare_ao21_13    AO21x1_ASAP7_75t_R    169.344  47.250
spare_dff_20     DFFHQNx1_ASAP7_75t_R  170.046  48.600
spare_nand2_27   NAND2x1_ASAP7_75t_R   171.396  47.790
spare_nor2_27    NOR2x1_ASAP7_75t_R    171.234  48.060
spare_oa21_13    OA21x2_ASAP7_75t_R    169.938  47.250
spare_oa22_10    OA22x2_ASAP7_75t_R    171.072  48.330
spare_tie_29     TIELOx1_ASAP7_75t_R   179.280  47.520
spare_ao22_17    AO22x1_ASAP7_75t_R    179.496  46.710
spare_buf_17     BUFx2_ASAP7_75t_R     179.604  47.520
spare_dff_21     DFFHQNx1_ASAP7_75t_R  179.982  46.710
spare_inv_24     INVx1_ASAP7_75t_R     179.442  47.520
spare_nand2_28   NAND2x1_ASAP7_75t_R   180.846  47.790
spare_nor2_28    NOR2x1_ASAP7_75t_R    182.142  47.790
spare_tie_30     TIELOx1_ASAP7_75t_R   170.046  57.240
spare_ao21_14    AO21x1_ASAP7_75t_R    170.208  57.240
spare_buf_18     BUFx2_ASAP7_75t_R     171.774  57.240
spare_inv_25     INVx1_ASAP7_75t_R     170.694  57.780
spare_nand2_29   NAND2x1_ASAP7_75t_R   170.964  57.240
spare_nor2_29    NOR2x1_ASAP7_75t_R    171.288  57.240
spare_oa21_14    OA21x2_ASAP7_75t_R    170.316  57.780
spare_tie_31     TIELOx1_ASAP7_75t_R   179.442  57.240
spare_ao22_18    AO22x1_ASAP7_75t_R    179.604  57.240
spare_dff_22     DFFHQNx1_ASAP7_75t_R  180.036  57.780
spare_inv_26     INVx1_ASAP7_75t_R     180.954  57.510
spare_nand2_30   NAND2x1_ASAP7_75t_R   181.116  57.510
spare_nor2_30    NOR2x1_ASAP7_75t_R    182.520  57.510
spare_oa22_11    OA22x2_ASAP7_75t_R    182.196  57.240
spare_tie_32     TIELOx1_ASAP7_75t_R   189.648  47.250
spare_ao21_15    AO21x1_ASAP7_75t_R    189.810  47.250
spare_ao22_19    AO22x1_ASAP7_75t_R    191.052  47.250
spare_buf_19     BUFx2_ASAP7_75t_R     191.322  47.790
spare_dff_23     DFFHQNx1_ASAP7_75t_R  191.538  47.250
spare_inv_27     INVx1_ASAP7_75t_R     192.618  47.250
spare_oa21_15    OA21x2_ASAP7_75t_R    190.458  47.250
spare_tie_33     TIELOx1_ASAP7_75t_R   199.692  47.250
spare_dff_24     DFFHQNx1_ASAP7_75t_R  202.176  47.520
spare_inv_28     INVx1_ASAP7_75t_R     201.690  46.980
spare_nand2_31   NAND2x1_ASAP7_75t_R   200.448  46.980
spare_nand2_32   NAND2x1_ASAP7_75t_R   201.150  46.710
spare_nor2_31    NOR2x1_ASAP7_75t_R    200.772  46.980
spare_nor2_32    NOR2x1_ASAP7_75t_R    201.474  46.710
spare_tie_34     TIELOx1_ASAP7_75t_R   189.810  57.510
spare_ao21_16    AO21x1_ASAP7_75t_R    191.214  56.700
spare_ao22_20    AO22x1_ASAP7_75t_R    190.296  57.510
spare_buf_20     BUFx2_ASAP7_75t_R     190.296  57.780
spare_nand2_33   NAND2x1_ASAP7_75t_R   191.862  56.970
spare_oa21_16    OA21x2_ASAP7_75t_R    191.754  57.510
spare_oa22_12    OA22x2_ASAP7_75t_R    192.186  56.970
spare_tie_35     TIELOx1_ASAP7_75t_R   200.016  57.240
spare_ao22_21    AO22x1_ASAP7_75t_R    201.960  56.970
spare_buf_21     BUFx2_ASAP7_75t_R     201.690  56.970
spare_dff_25     DFFHQNx1_ASAP7_75t_R  200.394  56.970
spare_inv_29     INVx1_ASAP7_75t_R     201.096  57.240
spare_nand2_34   NAND2x1_ASAP7_75t_R   202.230  57.510
spare_nor2_33    NOR2x1_ASAP7_75t_R    200.178  57.240
spare_tie_36     TIELOx1_ASAP7_75t_R   210.384  46.980
spare_ao21_17    AO21x1_ASAP7_75t_R    210.924  47.520
spare_dff_26     DFFHQNx1_ASAP7_75t_R  211.896  47.250
spare_inv_30     INVx1_ASAP7_75t_R     210.762  47.520
spare_nand2_35   NAND2x1_ASAP7_75t_R   212.976  47.250
spare_nor2_34    NOR2x1_ASAP7_75t_R    210.438  47.790
spare_oa21_17    OA21x2_ASAP7_75t_R    211.734  47.520
spare_tie_37     TIELOx1_ASAP7_75t_R   220.536  47.250
spare_ao22_22    AO22x1_ASAP7_75t_R    223.020  47.520
spare_buf_22     BUFx2_ASAP7_75t_R     222.750  47.520
spare_inv_31     INVx1_ASAP7_75t_R     221.562  47.520
spare_nand2_36   NAND2x1_ASAP7_75t_R   223.506  47.520
spare_nor2_35    NOR2x1_ASAP7_75t_R    221.238  47.520
spare_oa22_13    OA22x2_ASAP7_75t_R    220.644  47.520
spare_tie_38     TIELOx1_ASAP7_75t_R   210.114  57.510
spare_ao21_18    AO21x1_ASAP7_75t_R    211.950  57.510
spare_dff_27     DFFHQNx1_ASAP7_75t_R  210.816  58.050
spare_inv_32     INVx1_ASAP7_75t_R     212.706  57.240
spare_nand2_37   NAND2x1_ASAP7_75t_R   212.868  57.240
spare_nor2_36    NOR2x1_ASAP7_75t_R    210.276  57.510
spare_oa21_18    OA21x2_ASAP7_75t_R    212.274  57.510
spare_tie_39     TIELOx1_ASAP7_75t_R   220.482  57.240
spare_ao22_23    AO22x1_ASAP7_75t_R    221.238  57.510
spare_buf_23     BUFx2_ASAP7_75t_R     220.968  57.240
spare_dff_28     DFFHQNx1_ASAP7_75t_R  221.724  57.510
spare_inv_33     INVx1_ASAP7_75t_R     222.804  57.510
spare_nand2_38   NAND2x1_ASAP7_75t_R   223.074  57.240
spare_nor2_37    NOR2x1_ASAP7_75t_R    220.644  57.240
spare_tie_40     TIELOx1_ASAP7_75t_R   235.980  52.650
spare_ao21_19    AO21x1_ASAP7_75t_R    237.168  51.840
spare_ao22_24    AO22x1_ASAP7_75t_R    238.140  52.380
spare_buf_24     BUFx2_ASAP7_75t_R     237.870  52.380
spare_nor2_38    NOR2x1_ASAP7_75t_R    236.196  52.380
spare_oa21_19    OA21x2_ASAP7_75t_R    237.384  51.570
spare_oa22_14    OA22x2_ASAP7_75t_R    236.520  52.920
spare_tie_41     TIELOx1_ASAP7_75t_R   10.854   72.630
spare_dff_29     DFFHQNx1_ASAP7_75t_R  11.610   72.900
spare_inv_34     INVx1_ASAP7_75t_R     12.150   71.820
spare_nand2_39   NAND2x1_ASAP7_75t_R   11.988   72.090
spare_nand2_40   NAND2x1_ASAP7_75t_R   12.852   72.900
spare_nor2_39    NOR2x1_ASAP7_75t_R    12.258   73.440
spare_nor2_40    NOR2x1_ASAP7_75t_R    13.176   72.900
spare_tie_42     TIELOx1_ASAP7_75t_R   25.704   67.770
spare_ao21_20    AO21x1_ASAP7_75t_R    28.512   66.960
spare_ao22_25    AO22x1_ASAP7_75t_R    27.324   67.230
spare_buf_25     BUFx2_ASAP7_75t_R     27.054   67.230
spare_dff_30     DFFHQNx1_ASAP7_75t_R  25.002   67.230
spare_inv_35     INVx1_ASAP7_75t_R     25.542   67.770
spare_oa21_20    OA21x2_ASAP7_75t_R    28.134   66.960
spare_tie_43     TIELOx1_ASAP7_75t_R   36.612   67.230
spare_buf_26     BUFx2_ASAP7_75t_R     38.988   67.770
spare_dff_31     DFFHQNx1_ASAP7_75t_R  37.908   67.770
spare_inv_36     INVx1_ASAP7_75t_R     38.124   65.880
spare_nand2_41   NAND2x1_ASAP7_75t_R   37.098   66.960
spare_nor2_41    NOR2x1_ASAP7_75t_R    37.422   66.960
spare_oa22_15    OA22x2_ASAP7_75t_R    36.720   67.770
spare_tie_44     TIELOx1_ASAP7_75t_R   26.298   77.490
spare_ao21_21    AO21x1_ASAP7_75t_R    27.972   77.490
spare_ao22_26    AO22x1_ASAP7_75t_R    26.460   77.490
spare_inv_37     INVx1_ASAP7_75t_R     27.810   77.490
spare_nand2_42   NAND2x1_ASAP7_75t_R   27.162   77.490
spare_nor2_42    NOR2x1_ASAP7_75t_R    27.486   77.490
spare_oa21_21    OA21x2_ASAP7_75t_R    28.296   77.490
spare_tie_45     TIELOx1_ASAP7_75t_R   36.774   78.570
spare_buf_27     BUFx2_ASAP7_75t_R     39.096   76.950
spare_dff_32     DFFHQNx1_ASAP7_75t_R  36.018   79.110
spare_inv_38     INVx1_ASAP7_75t_R     39.312   77.490
spare_nand2_43   NAND2x1_ASAP7_75t_R   37.476   77.490
spare_nor2_43    NOR2x1_ASAP7_75t_R    37.908   76.950
spare_oa22_16    OA22x2_ASAP7_75t_R    38.124   78.030
spare_tie_46     TIELOx1_ASAP7_75t_R   46.440   67.500
spare_ao21_22    AO21x1_ASAP7_75t_R    48.546   67.500
spare_ao22_27    AO22x1_ASAP7_75t_R    46.332   67.230
spare_dff_33     DFFHQNx1_ASAP7_75t_R  47.790   68.580
spare_nand2_44   NAND2x1_ASAP7_75t_R   47.466   67.230
spare_nor2_44    NOR2x1_ASAP7_75t_R    47.790   67.230
spare_oa21_22    OA21x2_ASAP7_75t_R    48.870   67.500
spare_tie_47     TIELOx1_ASAP7_75t_R   57.186   67.230
spare_ao22_28    AO22x1_ASAP7_75t_R    57.834   67.230
spare_buf_28     BUFx2_ASAP7_75t_R     57.834   67.770
spare_dff_34     DFFHQNx1_ASAP7_75t_R  58.590   67.770
spare_inv_39     INVx1_ASAP7_75t_R     57.348   67.230
spare_nand2_45   NAND2x1_ASAP7_75t_R   57.510   67.230
spare_nor2_45    NOR2x1_ASAP7_75t_R    57.618   67.500
spare_tie_48     TIELOx1_ASAP7_75t_R   46.656   77.490
spare_ao21_23    AO21x1_ASAP7_75t_R    49.140   77.760
spare_inv_40     INVx1_ASAP7_75t_R     46.656   77.220
spare_nand2_46   NAND2x1_ASAP7_75t_R   47.466   77.490
spare_nor2_46    NOR2x1_ASAP7_75t_R    47.790   77.490
spare_oa21_23    OA21x2_ASAP7_75t_R    49.032   77.490
spare_oa22_17    OA22x2_ASAP7_75t_R    46.872   77.220
spare_tie_49     TIELOx1_ASAP7_75t_R   56.430   77.220
spare_ao22_29    AO22x1_ASAP7_75t_R    57.510   78.030
spare_buf_29     BUFx2_ASAP7_75t_R     56.808   77.220
spare_dff_35     DFFHQNx1_ASAP7_75t_R  56.430   78.030
spare_inv_41     INVx1_ASAP7_75t_R     58.698   77.760
spare_nand2_47   NAND2x1_ASAP7_75t_R   59.076   78.300
spare_nor2_47    NOR2x1_ASAP7_75t_R    59.184   77.220
spare_tie_50     TIELOx1_ASAP7_75t_R   66.744   67.500
spare_ao22_30    AO22x1_ASAP7_75t_R    69.282   67.230
spare_buf_30     BUFx2_ASAP7_75t_R     67.068   67.500
spare_dff_36     DFFHQNx1_ASAP7_75t_R  69.120   68.310
spare_inv_42     INVx1_ASAP7_75t_R     66.906   67.500
spare_nand2_48   NAND2x1_ASAP7_75t_R   66.852   68.040
spare_nor2_48    NOR2x1_ASAP7_75t_R    66.420   67.500
spare_tie_51     TIELOx1_ASAP7_75t_R   77.598   67.230
spare_ao21_24    AO21x1_ASAP7_75t_R    77.760   67.230
spare_inv_43     INVx1_ASAP7_75t_R     79.920   67.500
spare_nand2_49   NAND2x1_ASAP7_75t_R   79.110   67.770
spare_nor2_49    NOR2x1_ASAP7_75t_R    79.272   67.230
spare_oa21_24    OA21x2_ASAP7_75t_R    78.084   67.230
spare_oa22_18    OA22x2_ASAP7_75t_R    78.462   67.230
spare_tie_52     TIELOx1_ASAP7_75t_R   68.310   76.950
spare_ao22_31    AO22x1_ASAP7_75t_R    68.580   77.490
spare_buf_31     BUFx2_ASAP7_75t_R     68.796   77.760
spare_dff_37     DFFHQNx1_ASAP7_75t_R  67.662   77.220
spare_inv_44     INVx1_ASAP7_75t_R     69.714   77.490
spare_nand2_50   NAND2x1_ASAP7_75t_R   69.066   77.490
spare_nor2_50    NOR2x1_ASAP7_75t_R    69.390   77.490
spare_tie_53     TIELOx1_ASAP7_75t_R   77.166   76.680
spare_ao21_25    AO21x1_ASAP7_75t_R    77.328   77.220
spare_dff_38     DFFHQNx1_ASAP7_75t_R  78.246   76.950
spare_nand2_51   NAND2x1_ASAP7_75t_R   78.246   77.220
spare_nor2_51    NOR2x1_ASAP7_75t_R    79.434   77.220
spare_oa21_25    OA21x2_ASAP7_75t_R    77.814   77.220
spare_oa22_19    OA22x2_ASAP7_75t_R    79.758   77.220
spare_tie_54     TIELOx1_ASAP7_75t_R   87.534   67.770
spare_ao22_32    AO22x1_ASAP7_75t_R    87.426   68.040
spare_buf_32     BUFx2_ASAP7_75t_R     87.750   66.960
spare_dff_39     DFFHQNx1_ASAP7_75t_R  89.910   66.960
spare_inv_45     INVx1_ASAP7_75t_R     87.858   67.230
spare_nand2_52   NAND2x1_ASAP7_75t_R   88.614   66.960
spare_nor2_52    NOR2x1_ASAP7_75t_R    89.694   67.500
spare_tie_55     TIELOx1_ASAP7_75t_R   98.334   67.500
spare_ao21_26    AO21x1_ASAP7_75t_R    98.496   67.500
spare_buf_33     BUFx2_ASAP7_75t_R     99.630   67.230
spare_inv_46     INVx1_ASAP7_75t_R     99.144   67.230
spare_nand2_53   NAND2x1_ASAP7_75t_R   99.306   67.230
spare_nor2_53    NOR2x1_ASAP7_75t_R    99.414   67.500
spare_oa21_26    OA21x2_ASAP7_75t_R    98.658   68.040
spare_tie_56     TIELOx1_ASAP7_75t_R   87.750   77.760
spare_ao22_33    AO22x1_ASAP7_75t_R    87.696   77.220
spare_dff_40     DFFHQNx1_ASAP7_75t_R  88.128   77.490
spare_inv_47     INVx1_ASAP7_75t_R     89.208   77.490
spare_nand2_54   NAND2x1_ASAP7_75t_R   89.370   77.490
spare_nor2_54    NOR2x1_ASAP7_75t_R    89.586   77.220
spare_oa22_20    OA22x2_ASAP7_75t_R    89.856   77.490
spare_tie_57     TIELOx1_ASAP7_75t_R   97.686   77.220
spare_ao21_27    AO21x1_ASAP7_75t_R    97.848   77.220
spare_ao22_34    AO22x1_ASAP7_75t_R    99.306   77.760
spare_buf_34     BUFx2_ASAP7_75t_R     98.712   77.490
spare_dff_41     DFFHQNx1_ASAP7_75t_R  100.278  78.030
spare_inv_48     INVx1_ASAP7_75t_R     100.170  77.220
spare_oa21_27    OA21x2_ASAP7_75t_R    98.172   77.220
spare_tie_58     TIELOx1_ASAP7_75t_R   108.054  67.500
spare_dff_42     DFFHQNx1_ASAP7_75t_R  109.674  67.500
spare_inv_49     INVx1_ASAP7_75t_R     109.512  67.500
spare_nand2_55   NAND2x1_ASAP7_75t_R   108.216  67.500
spare_nand2_56   NAND2x1_ASAP7_75t_R   108.864  67.500
spare_nor2_55    NOR2x1_ASAP7_75t_R    108.540  67.500
spare_nor2_56    NOR2x1_ASAP7_75t_R    109.188  67.500
spare_tie_59     TIELOx1_ASAP7_75t_R   118.152  67.230
spare_ao21_28    AO21x1_ASAP7_75t_R    119.286  68.040
spare_ao22_35    AO22x1_ASAP7_75t_R    118.584  67.230
spare_buf_35     BUFx2_ASAP7_75t_R     118.314  67.230
spare_nand2_57   NAND2x1_ASAP7_75t_R   120.258  67.500
spare_oa21_28    OA21x2_ASAP7_75t_R    119.610  68.040
spare_oa22_21    OA22x2_ASAP7_75t_R    119.772  66.960
spare_tie_60     TIELOx1_ASAP7_75t_R   108.054  77.490
spare_ao22_36    AO22x1_ASAP7_75t_R    110.106  77.220
spare_buf_36     BUFx2_ASAP7_75t_R     109.674  77.220
spare_dff_43     DFFHQNx1_ASAP7_75t_R  109.080  76.950
spare_inv_50     INVx1_ASAP7_75t_R     108.540  77.490
spare_nand2_58   NAND2x1_ASAP7_75t_R   110.700  77.490
spare_nor2_57    NOR2x1_ASAP7_75t_R    108.216  77.490
spare_tie_61     TIELOx1_ASAP7_75t_R   119.232  77.220
spare_ao21_29    AO21x1_ASAP7_75t_R    120.420  76.410
spare_dff_44     DFFHQNx1_ASAP7_75t_R  119.016  78.030
spare_inv_51     INVx1_ASAP7_75t_R     119.610  77.220
spare_nand2_59   NAND2x1_ASAP7_75t_R   120.690  77.220
spare_nor2_58    NOR2x1_ASAP7_75t_R    118.908  77.220
spare_oa21_29    OA21x2_ASAP7_75t_R    120.258  76.680
spare_tie_62     TIELOx1_ASAP7_75t_R   128.736  67.770
spare_ao22_37    AO22x1_ASAP7_75t_R    130.194  67.230
spare_buf_37     BUFx2_ASAP7_75t_R     129.924  67.230
spare_inv_52     INVx1_ASAP7_75t_R     129.816  67.500
spare_nand2_60   NAND2x1_ASAP7_75t_R   130.680  67.230
spare_nor2_59    NOR2x1_ASAP7_75t_R    129.546  67.230
spare_oa22_22    OA22x2_ASAP7_75t_R    129.114  67.770
spare_tie_63     TIELOx1_ASAP7_75t_R   138.618  67.500
spare_ao21_30    AO21x1_ASAP7_75t_R    140.238  67.500
spare_dff_45     DFFHQNx1_ASAP7_75t_R  139.212  67.770
spare_inv_53     INVx1_ASAP7_75t_R     141.102  67.500
spare_nand2_61   NAND2x1_ASAP7_75t_R   141.264  67.500
spare_nor2_60    NOR2x1_ASAP7_75t_R    138.888  66.960
spare_oa21_30    OA21x2_ASAP7_75t_R    140.724  67.500
spare_tie_64     TIELOx1_ASAP7_75t_R   129.168  78.030
spare_ao22_38    AO22x1_ASAP7_75t_R    129.384  77.490
spare_buf_38     BUFx2_ASAP7_75t_R     128.898  78.030
spare_dff_46     DFFHQNx1_ASAP7_75t_R  129.870  77.490
spare_inv_54     INVx1_ASAP7_75t_R     130.572  77.760
spare_nand2_62   NAND2x1_ASAP7_75t_R   130.248  77.760
spare_nor2_61    NOR2x1_ASAP7_75t_R    128.574  78.030
spare_tie_65     TIELOx1_ASAP7_75t_R   138.240  77.490
spare_ao21_31    AO21x1_ASAP7_75t_R    139.914  77.760
spare_ao22_39    AO22x1_ASAP7_75t_R    140.832  76.950
spare_buf_39     BUFx2_ASAP7_75t_R     140.454  78.030
spare_nor2_62    NOR2x1_ASAP7_75t_R    137.970  78.030
spare_oa21_31    OA21x2_ASAP7_75t_R    140.238  77.760
spare_oa22_23    OA22x2_ASAP7_75t_R    137.862  77.760
spare_tie_66     TIELOx1_ASAP7_75t_R   149.202  67.230
spare_dff_47     DFFHQNx1_ASAP7_75t_R  149.796  67.770
spare_inv_55     INVx1_ASAP7_75t_R     150.174  67.230
spare_nand2_63   NAND2x1_ASAP7_75t_R   150.876  67.770
spare_nand2_64   NAND2x1_ASAP7_75t_R   151.200  67.770
spare_nor2_63    NOR2x1_ASAP7_75t_R    151.200  67.500
spare_nor2_64    NOR2x1_ASAP7_75t_R    151.686  67.770
spare_tie_67     TIELOx1_ASAP7_75t_R   158.922  67.500
spare_ao21_32    AO21x1_ASAP7_75t_R    161.244  67.770
spare_ao22_40    AO22x1_ASAP7_75t_R    160.974  67.500
spare_buf_40     BUFx2_ASAP7_75t_R     160.326  67.500
spare_dff_48     DFFHQNx1_ASAP7_75t_R  159.408  68.040
spare_inv_56     INVx1_ASAP7_75t_R     159.516  67.500
spare_oa21_32    OA21x2_ASAP7_75t_R    161.460  67.500
spare_tie_68     TIELOx1_ASAP7_75t_R   148.338  77.490
spare_buf_41     BUFx2_ASAP7_75t_R     151.200  77.490
spare_dff_49     DFFHQNx1_ASAP7_75t_R  149.742  78.030
spare_inv_57     INVx1_ASAP7_75t_R     150.282  77.760
spare_nand2_65   NAND2x1_ASAP7_75t_R   149.688  77.760
spare_nor2_65    NOR2x1_ASAP7_75t_R    149.958  76.950
spare_oa22_24    OA22x2_ASAP7_75t_R    148.554  77.760
spare_tie_69     TIELOx1_ASAP7_75t_R   169.668  67.500
spare_ao21_33    AO21x1_ASAP7_75t_R    171.126  67.500
spare_ao22_41    AO22x1_ASAP7_75t_R    169.830  67.500
spare_inv_58     INVx1_ASAP7_75t_R     170.964  67.500
spare_nand2_66   NAND2x1_ASAP7_75t_R   170.316  67.500
spare_nor2_66    NOR2x1_ASAP7_75t_R    170.640  67.500
spare_oa21_33    OA21x2_ASAP7_75t_R    171.450  67.500
spare_tie_70     TIELOx1_ASAP7_75t_R   179.550  67.230
spare_buf_42     BUFx2_ASAP7_75t_R     182.304  67.230
spare_dff_50     DFFHQNx1_ASAP7_75t_R  179.712  68.040
spare_inv_59     INVx1_ASAP7_75t_R     181.818  67.770
spare_nand2_67   NAND2x1_ASAP7_75t_R   180.360  67.500
spare_nor2_67    NOR2x1_ASAP7_75t_R    181.062  67.500
spare_oa22_25    OA22x2_ASAP7_75t_R    181.386  67.500
spare_tie_71     TIELOx1_ASAP7_75t_R   189.756  67.500
spare_ao21_34    AO21x1_ASAP7_75t_R    191.862  67.770
spare_ao22_42    AO22x1_ASAP7_75t_R    189.918  67.500
spare_dff_51     DFFHQNx1_ASAP7_75t_R  191.160  67.500
spare_nand2_68   NAND2x1_ASAP7_75t_R   190.350  66.960
spare_nor2_68    NOR2x1_ASAP7_75t_R    190.836  67.500
spare_oa21_34    OA21x2_ASAP7_75t_R    192.186  67.770
spare_tie_72     TIELOx1_ASAP7_75t_R   200.070  67.500
spare_ao22_43    AO22x1_ASAP7_75t_R    201.312  67.230
spare_buf_43     BUFx2_ASAP7_75t_R     201.042  67.500
spare_dff_52     DFFHQNx1_ASAP7_75t_R  201.798  67.500
spare_inv_60     INVx1_ASAP7_75t_R     200.232  67.500
spare_nand2_69   NAND2x1_ASAP7_75t_R   200.394  67.500
spare_nor2_69    NOR2x1_ASAP7_75t_R    200.718  67.500
spare_tie_73     TIELOx1_ASAP7_75t_R   210.330  67.770
spare_ao21_35    AO21x1_ASAP7_75t_R    211.410  67.770
spare_inv_61     INVx1_ASAP7_75t_R     210.546  67.230
spare_nand2_70   NAND2x1_ASAP7_75t_R   210.924  66.960
spare_nor2_70    NOR2x1_ASAP7_75t_R    211.950  67.770
spare_oa21_35    OA21x2_ASAP7_75t_R    212.706  67.230
spare_oa22_26    OA22x2_ASAP7_75t_R    212.004  66.960
spare_tie_74     TIELOx1_ASAP7_75t_R   220.374  67.230
spare_ao22_44    AO22x1_ASAP7_75t_R    220.428  67.500
spare_buf_44     BUFx2_ASAP7_75t_R     220.536  67.230
spare_dff_53     DFFHQNx1_ASAP7_75t_R  221.076  66.960
spare_inv_62     INVx1_ASAP7_75t_R     221.076  67.500
spare_nand2_71   NAND2x1_ASAP7_75t_R   221.238  67.500
spare_nor2_71    NOR2x1_ASAP7_75t_R    221.562  67.500
spare_tie_75     TIELOx1_ASAP7_75t_R   210.276  77.220
spare_ao22_45    AO22x1_ASAP7_75t_R    212.814  77.490
spare_buf_45     BUFx2_ASAP7_75t_R     212.112  77.220
spare_dff_54     DFFHQNx1_ASAP7_75t_R  210.870  77.220
spare_inv_63     INVx1_ASAP7_75t_R     211.086  77.490
spare_nand2_72   NAND2x1_ASAP7_75t_R   210.438  77.220
spare_nor2_72    NOR2x1_ASAP7_75t_R    210.762  77.490
spare_tie_76     TIELOx1_ASAP7_75t_R   220.806  77.490
spare_ao21_36    AO21x1_ASAP7_75t_R    220.968  77.490
spare_inv_64     INVx1_ASAP7_75t_R     223.074  77.220
spare_nand2_73   NAND2x1_ASAP7_75t_R   222.372  77.220
spare_nor2_73    NOR2x1_ASAP7_75t_R    222.912  76.140
spare_oa21_36    OA21x2_ASAP7_75t_R    221.292  76.680
spare_oa22_27    OA22x2_ASAP7_75t_R    221.832  77.220
spare_tie_77     TIELOx1_ASAP7_75t_R   230.742  67.230
spare_ao22_46    AO22x1_ASAP7_75t_R    232.254  66.960
spare_buf_46     BUFx2_ASAP7_75t_R     231.984  66.960
spare_dff_55     DFFHQNx1_ASAP7_75t_R  230.310  67.500
spare_inv_65     INVx1_ASAP7_75t_R     233.388  67.770
spare_nand2_74   NAND2x1_ASAP7_75t_R   232.740  67.770
spare_nor2_74    NOR2x1_ASAP7_75t_R    233.064  67.770
spare_tie_78     TIELOx1_ASAP7_75t_R   240.786  67.500
spare_ao21_37    AO21x1_ASAP7_75t_R    240.948  67.500
spare_dff_56     DFFHQNx1_ASAP7_75t_R  241.650  67.500
spare_nand2_75   NAND2x1_ASAP7_75t_R   242.730  67.500
spare_nor2_75    NOR2x1_ASAP7_75t_R    243.054  67.500
spare_oa21_37    OA21x2_ASAP7_75t_R    241.272  67.500
spare_oa22_28    OA22x2_ASAP7_75t_R    243.378  67.500
spare_tie_79     TIELOx1_ASAP7_75t_R   230.418  77.220
spare_ao22_47    AO22x1_ASAP7_75t_R    232.362  77.220
spare_buf_47     BUFx2_ASAP7_75t_R     231.174  76.950
spare_dff_57     DFFHQNx1_ASAP7_75t_R  232.848  77.220
spare_inv_66     INVx1_ASAP7_75t_R     230.580  77.220
spare_nand2_76   NAND2x1_ASAP7_75t_R   232.578  77.490
spare_nor2_76    NOR2x1_ASAP7_75t_R    232.902  77.490
spare_tie_80     TIELOx1_ASAP7_75t_R   241.380  77.220
spare_ao21_38    AO21x1_ASAP7_75t_R    241.542  77.220
spare_buf_48     BUFx2_ASAP7_75t_R     243.054  77.490
spare_inv_67     INVx1_ASAP7_75t_R     242.244  77.220
spare_nand2_77   NAND2x1_ASAP7_75t_R   242.406  77.220
spare_nor2_77    NOR2x1_ASAP7_75t_R    242.730  77.220
spare_oa21_38    OA21x2_ASAP7_75t_R    241.866  77.220
spare_tie_81     TIELOx1_ASAP7_75t_R   10.692   92.610
spare_ao22_48    AO22x1_ASAP7_75t_R    10.854   92.610
spare_dff_58     DFFHQNx1_ASAP7_75t_R  11.340   92.610
spare_inv_68     INVx1_ASAP7_75t_R     12.420   92.610
spare_nand2_78   NAND2x1_ASAP7_75t_R   12.582   92.610
spare_nor2_78    NOR2x1_ASAP7_75t_R    12.906   92.610
spare_oa22_29    OA22x2_ASAP7_75t_R    13.230   92.610
spare_tie_82     TIELOx1_ASAP7_75t_R   31.266   92.340
spare_ao21_39    AO21x1_ASAP7_75t_R    31.428   92.340
spare_ao22_49    AO22x1_ASAP7_75t_R    32.940   92.340
spare_buf_49     BUFx2_ASAP7_75t_R     32.130   92.340
spare_dff_59     DFFHQNx1_ASAP7_75t_R  32.940   93.150
spare_inv_69     INVx1_ASAP7_75t_R     32.616   92.340
spare_oa21_39    OA21x2_ASAP7_75t_R    31.752   92.340
spare_tie_83     TIELOx1_ASAP7_75t_R   46.548   86.670
spare_dff_60     DFFHQNx1_ASAP7_75t_R  46.818   86.400
spare_inv_70     INVx1_ASAP7_75t_R     48.168   87.210
spare_nand2_79   NAND2x1_ASAP7_75t_R   46.764   86.670
spare_nand2_80   NAND2x1_ASAP7_75t_R   46.710   86.130
spare_nor2_79    NOR2x1_ASAP7_75t_R    46.224   86.670
spare_nor2_80    NOR2x1_ASAP7_75t_R    48.168   86.940
spare_tie_84     TIELOx1_ASAP7_75t_R   57.618   88.290
spare_ao21_40    AO21x1_ASAP7_75t_R    58.428   88.560
spare_ao22_50    AO22x1_ASAP7_75t_R    57.942   88.560
spare_buf_50     BUFx2_ASAP7_75t_R     57.780   88.290
spare_nand2_81   NAND2x1_ASAP7_75t_R   58.698   88.020
spare_oa21_40    OA21x2_ASAP7_75t_R    58.374   86.940
spare_oa22_30    OA22x2_ASAP7_75t_R    58.752   86.940
spare_tie_85     TIELOx1_ASAP7_75t_R   47.628   96.930
spare_ao22_51    AO22x1_ASAP7_75t_R    48.600   97.740
spare_buf_51     BUFx2_ASAP7_75t_R     48.330   97.740
spare_dff_61     DFFHQNx1_ASAP7_75t_R  47.952   97.200
spare_inv_71     INVx1_ASAP7_75t_R     48.330   97.470
spare_nand2_82   NAND2x1_ASAP7_75t_R   49.194   96.930
spare_nor2_81    NOR2x1_ASAP7_75t_R    47.466   97.740
spare_tie_86     TIELOx1_ASAP7_75t_R   56.700   97.740
spare_ao21_41    AO21x1_ASAP7_75t_R    58.050   98.010
spare_dff_62     DFFHQNx1_ASAP7_75t_R  58.752   98.010
spare_inv_72     INVx1_ASAP7_75t_R     58.050   97.740
spare_nand2_83   NAND2x1_ASAP7_75t_R   58.968   97.740
spare_nor2_82    NOR2x1_ASAP7_75t_R    57.726   98.010
spare_oa21_41    OA21x2_ASAP7_75t_R    58.374   98.010
spare_tie_87     TIELOx1_ASAP7_75t_R   72.468   92.880
spare_ao22_52    AO22x1_ASAP7_75t_R    73.926   92.880
spare_buf_52     BUFx2_ASAP7_75t_R     73.656   92.880
spare_inv_73     INVx1_ASAP7_75t_R     73.494   92.340
spare_nand2_84   NAND2x1_ASAP7_75t_R   74.412   92.610
spare_nor2_83    NOR2x1_ASAP7_75t_R    72.630   92.880
spare_oa22_31    OA22x2_ASAP7_75t_R    72.954   92.340
spare_tie_88     TIELOx1_ASAP7_75t_R   92.664   92.610
spare_ao21_42    AO21x1_ASAP7_75t_R    94.986   92.880
spare_dff_63     DFFHQNx1_ASAP7_75t_R  92.880   92.610
spare_inv_74     INVx1_ASAP7_75t_R     94.824   92.880
spare_nand2_85   NAND2x1_ASAP7_75t_R   94.716   92.610
spare_nor2_84    NOR2x1_ASAP7_75t_R    92.826   92.340
spare_oa21_42    OA21x2_ASAP7_75t_R    94.338   92.610
spare_tie_89     TIELOx1_ASAP7_75t_R   113.184  92.610
spare_ao22_53    AO22x1_ASAP7_75t_R    114.048  92.880
spare_buf_53     BUFx2_ASAP7_75t_R     113.778  92.880
spare_dff_64     DFFHQNx1_ASAP7_75t_R  114.156  92.610
spare_inv_75     INVx1_ASAP7_75t_R     115.074  92.880
spare_nand2_86   NAND2x1_ASAP7_75t_R   114.696  92.880
spare_nor2_85    NOR2x1_ASAP7_75t_R    113.454  92.880
spare_tie_90     TIELOx1_ASAP7_75t_R   128.628  87.210
spare_ao21_43    AO21x1_ASAP7_75t_R    129.708  87.480
spare_ao22_54    AO22x1_ASAP7_75t_R    130.626  87.750
spare_buf_54     BUFx2_ASAP7_75t_R     130.410  87.480
spare_nor2_86    NOR2x1_ASAP7_75t_R    128.790  87.210
spare_oa21_43    OA21x2_ASAP7_75t_R    130.032  87.480
spare_oa22_32    OA22x2_ASAP7_75t_R    129.114  87.210
spare_tie_91     TIELOx1_ASAP7_75t_R   139.482  87.750
spare_dff_65     DFFHQNx1_ASAP7_75t_R  138.996  87.480
spare_inv_76     INVx1_ASAP7_75t_R     139.968  87.750
spare_nand2_87   NAND2x1_ASAP7_75t_R   140.130  87.750
spare_nand2_88   NAND2x1_ASAP7_75t_R   140.778  87.750
spare_nor2_87    NOR2x1_ASAP7_75t_R    140.454  87.750
spare_nor2_88    NOR2x1_ASAP7_75t_R    140.778  87.210
spare_tie_92     TIELOx1_ASAP7_75t_R   129.006  98.550
spare_ao21_44    AO21x1_ASAP7_75t_R    131.112  97.740
spare_ao22_55    AO22x1_ASAP7_75t_R    129.168  98.550
spare_buf_55     BUFx2_ASAP7_75t_R     129.006  97.200
spare_dff_66     DFFHQNx1_ASAP7_75t_R  127.926  97.200
spare_inv_77     INVx1_ASAP7_75t_R     129.060  97.740
spare_oa21_44    OA21x2_ASAP7_75t_R    130.680  97.740
spare_tie_93     TIELOx1_ASAP7_75t_R   139.590  98.010
spare_buf_56     BUFx2_ASAP7_75t_R     141.264  98.010
spare_dff_67     DFFHQNx1_ASAP7_75t_R  139.806  97.470
spare_inv_78     INVx1_ASAP7_75t_R     139.644  97.470
spare_nand2_89   NAND2x1_ASAP7_75t_R   139.266  97.740
spare_nor2_89    NOR2x1_ASAP7_75t_R    139.698  97.200
spare_oa22_33    OA22x2_ASAP7_75t_R    139.050  98.010
spare_tie_94     TIELOx1_ASAP7_75t_R   210.600  88.020
spare_ao21_45    AO21x1_ASAP7_75t_R    211.086  87.210
spare_ao22_56    AO22x1_ASAP7_75t_R    210.600  87.210
spare_inv_79     INVx1_ASAP7_75t_R     211.032  88.560
spare_nand2_90   NAND2x1_ASAP7_75t_R   210.816  87.480
spare_nor2_90    NOR2x1_ASAP7_75t_R    210.708  88.560
spare_oa21_45    OA21x2_ASAP7_75t_R    212.058  87.210
spare_tie_95     TIELOx1_ASAP7_75t_R   220.482  87.750
spare_buf_57     BUFx2_ASAP7_75t_R     223.074  87.480
spare_dff_68     DFFHQNx1_ASAP7_75t_R  220.860  87.480
spare_inv_80     INVx1_ASAP7_75t_R     222.642  87.480
spare_nand2_91   NAND2x1_ASAP7_75t_R   220.698  86.940
spare_nor2_91    NOR2x1_ASAP7_75t_R    221.778  86.400
spare_oa22_34    OA22x2_ASAP7_75t_R    222.102  87.480
spare_tie_96     TIELOx1_ASAP7_75t_R   209.520  97.740
spare_ao21_46    AO21x1_ASAP7_75t_R    212.544  97.740
spare_ao22_57    AO22x1_ASAP7_75t_R    210.330  97.200
spare_dff_69     DFFHQNx1_ASAP7_75t_R  211.464  98.010
spare_nand2_92   NAND2x1_ASAP7_75t_R   210.816  98.010
spare_nor2_92    NOR2x1_ASAP7_75t_R    211.140  98.010
spare_oa21_46    OA21x2_ASAP7_75t_R    212.544  98.010
spare_tie_97     TIELOx1_ASAP7_75t_R   220.428  97.470
spare_ao22_58    AO22x1_ASAP7_75t_R    221.670  98.280
spare_buf_58     BUFx2_ASAP7_75t_R     221.454  98.010
spare_dff_70     DFFHQNx1_ASAP7_75t_R  222.048  97.470
spare_inv_81     INVx1_ASAP7_75t_R     221.184  97.470
spare_nand2_93   NAND2x1_ASAP7_75t_R   220.860  97.470
spare_nor2_93    NOR2x1_ASAP7_75t_R    221.130  98.010
spare_tie_98     TIELOx1_ASAP7_75t_R   232.038  87.480
spare_ao21_47    AO21x1_ASAP7_75t_R    232.524  88.290
spare_inv_82     INVx1_ASAP7_75t_R     231.876  87.480
spare_nand2_94   NAND2x1_ASAP7_75t_R   231.930  87.210
spare_nor2_94    NOR2x1_ASAP7_75t_R    231.660  86.940
spare_oa21_47    OA21x2_ASAP7_75t_R    233.118  87.750
spare_oa22_35    OA22x2_ASAP7_75t_R    232.578  87.750
spare_tie_99     TIELOx1_ASAP7_75t_R   240.516  87.480
spare_ao22_59    AO22x1_ASAP7_75t_R    241.488  87.750
spare_buf_59     BUFx2_ASAP7_75t_R     241.434  87.480
spare_dff_71     DFFHQNx1_ASAP7_75t_R  242.136  87.210
spare_inv_83     INVx1_ASAP7_75t_R     242.892  87.480
spare_nand2_95   NAND2x1_ASAP7_75t_R   243.054  87.480
spare_nor2_95    NOR2x1_ASAP7_75t_R    243.378  87.480
spare_tie_100    TIELOx1_ASAP7_75t_R   230.904  97.470
spare_ao22_60    AO22x1_ASAP7_75t_R    232.686  98.010
spare_buf_60     BUFx2_ASAP7_75t_R     232.794  97.470
spare_dff_72     DFFHQNx1_ASAP7_75t_R  231.876  97.740
spare_inv_84     INVx1_ASAP7_75t_R     231.606  97.470
spare_nand2_96   NAND2x1_ASAP7_75t_R   231.228  97.740
spare_nor2_96    NOR2x1_ASAP7_75t_R    231.282  97.470
spare_tie_101    TIELOx1_ASAP7_75t_R   241.920  97.470
spare_ao21_48    AO21x1_ASAP7_75t_R    241.218  97.470
spare_inv_85     INVx1_ASAP7_75t_R     243.054  97.740
spare_nand2_97   NAND2x1_ASAP7_75t_R   242.730  97.740
spare_nor2_97    NOR2x1_ASAP7_75t_R    243.216  97.740
spare_oa21_48    OA21x2_ASAP7_75t_R    241.542  97.470
spare_oa22_36    OA22x2_ASAP7_75t_R    242.082  97.470
spare_tie_102    TIELOx1_ASAP7_75t_R   10.800   112.860
spare_ao22_61    AO22x1_ASAP7_75t_R    12.312   112.860
spare_buf_61     BUFx2_ASAP7_75t_R     12.042   112.860
spare_dff_73     DFFHQNx1_ASAP7_75t_R  10.962   112.860
spare_inv_86     INVx1_ASAP7_75t_R     13.446   112.860
spare_nand2_98   NAND2x1_ASAP7_75t_R   12.798   112.860
spare_nor2_98    NOR2x1_ASAP7_75t_R    13.122   112.860
spare_tie_103    TIELOx1_ASAP7_75t_R   26.028   107.730
spare_ao21_49    AO21x1_ASAP7_75t_R    26.190   107.730
spare_dff_74     DFFHQNx1_ASAP7_75t_R  26.514   108.000
spare_nand2_99   NAND2x1_ASAP7_75t_R   27.918   107.730
spare_nor2_99    NOR2x1_ASAP7_75t_R    28.296   108.540
spare_oa21_49    OA21x2_ASAP7_75t_R    26.514   107.730
spare_oa22_37    OA22x2_ASAP7_75t_R    28.944   108.000
spare_tie_104    TIELOx1_ASAP7_75t_R   36.234   107.730
spare_ao22_62    AO22x1_ASAP7_75t_R    36.720   108.270
spare_buf_62     BUFx2_ASAP7_75t_R     36.720   108.540
spare_dff_75     DFFHQNx1_ASAP7_75t_R  38.880   107.730
spare_inv_87     INVx1_ASAP7_75t_R     37.044   107.730
spare_nand2_100  NAND2x1_ASAP7_75t_R   37.962   107.730
spare_nor2_100   NOR2x1_ASAP7_75t_R    38.286   107.730
spare_tie_105    TIELOx1_ASAP7_75t_R   26.622   117.720
spare_ao21_50    AO21x1_ASAP7_75t_R    26.784   117.720
spare_buf_63     BUFx2_ASAP7_75t_R     27.972   117.720
spare_inv_88     INVx1_ASAP7_75t_R     27.486   117.720
spare_nand2_101  NAND2x1_ASAP7_75t_R   27.810   117.450
spare_nor2_101   NOR2x1_ASAP7_75t_R    27.648   117.720
spare_oa21_50    OA21x2_ASAP7_75t_R    27.108   117.720
spare_tie_106    TIELOx1_ASAP7_75t_R   36.396   118.260
spare_ao22_63    AO22x1_ASAP7_75t_R    36.396   117.720
spare_dff_76     DFFHQNx1_ASAP7_75t_R  36.882   119.070
spare_inv_89     INVx1_ASAP7_75t_R     38.124   117.720
spare_nand2_102  NAND2x1_ASAP7_75t_R   38.070   117.450
spare_nor2_102   NOR2x1_ASAP7_75t_R    38.826   117.720
spare_oa22_38    OA22x2_ASAP7_75t_R    38.124   118.260
spare_tie_107    TIELOx1_ASAP7_75t_R   46.494   107.460
spare_ao21_51    AO21x1_ASAP7_75t_R    46.980   107.730
spare_ao22_64    AO22x1_ASAP7_75t_R    47.736   107.190
spare_buf_64     BUFx2_ASAP7_75t_R     47.466   107.190
spare_dff_77     DFFHQNx1_ASAP7_75t_R  48.222   107.730
spare_inv_90     INVx1_ASAP7_75t_R     49.302   107.730
spare_oa21_51    OA21x2_ASAP7_75t_R    47.304   107.730
spare_tie_108    TIELOx1_ASAP7_75t_R   56.916   107.730
spare_dff_78     DFFHQNx1_ASAP7_75t_R  58.536   107.730
spare_inv_91     INVx1_ASAP7_75t_R     58.374   107.730
spare_nand2_103  NAND2x1_ASAP7_75t_R   57.078   107.730
spare_nand2_104  NAND2x1_ASAP7_75t_R   57.726   107.730
spare_nor2_103   NOR2x1_ASAP7_75t_R    57.402   107.730
spare_nor2_104   NOR2x1_ASAP7_75t_R    58.050   107.730
spare_tie_109    TIELOx1_ASAP7_75t_R   46.926   117.990
spare_ao21_52    AO21x1_ASAP7_75t_R    48.600   118.260
spare_ao22_65    AO22x1_ASAP7_75t_R    47.790   117.720
spare_buf_65     BUFx2_ASAP7_75t_R     47.088   117.990
spare_nand2_105  NAND2x1_ASAP7_75t_R   48.924   118.260
spare_oa21_52    OA21x2_ASAP7_75t_R    48.276   117.720
spare_oa22_39    OA22x2_ASAP7_75t_R    48.654   117.720
spare_tie_110    TIELOx1_ASAP7_75t_R   56.754   118.260
spare_ao22_66    AO22x1_ASAP7_75t_R    58.914   117.450
spare_buf_66     BUFx2_ASAP7_75t_R     58.644   117.450
spare_dff_79     DFFHQNx1_ASAP7_75t_R  56.916   118.260
spare_inv_92     INVx1_ASAP7_75t_R     57.348   117.990
spare_nand2_106  NAND2x1_ASAP7_75t_R   59.400   117.450
spare_nor2_105   NOR2x1_ASAP7_75t_R    56.754   117.450
spare_tie_111    TIELOx1_ASAP7_75t_R   72.198   112.860
spare_ao21_53    AO21x1_ASAP7_75t_R    72.846   112.590
spare_dff_80     DFFHQNx1_ASAP7_75t_R  73.548   112.590
spare_inv_93     INVx1_ASAP7_75t_R     72.684   112.590
spare_nand2_107  NAND2x1_ASAP7_75t_R   74.628   112.860
spare_nor2_106   NOR2x1_ASAP7_75t_R    72.360   112.590
spare_oa21_53    OA21x2_ASAP7_75t_R    73.170   112.590
spare_tie_112    TIELOx1_ASAP7_75t_R   92.934   112.860
spare_ao22_67    AO22x1_ASAP7_75t_R    94.392   113.400
spare_buf_67     BUFx2_ASAP7_75t_R     94.284   112.590
spare_inv_94     INVx1_ASAP7_75t_R     93.744   112.860
spare_nand2_108  NAND2x1_ASAP7_75t_R   95.256   112.860
spare_nor2_107   NOR2x1_ASAP7_75t_R    93.096   112.860
spare_oa22_40    OA22x2_ASAP7_75t_R    93.636   112.320
spare_tie_113    TIELOx1_ASAP7_75t_R   113.130  112.860
spare_ao21_54    AO21x1_ASAP7_75t_R    114.696  112.860
spare_dff_81     DFFHQNx1_ASAP7_75t_R  113.616  112.860
spare_inv_95     INVx1_ASAP7_75t_R     115.398  112.860
spare_nand2_109  NAND2x1_ASAP7_75t_R   115.560  112.860
spare_nor2_108   NOR2x1_ASAP7_75t_R    113.292  112.860
spare_oa21_54    OA21x2_ASAP7_75t_R    115.020  112.860
spare_tie_114    TIELOx1_ASAP7_75t_R   133.542  112.860
spare_ao22_68    AO22x1_ASAP7_75t_R    134.298  112.860
spare_buf_68     BUFx2_ASAP7_75t_R     134.028  112.860
spare_dff_82     DFFHQNx1_ASAP7_75t_R  135.540  112.320
spare_inv_96     INVx1_ASAP7_75t_R     137.322  112.860
spare_nand2_110  NAND2x1_ASAP7_75t_R   136.998  112.860
spare_nor2_109   NOR2x1_ASAP7_75t_R    133.704  112.860
spare_tie_115    TIELOx1_ASAP7_75t_R   215.352  112.860
spare_ao21_55    AO21x1_ASAP7_75t_R    216.594  112.860
spare_ao22_69    AO22x1_ASAP7_75t_R    217.566  112.320
spare_buf_69     BUFx2_ASAP7_75t_R     217.296  112.320
spare_nor2_110   NOR2x1_ASAP7_75t_R    215.514  112.860
spare_oa21_55    OA21x2_ASAP7_75t_R    216.918  112.860
spare_oa22_41    OA22x2_ASAP7_75t_R    216.054  112.860
spare_tie_116    TIELOx1_ASAP7_75t_R   235.818  112.860
spare_dff_83     DFFHQNx1_ASAP7_75t_R  235.980  112.860
spare_inv_97     INVx1_ASAP7_75t_R     237.060  112.860
spare_inv_98     INVx1_ASAP7_75t_R     238.518  112.860
spare_nand2_111  NAND2x1_ASAP7_75t_R   237.222  112.860
spare_nand2_112  NAND2x1_ASAP7_75t_R   237.870  112.860
spare_nor2_111   NOR2x1_ASAP7_75t_R    237.546  112.860
spare_nor2_112   NOR2x1_ASAP7_75t_R    238.194  112.860
===============  ====================  =======  =======
