.. Made by scripts/power_table.py from the runs release 1.0 and release 1.1 (signoff-3).

.. table:: Power in mW by unit and kind, of the sign-off power check's instance table (runs release 1.0, release 1.1 (signoff-3))

   ============  ===========  =======================  ===========  =======================  ===========  =======================  ===========  =======================  ===========  =======================  ===========  =======================  ===========  =======================
                 macros                                registers                             clock gates                           clock trees                           combinational                         leakage                               total
                 ------------------------------------  ------------------------------------  ------------------------------------  ------------------------------------  ------------------------------------  ------------------------------------  ------------------------------------
   unit          release 1.0  release 1.1 (signoff-3)  release 1.0  release 1.1 (signoff-3)  release 1.0  release 1.1 (signoff-3)  release 1.0  release 1.1 (signoff-3)  release 1.0  release 1.1 (signoff-3)  release 1.0  release 1.1 (signoff-3)  release 1.0  release 1.1 (signoff-3)
   ============  ===========  =======================  ===========  =======================  ===========  =======================  ===========  =======================  ===========  =======================  ===========  =======================  ===========  =======================
   u_array                --                       --         6.96                     5.76           --                     0.05           --                       --           --                       --         0.01                     0.01         6.97                     5.82
   u_solver               --                       --         2.42                     1.70           --                     0.00           --                       --           --                       --         0.00                     0.00         2.42                     1.71
   u_builder              --                       --         0.86                     0.85           --                       --           --                       --           --                       --         0.00                     0.00         0.86                     0.85
   u_tx_snap0           2.69                     0.50           --                       --           --                     0.00           --                       --           --                       --         0.13                     0.13         2.82                     0.63
   u_tx_snap1           2.69                     0.50           --                       --           --                     0.00           --                       --           --                       --         0.13                     0.13         2.82                     0.63
   u_tx_snap2           2.69                     0.50           --                       --           --                     0.00           --                       --           --                       --         0.13                     0.13         2.82                     0.63
   u_tx_snap3           2.69                     0.50           --                       --           --                     0.00           --                       --           --                       --         0.13                     0.13         2.82                     0.63
   u_snapshot             --                       --         1.29                     0.42           --                     0.00           --                       --           --                       --         0.00                     0.00         1.29                     0.42
   u_tx_ingress           --                       --         0.41                     0.41           --                       --           --                       --           --                       --         0.00                     0.00         0.41                     0.41
   u_rx_snap0           2.69                     0.25           --                       --           --                     0.00           --                       --           --                       --         0.13                     0.13         2.82                     0.38
   u_rx_snap1           2.69                     0.25           --                       --           --                     0.00           --                       --           --                       --         0.13                     0.13         2.82                     0.38
   u_read                 --                       --         0.34                     0.34           --                       --           --                       --           --                       --         0.00                     0.00         0.34                     0.34
   u_out                  --                       --         0.28                     0.29           --                       --           --                       --           --                       --         0.00                     0.00         0.28                     0.29
   u_fifo                 --                       --         0.17                     0.17           --                       --           --                       --           --                       --         0.00                     0.00         0.17                     0.17
   u_regs                 --                       --         0.40                     0.16           --                     0.00           --                       --           --                       --         0.00                     0.00         0.40                     0.16
   u_fac                2.69                     0.02           --                       --           --                     0.00           --                       --           --                       --         0.13                     0.13         2.82                     0.15
   u_mat                2.69                     0.00           --                       --           --                     0.00           --                       --           --                       --         0.13                     0.13         2.82                     0.13
   u_ahb_bridge           --                       --         0.04                     0.04           --                       --           --                       --           --                       --         0.00                     0.00         0.04                     0.04
   u_scheduler            --                       --         0.03                     0.03           --                       --           --                       --           --                       --         0.00                     0.00         0.03                     0.03
   u_capture              --                       --         0.01                     0.01           --                       --           --                       --           --                       --         0.00                     0.00         0.01                     0.01
   u_reset                --                       --         0.01                     0.01           --                       --           --                       --         0.00                     0.00         0.00                     0.00         0.01                     0.01
   u_taps                 --                       --         0.67                     0.01         0.00                     0.00           --                       --           --                       --         0.00                     0.00         0.67                     0.01
   top level              --                       --           --                     0.00           --                       --         5.28                     4.66        11.04                    11.43         0.06                     0.07        16.38                    16.17
   ------------  -----------  -----------------------  -----------  -----------------------  -----------  -----------------------  -----------  -----------------------  -----------  -----------------------  -----------  -----------------------  -----------  -----------------------
   total               21.53                     2.54        13.88                    10.19         0.00                     0.06         5.28                     4.66        11.04                    11.43         1.11                     1.12        52.83                    30.00
   ============  ===========  =======================  ===========  =======================  ===========  =======================  ===========  =======================  ===========  =======================  ===========  =======================  ===========  =======================

A unit is the first level of the instance name, and the top level holds the clock trees, the port
buffers and every cell that synthesis or repair renamed. The kind columns hold internal and
switching power, and the leakage of all cells of a row stands in its own column. Clock trees are the
buffers that the tree builder and the flow name clkbuf_*, and fill and tap cells draw no power.

The table holds the instances alone. The sign-off power check adds the fixed macro power of
signoff/im2c.limits.toml to power_mw:

- release 1.0: 20.00 mW (2.5 mW for each of 8 fakeram_256x64), so power_mw is 72.83 mW
- release 1.1 (signoff-3): 20.00 mW (2.5 mW for each of 8 fakeram_256x64), so power_mw is 50.00 mW
