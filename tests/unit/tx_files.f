rtl/im2c_pkg.sv
rtl/clock_gate.sv
tests/unit/tx_clock_gate_cell.sv
rtl/tx_ingress.sv
rtl/nco.sv
rtl/regressor_builder.sv
rtl/cmac.sv
rtl/cmac_array.sv
rtl/tap_bank.sv
tests/unit/tx_stream_tb.sv
