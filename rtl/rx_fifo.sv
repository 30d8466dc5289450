// Receive FIFO of 8 words of 33 bits (I, Q, frame) from rx_fclk to clk_core.
// The write side stores one captured word on every rising edge of rx_fclk and
// drops a word that would be the ninth, toggling overflow_toggle once for each
// overflow. The read side flushes by moving its pointer to the visible write
// pointer, and the Gray copy that the write side sees follows one count a
// cycle. After a clear it holds until it has seen the write side's own clear
// begin and end, so a short reset can never expose old words.
module rx_fifo (
  input  logic        rx_fclk,
  input  logic        rx_clear,
  input  logic [15:0] capture_i,
  input  logic [15:0] capture_q,
  input  logic        capture_frame,

  input  logic        clk_core,
  input  logic        clear,
  input  logic        flush,
  input  logic        read,
  output logic        hold,
  output logic [3:0]  fill,
  output logic        visible,
  output logic        overflow,
  output logic        word_valid,
  output logic [32:0] word
);

  function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] value);
    return {value[3], value[3] ^ value[2], ^value[3:1], ^value[3:0]};
  endfunction

  logic [32:0] storage [8];

  // write side
  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] read_gray;
  logic [3:0] read_gray_rx;
  logic [3:0] read_pointer_rx;
  logic       full;
  logic       overflow_held;
  logic       overflow_toggle;

  sync_cell #(.WIDTH(4)) u_read_gray_sync (
    .clk   (rx_fclk),
    .clear (rx_clear),
    .d     (read_gray),
    .q     (read_gray_rx)
  );

  assign read_pointer_rx = gray_to_binary(read_gray_rx);
  assign full = (write_pointer ^ read_pointer_rx) == 4'b1000;

  always_ff @(posedge rx_fclk) begin
    if (rx_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
      overflow_held <= 1'b0;
      overflow_toggle <= 1'b0;
    end else if (full) begin
      overflow_held <= 1'b1;
      overflow_toggle <= overflow_toggle ^ !overflow_held;
    end else begin
      write_pointer <= write_pointer + 4'd1;
      write_gray <= binary_to_gray(write_pointer + 4'd1);
      overflow_held <= 1'b0;
    end
  end

  always_ff @(posedge rx_fclk) begin
    if (!rx_clear && !full) begin
      storage[write_pointer[2:0]] <= {capture_i, capture_q, capture_frame};
    end
  end

  // read side
  logic [3:0] write_gray_core;
  logic [3:0] visible_pointer;
  logic [3:0] visible_previous;
  logic       rx_clear_core;
  logic       overflow_toggle_core;
  logic       overflow_previous;
  logic       awaiting_write_side;
  logic       write_side_cleared;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;

  sync_cell #(.WIDTH(4)) u_write_gray_sync (
    .clk   (clk_core),
    .clear (clear),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  sync_cell u_rx_clear_sync (
    .clk   (clk_core),
    .clear (1'b0),
    .d     (rx_clear),
    .q     (rx_clear_core)
  );

  sync_cell u_overflow_sync (
    .clk   (clk_core),
    .clear (clear),
    .d     (overflow_toggle),
    .q     (overflow_toggle_core)
  );

  assign visible_pointer = gray_to_binary(write_gray_core);
  assign fill = visible_pointer - read_pointer;
  assign hold = clear | awaiting_write_side;

  // wait for the write side's clear
  always_ff @(posedge clk_core) begin
    if (clear) begin
      awaiting_write_side <= 1'b1;
    end else if (write_side_cleared && !rx_clear_core) begin
      awaiting_write_side <= 1'b0;
    end
    write_side_cleared <= hold & (write_side_cleared | rx_clear_core);
  end

  // events
  always_ff @(posedge clk_core) begin
    visible_previous <= visible_pointer;
    overflow_previous <= overflow_toggle_core;
  end

  assign visible = !hold && visible_pointer != visible_previous;
  assign overflow = !hold && overflow_toggle_core != overflow_previous;

  // read pointer
  always_comb begin
    if (hold || flush) begin
      read_pointer_next = visible_pointer;
    end else if (read) begin
      read_pointer_next = read_pointer + 4'd1;
    end else begin
      read_pointer_next = read_pointer;
    end
  end

  always_ff @(posedge clk_core) begin
    read_pointer <= read_pointer_next;
  end

  // Gray copy for the write side
  // A flush moves the read pointer by up to eight words at once. The copy that
  // crosses follows it one count a cycle, so that every change is one bit and
  // the write side never samples a mix of old and new bits. A clear takes the
  // copy to zero at once, before the write side's own clear wipes what it saw,
  // and the copy then waits at zero until the hold ends.
  logic [3:0] read_crossing;
  logic [3:0] read_crossing_next;

  assign read_crossing = gray_to_binary(read_gray);

  always_comb begin
    if (clear) begin
      read_crossing_next = '0;
    end else if (hold || read_crossing == read_pointer_next) begin
      read_crossing_next = read_crossing;
    end else begin
      read_crossing_next = read_crossing + 4'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    read_gray <= binary_to_gray(read_crossing_next);
  end

  // read register
  always_ff @(posedge clk_core) begin
    if (clear) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read & !hold & !flush;
    end
    if (read) begin
      word <= storage[read_pointer[2:0]];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!clear) begin
      assert (!read || fill != 4'd0) else $error("rx_fifo: read of an empty FIFO");
    end
  end

endmodule
