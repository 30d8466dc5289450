// Rajshahi-IM2C block least-squares IM2 canceller for one receive chain.
// The transmit reference makes one sample strobe per sample period. Each strobe builds the
// regressors, the array forms the streaming estimate in reserved slots and the output stage
// subtracts it from the receive word paired with the strobe by count. In the background the
// snapshot, the solver and the array's free slots compute new taps for the shadow bank.
module im2c
  import im2c_pkg::*;
#(
  parameter int NUM_UNITS = 4
) (
  input  logic        clk_core,
  input  logic        hclk,
  input  logic        rx_fclk,
  input  logic        rst_core_n,
  input  logic        rx_rst_n,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,

  input  logic [15:0] rx_data,
  input  logic        rx_frame,

  input  logic [15:0] tx0_i,
  input  logic [15:0] tx0_q,
  input  logic        tx0_valid,
  input  logic [15:0] tx1_i,
  input  logic [15:0] tx1_q,
  input  logic        tx1_valid,

  output logic [15:0] ul_i,
  output logic [15:0] ul_q,
  output logic        ul_valid,
  output logic        ul_frame,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp
);

  // resets
  logic core_reset;
  logic fifo_clear;
  logic rx_reset;

  // configuration
  logic        cancel_en;
  logic        auto_update;
  logic [31:0] nco_freq;
  logic [4:0]  rx_align;
  logic [2:0]  start_fill;
  logic [4:0]  load_shift;
  logic [23:0] pivot_min;
  logic        align_write;
  logic        cmd_update_start;
  logic        cmd_update_abort;
  logic        cmd_swap_taps;

  // host crossing
  logic        host_req;
  logic        host_write;
  logic [11:2] host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  logic        host_error;
  logic        host_ack;
  logic        core_down;
  logic        down_seen;

  // strobe and transmit path
  logic        strobe;
  logic        strobe_sub;
  logic        strobe_first_after_sub;
  logic [9:0]  strobe_count;
  logic        tx_drop;
  logic [15:0] x1_i;
  logic [15:0] x1_q;
  logic [15:0] x2_i;
  logic [15:0] x2_q;
  logic        base_valid;
  logic [63:0] base_word;
  logic [9:0]  base_tag;
  logic        est_valid;
  logic [15:0] est_i;
  logic [15:0] est_q;

  // taps
  logic [NUM_TAPS-1:0][TAP_WIDTH-1:0] active_re;
  logic [NUM_TAPS-1:0][TAP_WIDTH-1:0] active_im;
  logic [NUM_TAPS-1:0][TAP_WIDTH-1:0] shadow_re;
  logic [NUM_TAPS-1:0][TAP_WIDTH-1:0] shadow_im;
  logic        sol_tap_we;
  logic [3:0]  sol_tap_idx;
  logic [23:0] sol_tap_re;
  logic [23:0] sol_tap_im;
  logic        sw_tap_we;
  logic [3:0]  sw_tap_idx;
  logic [23:0] sw_tap_re;
  logic [23:0] sw_tap_im;
  logic        swap_at_strobe;

  // background port
  logic [4:0]                              bg_free_ahead;
  logic [NUM_UNITS-1:0]                    bg_issue;
  logic [NUM_UNITS-1:0]                    bg_conj;
  logic [NUM_UNITS-1:0]                    bg_neg;
  logic [NUM_UNITS-1:0]                    bg_clear;
  logic [NUM_UNITS-1:0][TAP_WIDTH-1:0]     bg_xr;
  logic [NUM_UNITS-1:0][TAP_WIDTH-1:0]     bg_xi;
  logic [NUM_UNITS-1:0][TAP_WIDTH-1:0]     bg_yr;
  logic [NUM_UNITS-1:0][TAP_WIDTH-1:0]     bg_yi;
  logic [NUM_UNITS-1:0][ACC_WIDTH-1:0]     bg_acc_re;
  logic [NUM_UNITS-1:0][ACC_WIDTH-1:0]     bg_acc_im;

  // receive path
  logic [15:0] capture_i;
  logic [15:0] capture_q;
  logic        capture_frame;
  logic        fifo_hold;
  logic [3:0]  fifo_fill;
  logic        fifo_visible;
  logic        fifo_overflow;
  logic        fifo_word_valid;
  logic [32:0] fifo_word;
  logic        fifo_read;
  logic        fifo_flush;
  logic        word_uncancelled;
  logic [3:0]  word_tag;
  logic        running;
  logic        stream_start;
  logic [9:0]  start_tag;
  logic        snap_y_valid;
  logic [31:0] snap_y;
  logic [9:0]  snap_y_tag;
  logic        fifo_ovf;
  logic        fifo_udf;
  logic        align_fix;
  logic        vis_valid;
  logic [3:0]  vis_offset;
  logic [3:0]  fill_now;

  // update control
  logic [4:0]  grant_ahead;
  logic        capture_start;
  logic [9:0]  capture_tag;
  logic        capture_stop;
  logic        capture_done;
  logic        capture_error;
  logic        solve_start;
  logic        solve_stop;
  logic        solve_done;
  logic        solve_fail;
  logic        solve_busy;
  logic        update_busy;
  logic        swap_pending;
  logic        update_done;
  logic        update_aborted;
  logic        swap_busy;

  // snapshot read-back
  logic         snap_read;
  logic [10:0]  snap_index;
  logic [255:0] snap_words;
  logic [31:0]  snap_read_y;

  // macro ports
  logic [3:0]   tx_snap_ce;
  logic [3:0]   tx_snap_we;
  logic [31:0]  tx_snap_addr;
  logic [255:0] tx_snap_wd;
  logic [255:0] tx_snap_rd;
  logic [1:0]   rx_snap_ce;
  logic [1:0]   rx_snap_we;
  logic [15:0]  rx_snap_addr;
  logic [127:0] rx_snap_wd;
  logic [127:0] rx_snap_rd;
  logic         mat_ce;
  logic         mat_we;
  logic [7:0]   mat_addr;
  logic [63:0]  mat_wd;
  logic [63:0]  mat_rd;
  logic         fac_ce;
  logic         fac_we;
  logic [7:0]   fac_addr;
  logic [63:0]  fac_wd;
  logic [63:0]  fac_rd;

  // Chains are stitched after placement, so the RTL leaves the scan outputs low.
  assign scan_out = '0;

  // resets
  reset_ctrl u_reset (
    .clk_core       (clk_core),
    .rx_fclk        (rx_fclk),
    .rst_core_n     (rst_core_n),
    .rx_rst_n       (rx_rst_n),
    .scan_mode      (scan_mode),
    .core_reset     (core_reset),
    .fifo_clear     (fifo_clear),
    .rx_reset       (rx_reset)
  );

  // host interface
  ahb_bridge u_ahb_bridge (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .req       (host_req),
    .write     (host_write),
    .addr      (host_addr),
    .wdata     (host_wdata),
    .rdata     (host_rdata),
    .error     (host_error),
    .ack       (host_ack),
    .core_down (core_down),
    .down_seen (down_seen)
  );

  regs u_regs (
    .clk              (clk_core),
    .rst              (core_reset),
    .test_enable      (scan_en),
    .req              (host_req),
    .write            (host_write),
    .addr             (host_addr),
    .wdata            (host_wdata),
    .rdata            (host_rdata),
    .error            (host_error),
    .ack              (host_ack),
    .core_down        (core_down),
    .down_seen        (down_seen),
    .cancel_en        (cancel_en),
    .auto_update      (auto_update),
    .nco_freq         (nco_freq),
    .rx_align         (rx_align),
    .start_fill       (start_fill),
    .load_shift       (load_shift),
    .pivot_min        (pivot_min),
    .align_write      (align_write),
    .cmd_update_start (cmd_update_start),
    .cmd_update_abort (cmd_update_abort),
    .cmd_swap_taps    (cmd_swap_taps),
    .sw_tap_we        (sw_tap_we),
    .sw_tap_idx       (sw_tap_idx),
    .sw_tap_re        (sw_tap_re),
    .sw_tap_im        (sw_tap_im),
    .active_re        (active_re),
    .active_im        (active_im),
    .shadow_re        (shadow_re),
    .shadow_im        (shadow_im),
    .running          (running),
    .update_busy      (update_busy),
    .swap_pending     (swap_pending | swap_busy),
    .fifo_ovf         (fifo_ovf),
    .fifo_udf         (fifo_udf),
    .tx_drop          (tx_drop),
    .align_fix        (align_fix),
    .update_done      (update_done),
    .update_abort     (update_aborted),
    .vis_valid        (vis_valid),
    .vis_offset       (vis_offset),
    .fill_now         (fill_now)
  );

  // transmit path
  tx_ingress u_tx_ingress (
    .clk                    (clk_core),
    .rst                    (core_reset),
    .tx0_i                  (tx0_i),
    .tx0_q                  (tx0_q),
    .tx0_valid              (tx0_valid),
    .tx1_i                  (tx1_i),
    .tx1_q                  (tx1_q),
    .tx1_valid              (tx1_valid),
    .strobe                 (strobe),
    .strobe_sub             (strobe_sub),
    .strobe_first_after_sub (strobe_first_after_sub),
    .strobe_count           (strobe_count),
    .tx_drop                (tx_drop),
    .x1_i                   (x1_i),
    .x1_q                   (x1_q),
    .x2_i                   (x2_i),
    .x2_q                   (x2_q)
  );

  regressor_builder u_builder (
    .clk        (clk_core),
    .rst        (core_reset),
    .strobe     (strobe),
    .strobe_sub (strobe_sub),
    .x1_i       (x1_i),
    .x1_q       (x1_q),
    .x2_i       (x2_i),
    .x2_q       (x2_q),
    .nco_freq   (nco_freq),
    .base_valid (base_valid),
    .base_word  (base_word),
    .base_tag   (base_tag)
  );

  cmac_array #(
    .NUM_UNITS (NUM_UNITS)
  ) u_array (
    .clk           (clk_core),
    .rst           (core_reset),
    .test_enable   (scan_en),
    .strobe        (strobe),
    .base_valid    (base_valid),
    .base_word     (base_word),
    .tap_re        (active_re),
    .tap_im        (active_im),
    .cancel_en     (cancel_en),
    .est_valid     (est_valid),
    .est_i         (est_i),
    .est_q         (est_q),
    .bg_free_ahead (bg_free_ahead),
    .bg_issue      (bg_issue),
    .bg_conj       (bg_conj),
    .bg_neg        (bg_neg),
    .bg_clear      (bg_clear),
    .bg_xr         (bg_xr),
    .bg_xi         (bg_xi),
    .bg_yr         (bg_yr),
    .bg_yi         (bg_yi),
    .bg_acc_re     (bg_acc_re),
    .bg_acc_im     (bg_acc_im)
  );

  tap_bank u_taps (
    .clk            (clk_core),
    .rst            (core_reset),
    .test_enable    (scan_en),
    .sol_tap_we     (sol_tap_we),
    .sol_tap_idx    (sol_tap_idx),
    .sol_tap_re     (sol_tap_re),
    .sol_tap_im     (sol_tap_im),
    .sw_tap_we      (sw_tap_we),
    .sw_tap_idx     (sw_tap_idx),
    .sw_tap_re      (sw_tap_re),
    .sw_tap_im      (sw_tap_im),
    .swap_at_strobe (swap_at_strobe),
    .swap_busy      (swap_busy),
    .active_re      (active_re),
    .active_im      (active_im),
    .shadow_re      (shadow_re),
    .shadow_im      (shadow_im)
  );

  // receive path
  rx_capture u_capture (
    .rx_fclk       (rx_fclk),
    .rx_data       (rx_data),
    .rx_frame      (rx_frame),
    .capture_i     (capture_i),
    .capture_q     (capture_q),
    .capture_frame (capture_frame)
  );

  rx_fifo u_fifo (
    .rx_fclk       (rx_fclk),
    .rx_clear      (rx_reset),
    .capture_i     (capture_i),
    .capture_q     (capture_q),
    .capture_frame (capture_frame),
    .clk_core      (clk_core),
    .clear         (fifo_clear),
    .flush         (fifo_flush),
    .read          (fifo_read),
    .hold          (fifo_hold),
    .fill          (fifo_fill),
    .visible       (fifo_visible),
    .overflow      (fifo_overflow),
    .word_valid    (fifo_word_valid),
    .word          (fifo_word)
  );

  rx_read_ctrl u_read (
    .clk_core               (clk_core),
    .rst                    (core_reset),
    .strobe                 (strobe),
    .strobe_first_after_sub (strobe_first_after_sub),
    .strobe_count           (strobe_count),
    .rx_align               (rx_align),
    .start_fill             (start_fill),
    .align_write            (align_write),
    .hold                   (fifo_hold),
    .fill                   (fifo_fill),
    .visible                (fifo_visible),
    .overflow               (fifo_overflow),
    .word                   (fifo_word),
    .read                   (fifo_read),
    .flush                  (fifo_flush),
    .word_uncancelled       (word_uncancelled),
    .word_tag               (word_tag),
    .running                (running),
    .stream_start           (stream_start),
    .start_tag              (start_tag),
    .snap_y_valid           (snap_y_valid),
    .snap_y                 (snap_y),
    .snap_y_tag             (snap_y_tag),
    .fifo_ovf               (fifo_ovf),
    .fifo_udf               (fifo_udf),
    .align_fix              (align_fix),
    .vis_valid              (vis_valid),
    .vis_offset             (vis_offset),
    .fill_now               (fill_now)
  );

  canceller_out u_out (
    .clk_core         (clk_core),
    .rst              (core_reset),
    .cancel_en        (1'b1),
    .est_valid        (est_valid),
    .est_i            (est_i),
    .est_q            (est_q),
    .word_valid       (fifo_word_valid),
    .word             (fifo_word),
    .word_uncancelled (word_uncancelled),
    .word_tag         (word_tag),
    .ul_i             (ul_i),
    .ul_q             (ul_q),
    .ul_valid         (ul_valid),
    .ul_frame         (ul_frame)
  );

  // background update
  scheduler u_scheduler (
    .clk              (clk_core),
    .rst              (core_reset),
    .strobe           (strobe),
    .strobe_count     (strobe_count),
    .running          (running),
    .stream_start     (stream_start),
    .start_tag        (start_tag),
    .cmd_update_start (cmd_update_start),
    .cmd_update_abort (cmd_update_abort),
    .cmd_swap_taps    (cmd_swap_taps),
    .auto_update      (auto_update),
    .bg_free_ahead    (bg_free_ahead),
    .grant_ahead      (grant_ahead),
    .capture_start    (capture_start),
    .capture_tag      (capture_tag),
    .capture_stop     (capture_stop),
    .capture_done     (capture_done),
    .capture_error    (capture_error),
    .solve_start      (solve_start),
    .solve_stop       (solve_stop),
    .solve_done       (solve_done),
    .solve_fail       (solve_fail),
    .swap_at_strobe   (swap_at_strobe),
    .update_busy      (update_busy),
    .swap_pending     (swap_pending),
    .update_done      (update_done),
    .update_aborted   (update_aborted)
  );

  snapshot u_snapshot (
    .clk           (clk_core),
    .rst           (core_reset),
    .test_enable   (scan_en),
    .capture_start (capture_start),
    .capture_tag   (capture_tag),
    .capture_stop  (capture_stop),
    .base_valid    (base_valid),
    .base_word     (base_word),
    .base_tag      (base_tag),
    .snap_y_valid  (snap_y_valid),
    .snap_y        (snap_y),
    .snap_y_tag    (snap_y_tag),
    .capture_done  (capture_done),
    .capture_error (capture_error),
    .read_en       (snap_read),
    .read_index    (snap_index),
    .read_words    (snap_words),
    .read_y        (snap_read_y),
    .tx_snap_ce    (tx_snap_ce),
    .tx_snap_we    (tx_snap_we),
    .tx_snap_addr  (tx_snap_addr),
    .tx_snap_wd    (tx_snap_wd),
    .tx_snap_rd    (tx_snap_rd),
    .rx_snap_ce    (rx_snap_ce),
    .rx_snap_we    (rx_snap_we),
    .rx_snap_addr  (rx_snap_addr),
    .rx_snap_wd    (rx_snap_wd),
    .rx_snap_rd    (rx_snap_rd)
  );

  solver #(
    .NUM_UNITS  (NUM_UNITS),
    .BG_LATENCY (BG_LATENCY)
  ) u_solver (
    .clk         (clk_core),
    .rst         (core_reset),
    .test_enable (scan_en),
    .start       (solve_start),
    .stop        (solve_stop),
    .load_shift  (load_shift),
    .pivot_min   (pivot_min),
    .grant_ahead (grant_ahead),
    .snap_read   (snap_read),
    .snap_index  (snap_index),
    .snap_words  (snap_words),
    .snap_y      (snap_read_y),
    .bg_issue    (bg_issue),
    .bg_xr       (bg_xr),
    .bg_xi       (bg_xi),
    .bg_yr       (bg_yr),
    .bg_yi       (bg_yi),
    .bg_conj     (bg_conj),
    .bg_neg      (bg_neg),
    .bg_clear    (bg_clear),
    .bg_acc_re   (bg_acc_re),
    .bg_acc_im   (bg_acc_im),
    .mat_ce      (mat_ce),
    .mat_we      (mat_we),
    .mat_addr    (mat_addr),
    .mat_wd      (mat_wd),
    .mat_rd      (mat_rd),
    .fac_ce      (fac_ce),
    .fac_we      (fac_we),
    .fac_addr    (fac_addr),
    .fac_wd      (fac_wd),
    .fac_rd      (fac_rd),
    .sol_tap_we  (sol_tap_we),
    .sol_tap_idx (sol_tap_idx),
    .sol_tap_re  (sol_tap_re),
    .sol_tap_im  (sol_tap_im),
    .done        (solve_done),
    .pivot_fail  (solve_fail),
    .busy        (solve_busy)
  );

  // snapshot macros, south edge
  sram_256x64 u_tx_snap0 (
    .clk         (clk_core),
    .test_enable (scan_en),
    .ce          (tx_snap_ce[0]),
    .we          (tx_snap_we[0]),
    .addr        (tx_snap_addr[7:0]),
    .wd          (tx_snap_wd[63:0]),
    .rd          (tx_snap_rd[63:0])
  );

  sram_256x64 u_tx_snap1 (
    .clk         (clk_core),
    .test_enable (scan_en),
    .ce          (tx_snap_ce[1]),
    .we          (tx_snap_we[1]),
    .addr        (tx_snap_addr[15:8]),
    .wd          (tx_snap_wd[127:64]),
    .rd          (tx_snap_rd[127:64])
  );

  sram_256x64 u_tx_snap2 (
    .clk         (clk_core),
    .test_enable (scan_en),
    .ce          (tx_snap_ce[2]),
    .we          (tx_snap_we[2]),
    .addr        (tx_snap_addr[23:16]),
    .wd          (tx_snap_wd[191:128]),
    .rd          (tx_snap_rd[191:128])
  );

  sram_256x64 u_tx_snap3 (
    .clk         (clk_core),
    .test_enable (scan_en),
    .ce          (tx_snap_ce[3]),
    .we          (tx_snap_we[3]),
    .addr        (tx_snap_addr[31:24]),
    .wd          (tx_snap_wd[255:192]),
    .rd          (tx_snap_rd[255:192])
  );

  sram_256x64 u_rx_snap0 (
    .clk         (clk_core),
    .test_enable (scan_en),
    .ce          (rx_snap_ce[0]),
    .we          (rx_snap_we[0]),
    .addr        (rx_snap_addr[7:0]),
    .wd          (rx_snap_wd[63:0]),
    .rd          (rx_snap_rd[63:0])
  );

  sram_256x64 u_rx_snap1 (
    .clk         (clk_core),
    .test_enable (scan_en),
    .ce          (rx_snap_ce[1]),
    .we          (rx_snap_we[1]),
    .addr        (rx_snap_addr[15:8]),
    .wd          (rx_snap_wd[127:64]),
    .rd          (rx_snap_rd[127:64])
  );

  // matrix and factor macros, north edge
  sram_256x64 u_mat (
    .clk         (clk_core),
    .test_enable (scan_en),
    .ce          (mat_ce),
    .we          (mat_we),
    .addr        (mat_addr),
    .wd          (mat_wd),
    .rd          (mat_rd)
  );

  sram_256x64 u_fac (
    .clk         (clk_core),
    .test_enable (scan_en),
    .ce          (fac_ce),
    .we          (fac_we),
    .addr        (fac_addr),
    .wd          (fac_wd),
    .rd          (fac_rd)
  );

endmodule
