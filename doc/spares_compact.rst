.. Made by make spare-table from scripts/spare_table.py, from 6_final.def.

Spare cells
===========

The layout of ``im2c`` carries 705 spare cells (620 gates and 85 D flip-flops), so that a later fix can be made in
metal alone. The spare stage adds 1% of the logic cells that placement leaves, which is 0.9% of the 77,479 other
logic cells of this layout once the clock trees and the repairs have added theirs. The spares stand in 114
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
ao21   AO21x1_ASAP7_75t_R    (A1 & A2) | B                                            56
ao22   AO22x1_ASAP7_75t_R    (A1 & A2) | (B1 & B2), a 2:1 mux with an inverter spare  70
oa21   OA21x2_ASAP7_75t_R    (A1 | A2) & B                                            56
oa22   OA22x2_ASAP7_75t_R    (A1 | A2) & (B1 | B2)                                    42
dff    DFFHQNx1_ASAP7_75t_R  D flip-flop on the rising edge, output QN                85
tie    TIELOx1_ASAP7_75t_R   tie-low, holds the inputs of its cluster                 114
=====  ====================  =======================================================  =====

Places
------

The clusters stand on a grid of tiles of about 20 um over the core. A tile that holds 100 placed cells or more
named after ``u_array`` or ``u_solver`` has a cluster in each quarter, any other tile one at its centre, and no
cluster lies on a macro or its halo. So the spares are densest over the array and the solver logic:

====================  ========  =====  =====
tiles                 clusters  gates  flops
====================  ========  =====  =====
CMAC array (u_array)  72        392    53
u_array and u_solver  8         44     5
solver (u_solver)     24        131    18
rest of the core      10        53     9
====================  ========  =====  =====

Spares, gates and flops, in each sixth of the die (75.4 x 56.6 um):

=====  ====  ======  ====
half   west  middle  east
=====  ====  ======  ====
north  158   129     57
south  26    138     197
=====  ====  ======  ====

Every spare and tie cell, with the lower left corner of its placement in um:

