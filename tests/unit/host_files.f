rtl/clock_gate.sv
tests/unit/tx_clock_gate_cell.sv
rtl/ahb_bridge.sv
rtl/regs.sv
tests/unit/host_sync_cell.sv
tests/unit/host_tb.sv
