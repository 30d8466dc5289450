.. Made by scripts/power_table.py from the runs block 1.3 and compact 1.4.

.. table:: Power in mW by unit and kind, of the sign-off power check's instance table (runs block 1.3, compact 1.4)

   ============  =========  ===========  =========  ===========  =========  ===========  =========  ===========  =========  ===========  =========  ===========  =========  ===========
                 macros                  registers               clock gates             clock trees             combinational           leakage                 total
                 ----------------------  ----------------------  ----------------------  ----------------------  ----------------------  ----------------------  ----------------------
   unit          block 1.3  compact 1.4  block 1.3  compact 1.4  block 1.3  compact 1.4  block 1.3  compact 1.4  block 1.3  compact 1.4  block 1.3  compact 1.4  block 1.3  compact 1.4
   ============  =========  ===========  =========  ===========  =========  ===========  =========  ===========  =========  ===========  =========  ===========  =========  ===========
   u_array              --           --       5.81         5.79       0.05         0.05         --           --       8.29         8.04       0.07         0.06      14.22        13.94
   u_builder            --           --       0.86         0.86         --           --         --           --       1.39         1.47       0.00         0.00       2.25         2.33
   u_solver             --           --       1.70         1.70       0.00         0.00         --           --       0.22         0.21       0.01         0.01       1.93         1.91
   u_tx_ingress         --           --       0.42         0.41         --           --         --           --       0.41         0.36       0.00         0.00       0.83         0.78
   u_snapshot           --           --       0.42         0.42       0.00         0.00         --           --       0.32         0.30       0.00         0.00       0.74         0.72
   u_tx_snap3         0.50         0.50         --           --       0.00         0.00         --           --         --           --       0.13         0.13       0.63         0.63
   u_tx_snap2         0.50         0.50         --           --       0.00         0.00         --           --         --           --       0.13         0.13       0.63         0.63
   u_tx_snap0         0.50         0.50         --           --       0.00         0.00         --           --         --           --       0.13         0.13       0.63         0.63
   u_tx_snap1         0.50         0.50         --           --       0.00         0.00         --           --         --           --       0.13         0.13       0.63         0.63
   u_rx_snap0         0.25         0.25         --           --       0.00         0.00         --           --         --           --       0.13         0.13       0.38         0.38
   u_rx_snap1         0.25         0.25         --           --       0.00         0.00         --           --         --           --       0.13         0.13       0.38         0.38
   u_out                --           --       0.28         0.28         --           --         --           --       0.05         0.06       0.00         0.00       0.34         0.34
   u_read               --           --       0.34         0.34         --           --         --           --         --           --       0.00         0.00       0.34         0.34
   u_fifo               --           --       0.17         0.17         --           --         --           --       0.12         0.12       0.00         0.00       0.29         0.29
   u_regs               --           --       0.16         0.16       0.00         0.00         --           --       0.01         0.01       0.00         0.00       0.17         0.17
   u_fac              0.02         0.02         --           --       0.00         0.00         --           --         --           --       0.13         0.13       0.15         0.15
   u_taps               --           --       0.01         0.01       0.00         0.00         --           --       0.12         0.14       0.00         0.00       0.13         0.15
   u_mat              0.00         0.00         --           --       0.00         0.00         --           --         --           --       0.13         0.13       0.13         0.13
   u_ahb_bridge         --           --       0.04         0.04         --           --         --           --         --           --       0.00         0.00       0.04         0.04
   u_capture            --           --       0.01         0.01         --           --         --           --       0.02         0.02       0.00         0.00       0.03         0.03
   u_scheduler          --           --       0.03         0.03         --           --         --           --       0.00         0.00       0.00         0.00       0.03         0.03
   u_reset              --           --       0.01         0.01         --           --         --           --       0.00         0.00       0.00         0.00       0.01         0.01
   top level            --           --       0.00         0.00         --           --       4.51         4.39       0.68         0.63       0.00         0.00       5.20         5.02
   ------------  ---------  -----------  ---------  -----------  ---------  -----------  ---------  -----------  ---------  -----------  ---------  -----------  ---------  -----------
   total              2.53         2.53      10.24        10.22       0.06         0.06       4.51         4.39      11.63        11.35       1.12         1.11      30.09        29.67
   ============  =========  ===========  =========  ===========  =========  ===========  =========  ===========  =========  ===========  =========  ===========  =========  ===========

A unit is the first level of the instance name. A cell that synthesis or repair renamed takes the
unit that the layout picture gives it, the unit of most of its neighbours by net, and the top level
holds the clock trees, the port buffers and the cells that the picture leaves without a unit. The
kind columns hold internal and switching power, and the leakage of all cells of a row stands in its
own column. Clock trees are the buffers that the tree builder and the flow name clkbuf_*, and fill
and tap cells draw no power.

The table holds the instances alone. The sign-off power check adds the fixed macro power of
signoff/im2c-compact.limits.toml to power_mw:

- block 1.3: 20.00 mW (2.5 mW for each of 8 fakeram_256x64), so power_mw is 50.09 mW
- compact 1.4: 20.00 mW (2.5 mW for each of 8 fakeram_256x64), so power_mw is 49.67 mW
