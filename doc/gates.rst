.. Made by scripts/gate_table.py from the netlist of run block-9.

==================================================  =========  ======
gate                                                registers  macros
==================================================  =========  ======
u_array.g_unit[0].u_cmac.g_streaming.u_stream_gate  96         0
u_array.g_unit[0].u_cmac.u_bg_gate                  96         0
u_array.g_unit[0].u_cmac.u_operand_gate             100        0
u_array.g_unit[0].u_cmac.u_stage_1_gate             388        0
u_array.g_unit[0].u_cmac.u_stage_2_gate             198        0
u_array.g_unit[0].u_cmac.u_stage_3_gate             98         0
u_array.g_unit[1].u_cmac.g_streaming.u_stream_gate  96         0
u_array.g_unit[1].u_cmac.u_bg_gate                  96         0
u_array.g_unit[1].u_cmac.u_operand_gate             100        0
u_array.g_unit[1].u_cmac.u_stage_1_gate             388        0
u_array.g_unit[1].u_cmac.u_stage_2_gate             198        0
u_array.g_unit[1].u_cmac.u_stage_3_gate             98         0
u_array.g_unit[2].u_cmac.g_streaming.u_stream_gate  96         0
u_array.g_unit[2].u_cmac.u_bg_gate                  96         0
u_array.g_unit[2].u_cmac.u_operand_gate             100        0
u_array.g_unit[2].u_cmac.u_stage_1_gate             388        0
u_array.g_unit[2].u_cmac.u_stage_2_gate             198        0
u_array.g_unit[2].u_cmac.u_stage_3_gate             98         0
u_array.g_unit[3].u_cmac.g_streaming.u_stream_gate  96         0
u_array.g_unit[3].u_cmac.u_bg_gate                  96         0
u_array.g_unit[3].u_cmac.u_operand_gate             100        0
u_array.g_unit[3].u_cmac.u_stage_1_gate             388        0
u_array.g_unit[3].u_cmac.u_stage_2_gate             198        0
u_array.g_unit[3].u_cmac.u_stage_3_gate             98         0
u_array.u_delay_gate                                256        0
u_array.u_tree_gate                                 192        0
u_fac.u_clock_gate                                  0          1
u_mat.u_clock_gate                                  0          1
u_regs.u_host_gate                                  199        0
u_rx_snap0.u_clock_gate                             0          1
u_rx_snap1.u_clock_gate                             0          1
u_snapshot.u_history_gate                           384        0
u_snapshot.u_port_gate                              208        0
u_snapshot.u_read_gate                              384        0
u_solver.u_operand_gate                             256        0
u_solver.u_solver_gate                              1794       0
u_taps.u_active_gate                                576        0
u_taps.u_shadow_gate                                576        0
u_tx_snap0.u_clock_gate                             0          1
u_tx_snap1.u_clock_gate                             0          1
u_tx_snap2.u_clock_gate                             0          1
u_tx_snap3.u_clock_gate                             0          1
no gate                                             2035       0
==================================================  =========  ======
