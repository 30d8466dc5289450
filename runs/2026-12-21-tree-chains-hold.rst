Clock tree, scan chains and hold repair
=======================================

Release 1.2 kept the layout of release 1.1, whose clock tree was built with the data paths in view and a skew limit
of 40 ps. A rebuild of release 1.2 showed what that cost. Setup at SS was +16.7 ps, and every one of the 100 worst
setup paths captured on a branch that arrived earlier than its launch branch, by up to 51.0 ps of tree offset (array
unit 0, stage 3 gate to stream gate). Hold repair had left 3,867 buffers, 2,360 of them padding scan inputs, because
the chains were stitched by place alone and changed clock branch 3,416 times. Five of the 100 worst setup endpoints
had hold buffers on their D pins, 43 buffers served a scan input and a functional pin at once, and hold was +6.8 ps
at FF on the port path from ``tx0_valid``.

Trials
------

The trials ran in a build folder that no longer exists, on the flow as it stood at each step. Each was judged by the
sign-off's slack, electrical and power checks alone.

* Chains ordered by clock branch and a tree built for balance alone (``-no_timing``) with a 15 ps limit: skew 20.6 ps
  at SS, setup +39.0 ps, hold +12.8 ps, 1,870 hold buffers. Balanced branches alone did not give the setup back, since
  the 5% derate on the unshared clock path still costs about 13% of it.
* Hold repair only on the global routes, not after the tree: 1,943 hold buffers. Dropped.
* The delay cells ``HB1xp67`` to ``HB4xp67`` freed for hold repair: 1,364 hold buffers, setup +35.2 ps, hold
  +13.3 ps, none mixed and none on the D pin of a worst setup endpoint.
* The setup repair on the global routes aiming at 40 ps: setup +48.9 ps, hold +12.7 ps, skew 20.3 ps, 1,374 hold
  buffers, 50.17 mW.

First recorded run
------------------

``make signoff`` with ``--record`` from an empty build folder at commit ``5966079`` (run ``signoff-5a``) failed in
two places. With ``scan_en`` free in shift mode the capture paths are timed there, and the reset ports reach both
domains through the synchronizer bypass, which the crossing check listed as unnamed::

    FAIL  crossings    9 of 10 items passed, 316 s
    shift  rst_core_n  clk_core -> rx_fclk  284 crossings UNLISTED
    shift  rx_rst_n    rx_fclk -> clk_core   99 crossings UNLISTED

The configuration now gives the reset ports an entry of scheme ``other`` for shift mode, with the tester's rule that
they stay released through shift and capture. The own checks also failed::

    FAIL port_buffers: 40 ports without their own buffer: haddr[10] haddr[11] haddr[3] haddr[4] ...
    FAIL hold13968: leads both to scan inputs and to other pins
    FAIL hold14081: leads both to scan inputs and to other pins

The balanced tree clocks the bridge's address registers about 14 ps after the mean ``hclk`` arrival that the AHB
budgets count from, so the repair on the global routes padded 40 AHB inputs, and it put the delay cell on the net
between the pin and its port buffer. Holding every port net from the floorplan on was tried on a trial build and
dropped: the setup repair on the global routes then stalled at its first step (setup +29 ps at the final stage,
1,341 cells more). The shift stage now moves such hold buffers behind the port buffer after the last repair, and
gives a buffer that serves both scan inputs and functional pins a twin that takes the scan inputs over (2 twins, 40
ports).

Recorded run
------------

Run ``signoff-5`` is ``make signoff`` with ``--record`` from an empty build folder at commit ``8c5673f``, in a fresh
clone at 8 threads::

    PASS  crossings    11 of 11 items passed, 264 s
    PASS  slack        45 of 45 items passed, 740 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       15 of 15 items passed, 504 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS im2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own step passed. The goals include setup at SS against +40 ps. Hold was +33.9, +21.2 and +13.4 ps at SS, TT
and FF in both modes, and setup in shift mode +617 ps at SS, on the falling-edge capture flops' scan enables. The
excepted endpoints rose from 1,218 to 44,418. The rise of 43,200 is four times the 10,800 enable pins that ``scan_en``
now reaches in shift mode, where its copies against the two other clocks fall under the crossing bound, and the way
the command counts them was not traced further. The count of exceptions fell from 12 to 11, also not traced.

