// Transmit-path unit testbench against vectors from the reference model
`timescale 1ns / 1ps

module tx_stream_tb;
  import im2c_pkg::*;

  parameter int NUM_UNITS = 4;

  localparam int MAX_UNITS = 6;
  localparam int MAX_CYCLES = 40000;

  logic clk = 1'b0;
  logic rst;

  always #0.5 clk = ~clk;

  // ports of the units
  logic [SAMPLE_WIDTH-1:0] tx0_i;
  logic [SAMPLE_WIDTH-1:0] tx0_q;
  logic                           tx0_valid;
  logic [SAMPLE_WIDTH-1:0] tx1_i;
  logic [SAMPLE_WIDTH-1:0] tx1_q;
  logic                           tx1_valid;
  logic                           cancel_en;
  logic [PHASE_WIDTH-1:0]         nco_freq;
  logic                           swap_at_strobe;
  logic                           sw_tap_we;
  logic [TAP_INDEX_WIDTH-1:0]     sw_tap_idx;
  logic [TAP_WIDTH-1:0]           sw_tap_re;
  logic [TAP_WIDTH-1:0]           sw_tap_im;
  logic                           sol_tap_we;
  logic [TAP_INDEX_WIDTH-1:0]     sol_tap_idx;
  logic [TAP_WIDTH-1:0]           sol_tap_re;
  logic [TAP_WIDTH-1:0]           sol_tap_im;

  logic [NUM_UNITS-1:0]                bg_issue;
  logic [NUM_UNITS-1:0]                bg_conj;
  logic [NUM_UNITS-1:0]                bg_neg;
  logic [NUM_UNITS-1:0]                bg_clear;
  logic [NUM_UNITS-1:0][TAP_WIDTH-1:0] bg_xr;
  logic [NUM_UNITS-1:0][TAP_WIDTH-1:0] bg_xi;
  logic [NUM_UNITS-1:0][TAP_WIDTH-1:0] bg_yr;
  logic [NUM_UNITS-1:0][TAP_WIDTH-1:0] bg_yi;
  logic [NUM_UNITS-1:0][ACC_WIDTH-1:0] bg_acc_re;
  logic [NUM_UNITS-1:0][ACC_WIDTH-1:0] bg_acc_im;
  logic [4:0]                          bg_free_ahead;

  logic                           strobe;
  logic                           strobe_sub;
  logic                           strobe_first_after_sub;
  logic [TAG_WIDTH-1:0]           strobe_count;
  logic                           tx_drop;
  logic [SAMPLE_WIDTH-1:0] x1_i;
  logic [SAMPLE_WIDTH-1:0] x1_q;
  logic [SAMPLE_WIDTH-1:0] x2_i;
  logic [SAMPLE_WIDTH-1:0] x2_q;
  logic                           base_valid;
  logic [BASE_WIDTH-1:0]          base_word;
  logic [TAG_WIDTH-1:0]           base_tag;
  logic                           est_valid;
  logic [SAMPLE_WIDTH-1:0] est_i;
  logic [SAMPLE_WIDTH-1:0] est_q;
  logic                           swap_busy;
  logic [NUM_TAPS-1:0][TAP_WIDTH-1:0] active_re;
  logic [NUM_TAPS-1:0][TAP_WIDTH-1:0] active_im;
  logic [NUM_TAPS-1:0][TAP_WIDTH-1:0] shadow_re;
  logic [NUM_TAPS-1:0][TAP_WIDTH-1:0] shadow_im;

  // units under test, wired as in the block
  tx_ingress u_ingress (
    .clk                    (clk),
    .rst                    (rst),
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
    .clk        (clk),
    .rst        (rst),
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

  tap_bank u_taps (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (1'b0),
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

  cmac_array #(
    .NUM_UNITS (NUM_UNITS)
  ) u_array (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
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

  // vectors
  logic [1023:0] stimulus [MAX_CYCLES];
  logic [2047:0] expected [MAX_CYCLES];

  int errors = 0;
  int checked_strobes = 0;
  int checked_bases = 0;
  int checked_estimates = 0;
  int checked_accumulators = 0;

  task automatic apply(input logic [1023:0] value);
    int at;
    at = 1;
    rst = value[at];
    at += 1;
    tx0_valid = value[at];
    at += 1;
    tx0_i = value[at +: 16];
    at += 16;
    tx0_q = value[at +: 16];
    at += 16;
    tx1_valid = value[at];
    at += 1;
    tx1_i = value[at +: 16];
    at += 16;
    tx1_q = value[at +: 16];
    at += 16;
    cancel_en = value[at];
    at += 1;
    nco_freq = value[at +: 32];
    at += 32;
    swap_at_strobe = value[at];
    at += 1;
    sw_tap_we = value[at];
    sw_tap_idx = value[at + 1 +: 4];
    sw_tap_re = value[at + 5 +: 24];
    sw_tap_im = value[at + 29 +: 24];
    at += 53;
    sol_tap_we = value[at];
    sol_tap_idx = value[at + 1 +: 4];
    sol_tap_re = value[at + 5 +: 24];
    sol_tap_im = value[at + 29 +: 24];
    at += 53;
    for (int unit = 0; unit < MAX_UNITS; unit++) begin
      if (unit < NUM_UNITS) begin
        bg_issue[unit] = value[at];
        bg_conj[unit] = value[at + 1];
        bg_neg[unit] = value[at + 2];
        bg_clear[unit] = value[at + 3];
        bg_xr[unit] = value[at + 4 +: 24];
        bg_xi[unit] = value[at + 28 +: 24];
        bg_yr[unit] = value[at + 52 +: 24];
        bg_yi[unit] = value[at + 76 +: 24];
      end
      at += 100;
    end
  endtask

  task automatic compare(input int cycle, input string name, input logic [127:0] seen, input logic [127:0] want);
    if (seen !== want) begin
      errors++;
      if (errors <= 20) begin
        $display("cycle %0d: %s is %h, model %h", cycle, name, seen, want);
      end
    end
  endtask

  task automatic check(input int cycle, input logic [2047:0] value);
    int at;
    logic want_strobe;
    logic want_base;
    logic want_est;
    at = 1;
    want_strobe = value[at];
    compare(cycle, "strobe", 128'(strobe), 128'(value[at]));
    compare(cycle, "strobe_sub", 128'(strobe_sub), 128'(value[at + 1]));
    compare(cycle, "strobe_first_after_sub", 128'(strobe_first_after_sub), 128'(value[at + 2]));
    compare(cycle, "strobe_count", 128'(strobe_count), 128'(value[at + 3 +: 10]));
    compare(cycle, "tx_drop", 128'(tx_drop), 128'(value[at + 13]));
    at += 14;
    want_base = value[at];
    compare(cycle, "base_valid", 128'(base_valid), 128'(value[at]));
    compare(cycle, "base_word", 128'(base_word), 128'(value[at + 1 +: 64]));
    compare(cycle, "base_tag", 128'(base_tag), 128'(value[at + 65 +: 10]));
    at += 75;
    want_est = value[at];
    compare(cycle, "est_valid", 128'(est_valid), 128'(value[at]));
    compare(cycle, "est_i", 128'(est_i), 128'(value[at + 1 +: 16]));
    compare(cycle, "est_q", 128'(est_q), 128'(value[at + 17 +: 16]));
    at += 33;
    compare(cycle, "bg_free_ahead", 128'(bg_free_ahead), 128'(value[at +: 5]));
    at += 5;
    compare(cycle, "swap_busy", 128'(swap_busy), 128'(value[at]));
    at += 1;
    for (int unit = 0; unit < MAX_UNITS; unit++) begin
      if (unit < NUM_UNITS && value[at]) begin
        compare(cycle, $sformatf("bg_acc_re[%0d]", unit), 128'(bg_acc_re[unit]), 128'(value[at + 1 +: 48]));
        compare(cycle, $sformatf("bg_acc_im[%0d]", unit), 128'(bg_acc_im[unit]), 128'(value[at + 49 +: 48]));
        checked_accumulators++;
      end
      at += 97;
    end
    for (int index = 0; index < NUM_TAPS; index++) begin
      compare(cycle, $sformatf("active_re[%0d]", index), 128'(active_re[index]), 128'(value[at + 24 * index +: 24]));
      compare(cycle, $sformatf("active_im[%0d]", index), 128'(active_im[index]), 128'(value[at + 288 + 24 * index +: 24]));
      compare(cycle, $sformatf("shadow_re[%0d]", index), 128'(shadow_re[index]), 128'(value[at + 576 + 24 * index +: 24]));
      compare(cycle, $sformatf("shadow_im[%0d]", index), 128'(shadow_im[index]), 128'(value[at + 864 + 24 * index +: 24]));
    end
    checked_strobes += int'(want_strobe);
    checked_bases += int'(want_base);
    checked_estimates += int'(want_est);
  endtask

  // run
  initial begin
    string folder;
    int cycle;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);

    apply(stimulus[0]);
    cycle = 1;
    while (cycle < MAX_CYCLES && stimulus[cycle][0] === 1'b1) begin
      @(negedge clk);
      check(cycle, expected[cycle]);
      apply(stimulus[cycle]);
      cycle++;
    end

    $display("units %0d, cycles %0d: strobes %0d, base words %0d, estimates %0d, accumulator checks %0d, mismatches %0d",
             NUM_UNITS, cycle, checked_strobes, checked_bases, checked_estimates, checked_accumulators, errors);
    if (errors != 0 || checked_estimates == 0 || checked_bases == 0 || checked_accumulators == 0) begin
      $error("TX UNIT FAIL");
    end else begin
      $display("TX UNIT PASS");
    end
    $finish;
  end

endmodule
