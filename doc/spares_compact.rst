.. Made by make spare-table from scripts/spare_table.py, from 6_final.def.

Spare cells
===========

The layout of ``im2c`` carries 712 spare cells (627 gates and 85 D flip-flops), so that a later fix can be made in
metal alone. The spare stage adds 1% of the logic cells that placement leaves, which is 0.9% of the 78,110 other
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
nand2  NAND2x1_ASAP7_75t_R   2-input NAND                                             114
nor2   NOR2x1_ASAP7_75t_R    2-input NOR                                              114
inv    INVx1_ASAP7_75t_R     inverter                                                 100
buf    BUFx2_ASAP7_75t_R     buffer                                                   71
ao21   AO21x1_ASAP7_75t_R    (A1 & A2) | B                                            57
ao22   AO22x1_ASAP7_75t_R    (A1 & A2) | (B1 & B2), a 2:1 mux with an inverter spare  71
oa21   OA21x2_ASAP7_75t_R    (A1 | A2) & B                                            57
oa22   OA22x2_ASAP7_75t_R    (A1 | A2) & (B1 | B2)                                    43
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
CMAC array (u_array)  76        425    58
u_array and u_solver  8         45     6
solver (u_solver)     16        89     12
rest of the core      12        68     9
====================  ========  =====  =====

Spares, gates and flops, in each sixth of the die (75.4 x 56.6 um):

=====  ====  ======  ====
half   west  middle  east
=====  ====  ======  ====
north  159   153     50
south  32    133     185
=====  ====  ======  ====

Every spare and tie cell, with the lower left corner of its placement in um:

