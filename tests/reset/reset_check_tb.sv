// Four-state reset check: no control output of im2c and no bit of STATUS is unknown once its reset has acted
`timescale 1ns/1ps
module reset_check_tb;

  localparam int CONTROLS = 14;
  localparam int IDLE_CYCLES = 600;
  localparam int AFTER_RESET_CYCLES = 300;
  localparam logic [31:0] BLOCK_ID = 32'h494D_3243;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;

  // clocks at their functional rates, asynchronous to each other
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rx_fclk = 1'b0;

  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.37;
    forever #2.0 hclk = ~hclk;
  end

  initial begin
    #0.91;
    forever #2.0345 rx_fclk = ~rx_fclk;
  end

  // ports
  logic        rst_core_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [15:0] rx_data = '0;
  logic        rx_frame = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  wire  [15:0] ul_i;
  wire  [15:0] ul_q;
  wire         ul_valid;
  wire         ul_frame;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire  [9:0]  scan_out;

  im2c dut (
    .clk_core   (clk_core),
    .hclk       (hclk),
    .rx_fclk    (rx_fclk),
    .rst_core_n (rst_core_n),
    .rx_rst_n   (rx_rst_n),
    .hresetn    (hresetn),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (10'h000),
    .scan_out   (scan_out),
    .rx_data    (rx_data),
    .rx_frame   (rx_frame),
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
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (3'b000),
    .hprot      (4'b0011),
    .hmastlock  (1'b0),
    .hwdata     (32'h0000_0000),
    .hready     (hreadyout),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp)
  );

  // receive lanes
  // The lanes change halfway between edges, and every 64th sample carries the frame flag.
  int sample;

  always @(rx_fclk) begin
    #1.0;
    rx_data <= rx_data + 16'h0123;
    if (rx_fclk) begin
      sample <= sample + 1;
      rx_frame <= sample % 64 == 63;
    end
  end

  // outputs under check
  wire [CONTROLS-1:0] controls = {scan_out, hresp, hreadyout, ul_frame, ul_valid};
  string names [CONTROLS] = '{"ul_valid", "ul_frame", "hreadyout", "hresp", "scan_out[0]", "scan_out[1]",
                              "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]",
                              "scan_out[7]", "scan_out[8]", "scan_out[9]"};
  bit    armed;
  int    unknown [CONTROLS];
  real   known_at [CONTROLS];
  int    pulses;
  int    unknown_words;
  int    unknown_reads;
  int    status_reads;
  int    failures;

  function automatic string status_field(int index);
    case (index)
      0:       return "running";
      1:       return "update_busy";
      2:       return "swap_pending";
      8:       return "overflow_seen";
      9:       return "underflow_seen";
      10:      return "drop_seen";
      11:      return "abort_seen";
      12:      return "align_fix_seen";
      13:      return "done_seen";
      default: return "reserved";
    endcase
  endfunction

  // Every output is sampled on each falling edge of clk_core, which falls between
  // the edges of all three clocks often enough to see each output cycle.
  always @(negedge clk_core) begin
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (armed) begin
          if (unknown[index] < 3) begin
            $display("UNKNOWN %s at %0.3f ns", names[index], $realtime);
          end
          unknown[index]++;
        end
        known_at[index] = -1.0;
      end else if (known_at[index] < 0.0) begin
        known_at[index] = $realtime;
      end
    end
    if (armed && ul_valid === 1'b1) begin
      pulses++;
      if ($isunknown({ul_i, ul_q})) begin
        if (unknown_words < 3) begin
          $display("UNKNOWN ul_i or ul_q with ul_valid at %0.3f ns", $realtime);
        end
        unknown_words++;
      end
    end
  end

  // register reads, one transfer on the bus
  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    data = hrdata;
    error = hresp;
  endtask

  task automatic read_id(input string when);
    logic [31:0] data;
    logic        error;
    read_register(ADDR_ID, data, error);
    if ($isunknown({data, error})) begin
      $display("UNKNOWN read of ID %s: hrdata %h hresp %b", when, data, error);
      unknown_reads++;
    end else if (error || data != BLOCK_ID) begin
      $display("FAILED read of ID %s: hrdata %h hresp %b", when, data, error);
      failures++;
    end else begin
      $display("RESET read of ID %s: %h", when, data);
    end
  endtask

  // Every bit of STATUS must be known once the core reset has acted. No update is
  // started in this bench, so done_seen must also read 0.
  task automatic read_status(input string when);
    logic [31:0] data;
    logic        error;
    read_register(ADDR_STATUS, data, error);
    $display("RESET read of STATUS %s: %b hresp %b", when, data, error);
    status_reads++;
    for (int index = 0; index < 32; index++) begin
      if ($isunknown(data[index])) begin
        $display("UNKNOWN STATUS[%0d] %s %s (hrdata[%0d])", index, status_field(index), when, index);
        unknown_reads++;
      end
    end
    if ($isunknown(error)) begin
      $display("UNKNOWN hresp of the STATUS read %s", when);
      unknown_reads++;
    end else if (error) begin
      $display("FAILED read of STATUS %s: hresp 1", when);
      failures++;
    end
    if (data[13] === 1'b1) begin
      $display("FAILED STATUS[13] done_seen set %s with no update", when);
      failures++;
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      known_at[index] = -1.0;
    end

    // power-on: all three resets from time zero
    // Checking starts while the resets are still held, because the interface defines
    // the outputs during reset too (ul_valid low, hreadyout high).
    #30.0;
    armed = 1'b1;
    #10.3;
    rst_core_n = 1'b1;
    #1.4;
    rx_rst_n = 1'b1;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    core_cycles(IDLE_CYCLES);
    read_id("after power-on reset");
    read_status("after power-on reset");

    // core reset alone, asserted and released between edges
    core_cycles(17);
    #0.23;
    rst_core_n = 1'b0;
    core_cycles(40);
    #0.31;
    rst_core_n = 1'b1;
    core_cycles(AFTER_RESET_CYCLES);
    read_id("after rst_core_n alone");
    read_status("after rst_core_n alone");

    // receive reset alone
    #0.41;
    rx_rst_n = 1'b0;
    core_cycles(40);
    #0.17;
    rx_rst_n = 1'b1;
    core_cycles(AFTER_RESET_CYCLES);
    read_id("after rx_rst_n alone");
    read_status("after rx_rst_n alone");

    // bus reset alone, on hclk as the fabric gives it
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    repeat (10) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    core_cycles(AFTER_RESET_CYCLES);
    read_id("after hresetn alone");
    read_status("after hresetn alone");

    // summary
    for (int index = 0; index < CONTROLS; index++) begin
      $display("RESET output %s unknown %0d known_from_ns %0.3f", names[index], unknown[index], known_at[index]);
      if (unknown[index] != 0) begin
        failures++;
      end
    end
    $display("RESET ul_valid pulses %0d, with unknown data %0d", pulses, unknown_words);
    $display("RESET STATUS reads %0d", status_reads);
    if (pulses == 0) begin
      $display("FAILED no ul_valid pulse in the run");
      failures++;
    end
    failures += unknown_words + unknown_reads;
    if (failures != 0) begin
      $error("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