===============  ====================  =======  =======
name             master                x        y
===============  ====================  =======  =======
spare_tie_0      TIELOx1_ASAP7_75t_R   116.424  7.290
spare_ao22_0     AO22x1_ASAP7_75t_R    119.772  7.830
spare_buf_0      BUFx2_ASAP7_75t_R     118.368  6.480
spare_dff_0      DFFHQNx1_ASAP7_75t_R  119.880  7.020
spare_inv_0      INVx1_ASAP7_75t_R     117.504  7.020
spare_nand2_0    NAND2x1_ASAP7_75t_R   116.910  7.830
spare_nor2_0     NOR2x1_ASAP7_75t_R    116.586  7.830
spare_tie_1      TIELOx1_ASAP7_75t_R   116.748  17.820
spare_ao21_0     AO21x1_ASAP7_75t_R    118.368  18.360
spare_inv_1      INVx1_ASAP7_75t_R     119.178  17.820
spare_nand2_1    NAND2x1_ASAP7_75t_R   119.448  18.630
spare_nor2_1     NOR2x1_ASAP7_75t_R    119.340  17.820
spare_oa21_0     OA21x2_ASAP7_75t_R    116.910  17.820
spare_oa22_0     OA22x2_ASAP7_75t_R    117.666  18.090
spare_tie_2      TIELOx1_ASAP7_75t_R   126.846  7.290
spare_ao22_1     AO22x1_ASAP7_75t_R    128.574  7.020
spare_buf_1      BUFx2_ASAP7_75t_R     127.980  7.020
spare_dff_1      DFFHQNx1_ASAP7_75t_R  127.008  7.290
spare_inv_2      INVx1_ASAP7_75t_R     129.546  7.290
spare_nand2_2    NAND2x1_ASAP7_75t_R   128.898  7.290
spare_nor2_2     NOR2x1_ASAP7_75t_R    129.222  7.290
spare_tie_3      TIELOx1_ASAP7_75t_R   137.106  7.290
spare_ao21_1     AO21x1_ASAP7_75t_R    137.376  6.750
spare_dff_2      DFFHQNx1_ASAP7_75t_R  137.646  7.020
spare_nand2_3    NAND2x1_ASAP7_75t_R   138.726  7.020
spare_nor2_3     NOR2x1_ASAP7_75t_R    137.970  7.560
spare_oa21_1     OA21x2_ASAP7_75t_R    137.322  7.560
spare_oa22_1     OA22x2_ASAP7_75t_R    139.374  6.210
spare_tie_4      TIELOx1_ASAP7_75t_R   126.684  19.170
spare_ao22_2     AO22x1_ASAP7_75t_R    127.980  18.360
spare_buf_2      BUFx2_ASAP7_75t_R     126.846  18.630
spare_dff_3      DFFHQNx1_ASAP7_75t_R  128.574  17.280
spare_inv_3      INVx1_ASAP7_75t_R     127.872  17.820
spare_nand2_4    NAND2x1_ASAP7_75t_R   128.520  18.630
spare_nor2_4     NOR2x1_ASAP7_75t_R    128.466  18.360
spare_tie_5      TIELOx1_ASAP7_75t_R   136.944  18.630
spare_ao21_2     AO21x1_ASAP7_75t_R    137.592  18.900
spare_ao22_3     AO22x1_ASAP7_75t_R    139.212  18.360
spare_buf_3      BUFx2_ASAP7_75t_R     139.698  18.360
spare_inv_4      INVx1_ASAP7_75t_R     137.862  18.360
spare_nand2_5    NAND2x1_ASAP7_75t_R   137.970  17.820
spare_nor2_5     NOR2x1_ASAP7_75t_R    138.888  17.820
spare_oa21_2     OA21x2_ASAP7_75t_R    138.078  18.090
spare_tie_6      TIELOx1_ASAP7_75t_R   146.988  7.290
spare_ao21_3     AO21x1_ASAP7_75t_R    149.580  7.290
spare_dff_4      DFFHQNx1_ASAP7_75t_R  147.150  7.290
spare_inv_5      INVx1_ASAP7_75t_R     148.230  7.290
spare_nand2_6    NAND2x1_ASAP7_75t_R   148.392  7.290
spare_nor2_6     NOR2x1_ASAP7_75t_R    148.716  7.290
spare_oa22_2     OA22x2_ASAP7_75t_R    149.040  7.290
spare_tie_7      TIELOx1_ASAP7_75t_R   157.140  7.020
spare_ao22_4     AO22x1_ASAP7_75t_R    158.274  6.480
spare_buf_4      BUFx2_ASAP7_75t_R     157.680  7.560
spare_dff_5      DFFHQNx1_ASAP7_75t_R  159.894  7.290
spare_inv_6      INVx1_ASAP7_75t_R     159.570  8.100
spare_nand2_7    NAND2x1_ASAP7_75t_R   159.786  8.370
spare_oa21_3     OA21x2_ASAP7_75t_R    156.546  7.290
spare_tie_8      TIELOx1_ASAP7_75t_R   146.718  18.360
spare_buf_5      BUFx2_ASAP7_75t_R     149.634  18.360
spare_dff_6      DFFHQNx1_ASAP7_75t_R  147.204  18.360
spare_inv_7      INVx1_ASAP7_75t_R     148.662  18.090
spare_nand2_8    NAND2x1_ASAP7_75t_R   147.636  19.170
spare_nor2_7     NOR2x1_ASAP7_75t_R    146.880  18.360
spare_nor2_8     NOR2x1_ASAP7_75t_R    147.960  19.170
spare_tie_9      TIELOx1_ASAP7_75t_R   157.950  18.360
spare_ao21_4     AO21x1_ASAP7_75t_R    158.166  19.170
spare_ao22_5     AO22x1_ASAP7_75t_R    157.194  18.090
spare_nand2_9    NAND2x1_ASAP7_75t_R   159.462  18.630
spare_nor2_9     NOR2x1_ASAP7_75t_R    159.516  19.170
spare_oa21_4     OA21x2_ASAP7_75t_R    158.490  19.170
spare_oa22_3     OA22x2_ASAP7_75t_R    158.274  18.630
spare_tie_10     TIELOx1_ASAP7_75t_R   167.184  7.290
spare_ao22_6     AO22x1_ASAP7_75t_R    168.858  7.290
spare_buf_6      BUFx2_ASAP7_75t_R     168.588  7.290
spare_dff_7      DFFHQNx1_ASAP7_75t_R  167.508  7.290
spare_inv_8      INVx1_ASAP7_75t_R     167.346  7.290
spare_inv_9      INVx1_ASAP7_75t_R     170.478  7.290
spare_nand2_10   NAND2x1_ASAP7_75t_R   169.074  7.020
spare_nor2_10    NOR2x1_ASAP7_75t_R    170.154  7.290
spare_tie_11     TIELOx1_ASAP7_75t_R   177.174  7.560
spare_ao21_5     AO21x1_ASAP7_75t_R    177.336  7.290
spare_dff_8      DFFHQNx1_ASAP7_75t_R  178.686  5.670
spare_nand2_11   NAND2x1_ASAP7_75t_R   178.362  7.830
spare_nor2_11    NOR2x1_ASAP7_75t_R    179.982  8.370
spare_oa21_5     OA21x2_ASAP7_75t_R    177.876  7.020
spare_oa22_4     OA22x2_ASAP7_75t_R    180.198  7.290
spare_tie_12     TIELOx1_ASAP7_75t_R   167.292  18.360
spare_ao22_7     AO22x1_ASAP7_75t_R    167.886  18.360
spare_buf_7      BUFx2_ASAP7_75t_R     167.616  18.360
spare_dff_9      DFFHQNx1_ASAP7_75t_R  169.020  18.900
spare_inv_10     INVx1_ASAP7_75t_R     167.454  18.360
spare_nand2_12   NAND2x1_ASAP7_75t_R   168.372  18.360
spare_nor2_12    NOR2x1_ASAP7_75t_R    168.696  18.360
spare_tie_13     TIELOx1_ASAP7_75t_R   177.768  18.090
spare_ao21_6     AO21x1_ASAP7_75t_R    177.930  18.090
spare_buf_8      BUFx2_ASAP7_75t_R     179.496  18.090
spare_inv_11     INVx1_ASAP7_75t_R     178.632  18.090
spare_nand2_13   NAND2x1_ASAP7_75t_R   178.956  18.360
spare_nor2_13    NOR2x1_ASAP7_75t_R    179.280  18.360
spare_oa21_6     OA21x2_ASAP7_75t_R    178.254  18.090
spare_tie_14     TIELOx1_ASAP7_75t_R   187.812  7.560
spare_ao22_8     AO22x1_ASAP7_75t_R    187.488  6.750
spare_dff_10     DFFHQNx1_ASAP7_75t_R  184.896  7.020
spare_inv_12     INVx1_ASAP7_75t_R     188.946  7.020
spare_nand2_14   NAND2x1_ASAP7_75t_R   190.242  7.290
spare_nor2_14    NOR2x1_ASAP7_75t_R    190.188  6.750
spare_oa22_5     OA22x2_ASAP7_75t_R    190.296  7.560
spare_tie_15     TIELOx1_ASAP7_75t_R   197.424  7.830
spare_ao21_7     AO21x1_ASAP7_75t_R    197.640  6.480
spare_ao22_9     AO22x1_ASAP7_75t_R    198.720  6.750
spare_buf_9      BUFx2_ASAP7_75t_R     198.990  7.020
spare_dff_11     DFFHQNx1_ASAP7_75t_R  198.234  7.830
spare_inv_13     INVx1_ASAP7_75t_R     199.908  7.560
spare_oa21_7     OA21x2_ASAP7_75t_R    197.964  6.480
spare_tie_16     TIELOx1_ASAP7_75t_R   187.272  18.900
spare_buf_10     BUFx2_ASAP7_75t_R     189.972  18.630
spare_dff_12     DFFHQNx1_ASAP7_75t_R  191.484  18.630
spare_inv_14     INVx1_ASAP7_75t_R     188.838  17.550
spare_nand2_15   NAND2x1_ASAP7_75t_R   187.434  18.900
spare_nand2_16   NAND2x1_ASAP7_75t_R   188.298  17.280
spare_nor2_15    NOR2x1_ASAP7_75t_R    186.732  18.360
spare_nor2_16    NOR2x1_ASAP7_75t_R    189.270  18.090
spare_tie_17     TIELOx1_ASAP7_75t_R   197.802  18.630
spare_ao21_8     AO21x1_ASAP7_75t_R    197.640  18.900
spare_ao22_10    AO22x1_ASAP7_75t_R    197.586  19.170
spare_nand2_17   NAND2x1_ASAP7_75t_R   199.368  18.630
spare_nor2_17    NOR2x1_ASAP7_75t_R    199.908  18.090
spare_oa21_8     OA21x2_ASAP7_75t_R    198.828  18.360
spare_oa22_6     OA22x2_ASAP7_75t_R    199.098  17.820
spare_tie_18     TIELOx1_ASAP7_75t_R   212.706  12.960
spare_ao22_11    AO22x1_ASAP7_75t_R    214.380  12.960
spare_buf_11     BUFx2_ASAP7_75t_R     214.110  12.960
spare_dff_13     DFFHQNx1_ASAP7_75t_R  213.030  12.960
spare_inv_15     INVx1_ASAP7_75t_R     212.868  12.960
spare_nand2_18   NAND2x1_ASAP7_75t_R   214.866  12.960
spare_nor2_18    NOR2x1_ASAP7_75t_R    215.190  12.960
spare_tie_19     TIELOx1_ASAP7_75t_R   116.262  29.160
spare_ao21_9     AO21x1_ASAP7_75t_R    116.262  29.430
spare_dff_14     DFFHQNx1_ASAP7_75t_R  117.828  29.160
spare_inv_16     INVx1_ASAP7_75t_R     117.558  28.890
spare_nand2_19   NAND2x1_ASAP7_75t_R   119.124  29.160
spare_nor2_19    NOR2x1_ASAP7_75t_R    119.448  29.160
spare_oa21_9     OA21x2_ASAP7_75t_R    117.936  29.430
spare_tie_20     TIELOx1_ASAP7_75t_R   117.180  40.500
spare_ao22_12    AO22x1_ASAP7_75t_R    118.314  39.960
spare_buf_12     BUFx2_ASAP7_75t_R     117.882  39.420
spare_inv_17     INVx1_ASAP7_75t_R     118.098  40.230
spare_nand2_20   NAND2x1_ASAP7_75t_R   119.016  39.690
spare_nor2_20    NOR2x1_ASAP7_75t_R    118.962  41.040
spare_oa22_7     OA22x2_ASAP7_75t_R    117.558  40.230
spare_tie_21     TIELOx1_ASAP7_75t_R   127.170  28.890
spare_ao21_10    AO21x1_ASAP7_75t_R    127.332  28.890
spare_buf_13     BUFx2_ASAP7_75t_R     129.816  29.160
spare_dff_15     DFFHQNx1_ASAP7_75t_R  125.496  29.160
spare_inv_18     INVx1_ASAP7_75t_R     129.060  29.430
spare_nand2_21   NAND2x1_ASAP7_75t_R   129.492  29.160
spare_nor2_21    NOR2x1_ASAP7_75t_R    129.168  28.620
spare_oa21_10    OA21x2_ASAP7_75t_R    127.872  29.700
spare_tie_22     TIELOx1_ASAP7_75t_R   137.322  29.700
spare_ao22_13    AO22x1_ASAP7_75t_R    136.944  28.890
spare_dff_16     DFFHQNx1_ASAP7_75t_R  138.078  29.700
spare_inv_19     INVx1_ASAP7_75t_R     138.672  29.160
spare_nand2_22   NAND2x1_ASAP7_75t_R   139.158  29.160
spare_nor2_22    NOR2x1_ASAP7_75t_R    139.050  29.430
spare_oa22_8     OA22x2_ASAP7_75t_R    139.158  29.700
spare_tie_23     TIELOx1_ASAP7_75t_R   126.684  40.770
spare_ao21_11    AO21x1_ASAP7_75t_R    126.090  40.230
spare_ao22_14    AO22x1_ASAP7_75t_R    128.304  41.040
spare_buf_14     BUFx2_ASAP7_75t_R     127.818  41.040
spare_dff_17     DFFHQNx1_ASAP7_75t_R  128.196  39.420
spare_inv_20     INVx1_ASAP7_75t_R     129.762  40.230
spare_oa21_11    OA21x2_ASAP7_75t_R    127.224  40.230
spare_tie_24     TIELOx1_ASAP7_75t_R   137.160  40.770
spare_dff_18     DFFHQNx1_ASAP7_75t_R  138.618  39.960
spare_inv_21     INVx1_ASAP7_75t_R     138.456  40.230
spare_nand2_23   NAND2x1_ASAP7_75t_R   136.998  40.230
spare_nand2_24   NAND2x1_ASAP7_75t_R   137.862  39.960
spare_nor2_23    NOR2x1_ASAP7_75t_R    137.808  40.230
spare_nor2_24    NOR2x1_ASAP7_75t_R    138.132  40.230
spare_tie_25     TIELOx1_ASAP7_75t_R   147.636  29.430
spare_ao21_12    AO21x1_ASAP7_75t_R    148.068  28.080
spare_ao22_15    AO22x1_ASAP7_75t_R    147.150  28.890
spare_buf_15     BUFx2_ASAP7_75t_R     146.556  29.430
spare_nand2_25   NAND2x1_ASAP7_75t_R   149.364  29.430
spare_oa21_12    OA21x2_ASAP7_75t_R    148.986  29.970
spare_oa22_9     OA22x2_ASAP7_75t_R    148.716  29.160
spare_tie_26     TIELOx1_ASAP7_75t_R   156.762  29.160
spare_ao22_16    AO22x1_ASAP7_75t_R    159.246  29.700
spare_buf_16     BUFx2_ASAP7_75t_R     158.274  28.890
spare_dff_19     DFFHQNx1_ASAP7_75t_R  158.598  29.160
spare_inv_22     INVx1_ASAP7_75t_R     157.842  29.160
spare_nand2_26   NAND2x1_ASAP7_75t_R   159.948  29.160
spare_nor2_25    NOR2x1_ASAP7_75t_R    156.924  29.160
spare_tie_27     TIELOx1_ASAP7_75t_R   146.826  40.500
spare_ao21_13    AO21x1_ASAP7_75t_R    147.582  39.960
spare_dff_20     DFFHQNx1_ASAP7_75t_R  149.742  41.310
spare_inv_23     INVx1_ASAP7_75t_R     147.528  40.770
spare_nand2_27   NAND2x1_ASAP7_75t_R   149.526  40.500
spare_nor2_26    NOR2x1_ASAP7_75t_R    146.988  40.770
spare_nor2_27    NOR2x1_ASAP7_75t_R    149.850  40.500
spare_oa21_13    OA21x2_ASAP7_75t_R    147.906  39.960
spare_tie_28     TIELOx1_ASAP7_75t_R   157.302  40.230
spare_ao22_17    AO22x1_ASAP7_75t_R    158.544  39.420
spare_buf_17     BUFx2_ASAP7_75t_R     158.004  40.230
spare_inv_24     INVx1_ASAP7_75t_R     158.490  39.960
spare_nand2_28   NAND2x1_ASAP7_75t_R   159.138  40.500
spare_nor2_28    NOR2x1_ASAP7_75t_R    159.354  39.960
spare_oa22_10    OA22x2_ASAP7_75t_R    157.464  40.230
spare_tie_29     TIELOx1_ASAP7_75t_R   166.914  28.890
spare_ao21_14    AO21x1_ASAP7_75t_R    168.372  29.160
spare_dff_21     DFFHQNx1_ASAP7_75t_R  167.076  28.890
spare_inv_25     INVx1_ASAP7_75t_R     169.506  28.890
spare_nand2_29   NAND2x1_ASAP7_75t_R   169.236  29.430
spare_nor2_29    NOR2x1_ASAP7_75t_R    170.046  29.160
spare_oa21_14    OA21x2_ASAP7_75t_R    168.534  29.430
spare_tie_30     TIELOx1_ASAP7_75t_R   177.066  28.890
spare_ao22_18    AO22x1_ASAP7_75t_R    177.498  28.890
spare_buf_18     BUFx2_ASAP7_75t_R     177.228  28.890
spare_dff_22     DFFHQNx1_ASAP7_75t_R  178.308  28.620
spare_inv_26     INVx1_ASAP7_75t_R     179.388  28.620
spare_nand2_30   NAND2x1_ASAP7_75t_R   179.712  29.160
spare_nor2_30    NOR2x1_ASAP7_75t_R    180.036  29.160
spare_tie_31     TIELOx1_ASAP7_75t_R   166.968  40.770
spare_ao21_15    AO21x1_ASAP7_75t_R    168.048  39.690
spare_ao22_19    AO22x1_ASAP7_75t_R    168.588  39.690
spare_buf_19     BUFx2_ASAP7_75t_R     168.534  40.230
spare_dff_23     DFFHQNx1_ASAP7_75t_R  168.642  40.500
spare_oa21_15    OA21x2_ASAP7_75t_R    168.210  40.500
spare_oa22_11    OA22x2_ASAP7_75t_R    167.724  40.770
spare_tie_32     TIELOx1_ASAP7_75t_R   177.174  40.230
spare_dff_24     DFFHQNx1_ASAP7_75t_R  179.334  40.230
spare_inv_27     INVx1_ASAP7_75t_R     177.498  39.960
spare_inv_28     INVx1_ASAP7_75t_R     179.010  39.960
spare_nand2_31   NAND2x1_ASAP7_75t_R   177.660  40.230
spare_nand2_32   NAND2x1_ASAP7_75t_R   178.524  41.040
spare_nor2_31    NOR2x1_ASAP7_75t_R    177.336  40.230
spare_nor2_32    NOR2x1_ASAP7_75t_R    178.740  39.690
spare_tie_33     TIELOx1_ASAP7_75t_R   187.380  29.160
spare_ao21_16    AO21x1_ASAP7_75t_R    188.568  28.890
spare_ao22_20    AO22x1_ASAP7_75t_R    188.082  28.890
spare_buf_20     BUFx2_ASAP7_75t_R     187.920  28.620
spare_nand2_33   NAND2x1_ASAP7_75t_R   189.756  28.890
spare_oa21_16    OA21x2_ASAP7_75t_R    189.054  28.620
spare_oa22_12    OA22x2_ASAP7_75t_R    189.216  28.890
spare_tie_34     TIELOx1_ASAP7_75t_R   197.424  29.160
spare_ao22_21    AO22x1_ASAP7_75t_R    199.800  28.350
spare_buf_21     BUFx2_ASAP7_75t_R     199.530  28.890
spare_dff_25     DFFHQNx1_ASAP7_75t_R  198.990  29.700
spare_inv_29     INVx1_ASAP7_75t_R     198.234  29.430
spare_nand2_34   NAND2x1_ASAP7_75t_R   200.070  29.970
spare_nor2_33    NOR2x1_ASAP7_75t_R    197.532  28.890
spare_tie_35     TIELOx1_ASAP7_75t_R   186.840  39.960
spare_ao21_17    AO21x1_ASAP7_75t_R    189.000  40.500
spare_dff_26     DFFHQNx1_ASAP7_75t_R  190.350  39.960
spare_inv_30     INVx1_ASAP7_75t_R     187.974  39.690
spare_nand2_35   NAND2x1_ASAP7_75t_R   190.134  39.150
spare_nor2_34    NOR2x1_ASAP7_75t_R    187.650  39.690
spare_oa21_17    OA21x2_ASAP7_75t_R    188.298  39.690
spare_tie_36     TIELOx1_ASAP7_75t_R   197.856  40.230
spare_ao22_22    AO22x1_ASAP7_75t_R    199.314  40.230
spare_buf_22     BUFx2_ASAP7_75t_R     199.044  40.230
spare_inv_31     INVx1_ASAP7_75t_R     198.882  40.230
spare_nand2_36   NAND2x1_ASAP7_75t_R   199.800  40.230
spare_nor2_35    NOR2x1_ASAP7_75t_R    198.018  40.230
spare_oa22_13    OA22x2_ASAP7_75t_R    198.342  40.230
spare_tie_37     TIELOx1_ASAP7_75t_R   207.576  29.160
spare_ao21_18    AO21x1_ASAP7_75t_R    209.088  29.430
spare_dff_27     DFFHQNx1_ASAP7_75t_R  208.548  28.620
spare_inv_32     INVx1_ASAP7_75t_R     209.790  28.890
spare_nand2_37   NAND2x1_ASAP7_75t_R   209.952  29.160
spare_nor2_36    NOR2x1_ASAP7_75t_R    207.792  29.970
spare_nor2_37    NOR2x1_ASAP7_75t_R    210.276  29.160
spare_oa21_18    OA21x2_ASAP7_75t_R    209.412  28.890
spare_tie_38     TIELOx1_ASAP7_75t_R   217.728  29.160
spare_ao22_23    AO22x1_ASAP7_75t_R    217.890  29.160
spare_buf_23     BUFx2_ASAP7_75t_R     217.944  28.890
spare_dff_28     DFFHQNx1_ASAP7_75t_R  219.888  29.160
spare_inv_33     INVx1_ASAP7_75t_R     219.402  29.430
spare_nand2_38   NAND2x1_ASAP7_75t_R   219.942  28.350
spare_nor2_38    NOR2x1_ASAP7_75t_R    220.968  29.160
spare_tie_39     TIELOx1_ASAP7_75t_R   207.468  40.230
spare_ao21_19    AO21x1_ASAP7_75t_R    208.170  40.230
spare_ao22_24    AO22x1_ASAP7_75t_R    208.926  40.230
spare_buf_24     BUFx2_ASAP7_75t_R     208.872  39.960
spare_dff_29     DFFHQNx1_ASAP7_75t_R  209.412  40.230
spare_oa21_19    OA21x2_ASAP7_75t_R    208.494  40.230
spare_oa22_14    OA22x2_ASAP7_75t_R    207.630  40.230
spare_tie_40     TIELOx1_ASAP7_75t_R   217.998  40.230
spare_inv_34     INVx1_ASAP7_75t_R     217.836  40.230
spare_inv_35     INVx1_ASAP7_75t_R     220.266  39.960
spare_nand2_39   NAND2x1_ASAP7_75t_R   218.376  39.960
spare_nand2_40   NAND2x1_ASAP7_75t_R   219.240  39.150
spare_nor2_39    NOR2x1_ASAP7_75t_R    218.052  39.960
spare_nor2_40    NOR2x1_ASAP7_75t_R    219.402  38.880
spare_tie_41     TIELOx1_ASAP7_75t_R   10.692   56.430
spare_ao21_20    AO21x1_ASAP7_75t_R    12.582   56.160
spare_ao22_25    AO22x1_ASAP7_75t_R    12.096   56.160
spare_buf_25     BUFx2_ASAP7_75t_R     12.096   56.970
spare_dff_30     DFFHQNx1_ASAP7_75t_R  9.828    56.970
spare_oa21_20    OA21x2_ASAP7_75t_R    12.798   56.430
spare_oa22_15    OA22x2_ASAP7_75t_R    13.176   56.430
spare_tie_42     TIELOx1_ASAP7_75t_R   26.028   51.030
spare_ao22_26    AO22x1_ASAP7_75t_R    28.890   50.760
spare_buf_26     BUFx2_ASAP7_75t_R     27.864   51.840
spare_dff_31     DFFHQNx1_ASAP7_75t_R  27.054   50.490
spare_inv_36     INVx1_ASAP7_75t_R     26.622   51.570
spare_nand2_41   NAND2x1_ASAP7_75t_R   25.542   51.030
spare_nor2_41    NOR2x1_ASAP7_75t_R    26.190   51.030
spare_tie_43     TIELOx1_ASAP7_75t_R   35.802   51.030
spare_ao21_21    AO21x1_ASAP7_75t_R    36.774   50.220
spare_dff_32     DFFHQNx1_ASAP7_75t_R  37.962   51.300
spare_inv_37     INVx1_ASAP7_75t_R     36.774   50.490
spare_nand2_42   NAND2x1_ASAP7_75t_R   35.964   51.300
spare_nand2_43   NAND2x1_ASAP7_75t_R   38.556   51.030
spare_nor2_42    NOR2x1_ASAP7_75t_R    35.964   51.030
spare_oa21_21    OA21x2_ASAP7_75t_R    36.990   50.760
spare_tie_44     TIELOx1_ASAP7_75t_R   26.082   61.560
spare_ao22_27    AO22x1_ASAP7_75t_R    27.540   62.370
spare_buf_27     BUFx2_ASAP7_75t_R     27.270   62.370
spare_inv_38     INVx1_ASAP7_75t_R     26.784   62.100
spare_nand2_44   NAND2x1_ASAP7_75t_R   28.026   61.830
spare_nor2_43    NOR2x1_ASAP7_75t_R    26.082   62.100
spare_oa22_16    OA22x2_ASAP7_75t_R    26.406   61.830
spare_tie_45     TIELOx1_ASAP7_75t_R   35.910   62.910
spare_ao21_22    AO21x1_ASAP7_75t_R    37.530   61.290
spare_dff_33     DFFHQNx1_ASAP7_75t_R  36.828   61.830
spare_inv_39     INVx1_ASAP7_75t_R     38.286   61.830
spare_nand2_45   NAND2x1_ASAP7_75t_R   38.232   62.640
spare_nor2_44    NOR2x1_ASAP7_75t_R    35.910   62.370
spare_oa21_22    OA21x2_ASAP7_75t_R    37.908   61.830
spare_tie_46     TIELOx1_ASAP7_75t_R   51.300   56.430
spare_ao22_28    AO22x1_ASAP7_75t_R    51.462   56.430
spare_buf_28     BUFx2_ASAP7_75t_R     51.570   56.160
spare_dff_34     DFFHQNx1_ASAP7_75t_R  49.572   56.700
spare_inv_40     INVx1_ASAP7_75t_R     53.244   56.970
spare_nand2_46   NAND2x1_ASAP7_75t_R   53.406   56.430
spare_nor2_45    NOR2x1_ASAP7_75t_R    51.408   56.970
spare_tie_47     TIELOx1_ASAP7_75t_R   66.528   51.030
spare_ao21_23    AO21x1_ASAP7_75t_R    67.392   51.300
spare_ao22_29    AO22x1_ASAP7_75t_R    67.716   51.300
spare_buf_29     BUFx2_ASAP7_75t_R     68.688   51.030
spare_nor2_46    NOR2x1_ASAP7_75t_R    66.204   50.760
spare_oa21_23    OA21x2_ASAP7_75t_R    67.770   51.030
spare_oa22_17    OA22x2_ASAP7_75t_R    66.798   51.030
spare_tie_48     TIELOx1_ASAP7_75t_R   76.302   51.030
spare_dff_35     DFFHQNx1_ASAP7_75t_R  76.464   51.840
spare_inv_41     INVx1_ASAP7_75t_R     77.436   51.030
spare_inv_42     INVx1_ASAP7_75t_R     79.164   50.760
spare_nand2_47   NAND2x1_ASAP7_75t_R   77.652   50.760
spare_nand2_48   NAND2x1_ASAP7_75t_R   78.300   50.760
spare_nor2_47    NOR2x1_ASAP7_75t_R    77.976   50.760
spare_nor2_48    NOR2x1_ASAP7_75t_R    78.678   50.490
spare_tie_49     TIELOx1_ASAP7_75t_R   66.042   61.830
spare_ao21_24    AO21x1_ASAP7_75t_R    67.932   62.100
spare_ao22_30    AO22x1_ASAP7_75t_R    67.554   61.290
spare_buf_30     BUFx2_ASAP7_75t_R     67.230   62.100
spare_dff_36     DFFHQNx1_ASAP7_75t_R  66.204   61.830
spare_oa21_24    OA21x2_ASAP7_75t_R    68.796   62.100
spare_oa22_18    OA22x2_ASAP7_75t_R    68.688   61.830
spare_tie_50     TIELOx1_ASAP7_75t_R   76.356   62.100
spare_ao22_31    AO22x1_ASAP7_75t_R    79.056   62.100
spare_buf_31     BUFx2_ASAP7_75t_R     77.814   62.370
spare_dff_37     DFFHQNx1_ASAP7_75t_R  76.950   61.560
spare_inv_43     INVx1_ASAP7_75t_R     77.166   61.830
spare_nand2_49   NAND2x1_ASAP7_75t_R   76.518   62.100
spare_nor2_49    NOR2x1_ASAP7_75t_R    76.842   62.100
spare_tie_51     TIELOx1_ASAP7_75t_R   91.638   56.700
spare_ao21_25    AO21x1_ASAP7_75t_R    92.124   56.700
spare_dff_38     DFFHQNx1_ASAP7_75t_R  92.934   53.460
spare_inv_44     INVx1_ASAP7_75t_R     92.340   57.240
spare_nand2_50   NAND2x1_ASAP7_75t_R   91.800   57.240
spare_nor2_50    NOR2x1_ASAP7_75t_R    91.800   56.700
spare_oa21_25    OA21x2_ASAP7_75t_R    92.826   56.430
spare_tie_52     TIELOx1_ASAP7_75t_R   106.434  51.030
spare_ao22_32    AO22x1_ASAP7_75t_R    108.648  51.840
spare_buf_32     BUFx2_ASAP7_75t_R     108.486  51.300
spare_inv_45     INVx1_ASAP7_75t_R     108.486  50.760
spare_nand2_51   NAND2x1_ASAP7_75t_R   106.920  50.490
spare_nor2_51    NOR2x1_ASAP7_75t_R    106.596  51.030
spare_oa22_19    OA22x2_ASAP7_75t_R    107.946  50.760
spare_tie_53     TIELOx1_ASAP7_75t_R   116.640  51.030
spare_ao21_26    AO21x1_ASAP7_75t_R    118.800  50.760
spare_dff_39     DFFHQNx1_ASAP7_75t_R  117.288  50.760
spare_inv_46     INVx1_ASAP7_75t_R     119.394  50.760
spare_nand2_52   NAND2x1_ASAP7_75t_R   116.964  50.760
spare_nor2_52    NOR2x1_ASAP7_75t_R    117.396  51.030
spare_oa21_26    OA21x2_ASAP7_75t_R    119.124  51.570
spare_tie_54     TIELOx1_ASAP7_75t_R   106.326  61.830
spare_ao22_33    AO22x1_ASAP7_75t_R    107.298  61.290
spare_buf_33     BUFx2_ASAP7_75t_R     107.190  61.560
spare_dff_40     DFFHQNx1_ASAP7_75t_R  109.836  62.100
spare_inv_47     INVx1_ASAP7_75t_R     108.486  62.100
spare_nand2_53   NAND2x1_ASAP7_75t_R   106.488  61.830
spare_nand2_54   NAND2x1_ASAP7_75t_R   109.134  61.830
spare_nor2_53    NOR2x1_ASAP7_75t_R    106.866  61.560
spare_tie_55     TIELOx1_ASAP7_75t_R   116.694  62.370
spare_ao21_27    AO21x1_ASAP7_75t_R    118.206  62.370
spare_ao22_34    AO22x1_ASAP7_75t_R    118.908  62.370
spare_buf_34     BUFx2_ASAP7_75t_R     118.638  62.370
spare_nor2_54    NOR2x1_ASAP7_75t_R    116.478  62.100
spare_oa21_27    OA21x2_ASAP7_75t_R    118.260  62.100
spare_oa22_20    OA22x2_ASAP7_75t_R    117.396  61.830
spare_tie_56     TIELOx1_ASAP7_75t_R   126.900  51.030
spare_dff_41     DFFHQNx1_ASAP7_75t_R  127.062  51.030
spare_inv_48     INVx1_ASAP7_75t_R     128.142  51.030
spare_nand2_55   NAND2x1_ASAP7_75t_R   128.304  51.030
spare_nand2_56   NAND2x1_ASAP7_75t_R   128.952  50.760
spare_nor2_55    NOR2x1_ASAP7_75t_R    128.628  50.760
spare_nor2_56    NOR2x1_ASAP7_75t_R    129.276  50.760
spare_tie_57     TIELOx1_ASAP7_75t_R   137.160  51.030
spare_ao21_28    AO21x1_ASAP7_75t_R    139.104  51.030
spare_ao22_35    AO22x1_ASAP7_75t_R    138.618  51.030
spare_buf_35     BUFx2_ASAP7_75t_R     138.348  51.300
spare_dff_42     DFFHQNx1_ASAP7_75t_R  137.268  51.840
spare_inv_49     INVx1_ASAP7_75t_R     137.322  51.030
spare_oa21_28    OA21x2_ASAP7_75t_R    139.428  50.760
spare_tie_58     TIELOx1_ASAP7_75t_R   126.846  62.370
spare_buf_36     BUFx2_ASAP7_75t_R     129.438  62.370
spare_dff_43     DFFHQNx1_ASAP7_75t_R  128.898  61.830
spare_inv_50     INVx1_ASAP7_75t_R     128.682  62.100
spare_nand2_57   NAND2x1_ASAP7_75t_R   128.088  62.910
spare_nor2_57    NOR2x1_ASAP7_75t_R    128.520  61.560
spare_oa22_21    OA22x2_ASAP7_75t_R    125.874  62.100
spare_tie_59     TIELOx1_ASAP7_75t_R   136.566  62.100
spare_ao21_29    AO21x1_ASAP7_75t_R    138.186  61.830
spare_ao22_36    AO22x1_ASAP7_75t_R    136.890  61.830
spare_dff_44     DFFHQNx1_ASAP7_75t_R  136.728  62.100
spare_inv_51     INVx1_ASAP7_75t_R     138.294  62.370
spare_nand2_58   NAND2x1_ASAP7_75t_R   137.376  61.830
spare_nor2_58    NOR2x1_ASAP7_75t_R    137.538  62.370
spare_oa21_29    OA21x2_ASAP7_75t_R    138.240  62.100
spare_tie_60     TIELOx1_ASAP7_75t_R   146.988  50.490
spare_ao22_37    AO22x1_ASAP7_75t_R    149.094  51.030
spare_buf_37     BUFx2_ASAP7_75t_R     149.040  51.300
spare_inv_52     INVx1_ASAP7_75t_R     148.662  50.490
spare_nand2_59   NAND2x1_ASAP7_75t_R   147.636  50.490
spare_nor2_59    NOR2x1_ASAP7_75t_R    148.284  51.570
spare_oa22_22    OA22x2_ASAP7_75t_R    148.122  50.490
spare_tie_61     TIELOx1_ASAP7_75t_R   157.248  50.760
spare_ao21_30    AO21x1_ASAP7_75t_R    159.408  50.220
spare_dff_45     DFFHQNx1_ASAP7_75t_R  158.868  51.030
spare_inv_53     INVx1_ASAP7_75t_R     159.786  51.570
spare_nand2_60   NAND2x1_ASAP7_75t_R   157.410  50.760
spare_nor2_60    NOR2x1_ASAP7_75t_R    157.680  51.300
spare_oa21_30    OA21x2_ASAP7_75t_R    159.408  51.570
spare_tie_62     TIELOx1_ASAP7_75t_R   146.988  62.370
spare_ao22_38    AO22x1_ASAP7_75t_R    147.960  62.370
spare_buf_38     BUFx2_ASAP7_75t_R     148.824  62.100
spare_dff_46     DFFHQNx1_ASAP7_75t_R  148.338  63.450
spare_inv_54     INVx1_ASAP7_75t_R     149.850  62.100
spare_nand2_61   NAND2x1_ASAP7_75t_R   147.366  61.560
spare_nor2_61    NOR2x1_ASAP7_75t_R    147.528  61.290
spare_tie_63     TIELOx1_ASAP7_75t_R   157.518  62.100
spare_ao21_31    AO21x1_ASAP7_75t_R    158.814  61.830
spare_buf_39     BUFx2_ASAP7_75t_R     159.462  62.370
spare_nand2_62   NAND2x1_ASAP7_75t_R   157.572  62.640
spare_nor2_62    NOR2x1_ASAP7_75t_R    158.760  62.100
spare_oa21_31    OA21x2_ASAP7_75t_R    159.678  62.100
spare_oa22_23    OA22x2_ASAP7_75t_R    158.814  61.560
spare_tie_64     TIELOx1_ASAP7_75t_R   167.238  51.300
spare_ao22_39    AO22x1_ASAP7_75t_R    167.400  51.300
spare_dff_47     DFFHQNx1_ASAP7_75t_R  169.290  50.490
spare_inv_55     INVx1_ASAP7_75t_R     168.966  50.490
spare_nand2_63   NAND2x1_ASAP7_75t_R   168.750  50.760
spare_nand2_64   NAND2x1_ASAP7_75t_R   169.884  50.220
spare_nor2_63    NOR2x1_ASAP7_75t_R    169.506  51.570
spare_tie_65     TIELOx1_ASAP7_75t_R   176.742  51.030
spare_ao21_32    AO21x1_ASAP7_75t_R    178.416  51.030
spare_ao22_40    AO22x1_ASAP7_75t_R    179.172  51.570
spare_buf_40     BUFx2_ASAP7_75t_R     179.226  51.840
spare_dff_48     DFFHQNx1_ASAP7_75t_R  178.146  51.840
spare_inv_56     INVx1_ASAP7_75t_R     177.120  51.300
spare_nor2_64    NOR2x1_ASAP7_75t_R    177.066  50.760
spare_oa21_32    OA21x2_ASAP7_75t_R    180.252  50.760
spare_tie_66     TIELOx1_ASAP7_75t_R   167.238  62.100
spare_buf_41     BUFx2_ASAP7_75t_R     169.830  61.830
spare_dff_49     DFFHQNx1_ASAP7_75t_R  168.480  62.910
spare_inv_57     INVx1_ASAP7_75t_R     168.966  62.370
spare_nand2_65   NAND2x1_ASAP7_75t_R   168.642  62.370
spare_nor2_65    NOR2x1_ASAP7_75t_R    168.264  61.290
spare_oa22_24    OA22x2_ASAP7_75t_R    167.400  62.100
spare_tie_67     TIELOx1_ASAP7_75t_R   177.714  61.290
spare_ao21_33    AO21x1_ASAP7_75t_R    179.172  62.370
spare_ao22_41    AO22x1_ASAP7_75t_R    178.308  62.370
spare_inv_58     INVx1_ASAP7_75t_R     179.010  62.370
spare_nand2_66   NAND2x1_ASAP7_75t_R   178.362  62.640
spare_nor2_66    NOR2x1_ASAP7_75t_R    178.902  62.100
spare_oa21_33    OA21x2_ASAP7_75t_R    179.658  62.100
spare_tie_68     TIELOx1_ASAP7_75t_R   186.732  51.030
spare_buf_42     BUFx2_ASAP7_75t_R     190.188  50.490
spare_dff_50     DFFHQNx1_ASAP7_75t_R  189.648  50.760
spare_inv_59     INVx1_ASAP7_75t_R     189.648  51.570
spare_nand2_67   NAND2x1_ASAP7_75t_R   188.892  51.570
spare_nor2_67    NOR2x1_ASAP7_75t_R    188.568  51.840
spare_oa22_25    OA22x2_ASAP7_75t_R    188.514  51.030
spare_tie_69     TIELOx1_ASAP7_75t_R   196.938  51.030
spare_ao21_34    AO21x1_ASAP7_75t_R    199.746  50.760
spare_ao22_42    AO22x1_ASAP7_75t_R    197.694  51.300
spare_dff_51     DFFHQNx1_ASAP7_75t_R  200.286  51.300
spare_nand2_68   NAND2x1_ASAP7_75t_R   198.180  51.300
spare_nor2_68    NOR2x1_ASAP7_75t_R    197.910  50.760
spare_oa21_34    OA21x2_ASAP7_75t_R    200.610  51.030
spare_tie_70     TIELOx1_ASAP7_75t_R   187.110  62.100
spare_ao22_43    AO22x1_ASAP7_75t_R    188.190  62.100
spare_buf_43     BUFx2_ASAP7_75t_R     188.352  61.830
spare_dff_52     DFFHQNx1_ASAP7_75t_R  189.216  63.720
spare_inv_60     INVx1_ASAP7_75t_R     187.596  61.560
spare_inv_61     INVx1_ASAP7_75t_R     190.350  62.100
spare_nand2_69   NAND2x1_ASAP7_75t_R   187.866  62.100
spare_nor2_69    NOR2x1_ASAP7_75t_R    188.028  62.640
spare_tie_71     TIELOx1_ASAP7_75t_R   197.748  61.830
spare_ao21_35    AO21x1_ASAP7_75t_R    198.936  63.450
spare_buf_44     BUFx2_ASAP7_75t_R     200.124  61.020
spare_nand2_70   NAND2x1_ASAP7_75t_R   197.640  62.100
spare_nor2_70    NOR2x1_ASAP7_75t_R    198.072  61.830
spare_oa21_35    OA21x2_ASAP7_75t_R    199.638  61.830
spare_oa22_26    OA22x2_ASAP7_75t_R    197.964  62.100
spare_tie_72     TIELOx1_ASAP7_75t_R   207.306  51.300
spare_ao22_44    AO22x1_ASAP7_75t_R    207.792  50.760
spare_dff_53     DFFHQNx1_ASAP7_75t_R  208.278  50.760
spare_inv_62     INVx1_ASAP7_75t_R     209.358  50.760
spare_nand2_71   NAND2x1_ASAP7_75t_R   209.520  50.760
spare_nand2_72   NAND2x1_ASAP7_75t_R   210.492  50.760
spare_nor2_71    NOR2x1_ASAP7_75t_R    209.790  51.570
spare_tie_73     TIELOx1_ASAP7_75t_R   217.566  51.300
spare_ao21_36    AO21x1_ASAP7_75t_R    220.752  51.300
spare_ao22_45    AO22x1_ASAP7_75t_R    219.186  50.490
spare_buf_45     BUFx2_ASAP7_75t_R     219.510  50.760
spare_dff_54     DFFHQNx1_ASAP7_75t_R  218.430  51.570
spare_inv_63     INVx1_ASAP7_75t_R     218.484  51.030
spare_nor2_72    NOR2x1_ASAP7_75t_R    217.998  49.680
spare_tie_74     TIELOx1_ASAP7_75t_R   207.522  62.370
spare_dff_55     DFFHQNx1_ASAP7_75t_R  209.466  61.830
spare_inv_64     INVx1_ASAP7_75t_R     209.304  61.830
spare_nand2_73   NAND2x1_ASAP7_75t_R   208.656  62.640
spare_nor2_73    NOR2x1_ASAP7_75t_R    209.574  62.100
spare_oa21_36    OA21x2_ASAP7_75t_R    207.684  62.370
spare_oa22_27    OA22x2_ASAP7_75t_R    208.656  61.830
spare_tie_75     TIELOx1_ASAP7_75t_R   217.944  61.560
spare_ao21_37    AO21x1_ASAP7_75t_R    219.672  62.370
spare_ao22_46    AO22x1_ASAP7_75t_R    218.106  62.100
spare_buf_46     BUFx2_ASAP7_75t_R     217.458  61.830
spare_inv_65     INVx1_ASAP7_75t_R     219.888  62.640
spare_nand2_74   NAND2x1_ASAP7_75t_R   218.916  62.100
spare_nor2_74    NOR2x1_ASAP7_75t_R    218.916  62.640
spare_oa21_37    OA21x2_ASAP7_75t_R    219.996  62.370
spare_tie_76     TIELOx1_ASAP7_75t_R   10.746   79.110
spare_buf_47     BUFx2_ASAP7_75t_R     13.230   79.110
spare_dff_56     DFFHQNx1_ASAP7_75t_R  11.988   79.110
spare_inv_66     INVx1_ASAP7_75t_R     13.068   78.570
spare_nand2_75   NAND2x1_ASAP7_75t_R   11.880   78.840
spare_nor2_75    NOR2x1_ASAP7_75t_R    12.204   78.570
spare_oa22_28    OA22x2_ASAP7_75t_R    12.528   78.570
spare_tie_77     TIELOx1_ASAP7_75t_R   25.866   72.900
spare_ao21_38    AO21x1_ASAP7_75t_R    28.026   73.980
spare_ao22_47    AO22x1_ASAP7_75t_R    26.028   73.980
spare_dff_57     DFFHQNx1_ASAP7_75t_R  28.080   71.010
spare_nand2_76   NAND2x1_ASAP7_75t_R   26.514   73.170
spare_nor2_76    NOR2x1_ASAP7_75t_R    26.622   72.630
spare_oa21_38    OA21x2_ASAP7_75t_R    27.972   72.630
spare_tie_78     TIELOx1_ASAP7_75t_R   35.586   72.630
spare_ao22_48    AO22x1_ASAP7_75t_R    37.368   74.250
spare_buf_48     BUFx2_ASAP7_75t_R     35.748   73.170
spare_dff_58     DFFHQNx1_ASAP7_75t_R  38.070   73.440
spare_inv_67     INVx1_ASAP7_75t_R     35.370   72.900
spare_nand2_77   NAND2x1_ASAP7_75t_R   36.450   72.360
spare_nor2_77    NOR2x1_ASAP7_75t_R    36.504   72.630
spare_tie_79     TIELOx1_ASAP7_75t_R   25.920   84.240
spare_ao21_39    AO21x1_ASAP7_75t_R    27.648   83.970
spare_inv_68     INVx1_ASAP7_75t_R     26.082   84.240
spare_nand2_78   NAND2x1_ASAP7_75t_R   26.244   84.240
spare_nor2_78    NOR2x1_ASAP7_75t_R    27.054   84.510
spare_oa21_39    OA21x2_ASAP7_75t_R    27.972   83.970
spare_oa22_29    OA22x2_ASAP7_75t_R    27.108   83.970
spare_tie_80     TIELOx1_ASAP7_75t_R   35.856   83.700
spare_ao22_49    AO22x1_ASAP7_75t_R    36.288   83.700
spare_buf_49     BUFx2_ASAP7_75t_R     36.018   83.700
spare_dff_59     DFFHQNx1_ASAP7_75t_R  35.694   83.430
spare_inv_69     INVx1_ASAP7_75t_R     37.962   83.430
spare_nand2_79   NAND2x1_ASAP7_75t_R   36.882   83.700
spare_nor2_79    NOR2x1_ASAP7_75t_R    38.394   84.510
spare_tie_81     TIELOx1_ASAP7_75t_R   45.792   72.360
spare_ao21_40    AO21x1_ASAP7_75t_R    48.762   72.900
spare_ao22_50    AO22x1_ASAP7_75t_R    48.060   72.630
spare_buf_50     BUFx2_ASAP7_75t_R     48.330   73.170
spare_dff_60     DFFHQNx1_ASAP7_75t_R  47.250   73.170
spare_inv_70     INVx1_ASAP7_75t_R     46.494   73.440
spare_nand2_80   NAND2x1_ASAP7_75t_R   46.170   73.440
spare_nor2_80    NOR2x1_ASAP7_75t_R    46.926   72.900
spare_tie_82     TIELOx1_ASAP7_75t_R   56.052   72.630
spare_dff_61     DFFHQNx1_ASAP7_75t_R  58.104   72.090
spare_inv_71     INVx1_ASAP7_75t_R     57.780   72.630
spare_nand2_81   NAND2x1_ASAP7_75t_R   57.132   73.710
spare_nor2_81    NOR2x1_ASAP7_75t_R    57.078   72.900
spare_oa21_40    OA21x2_ASAP7_75t_R    56.430   72.360
spare_oa22_30    OA22x2_ASAP7_75t_R    55.728   72.900
spare_tie_83     TIELOx1_ASAP7_75t_R   46.224   83.970
spare_ao21_41    AO21x1_ASAP7_75t_R    48.870   83.430
spare_ao22_51    AO22x1_ASAP7_75t_R    46.872   84.240
spare_buf_51     BUFx2_ASAP7_75t_R     47.034   83.430
spare_inv_72     INVx1_ASAP7_75t_R     48.114   84.780
spare_nand2_82   NAND2x1_ASAP7_75t_R   47.520   83.160
spare_nor2_82    NOR2x1_ASAP7_75t_R    47.358   84.240
spare_tie_84     TIELOx1_ASAP7_75t_R   55.890   84.240
spare_dff_62     DFFHQNx1_ASAP7_75t_R  56.592   82.620
spare_inv_73     INVx1_ASAP7_75t_R     59.346   84.240
spare_nand2_83   NAND2x1_ASAP7_75t_R   57.672   83.160
spare_nor2_83    NOR2x1_ASAP7_75t_R    58.104   84.510
spare_oa21_41    OA21x2_ASAP7_75t_R    56.052   84.240
spare_oa22_31    OA22x2_ASAP7_75t_R    58.536   83.700
spare_tie_85     TIELOx1_ASAP7_75t_R   66.366   73.440
spare_ao21_42    AO21x1_ASAP7_75t_R    68.796   72.630
spare_ao22_52    AO22x1_ASAP7_75t_R    66.474   73.170
spare_buf_52     BUFx2_ASAP7_75t_R     66.204   73.170
spare_dff_63     DFFHQNx1_ASAP7_75t_R  67.824   72.360
spare_nand2_84   NAND2x1_ASAP7_75t_R   66.906   72.090
spare_nor2_84    NOR2x1_ASAP7_75t_R    67.230   72.090
spare_tie_86     TIELOx1_ASAP7_75t_R   75.978   72.630
spare_ao22_53    AO22x1_ASAP7_75t_R    78.354   72.900
spare_buf_53     BUFx2_ASAP7_75t_R     77.598   72.630
spare_dff_64     DFFHQNx1_ASAP7_75t_R  77.490   71.550
spare_inv_74     INVx1_ASAP7_75t_R     76.734   73.440
spare_nand2_85   NAND2x1_ASAP7_75t_R   76.950   73.170
spare_nor2_85    NOR2x1_ASAP7_75t_R    77.220   72.900
spare_oa21_42    OA21x2_ASAP7_75t_R    76.302   72.090
spare_tie_87     TIELOx1_ASAP7_75t_R   65.988   83.970
spare_ao21_43    AO21x1_ASAP7_75t_R    67.878   85.050
spare_inv_75     INVx1_ASAP7_75t_R     66.258   83.700
spare_nand2_86   NAND2x1_ASAP7_75t_R   66.420   83.700
spare_nor2_86    NOR2x1_ASAP7_75t_R    66.636   83.970
spare_oa21_43    OA21x2_ASAP7_75t_R    68.040   84.240
spare_oa22_32    OA22x2_ASAP7_75t_R    68.094   83.970
spare_tie_88     TIELOx1_ASAP7_75t_R   76.680   83.970
spare_ao22_54    AO22x1_ASAP7_75t_R    76.788   83.700
spare_buf_54     BUFx2_ASAP7_75t_R     76.518   83.700
spare_dff_65     DFFHQNx1_ASAP7_75t_R  77.868   83.160
spare_inv_76     INVx1_ASAP7_75t_R     78.300   84.510
spare_nand2_87   NAND2x1_ASAP7_75t_R   78.516   84.510
spare_nor2_87    NOR2x1_ASAP7_75t_R    78.300   83.970
spare_tie_89     TIELOx1_ASAP7_75t_R   91.908   78.840
spare_ao22_55    AO22x1_ASAP7_75t_R    93.798   78.570
spare_buf_55     BUFx2_ASAP7_75t_R     93.528   78.840
spare_dff_66     DFFHQNx1_ASAP7_75t_R  92.772   78.300
spare_inv_77     INVx1_ASAP7_75t_R     92.286   78.300
spare_nand2_88   NAND2x1_ASAP7_75t_R   90.558   78.300
spare_nor2_88    NOR2x1_ASAP7_75t_R    91.962   78.570
spare_tie_90     TIELOx1_ASAP7_75t_R   107.082  72.900
spare_ao21_44    AO21x1_ASAP7_75t_R    107.244  72.900
spare_inv_78     INVx1_ASAP7_75t_R     109.242  73.170
spare_nand2_89   NAND2x1_ASAP7_75t_R   108.594  73.170
spare_nor2_89    NOR2x1_ASAP7_75t_R    108.486  72.900
spare_oa21_44    OA21x2_ASAP7_75t_R    107.568  72.900
spare_oa22_33    OA22x2_ASAP7_75t_R    107.946  72.900
spare_tie_91     TIELOx1_ASAP7_75t_R   116.802  72.630
spare_ao22_56    AO22x1_ASAP7_75t_R    118.260  73.710
spare_buf_56     BUFx2_ASAP7_75t_R     117.774  72.360
spare_dff_67     DFFHQNx1_ASAP7_75t_R  119.826  73.440
spare_inv_79     INVx1_ASAP7_75t_R     120.906  72.900
spare_nand2_90   NAND2x1_ASAP7_75t_R   118.314  72.090
spare_nor2_90    NOR2x1_ASAP7_75t_R    119.178  71.820
spare_tie_92     TIELOx1_ASAP7_75t_R   106.272  84.510
spare_ao21_45    AO21x1_ASAP7_75t_R    106.542  83.160
spare_dff_68     DFFHQNx1_ASAP7_75t_R  107.568  83.970
spare_inv_80     INVx1_ASAP7_75t_R     109.458  83.700
spare_nand2_91   NAND2x1_ASAP7_75t_R   107.514  82.890
spare_nor2_91    NOR2x1_ASAP7_75t_R    108.378  83.700
spare_oa21_45    OA21x2_ASAP7_75t_R    106.866  83.160
spare_oa22_34    OA22x2_ASAP7_75t_R    109.782  83.160
spare_tie_93     TIELOx1_ASAP7_75t_R   116.802  84.510
spare_ao21_46    AO21x1_ASAP7_75t_R    119.286  83.430
spare_ao22_57    AO22x1_ASAP7_75t_R    115.506  83.970
spare_buf_57     BUFx2_ASAP7_75t_R     116.478  82.890
spare_dff_69     DFFHQNx1_ASAP7_75t_R  117.504  83.160
spare_nand2_92   NAND2x1_ASAP7_75t_R   118.422  84.240
spare_nor2_92    NOR2x1_ASAP7_75t_R    118.746  84.240
spare_tie_94     TIELOx1_ASAP7_75t_R   152.334  79.110
spare_ao22_58    AO22x1_ASAP7_75t_R    153.522  78.300
spare_buf_58     BUFx2_ASAP7_75t_R     154.116  78.030
spare_inv_81     INVx1_ASAP7_75t_R     152.550  77.760
spare_nand2_93   NAND2x1_ASAP7_75t_R   153.198  78.300
spare_nor2_93    NOR2x1_ASAP7_75t_R    153.468  78.840
spare_oa21_46    OA21x2_ASAP7_75t_R    152.388  78.030
spare_tie_95     TIELOx1_ASAP7_75t_R   10.638   100.440
spare_ao21_47    AO21x1_ASAP7_75t_R    13.230   100.440
spare_dff_70     DFFHQNx1_ASAP7_75t_R  10.800   100.440
spare_inv_82     INVx1_ASAP7_75t_R     11.880   100.440
spare_nand2_94   NAND2x1_ASAP7_75t_R   12.042   100.440
spare_nor2_94    NOR2x1_ASAP7_75t_R    12.366   100.440
spare_oa22_35    OA22x2_ASAP7_75t_R    12.690   100.440
spare_tie_96     TIELOx1_ASAP7_75t_R   25.758   94.500
spare_ao22_59    AO22x1_ASAP7_75t_R    26.514   94.500
spare_buf_59     BUFx2_ASAP7_75t_R     26.352   94.230
spare_dff_71     DFFHQNx1_ASAP7_75t_R  27.108   94.230
spare_inv_83     INVx1_ASAP7_75t_R     28.188   94.230
spare_nand2_95   NAND2x1_ASAP7_75t_R   28.350   94.500
spare_oa21_47    OA21x2_ASAP7_75t_R    25.974   94.230
spare_tie_97     TIELOx1_ASAP7_75t_R   35.640   94.230
spare_ao22_60    AO22x1_ASAP7_75t_R    38.232   95.040
spare_buf_60     BUFx2_ASAP7_75t_R     38.988   94.770
spare_dff_72     DFFHQNx1_ASAP7_75t_R  36.990   94.230
spare_inv_84     INVx1_ASAP7_75t_R     37.044   95.040
spare_nand2_96   NAND2x1_ASAP7_75t_R   36.234   95.310
spare_nor2_95    NOR2x1_ASAP7_75t_R    36.288   95.580
spare_nor2_96    NOR2x1_ASAP7_75t_R    36.558   94.230
spare_tie_98     TIELOx1_ASAP7_75t_R   26.082   106.110
spare_ao21_48    AO21x1_ASAP7_75t_R    26.244   106.110
spare_inv_85     INVx1_ASAP7_75t_R     28.188   105.570
spare_nand2_97   NAND2x1_ASAP7_75t_R   27.486   106.110
spare_nor2_97    NOR2x1_ASAP7_75t_R    27.810   106.110
spare_oa21_48    OA21x2_ASAP7_75t_R    26.568   106.110
spare_oa22_36    OA22x2_ASAP7_75t_R    27.054   105.570
spare_tie_99     TIELOx1_ASAP7_75t_R   36.450   105.840
spare_ao22_61    AO22x1_ASAP7_75t_R    37.584   106.110
spare_buf_61     BUFx2_ASAP7_75t_R     37.368   105.840
spare_dff_73     DFFHQNx1_ASAP7_75t_R  35.748   105.570
spare_inv_86     INVx1_ASAP7_75t_R     38.556   105.840
spare_nand2_98   NAND2x1_ASAP7_75t_R   38.070   106.110
spare_nor2_98    NOR2x1_ASAP7_75t_R    38.232   105.840
spare_tie_100    TIELOx1_ASAP7_75t_R   45.306   94.770
spare_ao21_49    AO21x1_ASAP7_75t_R    45.468   94.770
spare_dff_74     DFFHQNx1_ASAP7_75t_R  46.332   94.770
spare_nand2_99   NAND2x1_ASAP7_75t_R   46.764   94.230
spare_nor2_99    NOR2x1_ASAP7_75t_R    47.304   95.580
spare_oa21_49    OA21x2_ASAP7_75t_R    45.792   94.770
spare_oa22_37    OA22x2_ASAP7_75t_R    48.168   96.390
spare_tie_101    TIELOx1_ASAP7_75t_R   56.160   94.770
spare_ao22_62    AO22x1_ASAP7_75t_R    56.754   94.770
spare_buf_62     BUFx2_ASAP7_75t_R     56.484   94.770
spare_dff_75     DFFHQNx1_ASAP7_75t_R  57.888   94.770
spare_inv_87     INVx1_ASAP7_75t_R     56.322   94.770
spare_nand2_100  NAND2x1_ASAP7_75t_R   57.240   94.770
spare_nor2_100   NOR2x1_ASAP7_75t_R    57.564   94.770
spare_tie_102    TIELOx1_ASAP7_75t_R   46.602   106.110
spare_ao21_50    AO21x1_ASAP7_75t_R    46.602   105.570
spare_buf_63     BUFx2_ASAP7_75t_R     48.222   105.570
spare_inv_88     INVx1_ASAP7_75t_R     47.088   105.840
spare_nand2_101  NAND2x1_ASAP7_75t_R   47.574   105.300
spare_nor2_101   NOR2x1_ASAP7_75t_R    47.898   105.570
spare_oa21_50    OA21x2_ASAP7_75t_R    46.926   105.570
spare_tie_103    TIELOx1_ASAP7_75t_R   55.944   106.110
spare_ao21_51    AO21x1_ASAP7_75t_R    59.292   106.110
spare_ao22_63    AO22x1_ASAP7_75t_R    55.134   105.840
spare_dff_76     DFFHQNx1_ASAP7_75t_R  55.620   105.840
spare_inv_89     INVx1_ASAP7_75t_R     57.510   105.840
spare_nand2_102  NAND2x1_ASAP7_75t_R   57.618   106.110
spare_nor2_102   NOR2x1_ASAP7_75t_R    57.564   105.570
spare_oa22_38    OA22x2_ASAP7_75t_R    58.374   105.030
spare_tie_104    TIELOx1_ASAP7_75t_R   65.934   94.500
spare_ao22_64    AO22x1_ASAP7_75t_R    67.176   95.310
spare_buf_64     BUFx2_ASAP7_75t_R     66.258   95.310
spare_dff_77     DFFHQNx1_ASAP7_75t_R  67.662   94.230
spare_inv_90     INVx1_ASAP7_75t_R     68.364   95.040
spare_nand2_103  NAND2x1_ASAP7_75t_R   68.904   95.040
spare_oa21_51    OA21x2_ASAP7_75t_R    66.366   95.850
spare_tie_105    TIELOx1_ASAP7_75t_R   76.356   94.770
spare_buf_65     BUFx2_ASAP7_75t_R     78.840   94.500
spare_dff_78     DFFHQNx1_ASAP7_75t_R  76.248   95.040
spare_inv_91     INVx1_ASAP7_75t_R     77.544   95.040
spare_nand2_104  NAND2x1_ASAP7_75t_R   76.518   94.770
spare_nor2_103   NOR2x1_ASAP7_75t_R    76.518   95.310
spare_nor2_104   NOR2x1_ASAP7_75t_R    77.652   94.770
spare_tie_106    TIELOx1_ASAP7_75t_R   66.150   106.110
spare_ao21_52    AO21x1_ASAP7_75t_R    67.176   105.840
spare_ao22_65    AO22x1_ASAP7_75t_R    67.284   106.110
spare_nand2_105  NAND2x1_ASAP7_75t_R   68.256   104.760
spare_nor2_105   NOR2x1_ASAP7_75t_R    68.904   106.380
spare_oa21_52    OA21x2_ASAP7_75t_R    67.338   106.380
spare_oa22_39    OA22x2_ASAP7_75t_R    67.500   105.840
spare_tie_107    TIELOx1_ASAP7_75t_R   76.248   105.300
spare_ao22_66    AO22x1_ASAP7_75t_R    78.030   105.030
spare_buf_66     BUFx2_ASAP7_75t_R     77.760   106.380
spare_dff_79     DFFHQNx1_ASAP7_75t_R  76.302   107.460
spare_inv_92     INVx1_ASAP7_75t_R     76.032   105.840
spare_nand2_106  NAND2x1_ASAP7_75t_R   78.300   106.110
spare_nor2_106   NOR2x1_ASAP7_75t_R    79.272   106.110
spare_tie_108    TIELOx1_ASAP7_75t_R   90.558   100.440
spare_ao21_53    AO21x1_ASAP7_75t_R    90.720   100.440
spare_dff_80     DFFHQNx1_ASAP7_75t_R  91.800   101.250
spare_inv_93     INVx1_ASAP7_75t_R     91.584   100.440
spare_nand2_107  NAND2x1_ASAP7_75t_R   93.744   100.980
spare_nor2_107   NOR2x1_ASAP7_75t_R    93.744   100.710
spare_oa21_53    OA21x2_ASAP7_75t_R    91.044   100.440
spare_oa22_40    OA22x2_ASAP7_75t_R    93.960   100.170
spare_tie_109    TIELOx1_ASAP7_75t_R   106.650  95.310
spare_ao22_67    AO22x1_ASAP7_75t_R    107.190  95.580
spare_buf_67     BUFx2_ASAP7_75t_R     106.920  95.580
spare_dff_81     DFFHQNx1_ASAP7_75t_R  110.538  94.230
spare_inv_94     INVx1_ASAP7_75t_R     106.812  94.500
spare_nand2_108  NAND2x1_ASAP7_75t_R   106.596  94.770
spare_nor2_108   NOR2x1_ASAP7_75t_R    108.378  93.690
spare_tie_110    TIELOx1_ASAP7_75t_R   117.396  94.770
spare_ao21_54    AO21x1_ASAP7_75t_R    117.666  95.040
spare_buf_68     BUFx2_ASAP7_75t_R     118.638  95.040
spare_inv_95     INVx1_ASAP7_75t_R     118.044  94.500
spare_nand2_109  NAND2x1_ASAP7_75t_R   118.314  95.040
spare_nor2_109   NOR2x1_ASAP7_75t_R    118.476  94.770
spare_oa21_54    OA21x2_ASAP7_75t_R    117.666  94.500
spare_tie_111    TIELOx1_ASAP7_75t_R   106.596  105.840
spare_ao22_68    AO22x1_ASAP7_75t_R    106.380  105.030
spare_dff_82     DFFHQNx1_ASAP7_75t_R  107.676  103.950
spare_inv_96     INVx1_ASAP7_75t_R     108.594  106.110
spare_nand2_110  NAND2x1_ASAP7_75t_R   108.162  105.300
spare_nor2_110   NOR2x1_ASAP7_75t_R    108.810  105.570
spare_oa22_41    OA22x2_ASAP7_75t_R    109.566  105.030
spare_tie_112    TIELOx1_ASAP7_75t_R   116.694  105.300
spare_ao21_55    AO21x1_ASAP7_75t_R    116.748  106.110
spare_ao22_69    AO22x1_ASAP7_75t_R    117.990  106.920
spare_buf_69     BUFx2_ASAP7_75t_R     118.098  105.840
spare_dff_83     DFFHQNx1_ASAP7_75t_R  117.882  105.300
spare_inv_97     INVx1_ASAP7_75t_R     119.448  106.110
spare_oa21_55    OA21x2_ASAP7_75t_R    117.234  105.030
spare_tie_113    TIELOx1_ASAP7_75t_R   152.010  100.440
spare_buf_70     BUFx2_ASAP7_75t_R     154.926  100.170
spare_dff_84     DFFHQNx1_ASAP7_75t_R  153.468  99.630
spare_inv_98     INVx1_ASAP7_75t_R     153.738  100.440
spare_nand2_111  NAND2x1_ASAP7_75t_R   152.172  100.440
spare_nand2_112  NAND2x1_ASAP7_75t_R   153.090  100.440
spare_nor2_111   NOR2x1_ASAP7_75t_R    152.496  100.440
spare_nor2_112   NOR2x1_ASAP7_75t_R    153.414  100.440
===============  ====================  =======  =======
