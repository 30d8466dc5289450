// Scan shift through every chain at 100 MHz
`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int MOST_CYCLES = 16384;

  // Each word is {checked, expected, stimulus}, one bit a chain.
  logic [29:0] vectors [MOST_CYCLES];
  string       vectors_file;
  int          cycles;
  int          checked [CHAINS];
  int          mismatched [CHAINS];
  int          reported [CHAINS];
  bit          failed;

  // shift mode
  // The three clocks run in phase from their ports, since no chain crosses a domain.
  logic       shift_clock = 1'b1;
  logic [9:0] scan_in = '0;
  wire  [9:0] scan_out;

  wire [15:0] ul_i;
  wire [15:0] ul_q;
  wire        ul_valid;
  wire        ul_frame;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;

  im2c dut (
    .clk_core   (shift_clock),
    .rx_fclk    (shift_clock),
    .hclk       (shift_clock),
    .rst_core_n (1'b1),
    .rx_rst_n   (1'b1),
    .hresetn    (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rx_data    (16'h0000),
    .rx_frame   (1'b0),
    .tx0_i      (16'h0000),
    .tx0_q      (16'h0000),
    .tx0_valid  (1'b0),
    .tx1_i      (16'h0000),
    .tx1_q      (16'h0000),
    .tx1_valid  (1'b0),
    .ul_i       (ul_i),
    .ul_q       (ul_q),
    .ul_valid   (ul_valid),
    .ul_frame   (ul_frame),
    .hsel       (1'b0),
    .haddr      (12'h000),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'b010),
    .hburst     (3'b000),
    .hprot      (4'b0011),
    .hmastlock  (1'b0),
    .hwdata     (32'h0000_0000),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp)
  );

  task automatic check(input int cycle);
    logic [9:0] expected;
    logic [9:0] mask;
    expected = vectors[cycle][19:10];
    mask = vectors[cycle][29:20];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mask[chain]) begin
        checked[chain]++;
        if (scan_out[chain] !== expected[chain]) begin
          mismatched[chain]++;
          if (reported[chain] < 5) begin
            $display("MISMATCH chain %0d cycle %0d scan_out %b expected %b", chain, cycle, scan_out[chain],
                     expected[chain]);
            reported[chain]++;
          end
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb needs +vectors=FILE and +cycles=N");
    end
    if (cycles > MOST_CYCLES) begin
      $fatal(1, "%0d cycles exceed %0d", cycles, MOST_CYCLES);
    end
    $readmemh(vectors_file, vectors, 0, cycles - 1);

    // one shift cycle: drive, falling edge, sample, rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.5 scan_in = vectors[cycle][9:0];
      #2.5 shift_clock = 1'b0;
      #4.0 check(cycle);
      #1.0 shift_clock = 1'b1;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d checked %0d mismatched %0d", chain, checked[chain], mismatched[chain]);
      if (mismatched[chain] != 0 || checked[chain] == 0) begin
        failed = 1'b1;
      end
    end
    if (failed) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