===============  ====================  =======  =======
name             master                x        y
===============  ====================  =======  =======
spare_tie_0      TIELOx1_ASAP7_75t_R   111.996  12.690
spare_ao22_0     AO22x1_ASAP7_75t_R    114.534  12.960
spare_buf_0      BUFx2_ASAP7_75t_R     113.022  12.960
spare_dff_0      DFFHQNx1_ASAP7_75t_R  111.402  12.960
spare_inv_0      INVx1_ASAP7_75t_R     112.860  12.690
spare_nand2_0    NAND2x1_ASAP7_75t_R   112.536  12.690
spare_nor2_0     NOR2x1_ASAP7_75t_R    112.212  12.690
spare_tie_1      TIELOx1_ASAP7_75t_R   127.170  7.290
spare_ao21_0     AO21x1_ASAP7_75t_R    127.332  7.290
spare_inv_1      INVx1_ASAP7_75t_R     129.222  7.290
spare_nand2_1    NAND2x1_ASAP7_75t_R   128.574  7.290
spare_nor2_1     NOR2x1_ASAP7_75t_R    128.898  7.290
spare_oa21_0     OA21x2_ASAP7_75t_R    127.656  7.290
spare_oa22_0     OA22x2_ASAP7_75t_R    128.034  7.290
spare_tie_2      TIELOx1_ASAP7_75t_R   137.160  7.290
spare_ao21_1     AO21x1_ASAP7_75t_R    139.644  7.290
spare_ao22_1     AO22x1_ASAP7_75t_R    138.510  7.290
spare_buf_1      BUFx2_ASAP7_75t_R     136.782  7.830
spare_dff_1      DFFHQNx1_ASAP7_75t_R  135.972  8.100
spare_inv_2      INVx1_ASAP7_75t_R     138.942  7.560
spare_nand2_2    NAND2x1_ASAP7_75t_R   138.996  7.290
spare_nor2_2     NOR2x1_ASAP7_75t_R    139.320  7.290
spare_tie_3      TIELOx1_ASAP7_75t_R   126.252  18.090
spare_dff_2      DFFHQNx1_ASAP7_75t_R  127.656  18.360
spare_inv_3      INVx1_ASAP7_75t_R     128.574  17.280
spare_nand2_3    NAND2x1_ASAP7_75t_R   127.818  18.630
spare_nor2_3     NOR2x1_ASAP7_75t_R    128.736  17.280
spare_oa21_1     OA21x2_ASAP7_75t_R    126.306  18.360
spare_oa22_1     OA22x2_ASAP7_75t_R    128.628  18.630
spare_tie_4      TIELOx1_ASAP7_75t_R   136.458  18.360
spare_ao21_2     AO21x1_ASAP7_75t_R    139.536  18.360
spare_ao22_2     AO22x1_ASAP7_75t_R    137.214  18.360
spare_buf_2      BUFx2_ASAP7_75t_R     136.620  18.360
spare_dff_3      DFFHQNx1_ASAP7_75t_R  137.484  18.090
spare_nand2_4    NAND2x1_ASAP7_75t_R   137.808  18.900
spare_nor2_4     NOR2x1_ASAP7_75t_R    138.132  18.900
spare_tie_5      TIELOx1_ASAP7_75t_R   146.718  7.290
spare_ao22_3     AO22x1_ASAP7_75t_R    148.338  6.210
spare_buf_3      BUFx2_ASAP7_75t_R     148.392  8.370
spare_dff_4      DFFHQNx1_ASAP7_75t_R  149.580  5.400
spare_inv_4      INVx1_ASAP7_75t_R     147.420  7.020
spare_nand2_5    NAND2x1_ASAP7_75t_R   147.744  8.370
spare_nor2_5     NOR2x1_ASAP7_75t_R    148.014  6.210
spare_oa21_2     OA21x2_ASAP7_75t_R    147.042  7.020
spare_tie_6      TIELOx1_ASAP7_75t_R   157.248  7.020
spare_ao21_3     AO21x1_ASAP7_75t_R    158.976  7.830
spare_inv_5      INVx1_ASAP7_75t_R     157.086  6.750
spare_nand2_6    NAND2x1_ASAP7_75t_R   158.004  7.290
spare_nor2_6     NOR2x1_ASAP7_75t_R    158.112  6.750
spare_oa21_3     OA21x2_ASAP7_75t_R    159.300  7.560
spare_oa22_2     OA22x2_ASAP7_75t_R    158.328  7.290
spare_tie_7      TIELOx1_ASAP7_75t_R   147.474  18.630
spare_ao22_4     AO22x1_ASAP7_75t_R    147.474  18.360
spare_buf_4      BUFx2_ASAP7_75t_R     147.636  18.630
spare_dff_5      DFFHQNx1_ASAP7_75t_R  147.798  19.170
spare_inv_6      INVx1_ASAP7_75t_R     149.256  18.630
spare_nand2_7    NAND2x1_ASAP7_75t_R   150.012  18.630
spare_nor2_7     NOR2x1_ASAP7_75t_R    150.174  18.360
spare_tie_8      TIELOx1_ASAP7_75t_R   157.248  18.900
spare_ao21_4     AO21x1_ASAP7_75t_R    160.164  18.630
spare_ao22_5     AO22x1_ASAP7_75t_R    160.272  18.090
spare_buf_5      BUFx2_ASAP7_75t_R     160.002  18.090
spare_dff_6      DFFHQNx1_ASAP7_75t_R  158.760  18.360
spare_inv_7      INVx1_ASAP7_75t_R     159.840  18.090
spare_nand2_8    NAND2x1_ASAP7_75t_R   157.140  18.360
spare_nor2_8     NOR2x1_ASAP7_75t_R    158.490  18.630
spare_tie_9      TIELOx1_ASAP7_75t_R   167.022  7.830
spare_dff_7      DFFHQNx1_ASAP7_75t_R  168.156  6.750
spare_inv_8      INVx1_ASAP7_75t_R     169.128  7.830
spare_nand2_9    NAND2x1_ASAP7_75t_R   168.480  7.830
spare_nor2_9     NOR2x1_ASAP7_75t_R    168.804  7.830
spare_oa21_4     OA21x2_ASAP7_75t_R    167.184  7.830
spare_oa22_3     OA22x2_ASAP7_75t_R    166.914  7.290
spare_tie_10     TIELOx1_ASAP7_75t_R   177.984  7.560
spare_ao21_5     AO21x1_ASAP7_75t_R    179.388  7.290
spare_ao22_6     AO22x1_ASAP7_75t_R    177.498  7.560
spare_buf_6      BUFx2_ASAP7_75t_R     177.606  7.290
spare_inv_9      INVx1_ASAP7_75t_R     179.226  7.290
spare_nand2_10   NAND2x1_ASAP7_75t_R   179.226  7.560
spare_nor2_10    NOR2x1_ASAP7_75t_R    178.902  7.560
spare_tie_11     TIELOx1_ASAP7_75t_R   167.076  18.360
spare_buf_7      BUFx2_ASAP7_75t_R     169.830  18.360
spare_dff_8      DFFHQNx1_ASAP7_75t_R  167.616  17.010
spare_inv_10     INVx1_ASAP7_75t_R     169.128  18.090
spare_nand2_11   NAND2x1_ASAP7_75t_R   170.100  18.360
spare_nor2_11    NOR2x1_ASAP7_75t_R    167.670  17.820
spare_oa21_5     OA21x2_ASAP7_75t_R    167.238  18.360
spare_oa22_4     OA22x2_ASAP7_75t_R    170.100  18.090
spare_tie_12     TIELOx1_ASAP7_75t_R   176.742  17.820
spare_ao21_6     AO21x1_ASAP7_75t_R    180.900  18.360
spare_ao22_7     AO22x1_ASAP7_75t_R    177.012  18.360
spare_dff_9      DFFHQNx1_ASAP7_75t_R  177.498  18.360
spare_nand2_12   NAND2x1_ASAP7_75t_R   178.038  18.630
spare_nor2_12    NOR2x1_ASAP7_75t_R    178.362  18.630
spare_oa21_6     OA21x2_ASAP7_75t_R    180.522  18.090
spare_tie_13     TIELOx1_ASAP7_75t_R   187.542  7.290
spare_ao22_8     AO22x1_ASAP7_75t_R    188.568  7.290
spare_buf_8      BUFx2_ASAP7_75t_R     187.866  7.560
spare_dff_10     DFFHQNx1_ASAP7_75t_R  188.136  7.560
spare_inv_11     INVx1_ASAP7_75t_R     187.704  7.290
spare_inv_12     INVx1_ASAP7_75t_R     190.188  8.370
spare_nand2_13   NAND2x1_ASAP7_75t_R   187.866  7.290
spare_nor2_13    NOR2x1_ASAP7_75t_R    188.190  7.290
spare_tie_14     TIELOx1_ASAP7_75t_R   198.558  7.020
spare_ao21_7     AO21x1_ASAP7_75t_R    198.720  7.020
spare_buf_9      BUFx2_ASAP7_75t_R     199.476  7.290
spare_nand2_14   NAND2x1_ASAP7_75t_R   197.910  7.560
spare_nor2_14    NOR2x1_ASAP7_75t_R    198.396  7.290
spare_oa21_7     OA21x2_ASAP7_75t_R    200.124  7.560
spare_oa22_5     OA22x2_ASAP7_75t_R    199.746  7.290
spare_tie_15     TIELOx1_ASAP7_75t_R   187.650  18.090
spare_ao22_9     AO22x1_ASAP7_75t_R    187.812  18.090
spare_dff_11     DFFHQNx1_ASAP7_75t_R  188.406  19.440
spare_inv_13     INVx1_ASAP7_75t_R     188.946  18.630
spare_nand2_15   NAND2x1_ASAP7_75t_R   189.054  18.090
spare_nand2_16   NAND2x1_ASAP7_75t_R   189.972  18.900
spare_nor2_15    NOR2x1_ASAP7_75t_R    188.892  18.360
spare_tie_16     TIELOx1_ASAP7_75t_R   197.802  18.630
spare_ao21_8     AO21x1_ASAP7_75t_R    200.610  18.360
spare_ao22_10    AO22x1_ASAP7_75t_R    198.828  18.900
spare_buf_10     BUFx2_ASAP7_75t_R     198.774  18.090
spare_dff_12     DFFHQNx1_ASAP7_75t_R  197.640  17.820
spare_inv_14     INVx1_ASAP7_75t_R     197.856  18.360
spare_nor2_16    NOR2x1_ASAP7_75t_R    197.532  18.360
spare_oa21_8     OA21x2_ASAP7_75t_R    200.934  18.360
spare_tie_17     TIELOx1_ASAP7_75t_R   212.706  12.960
spare_buf_11     BUFx2_ASAP7_75t_R     215.298  12.960
spare_dff_13     DFFHQNx1_ASAP7_75t_R  214.218  12.960
spare_inv_15     INVx1_ASAP7_75t_R     214.056  12.960
spare_nand2_17   NAND2x1_ASAP7_75t_R   213.408  12.960
spare_nor2_17    NOR2x1_ASAP7_75t_R    213.732  12.960
spare_oa22_6     OA22x2_ASAP7_75t_R    212.868  12.960
spare_tie_18     TIELOx1_ASAP7_75t_R   112.320  34.830
spare_ao21_9     AO21x1_ASAP7_75t_R    113.508  34.830
spare_ao22_11    AO22x1_ASAP7_75t_R    112.536  35.640
spare_inv_16     INVx1_ASAP7_75t_R     113.346  35.370
spare_nand2_18   NAND2x1_ASAP7_75t_R   113.022  35.640
spare_nor2_18    NOR2x1_ASAP7_75t_R    113.076  34.830
spare_oa21_9     OA21x2_ASAP7_75t_R    113.832  34.830
spare_tie_19     TIELOx1_ASAP7_75t_R   126.684  28.890
spare_ao22_12    AO22x1_ASAP7_75t_R    129.492  28.890
spare_buf_12     BUFx2_ASAP7_75t_R     129.222  28.890
spare_dff_14     DFFHQNx1_ASAP7_75t_R  126.846  28.890
spare_inv_17     INVx1_ASAP7_75t_R     128.898  28.890
spare_nand2_19   NAND2x1_ASAP7_75t_R   127.926  28.890
spare_nor2_19    NOR2x1_ASAP7_75t_R    128.142  29.430
spare_oa22_7     OA22x2_ASAP7_75t_R    128.466  29.430
spare_tie_20     TIELOx1_ASAP7_75t_R   138.456  28.890
spare_ao21_10    AO21x1_ASAP7_75t_R    138.888  28.890
spare_dff_15     DFFHQNx1_ASAP7_75t_R  137.808  29.160
spare_inv_18     INVx1_ASAP7_75t_R     139.698  29.160
spare_nand2_20   NAND2x1_ASAP7_75t_R   137.052  28.620
spare_nor2_20    NOR2x1_ASAP7_75t_R    136.782  28.890
spare_oa21_10    OA21x2_ASAP7_75t_R    139.212  29.430
spare_tie_21     TIELOx1_ASAP7_75t_R   126.846  39.960
spare_ao22_13    AO22x1_ASAP7_75t_R    127.818  40.500
spare_buf_13     BUFx2_ASAP7_75t_R     128.196  40.230
spare_dff_16     DFFHQNx1_ASAP7_75t_R  129.492  39.960
spare_inv_19     INVx1_ASAP7_75t_R     129.222  40.230
spare_nand2_21   NAND2x1_ASAP7_75t_R   127.008  39.960
spare_nor2_21    NOR2x1_ASAP7_75t_R    127.278  39.690
spare_tie_22     TIELOx1_ASAP7_75t_R   136.674  39.960
spare_ao21_11    AO21x1_ASAP7_75t_R    139.752  37.800
spare_ao22_14    AO22x1_ASAP7_75t_R    140.346  40.500
spare_buf_14     BUFx2_ASAP7_75t_R     139.860  40.230
spare_nand2_22   NAND2x1_ASAP7_75t_R   136.836  38.880
spare_nor2_22    NOR2x1_ASAP7_75t_R    135.648  40.230
spare_oa21_11    OA21x2_ASAP7_75t_R    140.130  40.230
spare_oa22_8     OA22x2_ASAP7_75t_R    136.566  40.500
spare_tie_23     TIELOx1_ASAP7_75t_R   146.988  29.430
spare_dff_17     DFFHQNx1_ASAP7_75t_R  147.258  30.510
spare_inv_20     INVx1_ASAP7_75t_R     148.554  29.700
spare_nand2_23   NAND2x1_ASAP7_75t_R   148.716  29.700
spare_nand2_24   NAND2x1_ASAP7_75t_R   149.202  28.620
spare_nor2_23    NOR2x1_ASAP7_75t_R    148.878  28.620
spare_nor2_24    NOR2x1_ASAP7_75t_R    149.526  28.620
spare_tie_24     TIELOx1_ASAP7_75t_R   157.248  28.350
spare_ao21_12    AO21x1_ASAP7_75t_R    159.516  29.700
spare_ao22_15    AO22x1_ASAP7_75t_R    159.732  28.890
spare_buf_15     BUFx2_ASAP7_75t_R     159.570  28.620
spare_dff_18     DFFHQNx1_ASAP7_75t_R  154.386  27.810
spare_inv_21     INVx1_ASAP7_75t_R     157.194  28.620
spare_oa21_12    OA21x2_ASAP7_75t_R    160.218  28.890
spare_tie_25     TIELOx1_ASAP7_75t_R   146.772  40.230
spare_ao22_16    AO22x1_ASAP7_75t_R    149.418  40.770
spare_buf_16     BUFx2_ASAP7_75t_R     149.364  39.690
spare_dff_19     DFFHQNx1_ASAP7_75t_R  148.392  40.230
spare_inv_22     INVx1_ASAP7_75t_R     147.960  40.500
spare_nand2_25   NAND2x1_ASAP7_75t_R   147.474  39.960
spare_nor2_25    NOR2x1_ASAP7_75t_R    147.582  40.770
spare_oa22_9     OA22x2_ASAP7_75t_R    146.934  40.500
spare_tie_26     TIELOx1_ASAP7_75t_R   157.302  40.230
spare_ao21_13    AO21x1_ASAP7_75t_R    158.274  40.770
spare_dff_20     DFFHQNx1_ASAP7_75t_R  158.166  40.500
spare_inv_23     INVx1_ASAP7_75t_R     158.004  40.500
spare_nand2_26   NAND2x1_ASAP7_75t_R   157.356  40.770
spare_nor2_26    NOR2x1_ASAP7_75t_R    157.518  41.040
spare_oa21_13    OA21x2_ASAP7_75t_R    158.328  39.960
spare_tie_27     TIELOx1_ASAP7_75t_R   167.238  29.430
spare_ao22_17    AO22x1_ASAP7_75t_R    169.182  29.430
spare_buf_17     BUFx2_ASAP7_75t_R     168.912  29.430
spare_inv_24     INVx1_ASAP7_75t_R     169.074  28.890
spare_nand2_27   NAND2x1_ASAP7_75t_R   168.102  28.890
spare_nand2_28   NAND2x1_ASAP7_75t_R   169.236  28.890
spare_nor2_27    NOR2x1_ASAP7_75t_R    167.724  29.430
spare_oa22_10    OA22x2_ASAP7_75t_R    168.048  29.430
spare_tie_28     TIELOx1_ASAP7_75t_R   177.390  29.160
spare_ao21_14    AO21x1_ASAP7_75t_R    178.254  29.160
spare_dff_21     DFFHQNx1_ASAP7_75t_R  177.552  29.700
spare_inv_25     INVx1_ASAP7_75t_R     179.064  28.890
spare_nand2_29   NAND2x1_ASAP7_75t_R   178.740  28.890
spare_nor2_28    NOR2x1_ASAP7_75t_R    177.552  29.160
spare_oa21_14    OA21x2_ASAP7_75t_R    178.902  29.160
spare_tie_29     TIELOx1_ASAP7_75t_R   167.292  39.960
spare_ao22_18    AO22x1_ASAP7_75t_R    168.048  40.230
spare_buf_18     BUFx2_ASAP7_75t_R     168.534  40.230
spare_dff_22     DFFHQNx1_ASAP7_75t_R  168.696  42.120
spare_inv_26     INVx1_ASAP7_75t_R     168.804  40.230
spare_nand2_30   NAND2x1_ASAP7_75t_R   169.290  39.960
spare_nor2_29    NOR2x1_ASAP7_75t_R    167.454  39.960
spare_tie_30     TIELOx1_ASAP7_75t_R   177.012  40.500
spare_ao21_15    AO21x1_ASAP7_75t_R    178.092  40.230
spare_ao22_19    AO22x1_ASAP7_75t_R    179.010  39.960
spare_buf_19     BUFx2_ASAP7_75t_R     178.794  40.230
spare_dff_23     DFFHQNx1_ASAP7_75t_R  177.930  39.960
spare_nor2_30    NOR2x1_ASAP7_75t_R    177.174  40.230
spare_oa21_15    OA21x2_ASAP7_75t_R    178.416  40.230
spare_oa22_11    OA22x2_ASAP7_75t_R    177.498  40.500
spare_tie_31     TIELOx1_ASAP7_75t_R   188.082  28.890
spare_inv_27     INVx1_ASAP7_75t_R     187.920  28.890
spare_inv_28     INVx1_ASAP7_75t_R     189.594  28.890
spare_nand2_31   NAND2x1_ASAP7_75t_R   188.730  29.430
spare_nand2_32   NAND2x1_ASAP7_75t_R   189.378  29.430
spare_nor2_31    NOR2x1_ASAP7_75t_R    188.730  29.160
spare_nor2_32    NOR2x1_ASAP7_75t_R    189.324  28.620
spare_tie_32     TIELOx1_ASAP7_75t_R   197.748  28.620
spare_ao21_16    AO21x1_ASAP7_75t_R    199.800  28.890
spare_ao22_20    AO22x1_ASAP7_75t_R    199.368  29.160
spare_buf_20     BUFx2_ASAP7_75t_R     197.640  29.700
spare_dff_24     DFFHQNx1_ASAP7_75t_R  198.828  29.430
spare_oa21_16    OA21x2_ASAP7_75t_R    199.854  29.160
spare_oa22_12    OA22x2_ASAP7_75t_R    199.908  29.430
spare_tie_33     TIELOx1_ASAP7_75t_R   188.784  41.040
spare_ao22_21    AO22x1_ASAP7_75t_R    189.648  40.500
spare_buf_21     BUFx2_ASAP7_75t_R     188.892  40.500
spare_dff_25     DFFHQNx1_ASAP7_75t_R  188.568  39.960
spare_inv_29     INVx1_ASAP7_75t_R     188.136  40.500
spare_nand2_33   NAND2x1_ASAP7_75t_R   187.326  40.230
spare_nand2_34   NAND2x1_ASAP7_75t_R   190.134  40.500
spare_nor2_33    NOR2x1_ASAP7_75t_R    188.244  40.230
spare_tie_34     TIELOx1_ASAP7_75t_R   197.910  39.960
spare_ao21_17    AO21x1_ASAP7_75t_R    197.262  39.960
spare_dff_26     DFFHQNx1_ASAP7_75t_R  198.720  41.580
spare_inv_30     INVx1_ASAP7_75t_R     198.234  41.040
spare_nand2_35   NAND2x1_ASAP7_75t_R   198.990  39.960
spare_nor2_34    NOR2x1_ASAP7_75t_R    196.884  40.230
spare_oa21_17    OA21x2_ASAP7_75t_R    198.720  40.500
spare_tie_35     TIELOx1_ASAP7_75t_R   209.574  28.620
spare_ao22_22    AO22x1_ASAP7_75t_R    209.844  28.620
spare_buf_22     BUFx2_ASAP7_75t_R     209.034  29.160
spare_inv_31     INVx1_ASAP7_75t_R     210.438  28.890
spare_nand2_36   NAND2x1_ASAP7_75t_R   210.600  28.890
spare_nor2_35    NOR2x1_ASAP7_75t_R    208.440  28.890
spare_oa22_13    OA22x2_ASAP7_75t_R    209.034  28.620
spare_tie_36     TIELOx1_ASAP7_75t_R   219.078  28.890
spare_ao21_18    AO21x1_ASAP7_75t_R    218.970  28.620
spare_dff_27     DFFHQNx1_ASAP7_75t_R  216.216  28.890
spare_inv_32     INVx1_ASAP7_75t_R     220.266  29.160
spare_nand2_37   NAND2x1_ASAP7_75t_R   220.914  29.430
spare_nor2_36    NOR2x1_ASAP7_75t_R    216.864  28.620
spare_nor2_37    NOR2x1_ASAP7_75t_R    220.968  28.890
spare_oa21_18    OA21x2_ASAP7_75t_R    219.240  29.160
spare_tie_37     TIELOx1_ASAP7_75t_R   207.684  40.230
spare_ao22_23    AO22x1_ASAP7_75t_R    208.116  40.230
spare_buf_23     BUFx2_ASAP7_75t_R     207.846  40.230
spare_dff_28     DFFHQNx1_ASAP7_75t_R  208.602  40.230
spare_inv_33     INVx1_ASAP7_75t_R     209.682  40.230
spare_nand2_38   NAND2x1_ASAP7_75t_R   209.844  40.230
spare_nor2_38    NOR2x1_ASAP7_75t_R    210.168  40.230
spare_tie_38     TIELOx1_ASAP7_75t_R   218.430  39.150
spare_ao21_19    AO21x1_ASAP7_75t_R    217.890  40.500
spare_ao22_24    AO22x1_ASAP7_75t_R    221.670  39.960
spare_buf_24     BUFx2_ASAP7_75t_R     218.592  39.150
spare_dff_29     DFFHQNx1_ASAP7_75t_R  222.858  40.500
spare_oa21_19    OA21x2_ASAP7_75t_R    218.052  39.150
spare_oa22_14    OA22x2_ASAP7_75t_R    218.484  40.500
spare_tie_39     TIELOx1_ASAP7_75t_R   10.638   56.700
spare_dff_30     DFFHQNx1_ASAP7_75t_R  12.420   56.700
spare_inv_34     INVx1_ASAP7_75t_R     10.800   56.700
spare_inv_35     INVx1_ASAP7_75t_R     12.258   56.700
spare_nand2_39   NAND2x1_ASAP7_75t_R   10.962   56.700
spare_nand2_40   NAND2x1_ASAP7_75t_R   11.610   56.700
spare_nor2_39    NOR2x1_ASAP7_75t_R    11.286   56.700
spare_nor2_40    NOR2x1_ASAP7_75t_R    11.934   56.700
spare_tie_40     TIELOx1_ASAP7_75t_R   25.974   51.840
spare_ao21_20    AO21x1_ASAP7_75t_R    26.190   51.300
spare_ao22_25    AO22x1_ASAP7_75t_R    26.406   51.030
spare_buf_25     BUFx2_ASAP7_75t_R     25.920   51.300
spare_nand2_41   NAND2x1_ASAP7_75t_R   27.162   50.760
spare_oa21_20    OA21x2_ASAP7_75t_R    27.216   52.110
spare_oa22_15    OA22x2_ASAP7_75t_R    26.622   50.760
spare_tie_41     TIELOx1_ASAP7_75t_R   36.180   50.490
spare_ao22_26    AO22x1_ASAP7_75t_R    38.232   50.490
spare_buf_26     BUFx2_ASAP7_75t_R     36.612   50.760
spare_dff_31     DFFHQNx1_ASAP7_75t_R  36.342   50.490
spare_inv_36     INVx1_ASAP7_75t_R     36.450   50.760
spare_nand2_42   NAND2x1_ASAP7_75t_R   38.610   50.760
spare_nor2_41    NOR2x1_ASAP7_75t_R    36.126   50.760
spare_nor2_42    NOR2x1_ASAP7_75t_R    38.934   50.760
spare_tie_42     TIELOx1_ASAP7_75t_R   26.676   61.560
spare_ao21_21    AO21x1_ASAP7_75t_R    27.216   61.290
spare_dff_32     DFFHQNx1_ASAP7_75t_R  26.838   61.560
spare_inv_37     INVx1_ASAP7_75t_R     27.054   61.290
spare_nand2_43   NAND2x1_ASAP7_75t_R   28.134   62.910
spare_nor2_43    NOR2x1_ASAP7_75t_R    27.918   61.560
spare_oa21_21    OA21x2_ASAP7_75t_R    26.568   61.830
spare_tie_43     TIELOx1_ASAP7_75t_R   36.774   61.560
spare_ao22_27    AO22x1_ASAP7_75t_R    37.692   62.910
spare_buf_27     BUFx2_ASAP7_75t_R     37.260   62.640
spare_inv_38     INVx1_ASAP7_75t_R     36.936   61.560
spare_nand2_44   NAND2x1_ASAP7_75t_R   38.826   61.830
spare_nor2_44    NOR2x1_ASAP7_75t_R    38.502   61.830
spare_oa22_16    OA22x2_ASAP7_75t_R    36.774   62.370
spare_tie_44     TIELOx1_ASAP7_75t_R   46.332   50.490
spare_ao21_22    AO21x1_ASAP7_75t_R    46.386   51.300
spare_buf_28     BUFx2_ASAP7_75t_R     48.654   50.490
spare_dff_33     DFFHQNx1_ASAP7_75t_R  46.224   52.380
spare_inv_39     INVx1_ASAP7_75t_R     46.818   51.300
spare_nand2_45   NAND2x1_ASAP7_75t_R   48.114   51.840
spare_nor2_45    NOR2x1_ASAP7_75t_R    48.330   50.490
spare_oa21_22    OA21x2_ASAP7_75t_R    47.412   51.840
spare_tie_45     TIELOx1_ASAP7_75t_R   56.052   51.840
spare_ao22_28    AO22x1_ASAP7_75t_R    56.430   50.760
spare_dff_34     DFFHQNx1_ASAP7_75t_R  54.972   51.840
spare_inv_40     INVx1_ASAP7_75t_R     57.456   51.840
spare_nand2_46   NAND2x1_ASAP7_75t_R   57.834   51.570
spare_nor2_46    NOR2x1_ASAP7_75t_R    58.482   51.030
spare_oa22_17    OA22x2_ASAP7_75t_R    58.860   50.760
spare_tie_46     TIELOx1_ASAP7_75t_R   44.928   61.830
spare_ao21_23    AO21x1_ASAP7_75t_R    44.604   61.830
spare_ao22_29    AO22x1_ASAP7_75t_R    48.384   61.830
spare_buf_29     BUFx2_ASAP7_75t_R     48.276   62.100
spare_dff_35     DFFHQNx1_ASAP7_75t_R  48.546   62.100
spare_inv_41     INVx1_ASAP7_75t_R     48.708   62.370
spare_oa21_23    OA21x2_ASAP7_75t_R    44.874   62.100
spare_tie_47     TIELOx1_ASAP7_75t_R   56.322   62.100
spare_buf_30     BUFx2_ASAP7_75t_R     58.752   62.910
spare_dff_36     DFFHQNx1_ASAP7_75t_R  55.890   61.830
spare_inv_42     INVx1_ASAP7_75t_R     57.510   61.830
spare_nand2_47   NAND2x1_ASAP7_75t_R   56.214   62.910
spare_nand2_48   NAND2x1_ASAP7_75t_R   56.484   62.100
spare_nor2_47    NOR2x1_ASAP7_75t_R    56.754   62.910
spare_nor2_48    NOR2x1_ASAP7_75t_R    57.294   62.370
spare_tie_48     TIELOx1_ASAP7_75t_R   66.906   50.760
spare_ao21_24    AO21x1_ASAP7_75t_R    66.258   51.030
spare_ao22_30    AO22x1_ASAP7_75t_R    67.284   50.220
spare_nand2_49   NAND2x1_ASAP7_75t_R   68.256   51.570
spare_nor2_49    NOR2x1_ASAP7_75t_R    68.580   51.570
spare_oa21_24    OA21x2_ASAP7_75t_R    67.446   51.840
spare_oa22_18    OA22x2_ASAP7_75t_R    67.716   51.570
spare_tie_49     TIELOx1_ASAP7_75t_R   76.194   51.300
spare_ao22_31    AO22x1_ASAP7_75t_R    77.544   51.030
spare_buf_31     BUFx2_ASAP7_75t_R     77.382   50.760
spare_dff_37     DFFHQNx1_ASAP7_75t_R  75.978   50.760
spare_inv_43     INVx1_ASAP7_75t_R     76.572   51.030
spare_nand2_50   NAND2x1_ASAP7_75t_R   78.030   50.760
spare_nor2_50    NOR2x1_ASAP7_75t_R    78.408   51.300
spare_tie_50     TIELOx1_ASAP7_75t_R   65.664   62.640
spare_ao21_25    AO21x1_ASAP7_75t_R    65.772   62.370
spare_dff_38     DFFHQNx1_ASAP7_75t_R  66.906   63.990
spare_inv_44     INVx1_ASAP7_75t_R     65.610   62.370
spare_nand2_51   NAND2x1_ASAP7_75t_R   68.202   62.370
spare_nor2_51    NOR2x1_ASAP7_75t_R    68.418   61.560
spare_oa21_25    OA21x2_ASAP7_75t_R    66.528   62.100
spare_oa22_19    OA22x2_ASAP7_75t_R    69.498   62.370
spare_tie_51     TIELOx1_ASAP7_75t_R   75.924   62.370
spare_ao22_32    AO22x1_ASAP7_75t_R    77.760   62.100
spare_buf_32     BUFx2_ASAP7_75t_R     77.490   62.100
spare_dff_39     DFFHQNx1_ASAP7_75t_R  77.598   61.290
spare_inv_45     INVx1_ASAP7_75t_R     76.086   62.370
spare_nand2_52   NAND2x1_ASAP7_75t_R   77.436   61.560
spare_nor2_52    NOR2x1_ASAP7_75t_R    77.760   61.560
spare_tie_52     TIELOx1_ASAP7_75t_R   86.940   50.220
spare_ao21_26    AO21x1_ASAP7_75t_R    87.210   50.490
spare_buf_33     BUFx2_ASAP7_75t_R     88.614   51.840
spare_inv_46     INVx1_ASAP7_75t_R     87.750   51.570
spare_nand2_53   NAND2x1_ASAP7_75t_R   87.912   51.570
spare_nor2_53    NOR2x1_ASAP7_75t_R    88.236   50.220
spare_oa21_26    OA21x2_ASAP7_75t_R    87.426   51.300
spare_tie_53     TIELOx1_ASAP7_75t_R   96.228   51.300
spare_ao21_27    AO21x1_ASAP7_75t_R    99.954   51.300
spare_ao22_33    AO22x1_ASAP7_75t_R    96.714   51.840
spare_dff_40     DFFHQNx1_ASAP7_75t_R  98.874   51.300
spare_inv_47     INVx1_ASAP7_75t_R     97.362   51.300
spare_nand2_54   NAND2x1_ASAP7_75t_R   97.524   51.300
spare_nor2_54    NOR2x1_ASAP7_75t_R    98.064   51.030
spare_oa22_20    OA22x2_ASAP7_75t_R    98.874   50.490
spare_tie_54     TIELOx1_ASAP7_75t_R   86.292   62.100
spare_ao22_34    AO22x1_ASAP7_75t_R    87.102   61.560
spare_buf_34     BUFx2_ASAP7_75t_R     86.940   61.830
spare_dff_41     DFFHQNx1_ASAP7_75t_R  86.346   62.910
spare_inv_48     INVx1_ASAP7_75t_R     88.776   62.370
spare_nand2_55   NAND2x1_ASAP7_75t_R   88.992   62.100
spare_oa21_27    OA21x2_ASAP7_75t_R    86.022   61.560
spare_tie_55     TIELOx1_ASAP7_75t_R   96.174   61.560
spare_ao22_35    AO22x1_ASAP7_75t_R    99.414   62.100
spare_buf_35     BUFx2_ASAP7_75t_R     98.280   62.100
spare_dff_42     DFFHQNx1_ASAP7_75t_R  97.578   63.720
spare_inv_49     INVx1_ASAP7_75t_R     97.740   62.370
spare_nand2_56   NAND2x1_ASAP7_75t_R   96.876   61.560
spare_nor2_55    NOR2x1_ASAP7_75t_R    95.580   61.560
spare_nor2_56    NOR2x1_ASAP7_75t_R    97.092   61.830
spare_tie_56     TIELOx1_ASAP7_75t_R   106.704  50.490
spare_ao21_28    AO21x1_ASAP7_75t_R    107.082  51.840
spare_inv_50     INVx1_ASAP7_75t_R     108.324  51.030
spare_nand2_57   NAND2x1_ASAP7_75t_R   108.216  50.760
spare_nor2_57    NOR2x1_ASAP7_75t_R    108.486  51.030
spare_oa21_28    OA21x2_ASAP7_75t_R    107.406  51.030
spare_oa22_21    OA22x2_ASAP7_75t_R    107.784  51.030
spare_tie_57     TIELOx1_ASAP7_75t_R   116.478  51.030
spare_ao22_36    AO22x1_ASAP7_75t_R    118.800  51.030
spare_buf_36     BUFx2_ASAP7_75t_R     118.152  51.030
spare_dff_43     DFFHQNx1_ASAP7_75t_R  116.964  50.220
spare_inv_51     INVx1_ASAP7_75t_R     119.880  51.030
spare_nand2_58   NAND2x1_ASAP7_75t_R   118.800  50.760
spare_nor2_58    NOR2x1_ASAP7_75t_R    119.556  51.030
spare_tie_58     TIELOx1_ASAP7_75t_R   105.678  62.100
spare_ao21_29    AO21x1_ASAP7_75t_R    105.840  62.100
spare_dff_44     DFFHQNx1_ASAP7_75t_R  107.352  62.370
spare_inv_52     INVx1_ASAP7_75t_R     109.890  62.100
spare_nand2_59   NAND2x1_ASAP7_75t_R   108.324  61.830
spare_nor2_59    NOR2x1_ASAP7_75t_R    108.648  61.830
spare_oa21_29    OA21x2_ASAP7_75t_R    107.190  62.910
spare_oa22_22    OA22x2_ASAP7_75t_R    108.810  62.370
spare_tie_59     TIELOx1_ASAP7_75t_R   116.532  62.100
spare_ao21_30    AO21x1_ASAP7_75t_R    119.340  62.370
spare_ao22_37    AO22x1_ASAP7_75t_R    117.126  61.290
spare_buf_37     BUFx2_ASAP7_75t_R     116.694  62.100
spare_dff_45     DFFHQNx1_ASAP7_75t_R  118.800  62.100
spare_nand2_60   NAND2x1_ASAP7_75t_R   117.450  62.370
spare_nor2_60    NOR2x1_ASAP7_75t_R    117.180  62.100
spare_tie_60     TIELOx1_ASAP7_75t_R   126.900  51.030
spare_ao22_38    AO22x1_ASAP7_75t_R    128.520  51.030
spare_buf_38     BUFx2_ASAP7_75t_R     128.898  50.760
spare_inv_53     INVx1_ASAP7_75t_R     127.926  51.030
spare_nand2_61   NAND2x1_ASAP7_75t_R   127.062  51.030
spare_nor2_61    NOR2x1_ASAP7_75t_R    128.790  51.840
spare_oa21_30    OA21x2_ASAP7_75t_R    128.088  51.030
spare_tie_61     TIELOx1_ASAP7_75t_R   136.728  51.030
spare_ao21_31    AO21x1_ASAP7_75t_R    139.536  49.950
spare_dff_46     DFFHQNx1_ASAP7_75t_R  136.890  51.030
spare_inv_54     INVx1_ASAP7_75t_R     137.970  51.030
spare_nand2_62   NAND2x1_ASAP7_75t_R   138.132  51.030
spare_nor2_62    NOR2x1_ASAP7_75t_R    139.050  51.030
spare_oa21_31    OA21x2_ASAP7_75t_R    139.914  51.030
spare_oa22_23    OA22x2_ASAP7_75t_R    138.618  51.570
spare_tie_62     TIELOx1_ASAP7_75t_R   126.846  62.100
spare_ao22_39    AO22x1_ASAP7_75t_R    127.278  62.100
spare_buf_39     BUFx2_ASAP7_75t_R     127.008  62.100
spare_dff_47     DFFHQNx1_ASAP7_75t_R  127.764  62.370
spare_inv_55     INVx1_ASAP7_75t_R     128.844  61.830
spare_nand2_63   NAND2x1_ASAP7_75t_R   128.952  62.100
spare_nor2_63    NOR2x1_ASAP7_75t_R    129.330  62.370
spare_tie_63     TIELOx1_ASAP7_75t_R   136.836  62.100
spare_ao22_40    AO22x1_ASAP7_75t_R    139.590  61.290
spare_buf_40     BUFx2_ASAP7_75t_R     139.158  62.100
spare_dff_48     DFFHQNx1_ASAP7_75t_R  136.674  61.830
spare_inv_56     INVx1_ASAP7_75t_R     138.672  62.100
spare_nand2_64   NAND2x1_ASAP7_75t_R   136.998  62.100
spare_nor2_64    NOR2x1_ASAP7_75t_R    137.430  62.640
spare_tie_64     TIELOx1_ASAP7_75t_R   151.848  56.700
spare_ao21_32    AO21x1_ASAP7_75t_R    152.010  56.700
spare_dff_49     DFFHQNx1_ASAP7_75t_R  154.170  57.780
spare_inv_57     INVx1_ASAP7_75t_R     153.630  56.700
spare_nand2_65   NAND2x1_ASAP7_75t_R   152.712  57.240
spare_nor2_65    NOR2x1_ASAP7_75t_R    153.684  57.240
spare_oa21_32    OA21x2_ASAP7_75t_R    152.334  56.700
spare_oa22_24    OA22x2_ASAP7_75t_R    152.712  56.700
spare_tie_65     TIELOx1_ASAP7_75t_R   172.746  57.240
spare_ao21_33    AO21x1_ASAP7_75t_R    174.420  56.700
spare_ao22_41    AO22x1_ASAP7_75t_R    172.908  57.240
spare_buf_41     BUFx2_ASAP7_75t_R     172.800  56.700
spare_inv_58     INVx1_ASAP7_75t_R     174.258  56.970
spare_nand2_66   NAND2x1_ASAP7_75t_R   173.826  56.430
spare_nor2_66    NOR2x1_ASAP7_75t_R    174.150  56.430
spare_tie_66     TIELOx1_ASAP7_75t_R   188.352  51.300
spare_dff_50     DFFHQNx1_ASAP7_75t_R  187.920  50.760
spare_inv_59     INVx1_ASAP7_75t_R     190.026  51.300
spare_nand2_67   NAND2x1_ASAP7_75t_R   189.432  50.760
spare_nor2_67    NOR2x1_ASAP7_75t_R    189.054  51.570
spare_oa21_33    OA21x2_ASAP7_75t_R    187.542  51.030
spare_oa22_25    OA22x2_ASAP7_75t_R    190.080  50.760
spare_tie_67     TIELOx1_ASAP7_75t_R   197.316  51.840
spare_ao21_34    AO21x1_ASAP7_75t_R    200.178  51.570
spare_ao22_42    AO22x1_ASAP7_75t_R    197.478  51.840
spare_buf_42     BUFx2_ASAP7_75t_R     196.884  51.300
spare_dff_51     DFFHQNx1_ASAP7_75t_R  199.098  51.570
spare_nand2_68   NAND2x1_ASAP7_75t_R   198.990  50.760
spare_nor2_68    NOR2x1_ASAP7_75t_R    199.314  50.760
spare_oa21_34    OA21x2_ASAP7_75t_R    200.286  51.300
spare_tie_68     TIELOx1_ASAP7_75t_R   187.812  62.100
spare_ao22_43    AO22x1_ASAP7_75t_R    188.082  62.370
spare_buf_43     BUFx2_ASAP7_75t_R     187.812  62.370
spare_dff_52     DFFHQNx1_ASAP7_75t_R  189.378  61.560
spare_inv_60     INVx1_ASAP7_75t_R     187.758  61.290
spare_nand2_69   NAND2x1_ASAP7_75t_R   187.920  62.640
spare_nor2_69    NOR2x1_ASAP7_75t_R    188.136  61.290
spare_tie_69     TIELOx1_ASAP7_75t_R   197.586  61.830
spare_ao21_35    AO21x1_ASAP7_75t_R    199.098  62.910
spare_buf_44     BUFx2_ASAP7_75t_R     199.962  61.290
spare_inv_61     INVx1_ASAP7_75t_R     197.802  61.560
spare_nand2_70   NAND2x1_ASAP7_75t_R   197.748  61.830
spare_nor2_70    NOR2x1_ASAP7_75t_R    198.072  61.830
spare_oa21_35    OA21x2_ASAP7_75t_R    199.530  62.370
spare_oa22_26    OA22x2_ASAP7_75t_R    198.882  62.100
spare_tie_70     TIELOx1_ASAP7_75t_R   207.630  51.030
spare_ao22_44    AO22x1_ASAP7_75t_R    207.792  51.030
spare_dff_53     DFFHQNx1_ASAP7_75t_R  208.278  51.030
spare_inv_62     INVx1_ASAP7_75t_R     209.358  51.030
spare_nand2_71   NAND2x1_ASAP7_75t_R   209.520  51.030
spare_nand2_72   NAND2x1_ASAP7_75t_R   210.168  51.030
spare_nor2_71    NOR2x1_ASAP7_75t_R    209.844  51.030
spare_tie_71     TIELOx1_ASAP7_75t_R   217.512  51.030
spare_ao21_36    AO21x1_ASAP7_75t_R    221.076  51.300
spare_ao22_45    AO22x1_ASAP7_75t_R    219.078  51.300
spare_buf_45     BUFx2_ASAP7_75t_R     218.484  51.030
spare_dff_54     DFFHQNx1_ASAP7_75t_R  217.404  50.490
spare_inv_63     INVx1_ASAP7_75t_R     218.322  51.030
spare_nor2_72    NOR2x1_ASAP7_75t_R    217.998  51.030
spare_tie_72     TIELOx1_ASAP7_75t_R   207.306  61.560
spare_buf_46     BUFx2_ASAP7_75t_R     210.006  61.830
spare_dff_55     DFFHQNx1_ASAP7_75t_R  209.034  61.560
spare_inv_64     INVx1_ASAP7_75t_R     209.412  61.830
spare_nand2_73   NAND2x1_ASAP7_75t_R   208.548  61.560
spare_nor2_73    NOR2x1_ASAP7_75t_R    208.440  62.370
spare_oa21_36    OA21x2_ASAP7_75t_R    208.116  62.100
spare_oa22_27    OA22x2_ASAP7_75t_R    207.900  62.640
spare_tie_73     TIELOx1_ASAP7_75t_R   217.674  62.100
spare_ao21_37    AO21x1_ASAP7_75t_R    219.564  62.100
spare_ao22_46    AO22x1_ASAP7_75t_R    217.998  62.370
spare_inv_65     INVx1_ASAP7_75t_R     219.402  61.830
spare_nand2_74   NAND2x1_ASAP7_75t_R   218.754  62.370
spare_nor2_74    NOR2x1_ASAP7_75t_R    219.186  62.100
spare_oa21_37    OA21x2_ASAP7_75t_R    219.888  62.100
spare_tie_74     TIELOx1_ASAP7_75t_R   10.800   79.110
spare_buf_47     BUFx2_ASAP7_75t_R     12.528   78.840
spare_dff_56     DFFHQNx1_ASAP7_75t_R  10.854   78.300
spare_inv_66     INVx1_ASAP7_75t_R     12.960   78.570
spare_nand2_75   NAND2x1_ASAP7_75t_R   10.962   79.110
spare_nor2_75    NOR2x1_ASAP7_75t_R    12.204   78.840
spare_oa22_28    OA22x2_ASAP7_75t_R    11.934   78.300
spare_tie_75     TIELOx1_ASAP7_75t_R   25.542   73.440
spare_ao21_38    AO21x1_ASAP7_75t_R    27.972   72.090
spare_ao22_47    AO22x1_ASAP7_75t_R    25.704   73.440
spare_dff_57     DFFHQNx1_ASAP7_75t_R  25.650   73.980
spare_inv_67     INVx1_ASAP7_75t_R     28.782   73.440
spare_nand2_76   NAND2x1_ASAP7_75t_R   26.136   73.710
spare_nor2_76    NOR2x1_ASAP7_75t_R    27.054   72.630
spare_oa21_38    OA21x2_ASAP7_75t_R    28.404   73.440
spare_tie_76     TIELOx1_ASAP7_75t_R   35.856   72.630
spare_ao22_48    AO22x1_ASAP7_75t_R    36.774   72.900
spare_buf_48     BUFx2_ASAP7_75t_R     36.126   73.170
spare_dff_58     DFFHQNx1_ASAP7_75t_R  38.124   72.630
spare_inv_68     INVx1_ASAP7_75t_R     38.988   72.900
spare_nand2_77   NAND2x1_ASAP7_75t_R   36.018   72.630
spare_nor2_77    NOR2x1_ASAP7_75t_R    36.396   73.170
spare_tie_77     TIELOx1_ASAP7_75t_R   26.082   83.700
spare_ao21_39    AO21x1_ASAP7_75t_R    27.594   84.240
spare_buf_49     BUFx2_ASAP7_75t_R     28.188   83.700
spare_nand2_78   NAND2x1_ASAP7_75t_R   26.244   83.700
spare_nor2_78    NOR2x1_ASAP7_75t_R    26.568   83.970
spare_oa21_39    OA21x2_ASAP7_75t_R    27.972   83.970
spare_oa22_29    OA22x2_ASAP7_75t_R    27.054   83.970
spare_tie_78     TIELOx1_ASAP7_75t_R   36.666   83.970
spare_ao22_49    AO22x1_ASAP7_75t_R    35.910   83.160
spare_dff_59     DFFHQNx1_ASAP7_75t_R  36.504   85.050
spare_inv_69     INVx1_ASAP7_75t_R     37.098   84.510
spare_nand2_79   NAND2x1_ASAP7_75t_R   37.260   84.510
spare_nand2_80   NAND2x1_ASAP7_75t_R   38.070   84.780
spare_nor2_79    NOR2x1_ASAP7_75t_R    37.854   84.240
spare_nor2_80    NOR2x1_ASAP7_75t_R    37.584   84.510
spare_tie_79     TIELOx1_ASAP7_75t_R   45.468   73.440
spare_ao21_40    AO21x1_ASAP7_75t_R    47.682   72.090
spare_ao22_50    AO22x1_ASAP7_75t_R    48.168   72.360
spare_buf_50     BUFx2_ASAP7_75t_R     47.304   72.630
spare_dff_60     DFFHQNx1_ASAP7_75t_R  45.630   73.440
spare_inv_70     INVx1_ASAP7_75t_R     45.414   72.900
spare_oa21_40    OA21x2_ASAP7_75t_R    48.654   72.360
spare_tie_80     TIELOx1_ASAP7_75t_R   56.484   73.170
spare_buf_51     BUFx2_ASAP7_75t_R     57.078   73.170
spare_dff_61     DFFHQNx1_ASAP7_75t_R  57.186   72.090
spare_inv_71     INVx1_ASAP7_75t_R     57.780   72.900
spare_nand2_81   NAND2x1_ASAP7_75t_R   56.970   72.630
spare_nor2_81    NOR2x1_ASAP7_75t_R    57.294   72.630
spare_oa22_30    OA22x2_ASAP7_75t_R    55.566   72.630
spare_tie_81     TIELOx1_ASAP7_75t_R   45.468   83.700
spare_ao21_41    AO21x1_ASAP7_75t_R    47.250   83.700
spare_ao22_51    AO22x1_ASAP7_75t_R    45.522   84.780
spare_dff_62     DFFHQNx1_ASAP7_75t_R  46.818   84.780
spare_inv_72     INVx1_ASAP7_75t_R     47.196   83.970
spare_nand2_82   NAND2x1_ASAP7_75t_R   46.170   84.780
spare_nor2_82    NOR2x1_ASAP7_75t_R    46.926   83.700
spare_oa21_41    OA21x2_ASAP7_75t_R    47.412   83.970
spare_tie_82     TIELOx1_ASAP7_75t_R   56.646   83.970
spare_ao22_52    AO22x1_ASAP7_75t_R    58.914   84.240
spare_buf_52     BUFx2_ASAP7_75t_R     57.888   84.240
spare_inv_73     INVx1_ASAP7_75t_R     57.780   84.780
spare_nand2_83   NAND2x1_ASAP7_75t_R   56.916   84.780
spare_nor2_83    NOR2x1_ASAP7_75t_R    56.808   83.970
spare_oa22_31    OA22x2_ASAP7_75t_R    57.348   84.240
spare_tie_83     TIELOx1_ASAP7_75t_R   65.826   72.630
spare_ao21_42    AO21x1_ASAP7_75t_R    67.770   72.900
spare_dff_63     DFFHQNx1_ASAP7_75t_R  67.446   73.980
spare_inv_74     INVx1_ASAP7_75t_R     69.228   72.900
spare_nand2_84   NAND2x1_ASAP7_75t_R   65.988   72.630
spare_nand2_85   NAND2x1_ASAP7_75t_R   68.904   72.900
spare_nor2_84    NOR2x1_ASAP7_75t_R    66.744   72.630
spare_oa21_42    OA21x2_ASAP7_75t_R    68.094   72.900
spare_tie_84     TIELOx1_ASAP7_75t_R   76.356   72.630
spare_ao22_53    AO22x1_ASAP7_75t_R    76.626   73.440
spare_buf_53     BUFx2_ASAP7_75t_R     76.572   73.170
spare_dff_64     DFFHQNx1_ASAP7_75t_R  76.950   72.630
spare_inv_75     INVx1_ASAP7_75t_R     78.894   73.170
spare_nand2_86   NAND2x1_ASAP7_75t_R   78.786   73.440
spare_nor2_85    NOR2x1_ASAP7_75t_R    76.518   72.630
spare_tie_85     TIELOx1_ASAP7_75t_R   67.014   83.700
spare_ao21_43    AO21x1_ASAP7_75t_R    67.014   85.050
spare_ao22_54    AO22x1_ASAP7_75t_R    67.554   83.430
spare_buf_54     BUFx2_ASAP7_75t_R     68.040   83.430
spare_nor2_86    NOR2x1_ASAP7_75t_R    66.960   83.970
spare_oa21_43    OA21x2_ASAP7_75t_R    67.446   84.780
spare_oa22_32    OA22x2_ASAP7_75t_R    67.176   83.700
spare_tie_86     TIELOx1_ASAP7_75t_R   76.302   83.970
spare_dff_65     DFFHQNx1_ASAP7_75t_R  78.678   83.970
spare_inv_76     INVx1_ASAP7_75t_R     77.220   84.510
spare_inv_77     INVx1_ASAP7_75t_R     79.758   83.970
spare_nand2_87   NAND2x1_ASAP7_75t_R   77.220   83.430
spare_nand2_88   NAND2x1_ASAP7_75t_R   78.408   83.700
spare_nor2_87    NOR2x1_ASAP7_75t_R    77.490   83.700
spare_nor2_88    NOR2x1_ASAP7_75t_R    78.354   83.970
spare_tie_87     TIELOx1_ASAP7_75t_R   86.238   72.900
spare_ao21_44    AO21x1_ASAP7_75t_R    87.750   73.440
spare_ao22_55    AO22x1_ASAP7_75t_R    87.750   72.360
spare_buf_55     BUFx2_ASAP7_75t_R     87.264   73.170
spare_dff_66     DFFHQNx1_ASAP7_75t_R  86.670   73.440
spare_oa21_44    OA21x2_ASAP7_75t_R    88.668   73.710
spare_oa22_33    OA22x2_ASAP7_75t_R    88.236   72.360
spare_tie_88     TIELOx1_ASAP7_75t_R   96.552   72.360
spare_ao22_56    AO22x1_ASAP7_75t_R    98.658   72.630
spare_buf_56     BUFx2_ASAP7_75t_R     97.254   72.360
spare_dff_67     DFFHQNx1_ASAP7_75t_R  97.524   71.820
spare_inv_78     INVx1_ASAP7_75t_R     97.092   73.170
spare_nand2_89   NAND2x1_ASAP7_75t_R   96.228   72.630
spare_nor2_89    NOR2x1_ASAP7_75t_R    96.444   72.900
spare_tie_89     TIELOx1_ASAP7_75t_R   86.022   84.240
spare_ao21_45    AO21x1_ASAP7_75t_R    88.398   84.510
spare_dff_68     DFFHQNx1_ASAP7_75t_R  86.076   83.970
spare_inv_79     INVx1_ASAP7_75t_R     87.858   84.240
spare_nand2_90   NAND2x1_ASAP7_75t_R   86.346   85.050
spare_nand2_91   NAND2x1_ASAP7_75t_R   89.046   84.510
spare_nor2_90    NOR2x1_ASAP7_75t_R    86.346   84.780
spare_oa21_45    OA21x2_ASAP7_75t_R    87.156   83.970
spare_tie_90     TIELOx1_ASAP7_75t_R   97.470   84.780
spare_ao22_57    AO22x1_ASAP7_75t_R    98.010   83.700
spare_buf_57     BUFx2_ASAP7_75t_R     97.956   83.970
spare_inv_80     INVx1_ASAP7_75t_R     98.172   84.780
spare_nand2_92   NAND2x1_ASAP7_75t_R   98.226   83.970
spare_nor2_91    NOR2x1_ASAP7_75t_R    98.064   83.430
spare_oa22_34    OA22x2_ASAP7_75t_R    97.632   84.780
spare_tie_91     TIELOx1_ASAP7_75t_R   105.894  73.170
spare_ao21_46    AO21x1_ASAP7_75t_R    107.514  73.710
spare_dff_69     DFFHQNx1_ASAP7_75t_R  106.056  72.900
spare_inv_81     INVx1_ASAP7_75t_R     108.000  73.170
spare_nand2_93   NAND2x1_ASAP7_75t_R   109.134  73.170
spare_nor2_92    NOR2x1_ASAP7_75t_R    107.838  73.710
spare_oa21_46    OA21x2_ASAP7_75t_R    108.810  72.630
spare_tie_92     TIELOx1_ASAP7_75t_R   116.586  72.900
spare_ao22_58    AO22x1_ASAP7_75t_R    117.234  72.900
spare_buf_58     BUFx2_ASAP7_75t_R     117.072  72.630
spare_dff_70     DFFHQNx1_ASAP7_75t_R  117.828  72.090
spare_inv_82     INVx1_ASAP7_75t_R     119.124  73.170
spare_nand2_94   NAND2x1_ASAP7_75t_R   119.232  72.900
spare_nor2_93    NOR2x1_ASAP7_75t_R    116.748  72.900
spare_nor2_94    NOR2x1_ASAP7_75t_R    119.394  72.630
spare_tie_93     TIELOx1_ASAP7_75t_R   107.514  83.700
spare_ao21_47    AO21x1_ASAP7_75t_R    107.028  85.050
spare_ao22_59    AO22x1_ASAP7_75t_R    109.080  84.240
spare_buf_59     BUFx2_ASAP7_75t_R     108.648  84.510
spare_dff_71     DFFHQNx1_ASAP7_75t_R  108.324  83.700
spare_oa21_47    OA21x2_ASAP7_75t_R    107.676  82.890
spare_oa22_35    OA22x2_ASAP7_75t_R    106.110  83.160
spare_tie_94     TIELOx1_ASAP7_75t_R   116.694  83.970
spare_inv_83     INVx1_ASAP7_75t_R     117.882  84.510
spare_inv_84     INVx1_ASAP7_75t_R     118.746  84.510
spare_nand2_95   NAND2x1_ASAP7_75t_R   116.856  83.970
spare_nand2_96   NAND2x1_ASAP7_75t_R   118.044  84.510
spare_nor2_95    NOR2x1_ASAP7_75t_R    118.584  84.240
spare_nor2_96    NOR2x1_ASAP7_75t_R    118.368  84.510
spare_tie_95     TIELOx1_ASAP7_75t_R   151.686  78.300
spare_ao21_48    AO21x1_ASAP7_75t_R    153.306  77.490
spare_ao22_60    AO22x1_ASAP7_75t_R    153.252  79.110
spare_buf_60     BUFx2_ASAP7_75t_R     152.982  79.110
spare_dff_72     DFFHQNx1_ASAP7_75t_R  150.714  78.570
spare_nand2_97   NAND2x1_ASAP7_75t_R   154.980  79.110
spare_oa21_48    OA21x2_ASAP7_75t_R    153.846  79.110
spare_oa22_36    OA22x2_ASAP7_75t_R    154.818  78.300
spare_tie_96     TIELOx1_ASAP7_75t_R   10.584   100.980
spare_ao22_61    AO22x1_ASAP7_75t_R    12.852   99.630
spare_buf_61     BUFx2_ASAP7_75t_R     12.042   100.980
spare_dff_73     DFFHQNx1_ASAP7_75t_R  11.340   100.170
spare_inv_85     INVx1_ASAP7_75t_R     11.124   100.440
spare_nand2_98   NAND2x1_ASAP7_75t_R   13.230   100.170
spare_nor2_97    NOR2x1_ASAP7_75t_R    10.746   100.710
spare_tie_97     TIELOx1_ASAP7_75t_R   30.726   100.440
spare_ao21_49    AO21x1_ASAP7_75t_R    31.374   100.440
spare_dff_74     DFFHQNx1_ASAP7_75t_R  32.076   100.440
spare_inv_86     INVx1_ASAP7_75t_R     31.212   100.440
spare_nand2_99   NAND2x1_ASAP7_75t_R   33.156   100.440
spare_nor2_98    NOR2x1_ASAP7_75t_R    30.888   100.440
spare_nor2_99    NOR2x1_ASAP7_75t_R    33.480   100.440
spare_oa21_49    OA21x2_ASAP7_75t_R    31.698   100.440
spare_tie_98     TIELOx1_ASAP7_75t_R   45.954   94.770
spare_ao22_62    AO22x1_ASAP7_75t_R    47.088   95.040
spare_buf_62     BUFx2_ASAP7_75t_R     47.196   95.310
spare_inv_87     INVx1_ASAP7_75t_R     47.736   95.040
spare_nand2_100  NAND2x1_ASAP7_75t_R   46.764   95.040
spare_nor2_100   NOR2x1_ASAP7_75t_R    48.060   95.580
spare_oa22_37    OA22x2_ASAP7_75t_R    46.116   94.770
spare_tie_99     TIELOx1_ASAP7_75t_R   56.322   95.040
spare_ao21_50    AO21x1_ASAP7_75t_R    57.402   95.580
spare_dff_75     DFFHQNx1_ASAP7_75t_R  56.268   94.230
spare_inv_88     INVx1_ASAP7_75t_R     58.266   95.580
spare_nand2_101  NAND2x1_ASAP7_75t_R   58.482   94.500
spare_nor2_101   NOR2x1_ASAP7_75t_R    58.536   94.770
spare_oa21_50    OA21x2_ASAP7_75t_R    57.726   95.580
spare_tie_100    TIELOx1_ASAP7_75t_R   45.738   105.570
spare_ao22_63    AO22x1_ASAP7_75t_R    46.818   105.570
spare_buf_63     BUFx2_ASAP7_75t_R     45.900   105.570
spare_dff_76     DFFHQNx1_ASAP7_75t_R  46.170   106.110
spare_inv_89     INVx1_ASAP7_75t_R     47.628   105.570
spare_nand2_102  NAND2x1_ASAP7_75t_R   48.492   105.570
spare_nor2_102   NOR2x1_ASAP7_75t_R    48.438   105.840
spare_oa22_38    OA22x2_ASAP7_75t_R    48.762   105.840
spare_tie_101    TIELOx1_ASAP7_75t_R   56.106   105.840
spare_ao21_51    AO21x1_ASAP7_75t_R    56.268   105.840
spare_ao22_64    AO22x1_ASAP7_75t_R    57.240   105.840
spare_buf_64     BUFx2_ASAP7_75t_R     56.970   105.840
spare_dff_77     DFFHQNx1_ASAP7_75t_R  57.726   105.840
spare_inv_90     INVx1_ASAP7_75t_R     58.806   105.840
spare_oa21_51    OA21x2_ASAP7_75t_R    56.592   105.840
spare_tie_102    TIELOx1_ASAP7_75t_R   65.178   94.500
spare_dff_78     DFFHQNx1_ASAP7_75t_R  67.878   92.340
spare_inv_91     INVx1_ASAP7_75t_R     67.770   94.230
spare_nand2_103  NAND2x1_ASAP7_75t_R   67.014   94.230
spare_nand2_104  NAND2x1_ASAP7_75t_R   66.960   95.040
spare_nor2_103   NOR2x1_ASAP7_75t_R    66.636   94.230
spare_nor2_104   NOR2x1_ASAP7_75t_R    67.446   94.230
spare_tie_103    TIELOx1_ASAP7_75t_R   76.356   94.770
spare_ao21_52    AO21x1_ASAP7_75t_R    77.274   94.500
spare_ao22_65    AO22x1_ASAP7_75t_R    76.950   94.770
spare_buf_65     BUFx2_ASAP7_75t_R     76.518   94.770
spare_nand2_105  NAND2x1_ASAP7_75t_R   78.516   94.500
spare_nor2_105   NOR2x1_ASAP7_75t_R    79.002   94.770
spare_oa21_52    OA21x2_ASAP7_75t_R    77.598   94.500
spare_oa22_39    OA22x2_ASAP7_75t_R    77.976   94.500
spare_tie_104    TIELOx1_ASAP7_75t_R   66.582   106.110
spare_ao22_66    AO22x1_ASAP7_75t_R    67.878   106.110
spare_buf_66     BUFx2_ASAP7_75t_R     67.068   106.110
spare_dff_79     DFFHQNx1_ASAP7_75t_R  67.500   105.300
spare_inv_92     INVx1_ASAP7_75t_R     66.420   106.110
spare_nand2_106  NAND2x1_ASAP7_75t_R   68.364   105.840
spare_nor2_106   NOR2x1_ASAP7_75t_R    68.688   105.840
spare_tie_105    TIELOx1_ASAP7_75t_R   76.032   105.840
spare_ao21_53    AO21x1_ASAP7_75t_R    76.518   105.570
spare_dff_80     DFFHQNx1_ASAP7_75t_R  76.356   105.840
spare_inv_93     INVx1_ASAP7_75t_R     76.194   105.840
spare_nand2_107  NAND2x1_ASAP7_75t_R   78.570   106.650
spare_nor2_107   NOR2x1_ASAP7_75t_R    78.192   105.840
spare_oa21_53    OA21x2_ASAP7_75t_R    76.950   105.030
spare_tie_106    TIELOx1_ASAP7_75t_R   85.590   94.770
spare_ao22_67    AO22x1_ASAP7_75t_R    87.318   95.580
spare_buf_67     BUFx2_ASAP7_75t_R     86.832   95.850
spare_dff_81     DFFHQNx1_ASAP7_75t_R  85.104   94.500
spare_inv_94     INVx1_ASAP7_75t_R     86.508   94.770
spare_nand2_108  NAND2x1_ASAP7_75t_R   86.292   94.500
spare_nor2_108   NOR2x1_ASAP7_75t_R    87.804   95.580
spare_oa22_40    OA22x2_ASAP7_75t_R    85.968   94.770
spare_tie_107    TIELOx1_ASAP7_75t_R   96.930   94.770
spare_ao21_54    AO21x1_ASAP7_75t_R    97.092   94.770
spare_buf_68     BUFx2_ASAP7_75t_R     98.226   94.500
spare_inv_95     INVx1_ASAP7_75t_R     98.064   94.770
spare_nand2_109  NAND2x1_ASAP7_75t_R   97.902   94.500
spare_nor2_109   NOR2x1_ASAP7_75t_R    98.496   94.500
spare_oa21_54    OA21x2_ASAP7_75t_R    97.416   94.770
spare_tie_108    TIELOx1_ASAP7_75t_R   86.454   106.110
spare_ao22_68    AO22x1_ASAP7_75t_R    86.076   105.840
spare_dff_82     DFFHQNx1_ASAP7_75t_R  87.588   105.570
spare_inv_96     INVx1_ASAP7_75t_R     87.804   105.840
spare_nand2_110  NAND2x1_ASAP7_75t_R   87.966   105.300
spare_nor2_110   NOR2x1_ASAP7_75t_R    88.398   106.380
spare_oa22_41    OA22x2_ASAP7_75t_R    89.208   105.840
spare_tie_109    TIELOx1_ASAP7_75t_R   96.660   105.840
spare_ao21_55    AO21x1_ASAP7_75t_R    95.958   106.110
spare_ao22_69    AO22x1_ASAP7_75t_R    98.604   106.380
spare_buf_69     BUFx2_ASAP7_75t_R     98.442   108.000
spare_dff_83     DFFHQNx1_ASAP7_75t_R  96.606   107.730
spare_inv_97     INVx1_ASAP7_75t_R     99.144   105.840
spare_nand2_111  NAND2x1_ASAP7_75t_R   99.306   106.110
spare_oa21_55    OA21x2_ASAP7_75t_R    97.686   105.840
spare_tie_110    TIELOx1_ASAP7_75t_R   111.672  101.250
spare_buf_70     BUFx2_ASAP7_75t_R     114.156  100.440
spare_dff_84     DFFHQNx1_ASAP7_75t_R  113.130  100.710
spare_inv_98     INVx1_ASAP7_75t_R     112.536  100.440
spare_nand2_112  NAND2x1_ASAP7_75t_R   112.050  100.170
spare_nor2_111   NOR2x1_ASAP7_75t_R    111.942  99.630
spare_nor2_112   NOR2x1_ASAP7_75t_R    112.806  100.710
spare_tie_111    TIELOx1_ASAP7_75t_R   152.172  100.440
spare_ao21_56    AO21x1_ASAP7_75t_R    152.820  100.440
spare_ao22_70    AO22x1_ASAP7_75t_R    152.334  100.440
spare_inv_99     INVx1_ASAP7_75t_R     154.710  100.440
spare_nand2_113  NAND2x1_ASAP7_75t_R   154.062  100.440
spare_nor2_113   NOR2x1_ASAP7_75t_R    154.386  100.440
spare_oa21_56    OA21x2_ASAP7_75t_R    153.144  100.440
spare_oa22_42    OA22x2_ASAP7_75t_R    153.522  100.440
===============  ====================  =======  =======
