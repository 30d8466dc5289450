.. Made by make spare-table from scripts/spare_table.py, from 6_final.def.

Spare cells
===========

The layout of ``im2c`` carries 708 spare cells (623 gates and 85 D flip-flops), so that a later fix can be made in
metal alone. The spare stage adds 1% of the logic cells that placement leaves, which is 0.9% of the 75,610 other
logic cells of this layout once the clock trees and the repairs have added theirs. The spares stand in 112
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
tie    TIELOx1_ASAP7_75t_R   tie-low, holds the inputs of its cluster                 112
=====  ====================  =======================================================  =====

Places
------

The clusters stand on a grid of tiles of about 20 um over the core. A tile that holds 100 placed cells or more
named after ``u_array`` or ``u_solver`` has a cluster in each quarter, any other tile one at its centre, and no
cluster lies on a macro or its halo. So the spares are densest over the array and the solver logic:

====================  ========  =====  =====
tiles                 clusters  gates  flops
====================  ========  =====  =====
CMAC array (u_array)  76        424    57
u_array and u_solver  12        66     9
solver (u_solver)     12        66     9
rest of the core      12        67     10
====================  ========  =====  =====

Spares, gates and flops, in each sixth of the die (75.4 x 56.6 um):

=====  ====  ======  ====
half   west  middle  east
=====  ====  ======  ====
north  156   171     46
south  34    119     182
=====  ====  ======  ====

Every spare and tie cell, with the lower left corner of its placement in um:

