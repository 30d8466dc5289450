// Clock gates in scan capture, with each gate's enable forced
`timescale 1ns/10ps
module capture_check_tb;

  localparam int CASES = 3;
  localparam int SETTLE_CYCLES = 2;
  localparam int WINDOW_CYCLES = 16;

  // capture mode
  // The three clocks run in phase from their ports at 100 MHz, as in shift.
  logic scan_clock = 1'b1;
  logic scan_en = 1'b0;
  logic enable_hold = 1'b0;
  logic counting = 1'b0;
  int   active_case;

  wire [9:0]  scan_out;
  wire [15:0] ul_i;
  wire [15:0] ul_q;
  wire        ul_valid;
  wire        ul_frame;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;

  im2c dut (
    .clk_core   (scan_clock),
    .rx_fclk    (scan_clock),
    .hclk       (scan_clock),
    .rst_core_n (1'b1),
    .rx_rst_n   (1'b1),
    .hresetn    (1'b1),
    .scan_en    (scan_en),
    .scan_mode  (1'b1),
    .scan_in    (10'h000),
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

  // gate pins and enable forces, written in by the check
  // @gates@

  int clock_edges [GATES][CASES];
  int gated_edges [GATES][CASES];
  int unknowns [GATES][CASES];

  // edge counters
  for (genvar gate = 0; gate < GATES; gate++) begin : g_count
    always @(posedge clock_pin[gate]) begin
      if (counting) clock_edges[gate][active_case]++;
    end
    always @(posedge gated_pin[gate]) begin
      if (counting) gated_edges[gate][active_case]++;
    end
    always @(clock_pin[gate] or gated_pin[gate]) begin
      if (counting && $isunknown({clock_pin[gate], gated_pin[gate]})) unknowns[gate][active_case]++;
    end
  end

  task automatic run_cycles(input int cycles);
    repeat (cycles) begin
      #2.5 scan_clock = 1'b0;
      #5.0 scan_clock = 1'b1;
      #2.5;
    end
  endtask

  // One case: set scan_en and the enables 2.5 ns after a rising edge, let the
  // latches settle, then count over a window that holds exactly WINDOW_CYCLES
  // rising edges of the port clock.
  task automatic run_case(input int number, input logic case_scan_en, input logic case_enable);
    scan_en = case_scan_en;
    enable_hold = case_enable;
    run_cycles(SETTLE_CYCLES);
    active_case = number;
    counting = 1'b1;
    run_cycles(WINDOW_CYCLES);
    counting = 1'b0;
  endtask

  initial begin
    #2.5;
    run_case(0, 1'b0, 1'b0);
    run_case(1, 1'b0, 1'b1);
    run_case(2, 1'b1, 1'b0);

    $display("CAPTURE window %0d gates %0d", WINDOW_CYCLES, GATES);
    for (int gate = 0; gate < GATES; gate++) begin
      for (int number = 0; number < CASES; number++) begin
        $display("CAPTURE gate %0d case %0d clock %0d gated %0d unknown %0d", gate, number + 1,
                 clock_edges[gate][number], gated_edges[gate][number], unknowns[gate][number]);
      end
    end
    $display("CAPTURE DONE");
    $finish;
  end

endmodule
