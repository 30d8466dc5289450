// Block resets. Each reset port is asserted asynchronously and released
// through reset_sync. A plain two-stage synchronizer follows every reset_sync,
// so the asynchronous assertion edge never reaches logic with a synchronous
// reset in the middle of a cycle. The receive FIFO clears on either reset,
// on both sides. In scan shift the synchronizers are bypassed and the ports
// drive the resets directly.
module reset_ctrl (
  input  logic clk_core,
  input  logic rx_fclk,
  input  logic rst_core_n,
  input  logic rx_rst_n,
  input  logic scan_mode,
  output logic core_reset,
  output logic fifo_clear,
  output logic rx_reset,
  output logic rx_reset_event
);

  logic either_reset_n;
  logic core_released;
  logic core_ready;
  logic fifo_released;
  logic fifo_ready;
  logic rx_released;
  logic rx_ready;
  logic fifo_clear_previous;

  assign either_reset_n = rst_core_n & rx_rst_n;

  // core domain
  reset_sync u_core_release (
    .clk      (clk_core),
    .reset_n  (rst_core_n),
    .released (core_released)
  );

  sync_cell u_core_ready (
    .clk   (clk_core),
    .clear (1'b0),
    .d     (core_released),
    .q     (core_ready)
  );

  reset_sync u_fifo_release (
    .clk      (clk_core),
    .reset_n  (either_reset_n),
    .released (fifo_released)
  );

  sync_cell u_fifo_ready (
    .clk   (clk_core),
    .clear (1'b0),
    .d     (fifo_released),
    .q     (fifo_ready)
  );

  // receive domain
  reset_sync u_rx_release (
    .clk      (rx_fclk),
    .reset_n  (either_reset_n),
    .released (rx_released)
  );

  sync_cell u_rx_ready (
    .clk   (rx_fclk),
    .clear (1'b0),
    .d     (rx_released),
    .q     (rx_ready)
  );

  // scan bypass
  assign core_reset = scan_mode ? !rst_core_n : !core_ready;
  assign fifo_clear = scan_mode ? !either_reset_n : !fifo_ready;
  assign rx_reset = scan_mode ? !either_reset_n : !rx_ready;

  // receive reset seen by the core
  always_ff @(posedge clk_core) begin
    fifo_clear_previous <= fifo_clear;
    rx_reset_event <= fifo_clear & !fifo_clear_previous & !core_reset;
  end

endmodule
