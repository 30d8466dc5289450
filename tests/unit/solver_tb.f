rtl/clock_gate.sv
tests/unit/tx_clock_gate_cell.sv
rtl/rsqrt.sv
rtl/solver_readout.sv
rtl/solver_slot_table.sv
rtl/solver_factor.sv
rtl/solver.sv
rtl/snapshot.sv
rtl/scheduler.sv
tests/unit/solver_sram_stub.sv
tests/unit/solver_cmac_stub.sv
tests/unit/solver_tb.sv
