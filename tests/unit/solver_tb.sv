// Unit testbench of scheduler, snapshot, solver and rsqrt against the solver model.
// Modes: +mode=solve runs one update and compares u_mat, u_fac and the taps with the model,
// +mode=pivot expects a pivot abort, +mode=abort aborts by command in the middle of the passes.
`timescale 1ns / 1ps

module solver_tb;

  parameter int NUM_UNITS = 4;
  parameter int BG_LATENCY = 4;
  parameter int RX_ALIGN = 15;

  localparam int STREAM = 4096;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // stimulus and expectations
  logic [63:0] stream_base [STREAM];
  logic [31:0] stream_y [STREAM];
  logic [63:0] expect_mat [90];
  logic [63:0] expect_fac [114];
  logic [47:0] expect_taps [12];
  logic [31:0] params [3];
  string       case_dir;
  string       mode;
  int          errors = 0;

  // strobes at 3125/768 cycles
  int          phase = 0;
  logic        strobe;
  logic [9:0]  strobe_count;
  longint      strobe_number = -1;
  longint      cycle = 0;

  logic        running;
  logic        stream_start;
  logic        cmd_update_start;
  logic        cmd_update_abort;
  logic [4:0]  bg_free_ahead;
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
  logic        swap_at_strobe;
  logic        update_busy;
  logic        swap_pending;
  logic        update_done;
  logic        update_aborted;

  logic        base_valid;
  logic [63:0] base_word;
  logic [9:0]  base_tag;
  logic        snap_y_valid;
  logic [31:0] snap_y;
  logic [9:0]  snap_y_tag;
  longint      base_due [$];
  longint      base_strobe = 0;
  longint      y_strobe = 0;
  longint      y_due [$];

  logic        snap_read;
  logic [10:0] snap_index;
  logic [255:0] snap_words;
  logic [31:0] snap_y_data;

  logic [3:0]   tx_ce;
  logic [3:0]   tx_we;
  logic [31:0]  tx_addr;
  logic [255:0] tx_wd;
  logic [255:0] tx_rd;
  logic [1:0]   rx_ce;
  logic [1:0]   rx_we;
  logic [15:0]  rx_addr;
  logic [127:0] rx_wd;
  logic [127:0] rx_rd;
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

  logic [NUM_UNITS-1:0]    bg_issue;
  logic [24*NUM_UNITS-1:0] bg_xr;
  logic [24*NUM_UNITS-1:0] bg_xi;
  logic [24*NUM_UNITS-1:0] bg_yr;
  logic [24*NUM_UNITS-1:0] bg_yi;
  logic [NUM_UNITS-1:0]    bg_conj;
  logic [NUM_UNITS-1:0]    bg_neg;
  logic [NUM_UNITS-1:0]    bg_clear;
  logic [48*NUM_UNITS-1:0] bg_acc_re;
  logic [48*NUM_UNITS-1:0] bg_acc_im;

  logic         tap_we;
  logic [3:0]   tap_idx;
  logic [23:0]  tap_re;
  logic [23:0]  tap_im;
  logic         solver_busy;
  logic [47:0]  taps [12];
  int           tap_writes = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // strobe, then the base word at S+7 and the receive word at S + rx_align + 1
  always @(posedge clk) begin
    strobe <= 1'b0;
    base_valid <= 1'b0;
    snap_y_valid <= 1'b0;
    stream_start <= 1'b0;
    if (!rst) begin
      if (phase + 768 >= 3125) begin
        phase <= phase + 768 - 3125;
        strobe <= 1'b1;
        strobe_count <= 10'(strobe_number + 1);
        strobe_number <= strobe_number + 1;
        base_due.push_back(cycle + 7);
        y_due.push_back(cycle + RX_ALIGN + 1);
      end else begin
        phase <= phase + 768;
      end
      if (base_due.size() > 0 && base_due[0] == cycle) begin
        void'(base_due.pop_front());
        base_valid <= 1'b1;
        base_tag <= 10'(base_strobe);
        base_word <= stream_base[base_strobe % STREAM];
        base_strobe <= base_strobe + 1;
      end
      if (y_due.size() > 0 && y_due[0] == cycle) begin
        void'(y_due.pop_front());
        snap_y_valid <= 1'b1;
        snap_y_tag <= 10'(y_strobe);
        snap_y <= stream_y[y_strobe % STREAM];
        y_strobe <= y_strobe + 1;
        if (y_strobe == 0) begin
          stream_start <= 1'b1;
          running <= 1'b1;
        end
      end
    end
  end

  scheduler u_scheduler (
    .clk              (clk),
    .rst              (rst),
    .strobe           (strobe),
    .strobe_count     (strobe_count),
    .running          (running),
    .stream_start     (stream_start),
    .start_tag        (10'd0),
    .cmd_update_start (cmd_update_start),
    .cmd_update_abort (cmd_update_abort),
    .cmd_swap_taps    (1'b0),
    .auto_update      (1'b0),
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
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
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
    .read_y        (snap_y_data),
    .tx_snap_ce    (tx_ce),
    .tx_snap_we    (tx_we),
    .tx_snap_addr  (tx_addr),
    .tx_snap_wd    (tx_wd),
    .tx_snap_rd    (tx_rd),
    .rx_snap_ce    (rx_ce),
    .rx_snap_we    (rx_we),
    .rx_snap_addr  (rx_addr),
    .rx_snap_wd    (rx_wd),
    .rx_snap_rd    (rx_rd)
  );

  solver #(
    .NUM_UNITS  (NUM_UNITS),
    .BG_LATENCY (BG_LATENCY)
  ) u_solver (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .start       (solve_start),
    .stop        (solve_stop),
    .load_shift  (params[0][4:0]),
    .pivot_min   (params[1][23:0]),
    .grant_ahead (grant_ahead),
    .snap_read   (snap_read),
    .snap_index  (snap_index),
    .snap_words  (snap_words),
    .snap_y      (snap_y_data),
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
    .sol_tap_we  (tap_we),
    .sol_tap_idx (tap_idx),
    .sol_tap_re  (tap_re),
    .sol_tap_im  (tap_im),
    .done        (solve_done),
    .pivot_fail  (solve_fail),
    .busy        (solver_busy)
  );

  solver_cmac_stub #(
    .NUM_UNITS  (NUM_UNITS),
    .BG_LATENCY (BG_LATENCY)
  ) u_array (
    .clk           (clk),
    .rst           (rst),
    .strobe        (strobe),
    .bg_free_ahead (bg_free_ahead),
    .bg_issue      (bg_issue),
    .bg_xr         (bg_xr),
    .bg_xi         (bg_xi),
    .bg_yr         (bg_yr),
    .bg_yi         (bg_yi),
    .bg_conj       (bg_conj),
    .bg_neg        (bg_neg),
    .bg_clear      (bg_clear),
    .bg_acc_re     (bg_acc_re),
    .bg_acc_im     (bg_acc_im)
  );

  for (genvar macro = 0; macro < 4; macro++) begin : g_tx
    solver_sram_stub u_tx_snap (
      .clk  (clk),
      .ce   (tx_ce[macro]),
      .we   (tx_we[macro]),
      .addr (tx_addr[8 * macro +: 8]),
      .wd   (tx_wd[64 * macro +: 64]),
      .rd   (tx_rd[64 * macro +: 64])
    );
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_rx
    solver_sram_stub u_rx_snap (
      .clk  (clk),
      .ce   (rx_ce[macro]),
      .we   (rx_we[macro]),
      .addr (rx_addr[8 * macro +: 8]),
      .wd   (rx_wd[64 * macro +: 64]),
      .rd   (rx_rd[64 * macro +: 64])
    );
  end

  solver_sram_stub u_mat (
    .clk  (clk),
    .ce   (mat_ce),
    .we   (mat_we),
    .addr (mat_addr),
    .wd   (mat_wd),
    .rd   (mat_rd)
  );

  solver_sram_stub u_fac (
    .clk  (clk),
    .ce   (fac_ce),
    .we   (fac_we),
    .addr (fac_addr),
    .wd   (fac_wd),
    .rd   (fac_rd)
  );

  // tap writes
  longint last_tap_cycle = 0;

  always @(posedge clk) begin
    if (tap_we) begin
      taps[tap_idx] <= {tap_re, tap_im};
      tap_writes <= tap_writes + 1;
      last_tap_cycle <= cycle;
    end
  end

  // events
  longint first_sample_cycle = -1;
  longint swap_cycle = -1;
  int     done_count = 0;
  int     abort_count = 0;

  logic solved = 1'b0;
  logic failed = 1'b0;

  longint solve_start_cycle = -1;
  longint factor_start_cycle = -1;

  always @(posedge clk) begin
    if (solve_start) begin
      solve_start_cycle <= cycle;
    end
    if (u_solver.factor_start) begin
      factor_start_cycle <= cycle;
    end
    if (solve_done) begin
      solved <= 1'b1;
    end
    if (solve_fail) begin
      failed <= 1'b1;
    end
    if (capture_start) begin
      first_sample_cycle <= cycle - 1;
    end
    if (swap_at_strobe) begin
      swap_cycle <= cycle;
      if (strobe_count != 10'd0) begin
        $error("swap away from a boundary (strobe count %0d)", strobe_count);
        errors++;
      end
    end
    if (update_done) begin
      done_count <= done_count + 1;
    end
    if (update_aborted) begin
      abort_count <= abort_count + 1;
    end
  end

  task automatic check_count(string name, int address, int count);
    if (count != 1) begin
      $error("%s address %0d written %0d times", name, address, count);
      errors++;
    end
  endtask

  task automatic check_writes_once();
    for (int address = 0; address < 256; address++) begin
      check_count("u_tx_snap0", address, g_tx[0].u_tx_snap.writes[address]);
      check_count("u_tx_snap1", address, g_tx[1].u_tx_snap.writes[address]);
      check_count("u_tx_snap2", address, g_tx[2].u_tx_snap.writes[address]);
      check_count("u_tx_snap3", address, g_tx[3].u_tx_snap.writes[address]);
      check_count("u_rx_snap0", address, g_rx[0].u_rx_snap.writes[address]);
      check_count("u_rx_snap1", address, g_rx[1].u_rx_snap.writes[address]);
    end
  endtask

  task automatic check_mat();
    int mismatches = 0;
    for (int address = 0; address < 90; address++) begin
      if (u_mat.memory[address] !== expect_mat[address] || u_mat.writes[address] != 1) begin
        if (mismatches < 8) begin
          $error("u_mat[%0d] = %h written %0d times, model %h", address, u_mat.memory[address],
                 u_mat.writes[address], expect_mat[address]);
        end
        mismatches++;
      end
    end
    errors += mismatches;
    $display("u_mat: %0d of 90 words differ from the model", mismatches);
  endtask

  task automatic check_fac();
    int mismatches = 0;
    for (int address = 0; address < 114; address++) begin
      if (u_fac.memory[address] !== expect_fac[address]) begin
        if (mismatches < 8) begin
          $error("u_fac[%0d] = %h, model %h", address, u_fac.memory[address], expect_fac[address]);
        end
        mismatches++;
      end
    end
    errors += mismatches;
    $display("u_fac: %0d of 114 words differ from the model", mismatches);
  endtask

  task automatic check_taps();
    int mismatches = 0;
    for (int index = 0; index < 12; index++) begin
      if (taps[index] !== expect_taps[index]) begin
        $error("tap %0d = %h, model %h", index, taps[index], expect_taps[index]);
        mismatches++;
      end
    end
    errors += mismatches;
    $display("taps: %0d of 12 differ from the model", mismatches);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "build/solver/case";
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "solve";
    end
    $readmemh({case_dir, "/base.hex"}, stream_base);
    $readmemh({case_dir, "/y.hex"}, stream_y);
    $readmemh({case_dir, "/mat.hex"}, expect_mat);
    $readmemh({case_dir, "/fac.hex"}, expect_fac);
    $readmemh({case_dir, "/taps.hex"}, expect_taps);
    $readmemh({case_dir, "/params.hex"}, params);

    running = 1'b0;
    cmd_update_start = 1'b0;
    cmd_update_abort = 1'b0;
    for (int index = 0; index < 12; index++) begin
      taps[index] = '0;
    end
    wait_cycles(5);
    rst = 1'b0;

    wait (strobe_number == 200);
    @(posedge clk);
    cmd_update_start <= 1'b1;
    @(posedge clk);
    cmd_update_start <= 1'b0;

    wait (capture_done);
    @(posedge clk);
    check_writes_once();

    if (mode == "rootabort") begin
      // abort while the first pivot's reciprocal square root runs, then solve again
      wait (u_solver.u_factor.u_rsqrt.state != 3'd0);
      wait_cycles(3);
      cmd_update_abort <= 1'b1;
      @(posedge clk);
      cmd_update_abort <= 1'b0;
      wait (!u_solver.clock_on);
      if (u_solver.u_factor.u_rsqrt.state != 3'd0 || u_solver.u_factor.busy || solver_busy) begin
        $error("solver clock stopped with rsqrt in state %0d, factor busy %b, solver busy %b",
               u_solver.u_factor.u_rsqrt.state, u_solver.u_factor.busy, solver_busy);
        errors++;
      end
      wait_cycles(5000);
      cmd_update_start <= 1'b1;
      @(posedge clk);
      cmd_update_start <= 1'b0;
      wait (solved || failed);
      wait_cycles(2);
      // The second capture holds other samples, so its taps are not the model's.
      if (!solved || abort_count != 1 || tap_writes != 12) begin
        $error("update after a root abort: solved %b, %0d aborts, %0d tap writes", solved, abort_count, tap_writes);
        errors++;
      end
    end else if (mode == "abort") begin
      wait (u_solver.slot_base == 7'(2 * NUM_UNITS));
      @(posedge clk);
      cmd_update_abort <= 1'b1;
      @(posedge clk);
      cmd_update_abort <= 1'b0;
      wait_cycles(10);
      if (abort_count != 1 || update_busy || solver_busy || u_solver.u_factor.busy) begin
        $error("command abort: %0d aborts, busy %b %b", abort_count, update_busy, solver_busy);
        errors++;
      end
      wait_cycles(20000);
      if (tap_writes != 0 || swap_cycle >= 0) begin
        $error("taps written or swapped after an abort");
        errors++;
      end
    end else begin
      wait (solved || failed);
      wait_cycles(2);
      check_mat();
      if (params[2] == 0) begin
        if (!solved) begin
          $error("update aborted, the model completes it");
          errors++;
        end
        check_fac();
        check_taps();
        $display("solver update cycles %0d (first captured strobe to last tap written)",
                 last_tap_cycle - first_sample_cycle);
        $display("capture %0d, passes %0d, factor %0d cycles", solve_start_cycle - first_sample_cycle,
                 factor_start_cycle - solve_start_cycle, last_tap_cycle - factor_start_cycle);
        wait (swap_cycle >= 0);
        wait_cycles(2);
        if (done_count != 1 || update_busy || swap_pending) begin
          $error("swap: %0d completions, busy %b, pending %b", done_count, update_busy, swap_pending);
          errors++;
        end
      end else begin
        if (!failed) begin
          $error("the model aborts on a pivot, the solver did not");
          errors++;
        end
        wait_cycles(8000);
        if (abort_count != 1 || tap_writes != 0 || swap_cycle >= 0 || update_busy || swap_pending) begin
          $error("pivot abort: %0d aborts, %0d tap writes, swap at %0d", abort_count, tap_writes, swap_cycle);
          errors++;
        end
      end
    end

    if (errors == 0) begin
      $display("PASS solver_tb %s NUM_UNITS=%0d BG_LATENCY=%0d", mode, NUM_UNITS, BG_LATENCY);
    end else begin
      $display("FAIL solver_tb %s: %0d errors", mode, errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    $error("time-out");
    $finish;
  end

endmodule
