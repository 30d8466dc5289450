// Block resets. rst_core_n and rx_rst_n are asserted asynchronously and released through
// reset_sync. The receive FIFO clears on either reset, brought into each side through that
// side's own reset_sync.
module reset_ctrl (
  input  logic clk_core,
  input  logic rx_fclk,
  input  logic rst_core_n,
  input  logic rx_rst_n,
  input  logic scan_mode,
  output logic core_reset,
  output logic fifo_clear,
  output logic rx_reset
);

  logic either_reset_n;

  assign either_reset_n = rst_core_n & rx_rst_n;

  // core domain
  reset_sync u_core_release (
    .clk       (clk_core),
    .reset_n   (rst_core_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  reset_sync u_fifo_release (
    .clk       (clk_core),
    .reset_n   (either_reset_n),
    .scan_mode (scan_mode),
    .reset     (fifo_clear)
  );

  // receive domain
  reset_sync u_rx_release (
    .clk       (rx_fclk),
    .reset_n   (either_reset_n),
    .scan_mode (scan_mode),
    .reset     (rx_reset)
  );

endmodule
