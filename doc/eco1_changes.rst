.. Made by make eco-table from eco/eco1.py, on the final layout of release 1.1.

Change list of ECO 1
====================

The ECO uses 7 spare cells and changes 31 pins on 26 nets, 7 of them new. Places are the lower left corners of the cells in um.

Spare cells used
----------------

==============  ====================  =======  =======  ===================================
spare           master                x        y        function
==============  ====================  =======  =======  ===================================
spare_dff_78    DFFHQNx1_ASAP7_75t_R  113.778  112.590  done_seen register
spare_inv_91    INVx1_ASAP7_75t_R     113.616  112.590  done_seen: update_done
spare_nor2_104  NOR2x1_ASAP7_75t_R    113.076  112.590  done_seen: write of 1 to STATUS[13]
spare_nor2_89   NOR2x1_ASAP7_75t_R    114.426  92.070   read: STATUS selected and done_seen
spare_ao21_52   AO21x1_ASAP7_75t_R    115.614  112.860  read: rdata[13] next state
spare_nor2_105  NOR2x1_ASAP7_75t_R    130.950  107.460  done_seen: held unless cleared
spare_ao22_65   AO22x1_ASAP7_75t_R    115.074  112.590  done_seen: next state
==============  ====================  =======  =======  ===================================

Pins changed
------------

===================================  ===================================  ===  ==================  ========================
function                             instance                             pin  net before          net after
===================================  ===================================  ===  ==================  ========================
done_seen: update_done               ``spare_inv_91``                     A    spare_tie_net_118   _010560_
done_seen: update_done               ``spare_inv_91``                     Y    -                   eco1_update_done
done_seen: write of 1 to STATUS[13]  ``spare_nor2_104``                   A    spare_tie_net_118   _048056_
done_seen: write of 1 to STATUS[13]  ``spare_nor2_104``                   B    spare_tie_net_118   _001531_
done_seen: write of 1 to STATUS[13]  ``spare_nor2_104``                   Y    -                   eco1_done_clear
done_seen: held unless cleared       ``spare_nor2_105``                   A    spare_tie_net_119   eco1_done_seen_n
done_seen: held unless cleared       ``spare_nor2_105``                   B    spare_tie_net_119   eco1_done_clear
done_seen: held unless cleared       ``spare_nor2_105``                   Y    -                   eco1_done_hold
done_seen: next state                ``spare_ao22_65``                    A1   spare_tie_net_118   net4261
done_seen: next state                ``spare_ao22_65``                    A2   spare_tie_net_118   eco1_update_done
done_seen: next state                ``spare_ao22_65``                    B1   spare_tie_net_118   net4261
done_seen: next state                ``spare_ao22_65``                    B2   spare_tie_net_118   eco1_done_hold
done_seen: next state                ``spare_ao22_65``                    Y    -                   eco1_done_seen_next
done_seen register                   ``spare_dff_78``                     CLK  spare_tie_net_118   clknet_leaf_162_clk_core
done_seen register                   ``spare_dff_78``                     D    spare_tie_net_118   eco1_done_seen_next
done_seen register                   ``spare_dff_78``                     QN   -                   eco1_done_seen_n
read: STATUS selected and done_seen  ``spare_nor2_89``                    A    spare_tie_net_101   eco1_done_seen_n
read: STATUS selected and done_seen  ``spare_nor2_89``                    B    spare_tie_net_101   _048047_
read: STATUS selected and done_seen  ``spare_nor2_89``                    Y    -                   eco1_status_done
read: rdata[13] next state           ``spare_ao21_52``                    A1   spare_tie_net_118   eco1_status_done
read: rdata[13] next state           ``spare_ao21_52``                    A2   spare_tie_net_118   _020427_
read: rdata[13] next state           ``spare_ao21_52``                    B    spare_tie_net_118   _070253_
read: rdata[13] next state           ``spare_ao21_52``                    Y    -                   eco1_rdata13_next
read: rdata[13] next state           ``u_regs.rdata[13]$_DFFE_PP_``       D    _070253_            eco1_rdata13_next
test enable of 9 gates               ``rebuffer717``                      A    net716              net589
test enable of 11 gates              ``rebuffer718``                      A    net716              net553
test enable of 12 gates              ``rebuffer720``                      A    net716              net707
test enable of 10 gates              ``rebuffer721``                      A    port_net_scan_mode  net581
scan_mode of a reset bypass          ``u_reset.u_fifo_release.u_bypass``  A1   net717              net716
scan_mode of a reset bypass          ``u_reset.u_rx_release.u_bypass``    A1   net717              net716
scan_mode of a reset bypass          ``u_reset.u_core_release.u_bypass``  A1   net16294            net716
===================================  ===================================  ===  ==================  ========================
