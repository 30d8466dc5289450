// Snapshot capture into the six snapshot macros, and read-back for the solver.
// Capture is armed with the tag of a boundary strobe. Base words and receive words are each
// taken by tag from that strobe on: base word n goes to tx macro n mod 4 at address n/4, and
// receive words go two to a word, pair m to rx macro m mod 2 at address m/2. The three base words
// before the first sample stay in registers. A read of step n returns the base words of samples
// n to n-3 and y[n] three cycles later. The history, the macro port registers and the read
// data registers are clocked only in the cycles that load them.
module snapshot (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         capture_start,
  input  logic [9:0]   capture_tag,
  input  logic         capture_stop,
  input  logic         base_valid,
  input  logic [63:0]  base_word,
  input  logic [9:0]   base_tag,
  input  logic         snap_y_valid,
  input  logic [31:0]  snap_y,
  input  logic [9:0]   snap_y_tag,
  output logic         capture_done,
  output logic         capture_error,
  input  logic         read_en,
  input  logic [10:0]  read_index,
  output logic [255:0] read_words,
  output logic [31:0]  read_y,
  output logic [3:0]   tx_snap_ce,
  output logic [3:0]   tx_snap_we,
  output logic [31:0]  tx_snap_addr,
  output logic [255:0] tx_snap_wd,
  input  logic [255:0] tx_snap_rd,
  output logic [1:0]   rx_snap_ce,
  output logic [1:0]   rx_snap_we,
  output logic [15:0]  rx_snap_addr,
  output logic [127:0] rx_snap_wd,
  input  logic [127:0] rx_snap_rd
);

  logic         capturing;
  logic         base_armed;
  logic         base_active;
  logic [10:0]  base_count;
  logic         y_armed;
  logic         y_active;
  logic [10:0]  y_count;
  logic [9:0]   first_tag;
  logic [63:0]  history [3];
  logic [63:0]  previous [3];
  logic [31:0]  y_even;
  logic         base_match;
  logic         y_match;
  logic [9:0]   base_expected;
  logic [9:0]   y_expected;

  logic [10:0]  tx_sample [4];
  logic [7:0]   tx_address [4];
  logic [3:0]   tx_read;
  logic [63:0]  tx_write_data;
  logic [7:0]   rx_address [2];
  logic [1:0]   rx_read;
  logic [63:0]  rx_write_data;
  logic [3:0]   tx_read_delay;
  logic [1:0]   rx_read_delay;
  logic [63:0]  tx_data [4];
  logic [63:0]  rx_data [2];
  logic [10:0]  index_delay [2];
  logic [1:0]   select_low;
  logic [3:0]   select_previous [4];
  logic         select_y_half;
  logic         select_y_macro;
  logic         select_y_zero;

  // which stored word a delay takes: the macros, one of the three registers, or zero
  function automatic logic [3:0] previous_select(input logic [10:0] index, input int delay);
    logic signed [11:0] sample;
    sample = $signed({index[10], index}) - 12'(delay);
    if (sample >= 0) begin
      return 4'b0000;
    end
    case (sample)
      -12'sd1: return 4'b0001;
      -12'sd2: return 4'b0010;
      -12'sd3: return 4'b0100;
      default: return 4'b1000;
    endcase
  endfunction

  function automatic logic [10:0] macro_sample(input logic [10:0] index, input int macro);
    return index - {9'd0, 2'(index[1:0] - 2'(macro))};
  endfunction

  // capture by tag
  assign base_expected = first_tag + base_count[9:0];
  assign y_expected = first_tag + y_count[9:0];
  assign base_match = base_valid && (base_armed ? base_tag == first_tag : base_active && base_tag == base_expected);
  assign y_match = snap_y_valid && (y_armed ? snap_y_tag == first_tag : y_active && snap_y_tag == y_expected);

  always_ff @(posedge clk) begin
    if (rst || capture_stop) begin
      capturing <= 1'b0;
      base_armed <= 1'b0;
      base_active <= 1'b0;
      y_armed <= 1'b0;
      y_active <= 1'b0;
      capture_done <= 1'b0;
      capture_error <= 1'b0;
    end else begin
      capture_done <= 1'b0;
      capture_error <= 1'b0;
      if (capture_start) begin
        capturing <= 1'b1;
        first_tag <= capture_tag;
        base_armed <= 1'b1;
        y_armed <= 1'b1;
        base_count <= '0;
        y_count <= '0;
      end else if (capturing && base_count == 11'd1024 && y_count == 11'd1024) begin
        capturing <= 1'b0;
        capture_done <= 1'b1;
      end

      if (base_match) begin
        base_armed <= 1'b0;
        base_active <= base_count != 11'd1023;
        base_count <= base_count + 11'd1;
      end

      if (y_match) begin
        y_armed <= 1'b0;
        y_active <= y_count != 11'd1023;
        y_count <= y_count + 11'd1;
      end

      // a missing or repeated tag breaks the pairing
      if ((base_valid && base_active && !base_match) || (snap_y_valid && y_active && !y_match)) begin
        capturing <= 1'b0;
        capture_error <= 1'b1;
        base_active <= 1'b0;
        y_active <= 1'b0;
      end
    end
  end

  // the three base words before the first sample
  // The history runs on every base word and is copied at the first sample.
  // A capture can be armed only a few strobes before its boundary, so the
  // words before it must already be at hand then.
  logic history_clk;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (rst || base_valid),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (rst) begin
      history <= '{default: '0};
      previous <= '{default: '0};
    end else begin
      if (base_valid) begin
        history[0] <= base_word;
        history[1] <= history[0];
        history[2] <= history[1];
      end
      if (base_match && base_armed) begin
        previous <= history;
      end
    end
  end

  // macro ports: capture writes, or read-back
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      tx_sample[macro] = macro_sample(read_index, macro);
      tx_address[macro] = tx_sample[macro][9:2];
      tx_read[macro] = read_en && !tx_sample[macro][10];
    end
    for (int macro = 0; macro < 2; macro++) begin
      rx_address[macro] = read_index[9:2];
      rx_read[macro] = read_en && !read_index[10] && (read_index[1] == 1'(macro));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_snap_ce <= '0;
      tx_snap_we <= '0;
      rx_snap_ce <= '0;
      rx_snap_we <= '0;
    end else begin
      tx_snap_ce <= '0;
      tx_snap_we <= '0;
      rx_snap_ce <= '0;
      rx_snap_we <= '0;
      if (base_match) begin
        for (int macro = 0; macro < 4; macro++) begin
          if (base_count[1:0] == 2'(macro)) begin
            tx_snap_ce[macro] <= 1'b1;
            tx_snap_we[macro] <= 1'b1;
          end
        end
      end else if (read_en) begin
        tx_snap_ce <= tx_read;
      end
      if (y_match && y_count[0]) begin
        for (int macro = 0; macro < 2; macro++) begin
          if (y_count[1] == 1'(macro)) begin
            rx_snap_ce[macro] <= 1'b1;
            rx_snap_we[macro] <= 1'b1;
          end
        end
      end else if (read_en) begin
        rx_snap_ce <= rx_read;
      end
    end
  end

  // addresses and write data
  logic port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (base_match || y_match || read_en),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (base_match) begin
      for (int macro = 0; macro < 4; macro++) begin
        if (base_count[1:0] == 2'(macro)) begin
          tx_snap_addr[8 * macro +: 8] <= base_count[9:2];
        end
      end
      tx_write_data <= base_word;
    end else if (read_en) begin
      for (int macro = 0; macro < 4; macro++) begin
        tx_snap_addr[8 * macro +: 8] <= tx_address[macro];
      end
    end
    if (y_match && !y_count[0]) begin
      y_even <= snap_y;
    end
    if (y_match && y_count[0]) begin
      for (int macro = 0; macro < 2; macro++) begin
        if (y_count[1] == 1'(macro)) begin
          rx_snap_addr[8 * macro +: 8] <= y_count[9:2];
        end
      end
      rx_write_data <= {y_even, snap_y};
    end else if (read_en) begin
      for (int macro = 0; macro < 2; macro++) begin
        rx_snap_addr[8 * macro +: 8] <= rx_address[macro];
      end
    end
  end

  assign tx_snap_wd = {4{tx_write_data}};
  assign rx_snap_wd = {2{rx_write_data}};

  // read data registered beside each macro, only in the cycle after a read
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_read_delay <= '0;
      rx_read_delay <= '0;
    end else begin
      tx_read_delay <= tx_snap_ce & ~tx_snap_we;
      rx_read_delay <= rx_snap_ce & ~rx_snap_we;
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((|tx_read_delay) || (|rx_read_delay)),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (tx_read_delay[macro]) begin
        tx_data[macro] <= tx_snap_rd[64 * macro +: 64];
      end
    end
    for (int macro = 0; macro < 2; macro++) begin
      if (rx_read_delay[macro]) begin
        rx_data[macro] <= rx_snap_rd[64 * macro +: 64];
      end
    end
  end

  // output selection follows the read by three cycles
  always_ff @(posedge clk) begin
    index_delay[0] <= read_index;
    index_delay[1] <= index_delay[0];
    select_low <= index_delay[1][1:0];
    select_y_half <= index_delay[1][0];
    select_y_macro <= index_delay[1][1];
    select_y_zero <= index_delay[1][10];
    for (int delay = 0; delay < 4; delay++) begin
      select_previous[delay] <= previous_select(index_delay[1], delay);
    end
  end

  always_comb begin
    for (int delay = 0; delay < 4; delay++) begin
      case (select_previous[delay])
        4'b0000: read_words[64 * delay +: 64] = tx_data[2'(select_low - 2'(delay))];
        4'b0001: read_words[64 * delay +: 64] = previous[0];
        4'b0010: read_words[64 * delay +: 64] = previous[1];
        4'b0100: read_words[64 * delay +: 64] = previous[2];
        default: read_words[64 * delay +: 64] = '0;
      endcase
    end
    if (select_y_zero) begin
      read_y = '0;
    end else begin
      read_y = select_y_half ? rx_data[select_y_macro][31:0] : rx_data[select_y_macro][63:32];
    end
  end

endmodule
