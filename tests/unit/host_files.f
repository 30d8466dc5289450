rtl/ahb_bridge.sv
rtl/regs.sv
tests/unit/host_sync_cell.sv
tests/unit/host_tb.sv
