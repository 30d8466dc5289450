// Core-side read control of the receive FIFO. Every sample strobe passes a
// delay line with the low bits of its number and becomes a read instant
// rx_align cycles later. A stopped stream starts at the first read instant
// that sees start_fill words, and a running stream then reads exactly one word
// at each read instant, so words are paired with strobes by count. At the
// first valid after substitute strobes, a fill one above or below start_fill
// is corrected by an extra read or a withheld read, and a fill further off
// flushes the FIFO and restarts the stream.
module rx_read_ctrl (
  input  logic        clk_core,
  input  logic        rst,

  input  logic        strobe,
  input  logic        strobe_first_after_sub,
  input  logic [9:0]  strobe_count,
  input  logic [4:0]  rx_align,
  input  logic [2:0]  start_fill,
  input  logic        align_write,

  input  logic        hold,
  input  logic [3:0]  fill,
  input  logic        visible,
  input  logic        overflow,
  input  logic [32:0] word,
  output logic        read,
  output logic        flush,
  output logic        word_uncancelled,
  output logic [3:0]  word_tag,

  output logic        running,
  output logic        stream_start,
  output logic [9:0]  start_tag,
  output logic        snap_y_valid,
  output logic [31:0] snap_y,
  output logic [9:0]  snap_y_tag,
  output logic        fifo_ovf,
  output logic        fifo_udf,
  output logic        align_fix,
  output logic        vis_valid,
  output logic [3:0]  vis_offset,
  output logic [3:0]  fill_now
);

  // strobe delay line, tap k is the strobe of k cycles ago
  logic [31:1]      strobe_line;
  logic [31:1]      first_line;
  logic [31:1][3:0] low_line;
  logic [31:0]      strobe_taps;
  logic [31:0]      first_taps;
  logic [31:0][3:0] low_taps;
  logic             instant;
  logic             instant_first;
  logic [3:0]       instant_back;
  logic [9:0]       instant_tag;

  assign strobe_taps = {strobe_line, strobe};
  assign first_taps = {first_line, strobe_first_after_sub};
  assign low_taps = {low_line, strobe_count[3:0]};

  // A write of ALIGN leaves the line running, so read instants go on at the
  // new offset and the refilling FIFO meets them one strobe at a time. The
  // stream then restarts at start_fill, as after an underflow.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      strobe_line <= '0;
    end else begin
      strobe_line <= strobe_taps[30:0];
    end
    first_line <= first_taps[30:0];
    low_line <= low_taps[30:0];
  end

  // A strobe in the line is at most 10 strobes old (31 cycles, 3 apart), so
  // four low bits of its number give the whole number.
  assign instant = strobe_taps[rx_align];
  assign instant_first = first_taps[rx_align];
  assign instant_back = strobe_count[3:0] - low_taps[rx_align];
  assign instant_tag = strobe_count - {6'd0, instant_back};

  // read decision
  logic [3:0] target;
  logic       active;
  logic       start;
  logic       realign;
  logic       realign_extra;
  logic       realign_withhold;
  logic       realign_restart;
  logic       underflow;
  logic       normal;
  logic       extra_pending;
  logic       extra;

  assign target = (start_fill == 3'd0) ? 4'd1 : {1'b0, start_fill};

  // A fill two or more words off the start fill at the first valid after
  // substitutes is beyond one extra or withheld read. The FIFO is flushed and
  // the stream restarts at the start fill, as after a write of ALIGN. An empty
  // FIFO stays an underflow.
  assign realign = !hold && !align_write && !overflow && instant && running && instant_first;
  assign realign_restart = realign && fill != 4'd0 && (fill > target + 4'd1 || fill + 4'd1 < target);

  assign flush = !hold && (align_write || overflow || realign_restart);
  assign active = !hold && !flush;

  assign start = active && instant && !running && fill >= target;
  assign realign_extra = active && realign && fill == target + 4'd1;
  assign realign_withhold = active && realign && fill == target - 4'd1;
  assign underflow = active && instant && running && !realign_withhold && fill == 4'd0;
  assign normal = active && instant && running && !realign_extra && !realign_withhold && fill != 4'd0;
  assign extra = active && extra_pending;
  assign read = start || realign_extra || normal || extra;

  always_ff @(posedge clk_core) begin
    if (rst || hold || flush || underflow) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end
  end

  // events, one cycle after the read instant
  logic snap_withheld;
  logic [9:0] snap_tag;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      extra_pending <= 1'b0;
      word_uncancelled <= 1'b0;
      stream_start <= 1'b0;
      fifo_udf <= 1'b0;
      fifo_ovf <= 1'b0;
      align_fix <= 1'b0;
      snap_y_valid <= 1'b0;
      snap_withheld <= 1'b0;
    end else begin
      extra_pending <= realign_extra;
      word_uncancelled <= realign_extra;
      stream_start <= start;
      fifo_udf <= underflow;
      fifo_ovf <= overflow;
      align_fix <= realign_extra | realign_withhold | realign_restart;
      snap_y_valid <= start | normal | realign_withhold | extra;
      snap_withheld <= realign_withhold;
    end
    if (start) begin
      start_tag <= instant_tag;
    end
    if (instant) begin
      word_tag <= instant_tag[3:0];
    end
    if (start || normal || realign_extra || realign_withhold) begin
      snap_tag <= instant_tag;
    end
  end

  // The extra read of a realignment takes the paired word one cycle after the
  // read instant, so its snapshot word follows one cycle later than usual.
  assign snap_y = snap_withheld ? 32'd0 : word[32:1];
  assign snap_y_tag = snap_tag;

  // age of the newest word at each read instant, and the fill
  // A read instant in the cycle in which a word becomes visible (age 0) makes the start
  // decision depend on the synchronizer, so calibration keeps every age between 1 and 3.
  logic [3:0] since_visible;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      since_visible <= 4'd15;
      vis_valid <= 1'b0;
      vis_offset <= 4'd0;
      fill_now <= 4'd0;
    end else begin
      if (visible && !hold) begin
        since_visible <= 4'd1;
      end else if (since_visible != 4'd15) begin
        since_visible <= since_visible + 4'd1;
      end
      vis_valid <= instant && !hold;
      vis_offset <= (visible && !hold) ? 4'd0 : since_visible;
      fill_now <= hold ? 4'd0 : fill;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst) begin
      assert (!(extra_pending && instant && !hold)) else $error("rx_read_ctrl: read instant during an extra read");
    end
  end

endmodule
