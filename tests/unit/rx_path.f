rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/reset_ctrl.sv
rtl/rx_capture.sv
rtl/rx_fifo.sv
rtl/rx_read_ctrl.sv
rtl/canceller_out.sv
tests/unit/rx_path_tb.sv
