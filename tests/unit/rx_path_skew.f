tests/unit/rx_sync_cell.sv
rtl/reset_sync.sv
rtl/reset_ctrl.sv
rtl/rx_capture.sv
rtl/rx_fifo.sv
rtl/rx_read_ctrl.sv
rtl/canceller_out.sv
tests/unit/rx_path_tb.sv
-v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