=================================================  ==================================  ==================================
figure                                             release 1.2                         release 1.3, ``signoff-5``
=================================================  ==================================  ==================================
setup slack, ``func``, SS                          +16.7 ps                            +53.0 ps
hold slack, worst of every mode and corner         +6.8 ps (FF)                        +13.4 ps (FF)
hold slack of the ``tx0_valid`` port path, FF      +6.8 ps                             +27.5 ps
``clk_core`` skew, SS / FF                         30.6 / 21.0 ps                      20.5 / 15.4 ps
``clk_core`` insertion, SS / FF                    264.5 / 154.7 ps                    278.0 / 163.8 ps
branch offsets from the free leaves, SS            -5.1 to +17.8 ps                    -4.4 to +9.8 ps
branch offsets from the free leaves, FF            -10.1 to +6.6 ps                    -11.8 to +0.7 ps
worst tree offset, 100 worst setup paths, SS       51.0 ps                             39.3 ps
hold buffers                                       3,867 (BUFx2 2,703, BUFx4 1,164)    1,000 (HB1 734, HB2 40, HB3 152,
                                                                                       HB4 60, BUFx2 14)
pins that hold buffers reach: SI, D, logic, macro  2,360, 171, 391, 112                220, 125, 150, 447 (and 1 SE)
buffers reaching both scan inputs and other pins   43                                  0
worst setup endpoints with a hold buffer on D      5 of 100                            0 of 100
scan chain hops between clock branches             3,416                               35
placed cells                                       79,746                              77,779
power, workload and streaming only, TT             49.98 and 44.32 mW                  50.09 and 44.17 mW
=================================================  ==================================  ==================================

The release 1.2 figures come from its recorded run ``signoff-4`` and from the branch and hold tables made on its
build (commit ``763477e``). The macro pins reached rose from 112 to 447, and that was not traced further. Of the 220
scan inputs still padded, 215 follow a flop of the same branch in their chain, 2 a flop of another branch, and 3 are
first in their chain or outside the ``clk_core`` tree. Two flops on different leaves of one branch have about 13 ps
of hold slack at FF with no skew at all, under the 15 ps margin, so these hops are padded whatever the order.

The five worst setup paths at SS and hold paths at FF, from ``make worst-paths`` with the sign-off's extraction
(slack, start, end, launch and capture clock in ps)::

    setup, SS, func
     52.7  u_array.g_unit[1].u_cmac.xi[5]$_DFFE_PP_ -> u_array.g_unit[1].u_cmac.ir_part[0][30]$_DFF_P_/D  275.1 / 229.5
     54.2  u_array.tree_sum_im[3]$_DFFE_PP_ -> u_array.est_q[0]$_SDFFE_PP0P_/D  273.7 / 231.9
     55.7  u_builder.ri_high[5]$_DFF_P_ -> u_builder.sum_im[32]$_DFF_P_/D  269.9 / 232.5
     55.8  u_array.g_unit[1].u_cmac.yi[19]$_DFFE_PP_ -> u_array.g_unit[1].u_cmac.ri_part[2][30]$_DFF_P_/D  272.2 / 227.2
     56.1  u_array.g_unit[1].u_cmac.clear_3$_DFF_P_ -> u_array.g_unit[1].u_cmac.bg_acc_im[46]$_DFFE_PP_/D  282.2 / 232.9
    hold, FF, func
     13.4  u_builder.ir_high[13]$_DFF_P_ -> u_builder.ir_low[22]$_DFF_P_/SI  139.3 / 163.6
     14.0  u_array.g_unit[3].u_cmac.yi[12]$_DFFE_PP_ -> u_array.g_unit[3].u_cmac.yi[11]$_DFFE_PP_/SI  135.7 / 158.4
     14.1  u_snapshot.rx_data[1][10]$_DFFE_PP_ -> u_snapshot.rx_data[1][20]$_DFFE_PP_/SI  140.0 / 164.8
     14.3  u_snapshot.tx_data[3][5]$_DFFE_PP_ -> u_snapshot.tx_data[3][7]$_DFFE_PP_/SI  135.9 / 160.1
     14.3  u_builder.ir_high[17]$_DFF_P_ -> u_builder.ri_high[16]$_DFF_P_/SI  139.5 / 161.5

None of the worst setup endpoints carries a hold buffer. The worst hold paths are scan hops without logic inside one
unit, at 13 to 14 ps, left unpadded since they were over the margin on the global routes.

.. figure:: ../doc/clock_tree.png

   The ``clk_core`` tree of run ``signoff-5``, each gate's branch in a colour of its own, beside the layout picture
   (doc/layout.png).

Not checked
-----------

The power by unit was not tabled again, since the build of release 1.2 that the table would compare with no longer
exists. The trial figures above were not rerun on the final flow.