===============  ====================  =======  =======
name             master                x        y
===============  ====================  =======  =======
spare_tie_0      TIELOx1_ASAP7_75t_R   111.726  12.960
spare_ao22_0     AO22x1_ASAP7_75t_R    114.048  12.960
spare_buf_0      BUFx2_ASAP7_75t_R     113.778  12.960
spare_dff_0      DFFHQNx1_ASAP7_75t_R  112.698  12.960
spare_inv_0      INVx1_ASAP7_75t_R     112.536  12.960
spare_nand2_0    NAND2x1_ASAP7_75t_R   111.888  12.960
spare_nor2_0     NOR2x1_ASAP7_75t_R    112.212  12.960
spare_tie_1      TIELOx1_ASAP7_75t_R   127.008  7.560
spare_ao21_0     AO21x1_ASAP7_75t_R    127.170  7.560
spare_inv_1      INVx1_ASAP7_75t_R     129.438  7.290
spare_nand2_1    NAND2x1_ASAP7_75t_R   129.006  7.020
spare_nor2_1     NOR2x1_ASAP7_75t_R    129.114  7.290
spare_oa21_0     OA21x2_ASAP7_75t_R    128.412  7.560
spare_oa22_0     OA22x2_ASAP7_75t_R    128.574  7.290
spare_tie_2      TIELOx1_ASAP7_75t_R   136.566  7.290
spare_ao22_1     AO22x1_ASAP7_75t_R    138.294  7.020
spare_buf_1      BUFx2_ASAP7_75t_R     138.240  7.560
spare_dff_1      DFFHQNx1_ASAP7_75t_R  135.756  8.100
spare_inv_2      INVx1_ASAP7_75t_R     139.212  7.290
spare_nand2_2    NAND2x1_ASAP7_75t_R   138.942  6.750
spare_nor2_2     NOR2x1_ASAP7_75t_R    139.266  6.750
spare_tie_3      TIELOx1_ASAP7_75t_R   126.684  18.090
spare_ao21_1     AO21x1_ASAP7_75t_R    126.684  18.360
spare_dff_2      DFFHQNx1_ASAP7_75t_R  127.656  20.790
spare_inv_3      INVx1_ASAP7_75t_R     129.546  18.630
spare_nand2_3    NAND2x1_ASAP7_75t_R   128.574  18.630
spare_nor2_3     NOR2x1_ASAP7_75t_R    129.978  18.360
spare_oa21_1     OA21x2_ASAP7_75t_R    126.846  18.090
spare_oa22_1     OA22x2_ASAP7_75t_R    129.708  18.630
spare_tie_4      TIELOx1_ASAP7_75t_R   137.106  18.360
spare_ao21_2     AO21x1_ASAP7_75t_R    140.292  18.360
spare_ao22_2     AO22x1_ASAP7_75t_R    137.538  18.360
spare_buf_2      BUFx2_ASAP7_75t_R     137.268  18.360
spare_dff_3      DFFHQNx1_ASAP7_75t_R  138.024  18.360
spare_nand2_4    NAND2x1_ASAP7_75t_R   137.052  17.550
spare_nor2_4     NOR2x1_ASAP7_75t_R    137.700  17.550
spare_tie_5      TIELOx1_ASAP7_75t_R   147.420  6.480
spare_ao22_3     AO22x1_ASAP7_75t_R    148.878  7.020
spare_buf_3      BUFx2_ASAP7_75t_R     148.986  7.290
spare_inv_4      INVx1_ASAP7_75t_R     147.960  7.560
spare_nand2_5    NAND2x1_ASAP7_75t_R   148.122  6.750
spare_nor2_5     NOR2x1_ASAP7_75t_R    148.554  7.020
spare_oa21_2     OA21x2_ASAP7_75t_R    147.582  7.560
spare_tie_6      TIELOx1_ASAP7_75t_R   156.870  7.290
spare_ao21_3     AO21x1_ASAP7_75t_R    159.948  7.020
spare_dff_4      DFFHQNx1_ASAP7_75t_R  154.548  6.750
spare_inv_5      INVx1_ASAP7_75t_R     158.328  7.020
spare_nand2_6    NAND2x1_ASAP7_75t_R   158.922  7.560
spare_nor2_6     NOR2x1_ASAP7_75t_R    159.516  7.290
spare_oa21_3     OA21x2_ASAP7_75t_R    159.840  7.290
spare_oa22_2     OA22x2_ASAP7_75t_R    158.976  7.290
spare_tie_7      TIELOx1_ASAP7_75t_R   146.610  18.360
spare_ao22_4     AO22x1_ASAP7_75t_R    147.474  18.630
spare_buf_4      BUFx2_ASAP7_75t_R     147.204  18.630
spare_dff_5      DFFHQNx1_ASAP7_75t_R  147.312  18.360
spare_inv_6      INVx1_ASAP7_75t_R     148.446  18.360
spare_nand2_7    NAND2x1_ASAP7_75t_R   149.202  18.360
spare_nor2_7     NOR2x1_ASAP7_75t_R    149.526  18.360
spare_tie_8      TIELOx1_ASAP7_75t_R   158.166  17.820
spare_ao22_5     AO22x1_ASAP7_75t_R    159.732  18.090
spare_buf_5      BUFx2_ASAP7_75t_R     158.328  17.820
spare_dff_6      DFFHQNx1_ASAP7_75t_R  158.760  17.820
spare_inv_7      INVx1_ASAP7_75t_R     158.220  18.360
spare_nand2_8    NAND2x1_ASAP7_75t_R   157.950  18.090
spare_nor2_8     NOR2x1_ASAP7_75t_R    157.896  18.360
spare_tie_9      TIELOx1_ASAP7_75t_R   167.292  7.020
spare_ao21_4     AO21x1_ASAP7_75t_R    167.400  6.750
spare_dff_7      DFFHQNx1_ASAP7_75t_R  169.236  7.020
spare_inv_8      INVx1_ASAP7_75t_R     169.074  7.020
spare_nand2_9    NAND2x1_ASAP7_75t_R   168.534  6.750
spare_nor2_9     NOR2x1_ASAP7_75t_R    168.750  7.020
spare_oa21_4     OA21x2_ASAP7_75t_R    167.508  7.020
spare_oa22_3     OA22x2_ASAP7_75t_R    168.210  7.020
spare_tie_10     TIELOx1_ASAP7_75t_R   177.606  7.290
spare_ao21_5     AO21x1_ASAP7_75t_R    180.144  7.560
spare_ao22_6     AO22x1_ASAP7_75t_R    178.200  7.560
spare_buf_6      BUFx2_ASAP7_75t_R     177.930  7.020
spare_inv_9      INVx1_ASAP7_75t_R     179.442  7.290
spare_nand2_10   NAND2x1_ASAP7_75t_R   179.118  7.290
spare_nor2_10    NOR2x1_ASAP7_75t_R    178.416  7.830
spare_tie_11     TIELOx1_ASAP7_75t_R   168.048  18.630
spare_dff_8      DFFHQNx1_ASAP7_75t_R  168.912  19.170
spare_inv_10     INVx1_ASAP7_75t_R     169.992  19.170
spare_nand2_11   NAND2x1_ASAP7_75t_R   168.426  17.820
spare_nor2_11    NOR2x1_ASAP7_75t_R    170.208  17.820
spare_oa21_5     OA21x2_ASAP7_75t_R    167.292  17.820
spare_oa22_4     OA22x2_ASAP7_75t_R    169.776  18.630
spare_tie_12     TIELOx1_ASAP7_75t_R   177.174  18.360
spare_ao21_6     AO21x1_ASAP7_75t_R    179.118  18.360
spare_ao22_7     AO22x1_ASAP7_75t_R    177.336  18.360
spare_buf_7      BUFx2_ASAP7_75t_R     176.904  18.360
spare_dff_9      DFFHQNx1_ASAP7_75t_R  179.010  17.280
spare_nand2_12   NAND2x1_ASAP7_75t_R   177.120  18.090
spare_nor2_12    NOR2x1_ASAP7_75t_R    178.794  18.360
spare_oa21_6     OA21x2_ASAP7_75t_R    180.090  18.360
spare_tie_13     TIELOx1_ASAP7_75t_R   187.326  7.290
spare_ao22_8     AO22x1_ASAP7_75t_R    188.730  6.480
spare_buf_8      BUFx2_ASAP7_75t_R     188.460  6.480
spare_dff_10     DFFHQNx1_ASAP7_75t_R  188.406  6.210
spare_inv_11     INVx1_ASAP7_75t_R     187.164  7.290
spare_nand2_13   NAND2x1_ASAP7_75t_R   187.488  7.290
spare_nor2_13    NOR2x1_ASAP7_75t_R    188.298  8.100
spare_tie_14     TIELOx1_ASAP7_75t_R   198.018  7.290
spare_ao21_7     AO21x1_ASAP7_75t_R    199.368  6.480
spare_inv_12     INVx1_ASAP7_75t_R     198.234  7.560
spare_nand2_14   NAND2x1_ASAP7_75t_R   198.180  7.290
spare_nor2_14    NOR2x1_ASAP7_75t_R    198.072  6.480
spare_oa21_7     OA21x2_ASAP7_75t_R    199.152  7.560
spare_oa22_5     OA22x2_ASAP7_75t_R    199.206  7.020
spare_tie_15     TIELOx1_ASAP7_75t_R   187.272  17.820
spare_ao22_9     AO22x1_ASAP7_75t_R    187.056  18.630
spare_buf_9      BUFx2_ASAP7_75t_R     187.326  18.900
spare_dff_11     DFFHQNx1_ASAP7_75t_R  186.786  19.170
spare_inv_13     INVx1_ASAP7_75t_R     189.756  18.360
spare_nand2_15   NAND2x1_ASAP7_75t_R   189.702  17.820
spare_nand2_16   NAND2x1_ASAP7_75t_R   189.918  18.360
spare_nor2_15    NOR2x1_ASAP7_75t_R    190.242  18.360
spare_tie_16     TIELOx1_ASAP7_75t_R   198.234  18.360
spare_ao21_8     AO21x1_ASAP7_75t_R    200.286  17.820
spare_ao22_10    AO22x1_ASAP7_75t_R    200.124  18.630
spare_buf_10     BUFx2_ASAP7_75t_R     199.044  18.090
spare_dff_12     DFFHQNx1_ASAP7_75t_R  199.044  18.630
spare_inv_14     INVx1_ASAP7_75t_R     198.396  18.360
spare_nor2_16    NOR2x1_ASAP7_75t_R    197.910  18.360
spare_tie_17     TIELOx1_ASAP7_75t_R   212.652  12.960
spare_dff_13     DFFHQNx1_ASAP7_75t_R  214.542  12.960
spare_inv_15     INVx1_ASAP7_75t_R     214.380  12.960
spare_nand2_17   NAND2x1_ASAP7_75t_R   213.732  12.960
spare_nor2_17    NOR2x1_ASAP7_75t_R    214.056  12.960
spare_oa21_8     OA21x2_ASAP7_75t_R    212.814  12.960
spare_oa22_6     OA22x2_ASAP7_75t_R    213.192  12.960
spare_tie_18     TIELOx1_ASAP7_75t_R   111.456  35.100
spare_ao21_9     AO21x1_ASAP7_75t_R    113.832  35.370
spare_ao22_11    AO22x1_ASAP7_75t_R    112.752  34.830
spare_buf_11     BUFx2_ASAP7_75t_R     111.564  34.560
spare_inv_16     INVx1_ASAP7_75t_R     113.508  34.560
spare_nand2_18   NAND2x1_ASAP7_75t_R   113.454  35.640
spare_nor2_18    NOR2x1_ASAP7_75t_R    113.130  35.640
spare_oa21_9     OA21x2_ASAP7_75t_R    113.724  34.560
spare_tie_19     TIELOx1_ASAP7_75t_R   126.846  28.620
spare_buf_12     BUFx2_ASAP7_75t_R     129.492  29.700
spare_dff_14     DFFHQNx1_ASAP7_75t_R  127.008  28.620
spare_inv_17     INVx1_ASAP7_75t_R     129.330  28.620
spare_nand2_19   NAND2x1_ASAP7_75t_R   128.088  28.620
spare_nor2_19    NOR2x1_ASAP7_75t_R    127.710  29.700
spare_oa22_7     OA22x2_ASAP7_75t_R    128.736  29.430
spare_tie_20     TIELOx1_ASAP7_75t_R   136.782  29.970
spare_ao21_10    AO21x1_ASAP7_75t_R    138.780  29.700
spare_ao22_12    AO22x1_ASAP7_75t_R    137.970  29.430
spare_dff_15     DFFHQNx1_ASAP7_75t_R  136.350  30.510
spare_nand2_20   NAND2x1_ASAP7_75t_R   137.862  29.160
spare_nor2_20    NOR2x1_ASAP7_75t_R    138.186  29.160
spare_oa21_10    OA21x2_ASAP7_75t_R    138.888  28.890
spare_tie_21     TIELOx1_ASAP7_75t_R   126.306  40.230
spare_ao22_13    AO22x1_ASAP7_75t_R    127.548  40.230
spare_buf_13     BUFx2_ASAP7_75t_R     127.872  41.310
spare_dff_16     DFFHQNx1_ASAP7_75t_R  127.656  40.770
spare_inv_18     INVx1_ASAP7_75t_R     127.386  40.230
spare_inv_19     INVx1_ASAP7_75t_R     129.762  39.960
spare_nand2_21   NAND2x1_ASAP7_75t_R   127.116  40.770
spare_nor2_21    NOR2x1_ASAP7_75t_R    127.440  39.690
spare_tie_22     TIELOx1_ASAP7_75t_R   137.214  39.960
spare_ao21_11    AO21x1_ASAP7_75t_R    138.564  40.230
spare_buf_14     BUFx2_ASAP7_75t_R     139.266  40.230
spare_nand2_22   NAND2x1_ASAP7_75t_R   137.484  40.230
spare_nor2_22    NOR2x1_ASAP7_75t_R    137.862  40.500
spare_oa21_11    OA21x2_ASAP7_75t_R    138.888  40.230
spare_oa22_8     OA22x2_ASAP7_75t_R    138.024  40.230
spare_tie_23     TIELOx1_ASAP7_75t_R   152.064  35.100
spare_ao22_14    AO22x1_ASAP7_75t_R    152.226  34.830
spare_dff_17     DFFHQNx1_ASAP7_75t_R  152.766  36.180
spare_inv_20     INVx1_ASAP7_75t_R     154.008  35.100
spare_nand2_23   NAND2x1_ASAP7_75t_R   153.090  35.100
spare_nand2_24   NAND2x1_ASAP7_75t_R   155.250  34.560
spare_nor2_23    NOR2x1_ASAP7_75t_R    154.926  34.560
spare_tie_24     TIELOx1_ASAP7_75t_R   167.076  28.890
spare_ao21_12    AO21x1_ASAP7_75t_R    170.478  29.160
spare_ao22_15    AO22x1_ASAP7_75t_R    168.966  29.700
spare_buf_15     BUFx2_ASAP7_75t_R     168.858  28.620
spare_dff_18     DFFHQNx1_ASAP7_75t_R  167.778  28.620
spare_inv_21     INVx1_ASAP7_75t_R     167.562  28.890
spare_nor2_24    NOR2x1_ASAP7_75t_R    167.238  28.890
spare_oa21_12    OA21x2_ASAP7_75t_R    169.776  29.430
spare_tie_25     TIELOx1_ASAP7_75t_R   177.282  28.620
spare_buf_16     BUFx2_ASAP7_75t_R     180.036  29.430
spare_dff_19     DFFHQNx1_ASAP7_75t_R  179.172  27.810
spare_inv_22     INVx1_ASAP7_75t_R     178.416  29.700
spare_nand2_25   NAND2x1_ASAP7_75t_R   177.984  29.160
spare_nor2_25    NOR2x1_ASAP7_75t_R    178.632  29.430
spare_oa22_9     OA22x2_ASAP7_75t_R    177.444  28.620
spare_tie_26     TIELOx1_ASAP7_75t_R   167.616  40.770
spare_ao21_13    AO21x1_ASAP7_75t_R    169.074  40.230
spare_ao22_16    AO22x1_ASAP7_75t_R    167.778  40.770
spare_inv_23     INVx1_ASAP7_75t_R     168.912  39.960
spare_nand2_26   NAND2x1_ASAP7_75t_R   168.048  40.230
spare_nor2_26    NOR2x1_ASAP7_75t_R    168.588  39.960
spare_oa21_13    OA21x2_ASAP7_75t_R    169.398  40.230
spare_tie_27     TIELOx1_ASAP7_75t_R   177.120  40.500
spare_ao22_17    AO22x1_ASAP7_75t_R    179.766  39.690
spare_buf_17     BUFx2_ASAP7_75t_R     179.388  40.500
spare_dff_20     DFFHQNx1_ASAP7_75t_R  177.714  40.770
spare_inv_24     INVx1_ASAP7_75t_R     179.604  39.690
spare_nand2_27   NAND2x1_ASAP7_75t_R   178.470  40.230
spare_nor2_27    NOR2x1_ASAP7_75t_R    178.794  40.500
spare_oa22_10    OA22x2_ASAP7_75t_R    178.794  40.230
spare_tie_28     TIELOx1_ASAP7_75t_R   187.650  29.160
spare_ao21_14    AO21x1_ASAP7_75t_R    189.216  29.430
spare_dff_21     DFFHQNx1_ASAP7_75t_R  188.676  28.080
spare_inv_25     INVx1_ASAP7_75t_R     190.134  29.160
spare_nand2_28   NAND2x1_ASAP7_75t_R   187.704  29.430
spare_nor2_28    NOR2x1_ASAP7_75t_R    187.542  28.890
spare_oa21_14    OA21x2_ASAP7_75t_R    189.756  29.160
spare_tie_29     TIELOx1_ASAP7_75t_R   199.584  28.890
spare_ao22_18    AO22x1_ASAP7_75t_R    198.666  28.620
spare_buf_18     BUFx2_ASAP7_75t_R     198.396  28.620
spare_dff_22     DFFHQNx1_ASAP7_75t_R  199.152  30.240
spare_inv_26     INVx1_ASAP7_75t_R     199.854  28.890
spare_nand2_29   NAND2x1_ASAP7_75t_R   199.314  28.620
spare_nor2_29    NOR2x1_ASAP7_75t_R    198.072  28.620
spare_tie_30     TIELOx1_ASAP7_75t_R   187.326  40.230
spare_ao21_15    AO21x1_ASAP7_75t_R    189.054  41.040
spare_buf_19     BUFx2_ASAP7_75t_R     189.378  41.040
spare_nand2_30   NAND2x1_ASAP7_75t_R   187.326  40.500
spare_nor2_30    NOR2x1_ASAP7_75t_R    187.380  40.770
spare_oa21_15    OA21x2_ASAP7_75t_R    189.432  40.230
spare_oa22_11    OA22x2_ASAP7_75t_R    187.704  40.770
spare_tie_31     TIELOx1_ASAP7_75t_R   196.938  39.960
spare_ao22_19    AO22x1_ASAP7_75t_R    196.992  39.690
spare_dff_23     DFFHQNx1_ASAP7_75t_R  198.720  41.850
spare_inv_27     INVx1_ASAP7_75t_R     198.828  39.690
spare_nand2_31   NAND2x1_ASAP7_75t_R   199.584  40.770
spare_nand2_32   NAND2x1_ASAP7_75t_R   200.232  40.500
spare_nor2_31    NOR2x1_ASAP7_75t_R    199.908  40.500
spare_nor2_32    NOR2x1_ASAP7_75t_R    200.556  40.230
spare_tie_32     TIELOx1_ASAP7_75t_R   208.224  28.620
spare_ao21_16    AO21x1_ASAP7_75t_R    209.790  29.430
spare_ao22_20    AO22x1_ASAP7_75t_R    209.250  29.160
spare_buf_20     BUFx2_ASAP7_75t_R     208.278  29.160
spare_dff_24     DFFHQNx1_ASAP7_75t_R  208.278  29.430
spare_inv_28     INVx1_ASAP7_75t_R     208.386  28.620
spare_oa21_16    OA21x2_ASAP7_75t_R    209.412  29.430
spare_tie_33     TIELOx1_ASAP7_75t_R   218.484  28.080
spare_buf_21     BUFx2_ASAP7_75t_R     219.996  29.430
spare_dff_25     DFFHQNx1_ASAP7_75t_R  219.132  28.350
spare_inv_29     INVx1_ASAP7_75t_R     218.754  28.620
spare_nand2_33   NAND2x1_ASAP7_75t_R   218.430  28.620
spare_nor2_33    NOR2x1_ASAP7_75t_R    219.186  28.890
spare_oa22_12    OA22x2_ASAP7_75t_R    218.646  28.080
spare_tie_34     TIELOx1_ASAP7_75t_R   208.278  39.960
spare_ao21_17    AO21x1_ASAP7_75t_R    208.278  39.690
spare_ao22_21    AO22x1_ASAP7_75t_R    207.792  39.960
spare_dff_26     DFFHQNx1_ASAP7_75t_R  211.194  40.230
spare_inv_30     INVx1_ASAP7_75t_R     209.520  39.960
spare_nand2_34   NAND2x1_ASAP7_75t_R   208.008  40.230
spare_nor2_34    NOR2x1_ASAP7_75t_R    208.440  39.960
spare_oa21_17    OA21x2_ASAP7_75t_R    208.386  40.230
spare_tie_35     TIELOx1_ASAP7_75t_R   218.268  39.960
spare_ao22_22    AO22x1_ASAP7_75t_R    219.456  40.770
spare_buf_22     BUFx2_ASAP7_75t_R     219.780  41.040
spare_inv_31     INVx1_ASAP7_75t_R     218.700  40.230
spare_nand2_35   NAND2x1_ASAP7_75t_R   219.294  40.500
spare_nor2_35    NOR2x1_ASAP7_75t_R    217.350  39.960
spare_oa22_13    OA22x2_ASAP7_75t_R    217.620  40.500
spare_tie_36     TIELOx1_ASAP7_75t_R   10.530   56.430
spare_ao21_18    AO21x1_ASAP7_75t_R    12.474   56.160
spare_dff_27     DFFHQNx1_ASAP7_75t_R  13.338   56.430
spare_inv_32     INVx1_ASAP7_75t_R     13.284   57.240
spare_nand2_36   NAND2x1_ASAP7_75t_R   10.314   57.510
spare_nor2_36    NOR2x1_ASAP7_75t_R    10.638   57.510
spare_oa21_18    OA21x2_ASAP7_75t_R    12.528   56.430
spare_tie_37     TIELOx1_ASAP7_75t_R   25.974   50.760
spare_ao22_23    AO22x1_ASAP7_75t_R    27.054   51.030
spare_buf_23     BUFx2_ASAP7_75t_R     26.460   50.760
spare_dff_28     DFFHQNx1_ASAP7_75t_R  27.216   52.110
spare_inv_33     INVx1_ASAP7_75t_R     28.296   51.570
spare_nand2_37   NAND2x1_ASAP7_75t_R   26.622   51.030
spare_nand2_38   NAND2x1_ASAP7_75t_R   28.890   51.030
spare_nor2_37    NOR2x1_ASAP7_75t_R    26.136   50.760
spare_tie_38     TIELOx1_ASAP7_75t_R   35.802   51.570
spare_ao21_19    AO21x1_ASAP7_75t_R    36.072   51.840
spare_ao22_24    AO22x1_ASAP7_75t_R    37.692   49.950
spare_buf_24     BUFx2_ASAP7_75t_R     37.800   50.490
spare_nor2_38    NOR2x1_ASAP7_75t_R    35.424   51.300
spare_oa21_19    OA21x2_ASAP7_75t_R    37.422   51.300
spare_oa22_14    OA22x2_ASAP7_75t_R    36.288   51.570
spare_tie_39     TIELOx1_ASAP7_75t_R   26.622   62.100
spare_dff_29     DFFHQNx1_ASAP7_75t_R  27.324   62.100
spare_inv_34     INVx1_ASAP7_75t_R     27.108   62.100
spare_nand2_39   NAND2x1_ASAP7_75t_R   27.054   61.560
spare_nand2_40   NAND2x1_ASAP7_75t_R   28.404   61.830
spare_nor2_39    NOR2x1_ASAP7_75t_R    26.784   62.100
spare_nor2_40    NOR2x1_ASAP7_75t_R    28.404   62.100
spare_tie_40     TIELOx1_ASAP7_75t_R   35.478   62.100
spare_ao21_20    AO21x1_ASAP7_75t_R    36.666   62.100
spare_ao22_25    AO22x1_ASAP7_75t_R    37.854   62.370
spare_buf_25     BUFx2_ASAP7_75t_R     37.098   61.830
spare_dff_30     DFFHQNx1_ASAP7_75t_R  36.990   61.560
spare_inv_35     INVx1_ASAP7_75t_R     35.640   62.100
spare_oa21_20    OA21x2_ASAP7_75t_R    39.150   61.830
spare_oa22_15    OA22x2_ASAP7_75t_R    38.232   62.100
spare_tie_41     TIELOx1_ASAP7_75t_R   46.872   50.760
spare_ao22_26    AO22x1_ASAP7_75t_R    47.412   51.030
spare_buf_26     BUFx2_ASAP7_75t_R     47.142   51.030
spare_dff_31     DFFHQNx1_ASAP7_75t_R  47.196   50.760
spare_inv_36     INVx1_ASAP7_75t_R     47.034   51.300
spare_nand2_41   NAND2x1_ASAP7_75t_R   46.710   51.300
spare_nor2_41    NOR2x1_ASAP7_75t_R    46.818   51.030
spare_tie_42     TIELOx1_ASAP7_75t_R   56.160   51.840
spare_ao21_21    AO21x1_ASAP7_75t_R    57.186   51.300
spare_dff_32     DFFHQNx1_ASAP7_75t_R  57.348   51.030
spare_inv_37     INVx1_ASAP7_75t_R     56.970   50.760
spare_nand2_42   NAND2x1_ASAP7_75t_R   56.430   51.570
spare_nor2_42    NOR2x1_ASAP7_75t_R    56.646   51.030
spare_oa21_21    OA21x2_ASAP7_75t_R    57.294   50.760
spare_tie_43     TIELOx1_ASAP7_75t_R   45.684   62.370
spare_ao22_27    AO22x1_ASAP7_75t_R    48.546   61.020
spare_buf_27     BUFx2_ASAP7_75t_R     47.952   62.100
spare_inv_38     INVx1_ASAP7_75t_R     46.170   62.100
spare_nand2_43   NAND2x1_ASAP7_75t_R   45.846   62.100
spare_nand2_44   NAND2x1_ASAP7_75t_R   48.438   61.560
spare_nor2_43    NOR2x1_ASAP7_75t_R    46.008   62.370
spare_oa22_16    OA22x2_ASAP7_75t_R    45.846   61.830
spare_tie_44     TIELOx1_ASAP7_75t_R   55.998   62.640
spare_ao21_22    AO21x1_ASAP7_75t_R    57.726   62.640
spare_dff_33     DFFHQNx1_ASAP7_75t_R  56.376   61.020
spare_inv_39     INVx1_ASAP7_75t_R     58.590   61.560
spare_nand2_45   NAND2x1_ASAP7_75t_R   58.698   61.830
spare_nor2_44    NOR2x1_ASAP7_75t_R    56.700   62.370
spare_oa21_22    OA21x2_ASAP7_75t_R    58.374   62.100
spare_tie_45     TIELOx1_ASAP7_75t_R   66.258   51.300
spare_ao22_28    AO22x1_ASAP7_75t_R    67.662   50.220
spare_buf_28     BUFx2_ASAP7_75t_R     66.528   50.220
spare_dff_34     DFFHQNx1_ASAP7_75t_R  66.582   50.760
spare_inv_40     INVx1_ASAP7_75t_R     68.742   51.030
spare_nand2_46   NAND2x1_ASAP7_75t_R   68.634   50.490
spare_nor2_45    NOR2x1_ASAP7_75t_R    66.258   50.760
spare_tie_46     TIELOx1_ASAP7_75t_R   75.816   51.030
spare_ao21_23    AO21x1_ASAP7_75t_R    77.004   50.490
spare_ao22_29    AO22x1_ASAP7_75t_R    77.814   51.300
spare_buf_29     BUFx2_ASAP7_75t_R     77.706   50.490
spare_dff_35     DFFHQNx1_ASAP7_75t_R  78.300   49.950
spare_nor2_46    NOR2x1_ASAP7_75t_R    75.978   51.030
spare_oa21_23    OA21x2_ASAP7_75t_R    77.328   50.490
spare_oa22_17    OA22x2_ASAP7_75t_R    76.302   51.030
spare_tie_47     TIELOx1_ASAP7_75t_R   67.446   61.560
spare_inv_41     INVx1_ASAP7_75t_R     67.608   61.560
spare_inv_42     INVx1_ASAP7_75t_R     68.526   62.370
spare_nand2_47   NAND2x1_ASAP7_75t_R   67.068   61.290
spare_nand2_48   NAND2x1_ASAP7_75t_R   67.338   61.830
spare_nor2_47    NOR2x1_ASAP7_75t_R    67.392   61.290
spare_nor2_48    NOR2x1_ASAP7_75t_R    67.824   62.100
spare_tie_48     TIELOx1_ASAP7_75t_R   76.248   62.370
spare_ao21_24    AO21x1_ASAP7_75t_R    77.004   61.830
spare_ao22_30    AO22x1_ASAP7_75t_R    77.436   62.640
spare_buf_30     BUFx2_ASAP7_75t_R     76.572   61.560
spare_dff_36     DFFHQNx1_ASAP7_75t_R  76.842   61.560
spare_oa21_24    OA21x2_ASAP7_75t_R    78.408   61.560
spare_oa22_18    OA22x2_ASAP7_75t_R    79.434   61.020
spare_tie_49     TIELOx1_ASAP7_75t_R   86.292   51.300
spare_ao22_31    AO22x1_ASAP7_75t_R    88.344   51.030
spare_buf_31     BUFx2_ASAP7_75t_R     88.074   51.030
spare_dff_37     DFFHQNx1_ASAP7_75t_R  87.912   49.410
spare_inv_43     INVx1_ASAP7_75t_R     87.102   50.760
spare_nand2_49   NAND2x1_ASAP7_75t_R   86.130   51.030
spare_nand2_50   NAND2x1_ASAP7_75t_R   89.100   50.220
spare_nor2_49    NOR2x1_ASAP7_75t_R    86.778   50.760
spare_tie_50     TIELOx1_ASAP7_75t_R   96.174   51.030
spare_ao21_25    AO21x1_ASAP7_75t_R    96.660   51.030
spare_dff_38     DFFHQNx1_ASAP7_75t_R  97.146   50.490
spare_inv_44     INVx1_ASAP7_75t_R     96.984   50.490
spare_nand2_51   NAND2x1_ASAP7_75t_R   97.902   51.300
spare_nor2_50    NOR2x1_ASAP7_75t_R    96.336   51.030
spare_oa21_25    OA21x2_ASAP7_75t_R    97.794   50.760
spare_tie_51     TIELOx1_ASAP7_75t_R   86.724   62.100
spare_ao22_32    AO22x1_ASAP7_75t_R    88.344   62.100
spare_buf_32     BUFx2_ASAP7_75t_R     88.074   62.100
spare_inv_45     INVx1_ASAP7_75t_R     87.750   62.100
spare_nand2_52   NAND2x1_ASAP7_75t_R   88.830   62.100
spare_nor2_51    NOR2x1_ASAP7_75t_R    86.886   62.100
spare_oa22_19    OA22x2_ASAP7_75t_R    87.210   62.100
spare_tie_52     TIELOx1_ASAP7_75t_R   96.390   62.640
spare_ao21_26    AO21x1_ASAP7_75t_R    97.794   62.640
spare_dff_39     DFFHQNx1_ASAP7_75t_R  98.172   61.830
spare_inv_46     INVx1_ASAP7_75t_R     99.360   62.370
spare_nand2_53   NAND2x1_ASAP7_75t_R   99.036   62.640
spare_nor2_52    NOR2x1_ASAP7_75t_R    96.930   62.370
spare_nor2_53    NOR2x1_ASAP7_75t_R    99.252   61.830
spare_oa21_26    OA21x2_ASAP7_75t_R    98.280   61.020
spare_tie_53     TIELOx1_ASAP7_75t_R   106.650  51.300
spare_ao22_33    AO22x1_ASAP7_75t_R    107.082  50.490
spare_buf_33     BUFx2_ASAP7_75t_R     106.812  51.300
spare_dff_40     DFFHQNx1_ASAP7_75t_R  108.864  51.300
spare_inv_47     INVx1_ASAP7_75t_R     108.432  51.300
spare_nand2_54   NAND2x1_ASAP7_75t_R   108.540  50.220
spare_nor2_54    NOR2x1_ASAP7_75t_R    109.944  51.300
spare_tie_54     TIELOx1_ASAP7_75t_R   116.370  50.760
spare_ao21_27    AO21x1_ASAP7_75t_R    117.828  50.490
spare_ao22_34    AO22x1_ASAP7_75t_R    118.098  51.840
spare_buf_34     BUFx2_ASAP7_75t_R     117.936  51.570
spare_dff_41     DFFHQNx1_ASAP7_75t_R  117.288  51.030
spare_oa21_27    OA21x2_ASAP7_75t_R    117.558  51.840
spare_oa22_20    OA22x2_ASAP7_75t_R    116.154  51.840
spare_tie_55     TIELOx1_ASAP7_75t_R   106.596  61.290
spare_dff_42     DFFHQNx1_ASAP7_75t_R  108.162  61.560
spare_inv_48     INVx1_ASAP7_75t_R     106.704  61.560
spare_inv_49     INVx1_ASAP7_75t_R     108.216  61.830
spare_nand2_55   NAND2x1_ASAP7_75t_R   106.866  61.560
spare_nand2_56   NAND2x1_ASAP7_75t_R   107.568  61.830
spare_nor2_55    NOR2x1_ASAP7_75t_R    107.406  62.640
spare_nor2_56    NOR2x1_ASAP7_75t_R    107.892  61.830
spare_tie_56     TIELOx1_ASAP7_75t_R   116.910  62.100
spare_ao21_28    AO21x1_ASAP7_75t_R    117.828  62.370
spare_ao22_35    AO22x1_ASAP7_75t_R    117.342  62.100
spare_buf_35     BUFx2_ASAP7_75t_R     117.072  62.100
spare_nand2_57   NAND2x1_ASAP7_75t_R   119.070  61.830
spare_oa21_28    OA21x2_ASAP7_75t_R    117.882  62.100
spare_oa22_21    OA22x2_ASAP7_75t_R    118.530  62.370
spare_tie_57     TIELOx1_ASAP7_75t_R   126.846  51.030
spare_ao22_36    AO22x1_ASAP7_75t_R    128.628  51.030
spare_buf_36     BUFx2_ASAP7_75t_R     128.520  51.570
spare_dff_43     DFFHQNx1_ASAP7_75t_R  127.872  49.410
spare_inv_50     INVx1_ASAP7_75t_R     128.034  51.030
spare_nand2_58   NAND2x1_ASAP7_75t_R   129.330  50.760
spare_nor2_57    NOR2x1_ASAP7_75t_R    127.008  50.490
spare_tie_58     TIELOx1_ASAP7_75t_R   137.106  51.030
spare_ao21_29    AO21x1_ASAP7_75t_R    137.646  50.760
spare_dff_44     DFFHQNx1_ASAP7_75t_R  137.376  51.030
spare_inv_51     INVx1_ASAP7_75t_R     137.160  50.760
spare_nand2_59   NAND2x1_ASAP7_75t_R   139.428  51.030
spare_nor2_58    NOR2x1_ASAP7_75t_R    136.782  51.030
spare_oa21_29    OA21x2_ASAP7_75t_R    138.456  51.030
spare_tie_59     TIELOx1_ASAP7_75t_R   126.846  62.370
spare_ao22_37    AO22x1_ASAP7_75t_R    128.844  62.370
spare_buf_37     BUFx2_ASAP7_75t_R     128.034  62.370
spare_inv_52     INVx1_ASAP7_75t_R     128.034  62.100
spare_nand2_60   NAND2x1_ASAP7_75t_R   128.844  62.640
spare_nor2_59    NOR2x1_ASAP7_75t_R    126.414  62.370
spare_nor2_60    NOR2x1_ASAP7_75t_R    129.330  62.370
spare_oa22_22    OA22x2_ASAP7_75t_R    126.198  62.910
spare_tie_60     TIELOx1_ASAP7_75t_R   137.646  62.370
spare_ao21_30    AO21x1_ASAP7_75t_R    137.484  61.560
spare_dff_45     DFFHQNx1_ASAP7_75t_R  135.864  62.100
spare_inv_53     INVx1_ASAP7_75t_R     139.914  61.830
spare_nand2_61   NAND2x1_ASAP7_75t_R   139.914  62.100
spare_nor2_61    NOR2x1_ASAP7_75t_R    139.644  62.640
spare_oa21_30    OA21x2_ASAP7_75t_R    138.132  62.640
spare_tie_61     TIELOx1_ASAP7_75t_R   152.118  56.430
spare_ao22_38    AO22x1_ASAP7_75t_R    152.388  56.430
spare_buf_38     BUFx2_ASAP7_75t_R     152.334  56.700
spare_dff_46     DFFHQNx1_ASAP7_75t_R  153.414  56.160
spare_inv_54     INVx1_ASAP7_75t_R     153.900  56.970
spare_nand2_62   NAND2x1_ASAP7_75t_R   153.630  56.700
spare_nor2_62    NOR2x1_ASAP7_75t_R    154.224  56.430
spare_tie_62     TIELOx1_ASAP7_75t_R   173.178  56.970
spare_ao21_31    AO21x1_ASAP7_75t_R    172.584  57.510
spare_ao22_39    AO22x1_ASAP7_75t_R    174.474  56.160
spare_buf_39     BUFx2_ASAP7_75t_R     173.556  56.700
spare_dff_47     DFFHQNx1_ASAP7_75t_R  174.096  58.050
spare_inv_55     INVx1_ASAP7_75t_R     174.960  56.160
spare_oa21_31    OA21x2_ASAP7_75t_R    173.070  57.510
spare_oa22_23    OA22x2_ASAP7_75t_R    173.016  56.700
spare_tie_63     TIELOx1_ASAP7_75t_R   187.704  51.030
spare_dff_48     DFFHQNx1_ASAP7_75t_R  189.810  51.030
spare_inv_56     INVx1_ASAP7_75t_R     188.514  51.570
spare_nand2_63   NAND2x1_ASAP7_75t_R   187.866  51.030
spare_nand2_64   NAND2x1_ASAP7_75t_R   188.028  50.760
spare_nor2_63    NOR2x1_ASAP7_75t_R    188.190  51.030
spare_nor2_64    NOR2x1_ASAP7_75t_R    188.676  51.570
spare_tie_64     TIELOx1_ASAP7_75t_R   198.450  50.490
spare_ao21_32    AO21x1_ASAP7_75t_R    198.666  51.570
spare_ao22_40    AO22x1_ASAP7_75t_R    198.180  51.570
spare_buf_40     BUFx2_ASAP7_75t_R     198.072  50.220
spare_nand2_65   NAND2x1_ASAP7_75t_R   199.746  51.030
spare_oa21_32    OA21x2_ASAP7_75t_R    198.936  51.300
spare_oa22_24    OA22x2_ASAP7_75t_R    200.070  51.030
spare_tie_65     TIELOx1_ASAP7_75t_R   187.164  61.830
spare_ao22_41    AO22x1_ASAP7_75t_R    189.702  62.370
spare_buf_41     BUFx2_ASAP7_75t_R     188.244  62.640
spare_dff_49     DFFHQNx1_ASAP7_75t_R  187.974  61.290
spare_inv_57     INVx1_ASAP7_75t_R     187.812  62.640
spare_nand2_66   NAND2x1_ASAP7_75t_R   189.810  61.560
spare_nor2_65    NOR2x1_ASAP7_75t_R    187.326  61.830
spare_nor2_66    NOR2x1_ASAP7_75t_R    190.350  62.100
spare_tie_66     TIELOx1_ASAP7_75t_R   197.532  61.830
spare_ao21_33    AO21x1_ASAP7_75t_R    197.856  61.830
spare_dff_50     DFFHQNx1_ASAP7_75t_R  197.424  62.100
spare_inv_58     INVx1_ASAP7_75t_R     197.694  61.830
spare_nand2_67   NAND2x1_ASAP7_75t_R   199.800  61.560
spare_nor2_67    NOR2x1_ASAP7_75t_R    200.718  62.370
spare_oa21_33    OA21x2_ASAP7_75t_R    198.180  61.830
spare_tie_67     TIELOx1_ASAP7_75t_R   207.954  51.030
spare_ao22_42    AO22x1_ASAP7_75t_R    209.088  51.030
spare_buf_42     BUFx2_ASAP7_75t_R     208.818  51.030
spare_inv_59     INVx1_ASAP7_75t_R     208.656  51.030
spare_nand2_68   NAND2x1_ASAP7_75t_R   210.060  51.030
spare_nor2_68    NOR2x1_ASAP7_75t_R    210.384  51.030
spare_oa22_25    OA22x2_ASAP7_75t_R    208.116  51.030
spare_tie_68     TIELOx1_ASAP7_75t_R   218.268  51.300
spare_ao21_34    AO21x1_ASAP7_75t_R    218.376  50.220
spare_buf_43     BUFx2_ASAP7_75t_R     220.536  51.300
spare_dff_51     DFFHQNx1_ASAP7_75t_R  217.026  52.380
spare_inv_60     INVx1_ASAP7_75t_R     219.456  50.220
spare_nand2_69   NAND2x1_ASAP7_75t_R   220.428  50.490
spare_nor2_69    NOR2x1_ASAP7_75t_R    220.536  50.760
spare_oa21_34    OA21x2_ASAP7_75t_R    219.888  50.490
spare_tie_69     TIELOx1_ASAP7_75t_R   207.522  61.830
spare_ao22_43    AO22x1_ASAP7_75t_R    207.684  61.830
spare_dff_52     DFFHQNx1_ASAP7_75t_R  209.034  62.100
spare_inv_61     INVx1_ASAP7_75t_R     209.250  61.290
spare_nand2_70   NAND2x1_ASAP7_75t_R   209.412  61.290
spare_nor2_70    NOR2x1_ASAP7_75t_R    209.736  61.020
spare_oa22_26    OA22x2_ASAP7_75t_R    210.330  62.100
spare_tie_70     TIELOx1_ASAP7_75t_R   217.728  62.100
spare_ao21_35    AO21x1_ASAP7_75t_R    217.890  62.100
spare_ao22_44    AO22x1_ASAP7_75t_R    218.862  62.100
spare_buf_44     BUFx2_ASAP7_75t_R     218.592  62.100
spare_dff_53     DFFHQNx1_ASAP7_75t_R  219.348  62.100
spare_inv_62     INVx1_ASAP7_75t_R     220.428  62.100
spare_oa21_35    OA21x2_ASAP7_75t_R    218.214  62.100
spare_tie_71     TIELOx1_ASAP7_75t_R   10.800   78.300
spare_buf_45     BUFx2_ASAP7_75t_R     12.636   78.300
spare_dff_54     DFFHQNx1_ASAP7_75t_R  12.420   78.840
spare_inv_63     INVx1_ASAP7_75t_R     12.474   78.570
spare_nand2_71   NAND2x1_ASAP7_75t_R   10.908   78.570
spare_nand2_72   NAND2x1_ASAP7_75t_R   11.232   78.570
spare_nor2_71    NOR2x1_ASAP7_75t_R    10.962   78.300
spare_nor2_72    NOR2x1_ASAP7_75t_R    11.664   77.760
spare_tie_72     TIELOx1_ASAP7_75t_R   25.434   72.360
spare_ao21_36    AO21x1_ASAP7_75t_R    26.568   72.630
spare_ao22_45    AO22x1_ASAP7_75t_R    26.136   71.550
spare_nand2_73   NAND2x1_ASAP7_75t_R   27.594   73.980
spare_nor2_73    NOR2x1_ASAP7_75t_R    28.566   73.710
spare_oa21_36    OA21x2_ASAP7_75t_R    25.812   72.090
spare_oa22_27    OA22x2_ASAP7_75t_R    25.272   72.090
spare_tie_73     TIELOx1_ASAP7_75t_R   37.368   72.900
spare_ao22_46    AO22x1_ASAP7_75t_R    38.178   72.900
spare_buf_46     BUFx2_ASAP7_75t_R     37.314   73.170
spare_dff_55     DFFHQNx1_ASAP7_75t_R  36.828   73.440
spare_inv_64     INVx1_ASAP7_75t_R     37.206   72.900
spare_nand2_74   NAND2x1_ASAP7_75t_R   37.962   73.440
spare_nor2_74    NOR2x1_ASAP7_75t_R    38.178   73.710
spare_tie_74     TIELOx1_ASAP7_75t_R   25.380   84.240
spare_ao21_37    AO21x1_ASAP7_75t_R    26.136   83.430
spare_dff_56     DFFHQNx1_ASAP7_75t_R  26.838   83.700
spare_inv_65     INVx1_ASAP7_75t_R     25.542   84.240
spare_nand2_75   NAND2x1_ASAP7_75t_R   27.702   83.970
spare_nor2_75    NOR2x1_ASAP7_75t_R    28.026   83.970
spare_oa21_37    OA21x2_ASAP7_75t_R    26.460   83.700
spare_oa22_28    OA22x2_ASAP7_75t_R    28.350   83.970
spare_tie_75     TIELOx1_ASAP7_75t_R   35.694   83.700
spare_ao22_47    AO22x1_ASAP7_75t_R    36.882   84.240
spare_buf_47     BUFx2_ASAP7_75t_R     36.018   83.970
spare_dff_57     DFFHQNx1_ASAP7_75t_R  37.962   83.700
spare_inv_66     INVx1_ASAP7_75t_R     36.072   83.430
spare_nand2_76   NAND2x1_ASAP7_75t_R   36.774   84.780
spare_nor2_76    NOR2x1_ASAP7_75t_R    37.638   83.700
spare_tie_76     TIELOx1_ASAP7_75t_R   45.846   72.900
spare_ao21_38    AO21x1_ASAP7_75t_R    46.494   72.090
spare_buf_48     BUFx2_ASAP7_75t_R     48.762   72.360
spare_inv_67     INVx1_ASAP7_75t_R     48.168   72.360
spare_nand2_77   NAND2x1_ASAP7_75t_R   47.088   72.900
spare_nor2_77    NOR2x1_ASAP7_75t_R    46.980   71.820
spare_oa21_38    OA21x2_ASAP7_75t_R    47.142   72.360
spare_tie_77     TIELOx1_ASAP7_75t_R   55.674   72.630
spare_ao21_39    AO21x1_ASAP7_75t_R    59.562   73.440
spare_ao22_48    AO22x1_ASAP7_75t_R    55.674   73.170
spare_dff_58     DFFHQNx1_ASAP7_75t_R  56.160   73.170
spare_inv_68     INVx1_ASAP7_75t_R     57.564   73.170
spare_nand2_78   NAND2x1_ASAP7_75t_R   57.240   73.170
spare_nor2_78    NOR2x1_ASAP7_75t_R    57.024   72.900
spare_oa22_29    OA22x2_ASAP7_75t_R    58.536   73.980
spare_tie_78     TIELOx1_ASAP7_75t_R   46.008   83.970
spare_ao22_49    AO22x1_ASAP7_75t_R    46.386   84.240
spare_buf_49     BUFx2_ASAP7_75t_R     46.116   84.240
spare_dff_59     DFFHQNx1_ASAP7_75t_R  46.872   84.240
spare_inv_69     INVx1_ASAP7_75t_R     46.656   84.780
spare_nand2_79   NAND2x1_ASAP7_75t_R   46.332   84.780
spare_oa21_39    OA21x2_ASAP7_75t_R    46.170   83.970
spare_tie_79     TIELOx1_ASAP7_75t_R   56.592   84.240
spare_buf_50     BUFx2_ASAP7_75t_R     59.022   84.780
spare_dff_60     DFFHQNx1_ASAP7_75t_R  57.942   85.050
spare_inv_70     INVx1_ASAP7_75t_R     56.646   83.970
spare_nand2_80   NAND2x1_ASAP7_75t_R   56.430   84.780
spare_nor2_79    NOR2x1_ASAP7_75t_R    55.890   83.430
spare_nor2_80    NOR2x1_ASAP7_75t_R    56.268   84.240
spare_tie_80     TIELOx1_ASAP7_75t_R   66.150   72.900
spare_ao21_40    AO21x1_ASAP7_75t_R    66.960   73.440
spare_ao22_50    AO22x1_ASAP7_75t_R    66.690   72.630
spare_inv_71     INVx1_ASAP7_75t_R     67.716   73.170
spare_nand2_81   NAND2x1_ASAP7_75t_R   68.202   72.360
spare_nor2_81    NOR2x1_ASAP7_75t_R    67.878   73.170
spare_oa21_40    OA21x2_ASAP7_75t_R    67.230   72.630
spare_oa22_30    OA22x2_ASAP7_75t_R    67.662   72.360
spare_tie_81     TIELOx1_ASAP7_75t_R   76.572   72.630
spare_ao22_51    AO22x1_ASAP7_75t_R    78.408   72.630
spare_buf_51     BUFx2_ASAP7_75t_R     77.166   73.440
spare_dff_61     DFFHQNx1_ASAP7_75t_R  75.762   73.710
spare_inv_72     INVx1_ASAP7_75t_R     78.894   73.170
spare_nand2_82   NAND2x1_ASAP7_75t_R   78.192   72.360
spare_nor2_82    NOR2x1_ASAP7_75t_R    78.786   73.440
spare_tie_82     TIELOx1_ASAP7_75t_R   66.312   83.970
spare_ao21_41    AO21x1_ASAP7_75t_R    66.258   84.240
spare_dff_62     DFFHQNx1_ASAP7_75t_R  67.284   83.430
spare_nand2_83   NAND2x1_ASAP7_75t_R   68.040   84.240
spare_nor2_83    NOR2x1_ASAP7_75t_R    68.742   83.970
spare_oa21_41    OA21x2_ASAP7_75t_R    66.582   84.240
spare_oa22_31    OA22x2_ASAP7_75t_R    69.228   83.700
spare_tie_83     TIELOx1_ASAP7_75t_R   76.950   84.510
spare_ao21_42    AO21x1_ASAP7_75t_R    79.218   83.430
spare_ao22_52    AO22x1_ASAP7_75t_R    76.950   83.970
spare_buf_52     BUFx2_ASAP7_75t_R     76.950   83.700
spare_dff_63     DFFHQNx1_ASAP7_75t_R  79.380   82.080
spare_inv_73     INVx1_ASAP7_75t_R     76.680   83.970
spare_nand2_84   NAND2x1_ASAP7_75t_R   77.220   83.700
spare_nor2_84    NOR2x1_ASAP7_75t_R    77.544   83.700
spare_tie_84     TIELOx1_ASAP7_75t_R   86.562   72.360
spare_ao22_53    AO22x1_ASAP7_75t_R    88.398   73.170
spare_buf_53     BUFx2_ASAP7_75t_R     89.046   72.900
spare_inv_74     INVx1_ASAP7_75t_R     87.426   73.170
spare_nand2_85   NAND2x1_ASAP7_75t_R   87.372   73.710
spare_nor2_85    NOR2x1_ASAP7_75t_R    87.804   73.170
spare_oa21_42    OA21x2_ASAP7_75t_R    86.508   73.170
spare_tie_85     TIELOx1_ASAP7_75t_R   96.228   72.900
spare_ao21_43    AO21x1_ASAP7_75t_R    99.198   73.440
spare_dff_64     DFFHQNx1_ASAP7_75t_R  97.686   73.710
spare_inv_75     INVx1_ASAP7_75t_R     97.470   72.630
spare_nand2_86   NAND2x1_ASAP7_75t_R   97.686   71.820
spare_nor2_86    NOR2x1_ASAP7_75t_R    97.632   72.630
spare_oa22_32    OA22x2_ASAP7_75t_R    98.820   73.710
spare_tie_86     TIELOx1_ASAP7_75t_R   85.752   83.970
spare_ao22_54    AO22x1_ASAP7_75t_R    87.210   83.700
spare_buf_54     BUFx2_ASAP7_75t_R     87.156   84.510
spare_dff_65     DFFHQNx1_ASAP7_75t_R  87.966   84.240
spare_inv_76     INVx1_ASAP7_75t_R     89.046   83.970
spare_nand2_87   NAND2x1_ASAP7_75t_R   89.046   84.240
spare_oa21_43    OA21x2_ASAP7_75t_R    86.778   84.510
spare_tie_87     TIELOx1_ASAP7_75t_R   96.606   84.240
spare_ao22_55    AO22x1_ASAP7_75t_R    98.820   83.970
spare_buf_55     BUFx2_ASAP7_75t_R     98.550   83.970
spare_dff_66     DFFHQNx1_ASAP7_75t_R  97.092   84.780
spare_inv_77     INVx1_ASAP7_75t_R     98.064   83.970
spare_nand2_88   NAND2x1_ASAP7_75t_R   96.768   84.240
spare_nor2_87    NOR2x1_ASAP7_75t_R    96.174   83.700
spare_nor2_88    NOR2x1_ASAP7_75t_R    97.200   83.970
spare_tie_88     TIELOx1_ASAP7_75t_R   107.190  72.900
spare_ao21_44    AO21x1_ASAP7_75t_R    107.946  73.440
spare_inv_78     INVx1_ASAP7_75t_R     109.080  72.630
spare_nand2_89   NAND2x1_ASAP7_75t_R   109.296  72.900
spare_nor2_89    NOR2x1_ASAP7_75t_R    109.026  72.360
spare_oa21_44    OA21x2_ASAP7_75t_R    108.000  72.360
spare_oa22_33    OA22x2_ASAP7_75t_R    109.512  72.360
spare_tie_89     TIELOx1_ASAP7_75t_R   117.180  73.440
spare_ao22_56    AO22x1_ASAP7_75t_R    118.422  72.900
spare_buf_56     BUFx2_ASAP7_75t_R     119.070  72.630
spare_dff_67     DFFHQNx1_ASAP7_75t_R  116.370  72.360
spare_inv_79     INVx1_ASAP7_75t_R     119.394  72.900
spare_nand2_90   NAND2x1_ASAP7_75t_R   118.908  72.900
spare_nor2_90    NOR2x1_ASAP7_75t_R    119.286  73.710
spare_tie_90     TIELOx1_ASAP7_75t_R   106.920  83.970
spare_ao21_45    AO21x1_ASAP7_75t_R    106.866  83.700
spare_dff_68     DFFHQNx1_ASAP7_75t_R  107.244  82.890
spare_inv_80     INVx1_ASAP7_75t_R     110.376  83.160
spare_nand2_91   NAND2x1_ASAP7_75t_R   108.378  82.890
spare_nor2_91    NOR2x1_ASAP7_75t_R    108.378  83.160
spare_oa21_45    OA21x2_ASAP7_75t_R    107.190  83.700
spare_oa22_34    OA22x2_ASAP7_75t_R    109.836  83.430
spare_tie_91     TIELOx1_ASAP7_75t_R   116.586  84.240
spare_ao21_46    AO21x1_ASAP7_75t_R    119.826  83.700
spare_ao22_57    AO22x1_ASAP7_75t_R    116.748  84.240
spare_buf_57     BUFx2_ASAP7_75t_R     116.586  84.510
spare_dff_69     DFFHQNx1_ASAP7_75t_R  119.880  84.510
spare_nand2_92   NAND2x1_ASAP7_75t_R   117.720  84.240
spare_nor2_92    NOR2x1_ASAP7_75t_R    119.070  83.430
spare_tie_92     TIELOx1_ASAP7_75t_R   152.442  78.840
spare_ao22_58    AO22x1_ASAP7_75t_R    153.900  78.030
spare_buf_58     BUFx2_ASAP7_75t_R     153.792  77.760
spare_inv_81     INVx1_ASAP7_75t_R     152.982  78.570
spare_nand2_93   NAND2x1_ASAP7_75t_R   153.144  79.110
spare_nor2_93    NOR2x1_ASAP7_75t_R    153.468  78.030
spare_oa21_46    OA21x2_ASAP7_75t_R    152.604  78.570
spare_tie_93     TIELOx1_ASAP7_75t_R   11.124   100.440
spare_ao21_47    AO21x1_ASAP7_75t_R    13.014   100.170
spare_dff_70     DFFHQNx1_ASAP7_75t_R  10.314   100.710
spare_inv_82     INVx1_ASAP7_75t_R     11.286   100.440
spare_nand2_94   NAND2x1_ASAP7_75t_R   11.610   100.980
spare_nor2_94    NOR2x1_ASAP7_75t_R    11.934   100.980
spare_oa21_47    OA21x2_ASAP7_75t_R    13.338   100.170
spare_oa22_35    OA22x2_ASAP7_75t_R    12.474   100.170
spare_tie_94     TIELOx1_ASAP7_75t_R   30.888   100.440
spare_ao22_59    AO22x1_ASAP7_75t_R    31.320   100.440
spare_buf_59     BUFx2_ASAP7_75t_R     31.050   100.440
spare_dff_71     DFFHQNx1_ASAP7_75t_R  31.806   100.440
spare_inv_83     INVx1_ASAP7_75t_R     32.886   100.440
spare_nand2_95   NAND2x1_ASAP7_75t_R   33.048   100.440
spare_nor2_95    NOR2x1_ASAP7_75t_R    33.372   100.440
spare_tie_95     TIELOx1_ASAP7_75t_R   46.224   94.500
spare_ao22_60    AO22x1_ASAP7_75t_R    48.330   94.500
spare_buf_60     BUFx2_ASAP7_75t_R     48.060   94.500
spare_dff_72     DFFHQNx1_ASAP7_75t_R  46.926   94.770
spare_inv_84     INVx1_ASAP7_75t_R     46.818   94.500
spare_nand2_96   NAND2x1_ASAP7_75t_R   46.170   94.770
spare_nor2_96    NOR2x1_ASAP7_75t_R    46.494   94.770
spare_tie_96     TIELOx1_ASAP7_75t_R   55.620   94.770
spare_ao21_48    AO21x1_ASAP7_75t_R    54.864   94.770
spare_dff_73     DFFHQNx1_ASAP7_75t_R  58.158   95.580
spare_inv_85     INVx1_ASAP7_75t_R     58.158   94.500
spare_nand2_97   NAND2x1_ASAP7_75t_R   58.050   93.960
spare_nor2_97    NOR2x1_ASAP7_75t_R    57.240   93.960
spare_oa21_48    OA21x2_ASAP7_75t_R    55.188   94.770
spare_oa22_36    OA22x2_ASAP7_75t_R    58.158   94.770
spare_tie_97     TIELOx1_ASAP7_75t_R   46.386   105.840
spare_ao21_49    AO21x1_ASAP7_75t_R    48.114   105.840
spare_ao22_61    AO22x1_ASAP7_75t_R    46.818   105.840
spare_buf_61     BUFx2_ASAP7_75t_R     46.548   105.840
spare_inv_86     INVx1_ASAP7_75t_R     47.952   105.840
spare_nand2_98   NAND2x1_ASAP7_75t_R   47.304   105.840
spare_nor2_98    NOR2x1_ASAP7_75t_R    47.628   105.840
spare_tie_98     TIELOx1_ASAP7_75t_R   55.944   105.840
spare_dff_74     DFFHQNx1_ASAP7_75t_R  56.430   105.570
spare_inv_87     INVx1_ASAP7_75t_R     58.536   106.110
spare_nand2_99   NAND2x1_ASAP7_75t_R   57.834   106.380
spare_nor2_99    NOR2x1_ASAP7_75t_R    58.590   105.840
spare_oa21_49    OA21x2_ASAP7_75t_R    56.106   105.840
spare_oa22_37    OA22x2_ASAP7_75t_R    56.430   106.110
spare_tie_99     TIELOx1_ASAP7_75t_R   65.394   95.310
spare_ao21_50    AO21x1_ASAP7_75t_R    68.040   94.770
spare_ao22_62    AO22x1_ASAP7_75t_R    65.556   95.310
spare_buf_62     BUFx2_ASAP7_75t_R     66.150   93.960
spare_dff_75     DFFHQNx1_ASAP7_75t_R  67.392   94.500
spare_nand2_100  NAND2x1_ASAP7_75t_R   67.068   94.500
spare_nor2_100   NOR2x1_ASAP7_75t_R    67.878   95.040
spare_oa21_50    OA21x2_ASAP7_75t_R    68.472   94.500
spare_tie_100    TIELOx1_ASAP7_75t_R   76.518   95.310
spare_ao22_63    AO22x1_ASAP7_75t_R    77.382   94.770
spare_buf_63     BUFx2_ASAP7_75t_R     76.950   93.690
spare_dff_76     DFFHQNx1_ASAP7_75t_R  78.624   94.770
spare_inv_88     INVx1_ASAP7_75t_R     76.572   95.040
spare_nand2_101  NAND2x1_ASAP7_75t_R   76.464   93.960
spare_nor2_101   NOR2x1_ASAP7_75t_R    77.004   94.770
spare_tie_101    TIELOx1_ASAP7_75t_R   65.880   105.570
spare_ao21_51    AO21x1_ASAP7_75t_R    68.256   105.570
spare_inv_89     INVx1_ASAP7_75t_R     67.554   105.840
spare_nand2_102  NAND2x1_ASAP7_75t_R   66.042   105.570
spare_nor2_102   NOR2x1_ASAP7_75t_R    67.230   105.300
spare_oa21_51    OA21x2_ASAP7_75t_R    68.310   105.840
spare_oa22_38    OA22x2_ASAP7_75t_R    67.500   105.570
spare_tie_102    TIELOx1_ASAP7_75t_R   75.708   105.840
spare_ao22_64    AO22x1_ASAP7_75t_R    75.762   106.110
spare_buf_64     BUFx2_ASAP7_75t_R     76.572   105.570
spare_dff_77     DFFHQNx1_ASAP7_75t_R  77.814   106.380
spare_inv_90     INVx1_ASAP7_75t_R     77.706   105.570
spare_nand2_103  NAND2x1_ASAP7_75t_R   77.760   105.840
spare_nand2_104  NAND2x1_ASAP7_75t_R   78.732   105.840
spare_nor2_103   NOR2x1_ASAP7_75t_R    78.948   105.030
spare_tie_103    TIELOx1_ASAP7_75t_R   86.454   94.770
spare_ao21_52    AO21x1_ASAP7_75t_R    89.046   94.500
spare_ao22_65    AO22x1_ASAP7_75t_R    88.290   94.770
spare_buf_65     BUFx2_ASAP7_75t_R     87.966   95.040
spare_dff_78     DFFHQNx1_ASAP7_75t_R  87.102   94.770
spare_inv_91     INVx1_ASAP7_75t_R     86.940   94.770
spare_nor2_104   NOR2x1_ASAP7_75t_R    86.616   94.770
spare_tie_104    TIELOx1_ASAP7_75t_R   96.552   94.770
spare_dff_79     DFFHQNx1_ASAP7_75t_R  96.282   93.690
spare_inv_92     INVx1_ASAP7_75t_R     97.794   94.770
spare_nand2_105  NAND2x1_ASAP7_75t_R   96.606   94.230
spare_nor2_105   NOR2x1_ASAP7_75t_R    98.010   95.580
spare_oa21_52    OA21x2_ASAP7_75t_R    96.174   94.770
spare_oa22_39    OA22x2_ASAP7_75t_R    96.336   94.500
spare_tie_105    TIELOx1_ASAP7_75t_R   86.616   106.650
spare_ao21_53    AO21x1_ASAP7_75t_R    88.182   105.840
spare_ao22_66    AO22x1_ASAP7_75t_R    87.318   105.570
spare_buf_66     BUFx2_ASAP7_75t_R     86.724   106.380
spare_inv_93     INVx1_ASAP7_75t_R     88.344   106.380
spare_nand2_106  NAND2x1_ASAP7_75t_R   87.534   105.300
spare_nor2_106   NOR2x1_ASAP7_75t_R    87.858   105.300
spare_oa21_53    OA21x2_ASAP7_75t_R    88.506   105.840
spare_tie_106    TIELOx1_ASAP7_75t_R   96.390   105.840
spare_buf_67     BUFx2_ASAP7_75t_R     99.090   105.570
spare_dff_80     DFFHQNx1_ASAP7_75t_R  96.984   105.030
spare_inv_94     INVx1_ASAP7_75t_R     99.252   106.110
spare_nand2_107  NAND2x1_ASAP7_75t_R   97.470   106.650
spare_nor2_107   NOR2x1_ASAP7_75t_R    97.794   106.650
spare_oa22_40    OA22x2_ASAP7_75t_R    98.658   105.030
spare_tie_107    TIELOx1_ASAP7_75t_R   106.704  94.500
spare_ao21_54    AO21x1_ASAP7_75t_R    109.620  94.770
spare_ao22_67    AO22x1_ASAP7_75t_R    107.082  93.960
spare_dff_81     DFFHQNx1_ASAP7_75t_R  108.108  93.960
spare_nand2_108  NAND2x1_ASAP7_75t_R   107.406  95.310
spare_nor2_108   NOR2x1_ASAP7_75t_R    107.730  95.310
spare_oa21_54    OA21x2_ASAP7_75t_R    109.188  93.960
spare_tie_108    TIELOx1_ASAP7_75t_R   117.450  94.770
spare_ao22_68    AO22x1_ASAP7_75t_R    118.368  94.770
spare_buf_68     BUFx2_ASAP7_75t_R     118.098  94.770
spare_dff_82     DFFHQNx1_ASAP7_75t_R  118.638  93.690
spare_inv_95     INVx1_ASAP7_75t_R     117.612  94.770
spare_inv_96     INVx1_ASAP7_75t_R     119.502  94.770
spare_nand2_109  NAND2x1_ASAP7_75t_R   117.774  94.770
spare_nor2_109   NOR2x1_ASAP7_75t_R    118.260  95.040
spare_tie_109    TIELOx1_ASAP7_75t_R   106.164  105.570
spare_ao21_55    AO21x1_ASAP7_75t_R    107.730  105.570
spare_buf_69     BUFx2_ASAP7_75t_R     108.918  105.300
spare_nand2_110  NAND2x1_ASAP7_75t_R   106.326  105.570
spare_nor2_110   NOR2x1_ASAP7_75t_R    106.812  106.110
spare_oa21_55    OA21x2_ASAP7_75t_R    108.054  105.570
spare_oa22_41    OA22x2_ASAP7_75t_R    107.676  106.110
spare_tie_110    TIELOx1_ASAP7_75t_R   116.748  105.300
spare_ao22_69    AO22x1_ASAP7_75t_R    116.370  105.570
spare_dff_83     DFFHQNx1_ASAP7_75t_R  116.856  105.570
spare_inv_97     INVx1_ASAP7_75t_R     118.692  105.030
spare_nand2_111  NAND2x1_ASAP7_75t_R   116.856  105.030
spare_nand2_112  NAND2x1_ASAP7_75t_R   119.718  106.110
spare_nor2_111   NOR2x1_ASAP7_75t_R    118.962  106.650
spare_tie_111    TIELOx1_ASAP7_75t_R   151.902  100.170
spare_ao21_56    AO21x1_ASAP7_75t_R    154.386  100.440
spare_ao22_70    AO22x1_ASAP7_75t_R    153.900  100.440
spare_buf_70     BUFx2_ASAP7_75t_R     153.630  100.170
spare_dff_84     DFFHQNx1_ASAP7_75t_R  152.550  100.170
spare_inv_98     INVx1_ASAP7_75t_R     152.388  100.170
spare_nor2_112   NOR2x1_ASAP7_75t_R    152.064  100.170
spare_oa21_56    OA21x2_ASAP7_75t_R    154.710  100.440
===============  ====================  =======  =======
