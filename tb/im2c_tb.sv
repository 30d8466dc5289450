// Self-checking top-level testbench of the IM2 canceller
`timescale 1ns/1ps

module im2c_tb;

  // Transmit slots lie on the 3125/768 grid of the radio timebase, slot 0 in core cycle SLOT_BASE
  localparam int SLOT_NUM = 3125;
  localparam int SLOT_DEN = 768;
  localparam longint SLOT_BASE = 64;
  localparam int PERIOD = 1024;
  localparam int TABLES = 2;
  localparam int SETS = 10;
  localparam int MASKS = 16;
  localparam int RX_LATENCY = 5;
  localparam int TX_LATENCY = 21;
  localparam int ALIGN_FIRST = 15;
  localparam int ALIGN_LAST = 20;
  localparam int RX_RING = 1 << 17;
  localparam int STROBE_RING = 1 << 14;
  localparam int CYCLE_RING = 1 << 12;
  localparam int AHB_TIMEOUT = 64;

  // The bus and hresetn change 100 ps after an hclk edge, as behind a register. Changed at the edge itself, the
  // bridge's flops could take the new address in Verilator, which schedules the bench's nonblocking writes first.
  localparam real BUS_DRIVE = 0.1;
  localparam logic [32:0] NO_VALUE = 33'h1_0000_0000;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CMD = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_NCO_FREQ = 12'h010;
  localparam logic [11:0] REG_ALIGN = 12'h014;
  localparam logic [11:0] REG_SOLVE = 12'h018;
  localparam logic [11:0] REG_VISIBLE = 12'h01C;
  localparam logic [11:0] REG_FILL = 12'h020;
  localparam logic [11:0] REG_FIFO_EVENTS = 12'h024;
  localparam logic [11:0] REG_TX_EVENTS = 12'h028;
  localparam logic [11:0] REG_UPDATES = 12'h02C;
  localparam logic [11:0] REG_TAP = 12'h100;
  localparam logic [11:0] REG_SHADOW = 12'h200;

  localparam logic [31:0] CMD_UPDATE_START = 32'h1;
  localparam logic [31:0] CMD_UPDATE_ABORT = 32'h2;
  localparam logic [31:0] CMD_CLEAR_STATS = 32'h4;
  localparam logic [31:0] CMD_SWAP_TAPS = 32'h8;

  // case parameters
  localparam int P_NCO_FREQ = 0;
  localparam int P_NCO_SLOT = 1;
  localparam int P_SOLVE_FIRST = 2;
  localparam int P_SOLVE_COUNT = 3;
  localparam int P_SOLVE2_FIRST = 4;
  localparam int P_SOLVE2_COUNT = 5;
  localparam int P_FIX_GAP1 = 6;
  localparam int P_FIX_GAP2 = 7;
  localparam int P_FIX_LENGTH = 8;
  localparam int P_FIX_RESTART = 9;
  localparam int P_OUTCOME = 16;

  // ports
  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rx_fclk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  wire  [9:0]  scan_out;
  logic [15:0] rx_data = '0;
  logic        rx_frame = 1'b0;
  logic [15:0] tx0_i = '0;
  logic [15:0] tx0_q = '0;
  logic        tx0_valid = 1'b0;
  logic [15:0] tx1_i = '0;
  logic [15:0] tx1_q = '0;
  logic        tx1_valid = 1'b0;
  wire  [15:0] ul_i;
  wire  [15:0] ul_q;
  wire         ul_valid;
  wire         ul_frame;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = 3'd0;
  logic [3:0]  hprot = 4'b0011;
  logic        hmastlock = 1'b0;
  logic [31:0] hwdata = '0;
  wire         hready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;

  // single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  im2c dut (
    .clk_core(clk_core),
    .hclk(hclk),
    .rx_fclk(rx_fclk),
    .rst_core_n(rst_core_n),
    .rx_rst_n(rx_rst_n),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_data(rx_data),
    .rx_frame(rx_frame),
    .tx0_i(tx0_i),
    .tx0_q(tx0_q),
    .tx0_valid(tx0_valid),
    .tx1_i(tx1_i),
    .tx1_q(tx1_q),
    .tx1_valid(tx1_valid),
    .ul_i(ul_i),
    .ul_q(ul_q),
    .ul_valid(ul_valid),
    .ul_frame(ul_frame),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp)
  );

  // run settings
  string  test_name = "workload";
  real    core_period_ns = 1.0;
  longint core_fs = 1000000;
  int     rx_phase_ps = 1100;
  int     release_offset = 0;
  int     failures = 0;
  longint cycle = -1;
  int     notes_checked = 0;

  // case tables
  logic [71:0] tx_table [TABLES * PERIOD];
  logic [33:0] rx_table [TABLES * PERIOD];
  logic [47:0] tap_table [SETS * 12];
  logic [32:0] est_table [SETS * TABLES * MASKS * PERIOD];
  logic [31:0] param_table [64];

  // Output checks can fail on every word, so only their first 40 messages are printed
  int output_failures = 0;
  int output_messages = 40;

  function automatic void fail(string message);
    failures++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void fail_output(string message);
    failures++;
    output_failures++;
    if (output_failures <= output_messages) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic longint slot_cycle(longint slot);
    return SLOT_BASE + (slot * SLOT_NUM + SLOT_DEN - 1) / SLOT_DEN;
  endfunction

  function automatic longint ceil_ticks(longint count);
    return (count * SLOT_NUM + SLOT_DEN - 1) / SLOT_DEN;
  endfunction

  function automatic int wrap_index(longint value);
    return int'(((value % PERIOD) + PERIOD) % PERIOD);
  endfunction

  function automatic logic [15:0] sat_sub(logic [15:0] y, logic [15:0] d);
    int difference;
    difference = int'($signed(y)) - int'($signed(d));
    if (difference > 32767) begin
      return 16'h7FFF;
    end
    if (difference < -32768) begin
      return 16'h8000;
    end
    return difference[15:0];
  endfunction

  // ------------------------------------------------------------------
  // clocks
  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_fs = longint'(core_period_ns * 1.0e6 + 0.5);
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // hclk runs 0.1% slow of 4 core periods so its phase against clk_core sweeps. Its edges fall on odd
  // picoseconds and never on a clk_core edge, which would race the bridge synchronizers.
  initial begin
    #(0.371 * core_period_ns);
    forever begin
      #(2.002 * core_period_ns);
      hclk = ~hclk;
    end
  end

  // ------------------------------------------------------------------
  // receive lanes: rx_fclk from the radio timebase, data center-aligned
  // ------------------------------------------------------------------

  longint rx_shift = 0;
  int     rx_tab = 0;
  bit     rx_clock_on = 1'b1;
  longint rx_latest = -100;
  logic [33:0] rx_record [RX_RING];
  bit     rx_dropped [RX_RING];
  longint rx_origin_fs;

  // A word whose rising edge the bench held back is never captured. The word captured before the pause is written
  // at the first edge after it, so the stream goes on from there without a gap in its count.
  function automatic longint next_delivered(longint word);
    longint next;
    next = word + 1;
    while (next < rx_latest && rx_dropped[next & (RX_RING - 1)]) begin
      next++;
    end
    return next;
  endfunction

  // The receive timeline is kept in eighths of a sample period. A slew moves the words by one eighth per word,
  // so that a whole extra or missing word takes eight words and no data edge meets a clock edge.
  int     rx_skew = 0;
  int     rx_slew_left = 0;

  function automatic longint rx_eighth_fs(longint eighth);
    return rx_origin_fs + (eighth * SLOT_NUM * core_fs) / (8 * SLOT_DEN);
  endfunction

  // The exact receive timeline meets every clk_core edge sooner or later at 1 ps resolution, and the FIFO
  // synchronizers then race the write pointer in a zero-delay simulation. Every rx_fclk edge is therefore put on an
  // odd picosecond, while clk_core edges fall on multiples of 500 ps.
  function automatic longint rx_edge_fs(longint eighth);
    longint edge_ps;
    edge_ps = rx_eighth_fs(eighth) / 1000;
    if (edge_ps % 2 == 0) begin
      edge_ps++;
    end
    return edge_ps * 1000;
  endfunction

  // first word whose rising edge at the pins is at or after a time
  function automatic longint rx_word_after(real time_ns);
    longint word;
    word = (longint'(time_ns * 1.0e6) - rx_origin_fs) * SLOT_DEN / (SLOT_NUM * core_fs) - 2;
    while (rx_eighth_fs(8 * word - rx_skew) < longint'(time_ns * 1.0e6)) begin
      word++;
    end
    return word;
  endfunction

  // Move the receive words against the strobes by whole words: positive brings words early
  task automatic rx_slew(input int words);
    rx_slew_left = 8 * words;
    while (rx_slew_left != 0) begin
      @(posedge clk_core);
    end
  endtask

  // The time is copied into a variable first, because Verilator 5.046 gives zero for $realtime * 1000.0.
  task automatic wait_until_fs(longint target_fs);
    real    now_ns;
    longint now_ps;
    longint delay_ps;
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0 + 0.5);
    delay_ps = target_fs / 1000 - now_ps;
    if (delay_ps > 0) begin
      #(real'(delay_ps) / 1000.0);
    end
  endtask

  initial begin : radio_receive
    logic [33:0] word;
    void'($value$plusargs("rx_phase_ps=%d", rx_phase_ps));
    #0;
    rx_origin_fs = (2 * SLOT_BASE + 1) * core_fs / 2 + longint'(rx_phase_ps) * 1000;
    for (longint m = -12; ; m++) begin
      word = rx_table[rx_tab * PERIOD + wrap_index(m - rx_shift)];
      if ($isunknown(word)) begin
        word = '0;
      end
      rx_record[m & (RX_RING - 1)] = word;
      rx_latest = m;
      if (rx_slew_left > 0) begin
        rx_skew++;
        rx_slew_left--;
      end else if (rx_slew_left < 0) begin
        rx_skew--;
        rx_slew_left++;
      end
      wait_until_fs(rx_eighth_fs(8 * m - 2 - rx_skew));
      rx_data = word[31:16];
      rx_frame = word[32];
      wait_until_fs(rx_edge_fs(8 * m - rx_skew));
      rx_dropped[m & (RX_RING - 1)] = !rx_clock_on;
      if (rx_clock_on) begin
        rx_fclk = 1'b1;
      end
      wait_until_fs(rx_eighth_fs(8 * m + 2 - rx_skew));
      rx_data = word[15:0];
      rx_frame = word[33];
      wait_until_fs(rx_edge_fs(8 * m + 4 - rx_skew));
      rx_fclk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // transmit reference and the strobe model
  // ------------------------------------------------------------------

  bit     tx_on = 1'b0;
  bit     tx1_mute = 1'b0;
  int     tx_tab = 0;
  longint next_slot = 0;
  longint gap_first[$];
  longint gap_last[$];
  longint close_cycle[$];
  logic [31:0] noise = 32'h1D872B41;

  // offers by cycle P
  bit     offer_valid [CYCLE_RING];
  longint offer_slot [CYCLE_RING];
  longint offer_tag [CYCLE_RING];
  int     offer_tab [CYCLE_RING];

  // strobes by index (slot number) and by cycle
  longint strobe_cycle [STROBE_RING];
  bit     strobe_carries [STROBE_RING];
  bit     strobe_after_sub [STROBE_RING];
  int     strobe_tab [STROBE_RING];
  longint strobe_at_cycle [CYCLE_RING];
  longint strobe_at_tag [CYCLE_RING];
  longint output_of_strobe [STROBE_RING];

  bit     model_known = 1'b0;
  longint last_valid_cycle;
  longint last_valid_index;
  longint last_sub_cycle;
  longint ticks_since;
  longint next_tick;
  longint model_cycle;
  int     drops_seen_model = 0;
  bit     drops_exact = 1'b1;
  int     substitute_count = 0;
  int     zero_estimate_checks = 0;

  function automatic bit in_gap(longint slot);
    foreach (gap_first[index]) begin
      if (slot >= gap_first[index] && slot <= gap_last[index]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void record_strobe(longint index, longint at, bit carries, int tab);
    strobe_cycle[index & (STROBE_RING - 1)] = at;
    strobe_carries[index & (STROBE_RING - 1)] = carries;
    strobe_tab[index & (STROBE_RING - 1)] = tab;
    output_of_strobe[index & (STROBE_RING - 1)] = -1;
    strobe_after_sub[index & (STROBE_RING - 1)] = 1'b0;
    strobe_at_cycle[at & (CYCLE_RING - 1)] = index;
    strobe_at_tag[at & (CYCLE_RING - 1)] = at;
  endfunction

  function automatic longint strobe_index_at(longint at);
    if (at < 0 || strobe_at_tag[at & (CYCLE_RING - 1)] != at) begin
      return -1;
    end
    return strobe_at_cycle[at & (CYCLE_RING - 1)];
  endfunction

  // One cycle of the accept and substitute rules, on the strobe timeline
  function automatic void model_step(longint at);
    longint offered;
    bit     offer;
    bit     tick;
    bit     accept;
    longint ticks_before;
    ticks_before = ticks_since;
    offered = at - 3;
    offer = offered >= 0 && offer_tag[offered & (CYCLE_RING - 1)] == offered && offer_valid[offered & (CYCLE_RING - 1)];
    tick = at == next_tick;
    accept = offer && (at - last_valid_cycle >= 4) && (at - last_sub_cycle >= 3);
    if (accept) begin
      if (offer_slot[offered & (CYCLE_RING - 1)] < 0) begin
        fail("stimulus error: a deliberately close offer is accepted by the model");
      end
      last_valid_index = offer_slot[offered & (CYCLE_RING - 1)];
      last_valid_cycle = at;
      ticks_since = 0;
      next_tick = at + ceil_ticks(1);
      record_strobe(last_valid_index, at, 1'b1, offer_tab[offered & (CYCLE_RING - 1)]);
      strobe_after_sub[last_valid_index & (STROBE_RING - 1)] = ticks_before > 0;
    end else if (tick) begin
      ticks_since++;
      last_sub_cycle = at;
      next_tick = last_valid_cycle + ceil_ticks(ticks_since + 1);
      record_strobe(last_valid_index + ticks_since, at, 1'b0, tx_tab);
      substitute_count++;
    end
    if (offer && !accept) begin
      drops_seen_model++;
    end
    model_cycle = at;
  endfunction

  // Drive cycle c of the transmit ports
  function automatic void drive_transmit(longint at);
    logic [71:0] entry;
    bit          valid0;
    bit          valid1;
    bit          close;
    longint      slot;
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    valid0 = 1'b0;
    valid1 = 1'b0;
    slot = -1;
    entry = '0;
    while (slot_cycle(next_slot) < at) begin
      next_slot++;
    end
    close = close_cycle.size() > 0 && close_cycle[0] == at;
    if (close) begin
      void'(close_cycle.pop_front());
    end
    if (slot_cycle(next_slot) == at) begin
      slot = next_slot;
      entry = tx_table[tx_tab * PERIOD + wrap_index(slot)];
      if (tx_on && !in_gap(slot) && !$isunknown(entry)) begin
        valid0 = entry[64];
        valid1 = entry[65] && !tx1_mute;
      end
      next_slot++;
    end
    if (close) begin
      valid0 = 1'b1;
      slot = -1;
    end
    tx0_valid <= valid0;
    tx1_valid <= valid1;
    tx0_i <= valid0 && !close ? entry[63:48] : noise[15:0];
    tx0_q <= valid0 && !close ? entry[47:32] : noise[31:16];
    tx1_i <= valid1 ? entry[31:16] : noise[23:8];
    tx1_q <= valid1 ? entry[15:0] : ~noise[15:0];
    offer_tag[at & (CYCLE_RING - 1)] = at;
    offer_valid[at & (CYCLE_RING - 1)] = (valid0 || valid1) && rst_core_n;
    offer_slot[at & (CYCLE_RING - 1)] = slot;
    offer_tab[at & (CYCLE_RING - 1)] = tx_tab;
  endfunction

  // ------------------------------------------------------------------
  // scoreboard
  // ------------------------------------------------------------------

  int     rx_align = 15;
  int     rx_align_old = 15;
  int     start_fill = 4;
  int     pairing = 0;
  bit     pairing_known = 1'b0;
  int     pairing_shift = 0;
  longint last_word = -1000;
  longint last_strobe = -1000;
  longint last_output = -1000;
  bit     restart_pending = 1'b0;
  longint restart_first_word = -1000;
  longint restart_deadline = -1;
  bit     stream_start_known = 1'b0;
  longint stream_start = 0;
  bit     taps_cleared = 1'b0;
  bit     align_late = 1'b0;
  bit     previous_estimate = 1'b0;
  bit     previous_next = 1'b0;
  bit     pairing_from_sync = 1'b0;

  // calibrated pairing, for a start fill of 4
  bit     pairing_locked = 1'b0;
  bit     pairing_free = 1'b0;
  int     locked_pairing = 0;
  int     locked_align = -1;

  // realignment at the first accepted sample after substitute strobes
  bit     fix_allowed = 1'b0;
  bit     extra_pending = 1'b0;
  longint extra_at = -1;
  longint extra_index = -1;
  bit     last_uncancelled = 1'b0;
  int     extra_words = 0;
  int     withheld_reads = 0;

  // swap command near a boundary, until the outputs tell which boundary took it
  longint swap_unsure_index = -1;
  int     swap_old_set = 0;
  int     swap_new_set = 0;
  bit     last_was_extra = 1'b0;

  // latency sweep
  int     sweep_own = 0;
  int     sweep_previous = 0;
  int     sweep_other = 0;
  bit     clip_watch = 1'b0;
  int     clipped = 0;
  longint start_output = -1;
  int     outputs_checked = 0;
  int     outputs_unchecked = 0;
  int     starts_seen = 0;

  // tap sets in force, by strobe index
  longint set_from[$];
  int     set_id[$];
  longint either_until = -1;
  int     either_set = 0;

  // update detection
  bit     update_watch = 1'b0;
  longint update_capture = -1;
  int     update_candidates[$];
  longint update_first_output = -1;
  longint update_swap_output = -1;
  int     update_set = -1;

  // pending sync after a core reset
  bit     sync_pending = 1'b0;
  longint sync_output;
  longint sync_word;
  longint sync_index;

  // latency figures
  int     rx_latency_figure = -1;
  int     tx_latency_figure = -1;
  int     latency_samples = 0;

  // output stage
  logic [15:0] held_i;
  logic [15:0] held_q;
  logic        held_frame;
  bit          held_valid = 1'b0;
  longint      core_reset_at = -1;
  longint      rx_reset_at = -1;
  bit          stream_checks = 1'b0;

  function automatic int set_for(longint index);
    int result;
    result = 0;
    foreach (set_from[position]) begin
      if (index >= set_from[position]) begin
        result = set_id[position];
      end
    end
    return result;
  endfunction

  function automatic bit is_boundary(longint index);
    return stream_start_known && (((index - stream_start) % PERIOD) + PERIOD) % PERIOD == 0;
  endfunction

  // Estimate of strobe index under a tap set; bit 32 set when the model has no value for it
  function automatic logic [32:0] estimate_of(longint index, int set);
    int mask;
    int tab;
    logic [32:0] value;
    if (set == 0 || taps_cleared) begin
      return '0;
    end
    mask = 0;
    tab = strobe_tab[index & (STROBE_RING - 1)];
    for (int delay = 0; delay < 4; delay++) begin
      longint earlier;
      earlier = index - delay;
      if (strobe_cycle[earlier & (STROBE_RING - 1)] >= 0 && strobe_carries[earlier & (STROBE_RING - 1)]
          && strobe_index_at(strobe_cycle[earlier & (STROBE_RING - 1)]) == earlier) begin
        mask |= 1 << delay;
        if (strobe_tab[earlier & (STROBE_RING - 1)] != tab) begin
          return NO_VALUE;
        end
      end
    end
    if (mask == 0) begin
      return '0;
    end
    value = est_table[((set * TABLES + tab) * MASKS + mask) * PERIOD + wrap_index(index)];
    return value[32] === 1'b1 ? {1'b0, value[31:0]} : NO_VALUE;
  endfunction

  function automatic logic [32:0] expected_estimate(longint index);
    longint source;
    source = previous_estimate ? index - 1 : index;
    return estimate_of(source, set_for(source));
  endfunction

  function automatic bit word_matches(logic [33:0] word, logic [32:0] estimate, logic [15:0] out_i,
                                      logic [15:0] out_q, logic out_frame);
    return sat_sub(word[31:16], estimate[31:16]) == out_i && sat_sub(word[15:0], estimate[15:0]) == out_q
           && (word[32] && word[33]) == out_frame;
  endfunction

  function automatic string word_text(logic [33:0] word, logic [32:0] estimate);
    return $sformatf("y=(%0d,%0d) d=(%0d,%0d) frame %0d expects (%0d,%0d)", $signed(word[31:16]),
                     $signed(word[15:0]), $signed(estimate[31:16]), $signed(estimate[15:0]), word[32] && word[33],
                     $signed(sat_sub(word[31:16], estimate[31:16])), $signed(sat_sub(word[15:0], estimate[15:0])));
  endfunction

  // Which nearby strobe's estimate met the word. The sweep counts own and previous matches, and every own match
  // gives the RX latency from the read instant.
  function automatic void measure_latency(longint at, longint word, longint index, logic [15:0] out_i,
                                          logic [15:0] out_q, logic out_frame);
    int     match_count;
    longint matched;
    logic [32:0] estimate;
    logic [32:0] own;
    int     rx_measured;
    match_count = 0;
    matched = -1;
    own = estimate_of(index, set_for(index));
    if (own[32] || own == 0) begin
      return;
    end
    for (longint candidate = index - 2; candidate <= index + 2; candidate++) begin
      if (strobe_index_at(strobe_cycle[candidate & (STROBE_RING - 1)]) != candidate) begin
        continue;
      end
      estimate = estimate_of(candidate, set_for(candidate));
      if (!estimate[32] && word_matches(rx_record[word & (RX_RING - 1)], estimate, out_i, out_q, out_frame)) begin
        match_count++;
        matched = candidate;
      end
    end
    if (match_count != 1) begin
      return;
    end
    if (matched == index) begin
      sweep_own++;
    end else if (matched == index - 1) begin
      sweep_previous++;
    end else begin
      sweep_other++;
    end
    if (matched != index) begin
      return;
    end
    rx_measured = int'(at - (strobe_cycle[index & (STROBE_RING - 1)] + rx_align));
    latency_samples++;
    if (rx_latency_figure < 0) begin
      rx_latency_figure = rx_measured;
    end else if (rx_measured != rx_latency_figure) begin
      fail_output($sformatf("rx_latency_cycles changed from %0d to %0d at rx_align %0d", rx_latency_figure, rx_measured,
                     rx_align));
    end
  endfunction

  // A realignment is expected only where the bench slipped the receive words, or away from the calibrated rx_align
  function automatic bit realign_ok();
    return fix_allowed || !pairing_locked || rx_align != locked_align;
  endfunction

  function automatic int expected_pairing();
    return locked_pairing + 4 - start_fill;
  endfunction

  // After calibration a start at the calibrated rx_align must give the calibrated pairing. Any other rx_align
  // (the sweep, or the reset value after a core reset) may start one word either side of it.
  function automatic bit pairing_ok(longint value);
    if (pairing_free) begin
      return 1'b1;
    end
    if (pairing_locked && rx_align == locked_align) begin
      return value == expected_pairing();
    end
    if (pairing_locked) begin
      return value >= expected_pairing() - 1 && value <= expected_pairing() + 1;
    end
    if (pairing_known) begin
      return value >= pairing + pairing_shift - 1 && value <= pairing + pairing_shift + 1;
    end
    return 1'b1;
  endfunction

  // For a failing output: which nearby word and strobe estimate would give it
  function automatic void explain_output(longint at, logic [15:0] out_i, logic [15:0] out_q, logic out_frame);
    longint index;
    logic [32:0] estimate;
    index = strobe_index_at(at - RX_LATENCY - rx_align);
    if (output_failures > output_messages) begin
      return;
    end
    for (longint word = last_word - 8; word <= rx_latest; word++) begin
      for (longint candidate = index - 3; candidate <= index + 3; candidate++) begin
        estimate = index < 0 || strobe_index_at(strobe_cycle[candidate & (STROBE_RING - 1)]) != candidate ? '0 :
                   estimate_of(candidate, set_for(candidate));
        if (!estimate[32] && word_matches(rx_record[word & (RX_RING - 1)], estimate, out_i, out_q, out_frame)) begin
          $display("NOTE   output at %0d is word %0d (last %0d) with the estimate of strobe %0d (read strobe %0d)", at,
                   word, last_word, candidate, index);
        end
      end
      if (word_matches(rx_record[word & (RX_RING - 1)], '0, out_i, out_q, out_frame)) begin
        $display("NOTE   output at %0d is word %0d (last %0d) uncancelled", at, word, last_word);
      end
    end
  endfunction

  // A new stream: find the first word by value and check the pairing
  function automatic bit take_start(longint at, longint index, logic [15:0] out_i, logic [15:0] out_q,
                                    logic out_frame);
    logic [32:0] estimate;
    longint found;
    int     count;
    previous_estimate = previous_next;
    estimate = expected_estimate(index);
    if (estimate[32]) begin
      estimate = '0;
    end
    found = -1;
    count = 0;
    for (longint word = last_word + 1; word <= rx_latest; word++) begin
      if (word_matches(rx_record[word & (RX_RING - 1)], estimate, out_i, out_q, out_frame)) begin
        found = word;
        count++;
      end
    end
    // Found with a neighbour's estimate, or none: the start is taken so the stream can be followed, and it fails.
    for (longint other = index - 1; other <= index + 2 && count == 0; other++) begin
      logic [32:0] trial;
      trial = other == index + 2 ? '0 : estimate_of(other, set_for(other));
      if (trial[32] || other == (previous_estimate ? index - 1 : index)) begin
        continue;
      end
      for (longint word = last_word + 1; word <= rx_latest; word++) begin
        if (word_matches(rx_record[word & (RX_RING - 1)], trial, out_i, out_q, out_frame)) begin
          found = word;
          count++;
        end
      end
      if (count == 1) begin
        fail_output($sformatf("stream start at strobe %0d, rx_align %0d: word %0d met %s, not the estimate expected", index,
                       rx_align, found, other == index + 2 ? "no estimate" : $sformatf("the estimate of strobe %0d",
                       other)));
      end
    end
    if (count != 1) begin
      return 1'b0;
    end
    if (restart_first_word > -1000 && (found < restart_first_word || found > restart_first_word + 6)) begin
      fail_output($sformatf("first word after the restart is %0d, expected %0d to %0d (words lost or replayed)", found,
                     restart_first_word, restart_first_word + 6));
    end
    if (restart_first_word > -1000) begin
      $display("NOTE first word after the restart is %0d words after the release", found - restart_first_word);
    end
    if (!pairing_ok(next_delivered(found) - (index + 1))) begin
      fail_output($sformatf("pairing after restart at rx_align %0d is %0d, expected %0d", rx_align,
                     next_delivered(found) - (index + 1), pairing_locked ? expected_pairing() : pairing + pairing_shift));
    end
    if (!pairing_known || found - index != pairing) begin
      $display("NOTE stream pairs receive word n+%0d with strobe n at rx_align %0d", found - index, rx_align);
    end
    pairing = int'(found - index);
    pairing_known = 1'b1;
    pairing_shift = 0;
    stream_start = index;
    stream_start_known = 1'b1;
    start_output = at;
    restart_pending = 1'b0;
    restart_first_word = -1000;
    starts_seen++;
    last_word = found;
    return 1'b1;
  endfunction

  function automatic void check_output(longint at, logic [15:0] out_i, logic [15:0] out_q, logic out_frame);
    longint index;
    longint read_at;
    longint word;
    logic [32:0] estimate;
    logic [32:0] other;
    int     set;
    bit     done;

    longint last_output_before;
    last_output_before = last_output;
    if (!model_known && at - last_output < 4 && !(at - last_output == 1 || at - last_output == 3)) begin
      fail_output($sformatf("ul_valid pulses %0d cycles apart", at - last_output));
    end
    if (clip_watch && (out_i == 16'h7FFF || out_i == 16'h8000 || out_q == 16'h7FFF || out_q == 16'h8000)) begin
      clipped++;
    end

    // read strobe, with the align in force
    read_at = at - RX_LATENCY - rx_align;
    index = strobe_index_at(read_at);

    // free-running after a core reset: words only, until a transmit slot reads one
    if (!model_known) begin
      longint offered;
      longint replay_end;
      if (!taps_cleared) begin
        fail_output("strobe model lost while taps are active");
      end
      if (restart_pending || last_word < -999) begin
        done = 1'b0;
        for (longint candidate = last_word + 1; candidate <= rx_latest; candidate++) begin
          if (!done && word_matches(rx_record[candidate & (RX_RING - 1)], '0, out_i, out_q, out_frame)) begin
            word = candidate;
            done = 1'b1;
          end
        end
        if (!done) begin
          fail_output($sformatf("output (%0d,%0d) matches no receive word after %0d", $signed(out_i), $signed(out_q),
                         last_word));
          last_output = at;
          return;
        end
        if (restart_first_word > -1000 && (word < restart_first_word || word > restart_first_word + 6)) begin
          fail_output($sformatf("first word after the reset is %0d, expected %0d to %0d", word, restart_first_word,
                         restart_first_word + 6));
        end
        if (restart_first_word > -1000) begin
          $display("NOTE first word after the reset is %0d words after the release", word - restart_first_word);
        end
        restart_pending = 1'b0;
        restart_first_word = -1000;
        starts_seen++;
        start_output = at;
      end else begin
        word = next_delivered(last_word);
        if (!word_matches(rx_record[word & (RX_RING - 1)], '0, out_i, out_q, out_frame)) begin
          fail_output($sformatf("free-running output (%0d,%0d) is not word %0d, %s", $signed(out_i), $signed(out_q), word,
                         word_text(rx_record[word & (RX_RING - 1)], '0)));
        end
      end
      outputs_checked++;
      last_word = word;
      last_output = at;
      offered = read_at - 3;
      if (sync_pending) begin
        if (at == sync_output + 1 && word == sync_word + 1 && pairing_from_sync) begin
          pairing = pairing + 1;
          $display("NOTE stream pairs receive word n+%0d with strobe n", pairing);
        end
        pairing_from_sync = 1'b0;
        if (at == sync_output + 1 && word == sync_word + 1 && pairing_ok(word - sync_index)) begin
          sync_pending = 1'b0;
          model_known = 1'b1;
          pairing = int'(word - sync_index);
          $display("NOTE realignment took one extra word");
        end else if (pairing_ok(sync_word - sync_index)) begin
          sync_pending = 1'b0;
          model_known = 1'b1;
          pairing = int'(sync_word - sync_index);
        end else begin
          fail_output($sformatf("pairing after the core reset is %0d, expected %0d", sync_word - sync_index,
                         pairing_locked ? expected_pairing() : pairing));
          sync_pending = 1'b0;
          model_known = 1'b1;
        end
        if (model_known) begin
          stream_start_known = start_output == sync_output;
          stream_start = sync_index;
          $display("NOTE strobes realigned at slot %0d, cycle %0d", sync_index, strobe_cycle[sync_index & (STROBE_RING - 1)]);
        end
        return;
      end
      if (offered >= 0 && offer_tag[offered & (CYCLE_RING - 1)] == offered && offer_valid[offered & (CYCLE_RING - 1)]
          && offer_slot[offered & (CYCLE_RING - 1)] >= 0) begin
        longint slot;
        slot = offer_slot[offered & (CYCLE_RING - 1)];
        for (longint earlier = slot - 4; earlier < slot; earlier++) begin
          strobe_cycle[earlier & (STROBE_RING - 1)] = -1;
        end
        last_valid_index = slot;
        last_valid_cycle = read_at;
        last_sub_cycle = read_at - 100;
        ticks_since = 0;
        next_tick = read_at + ceil_ticks(1);
        record_strobe(slot, read_at, 1'b1, offer_tab[offered & (CYCLE_RING - 1)]);
        replay_end = model_cycle;
        for (longint step = read_at + 1; step <= replay_end; step++) begin
          model_step(step);
        end
        if (!pairing_known) begin
          pairing = int'(word - slot);
          pairing_known = 1'b1;
          pairing_from_sync = 1'b1;
          $display("NOTE stream pairs receive word n+%0d with strobe n", pairing);
        end
        sync_pending = 1'b1;
        sync_output = at;
        sync_word = word;
        sync_index = slot;
      end
      return;
    end

    // second read of a realignment: the paired word, one cycle after the uncancelled older one
    if (!restart_pending && last_word > -1000 && at == last_output + 1 && last_strobe >= 0
        && strobe_after_sub[last_strobe & (STROBE_RING - 1)]
        && output_of_strobe[last_strobe & (STROBE_RING - 1)] == last_output) begin
      index = last_strobe;
      word = last_word + 1;
      if (!last_uncancelled) begin
        fail_output($sformatf("second read at strobe %0d after an output that was cancelled", index));
      end
      if (!realign_ok()) begin
        fail_output($sformatf("extra word at strobe %0d in a calibrated stream without a slip", index));
      end
      extra_pending = 1'b0;
      extra_words++;
      last_was_extra = 1'b1;
      last_word = word;
      last_output = at;
      pairing = int'(word - index);
      $display("NOTE extra word at strobe %0d, pairing now %0d", index, pairing);
      if (pairing_locked && rx_align == locked_align && !pairing_free && pairing != expected_pairing()) begin
        fail_output($sformatf("pairing after the extra word is %0d, expected %0d", pairing, expected_pairing()));
      end
      // The second read reaches the subtractor a cycle later than its read instant's words, so it meets its own
      // strobe's estimate one rx_align earlier than they do.
      estimate = rx_align + 1 < ALIGN_FIRST ? estimate_of(index - 1, set_for(index - 1)) : estimate_of(index, set_for(index));
      if (!estimate[32] && !word_matches(rx_record[word & (RX_RING - 1)], estimate, out_i, out_q, out_frame)) begin
        fail_output($sformatf("second read of the realignment: ul=(%0d,%0d), %s", $signed(out_i), $signed(out_q),
                       word_text(rx_record[word & (RX_RING - 1)], estimate)));
      end
      outputs_checked++;
      return;
    end
    if (extra_pending) begin
      fail_output($sformatf("uncancelled output at strobe %0d was not followed by a second read", extra_index));
      extra_pending = 1'b0;
    end

    if (index < 0 && !restart_pending && last_word > -1000) begin
      fail_output($sformatf("ul_valid with no strobe at its read instant (cycle %0d)", read_at));
      last_output = at;
      return;
    end

    if (restart_pending || last_word < -999) begin
      // continuation of the old stream, or a start of a new one
      longint old_index;
      old_index = strobe_index_at(at - RX_LATENCY - rx_align_old);
      estimate = old_index < 0 ? NO_VALUE : expected_estimate(old_index);
      if (old_index >= 0 && !estimate[32] && last_word > -1000
          && word_matches(rx_record[(last_word + 1) & (RX_RING - 1)], estimate, out_i, out_q, out_frame)
          && (last_word + 1) - old_index == pairing) begin
        word = last_word + 1;
        last_word = word;
        last_output = at;
        outputs_checked++;
        return;
      end

      // the old stream's next word with a neighbour's estimate: a wrong value, not a new stream
      if (old_index >= 0 && last_word > -1000 && (last_word + 1) - old_index == pairing) begin
        for (longint other = old_index - 1; other <= old_index + 1; other++) begin
          estimate = estimate_of(other, set_for(other));
          if (!estimate[32] && word_matches(rx_record[(last_word + 1) & (RX_RING - 1)], estimate, out_i, out_q,
                                            out_frame)) begin
            fail_output($sformatf("word %0d read at strobe %0d met the estimate of strobe %0d", last_word + 1,
                                  old_index, other));
            last_word++;
            last_output = at;
            return;
          end
        end
      end
      index = strobe_index_at(read_at);
      if (index < 0) begin
        fail_output($sformatf("first output of a new stream has no strobe at its read instant (cycle %0d)", read_at));
        last_output = at;
        return;
      end
      if (!take_start(at, index, out_i, out_q, out_frame)) begin
        fail_output($sformatf("output (%0d,%0d) at cycle %0d is neither the next word nor a new stream start",
                       $signed(out_i), $signed(out_q), at));
        explain_output(at, out_i, out_q, out_frame);
        last_output = at;
        return;
      end else begin
        word = last_word;
      end
    end else begin
      word = next_delivered(last_word);
      pairing += int'(word - last_word - 1);
      last_word = word;
      if (word - index == pairing - 1 && strobe_after_sub[(index - 1) & (STROBE_RING - 1)]
          && strobe_index_at(strobe_cycle[(index - 1) & (STROBE_RING - 1)]) == index - 1
          && output_of_strobe[(index - 1) & (STROBE_RING - 1)] < 0) begin
        if (!realign_ok()) begin
          fail_output($sformatf("read withheld at strobe %0d in a calibrated stream without a slip", index - 1));
        end
        withheld_reads++;
        pairing--;
        $display("NOTE read withheld at strobe %0d, pairing now %0d", index - 1, pairing);
        if (pairing_locked && rx_align == locked_align && !pairing_free && pairing != expected_pairing()) begin
          fail_output($sformatf("pairing after the withheld read is %0d, expected %0d", pairing, expected_pairing()));
        end
      end
      if (word - index != pairing) begin
        fail_output($sformatf("word %0d is paired with strobe %0d, pairing %0d expected", word, index, pairing));
      end
    end
    last_output = at;
    last_strobe = index;
    output_of_strobe[index & (STROBE_RING - 1)] = at;

    if (swap_unsure_index >= 0 && index >= swap_unsure_index) begin
      logic [32:0] with_new;
      logic [32:0] with_old;
      bit new_matches;
      bit old_matches;
      with_new = estimate_of(index, swap_new_set);
      with_old = estimate_of(index, swap_old_set);
      new_matches = !with_new[32] && word_matches(rx_record[word & (RX_RING - 1)], with_new, out_i, out_q, out_frame);
      old_matches = !with_old[32] && word_matches(rx_record[word & (RX_RING - 1)], with_old, out_i, out_q, out_frame);
      if (new_matches && !old_matches) begin
        swap_unsure_index = -1;
      end else if (old_matches && !new_matches) begin
        set_from[set_from.size() - 1] = swap_unsure_index + PERIOD;
        swap_unsure_index = -1;
      end
    end

    set = set_for(index);
    estimate = expected_estimate(index);
    if (at - last_output_before < 4 && !(at - last_output_before == 3 && !strobe_carries[(index - 1) & (STROBE_RING - 1)])
        && !(at - last_output_before == 3 && last_was_extra)) begin
      fail_output($sformatf("ul_valid pulses %0d cycles apart", at - last_output_before));
    end
    last_was_extra = 1'b0;

    // update swap: the first boundary that no longer matches the old taps
    if (update_watch && is_boundary(index) && index >= update_capture + PERIOD) begin
      if (!estimate[32] && !word_matches(rx_record[word & (RX_RING - 1)], estimate, out_i, out_q, out_frame)) begin
        foreach (update_candidates[position]) begin
          other = estimate_of(index, update_candidates[position]);
          if (!other[32] && word_matches(rx_record[word & (RX_RING - 1)], other, out_i, out_q, out_frame)) begin
            update_set = update_candidates[position];
          end
        end
        if (update_set >= 0) begin
          set_from.push_back(index);
          set_id.push_back(update_set);
          update_watch = 1'b0;
          update_swap_output = at;
          estimate = other;
          estimate = estimate_of(index, update_set);
          $display("NOTE new taps (set %0d) from strobe %0d, output cycle %0d", update_set, index, at);
        end
      end
    end
    if (index == update_capture) begin
      update_first_output = at;
    end

    if (estimate[32]) begin
      outputs_unchecked++;
      return;
    end

    if (!word_matches(rx_record[word & (RX_RING - 1)], estimate, out_i, out_q, out_frame) && update_set >= 0
        && set == update_set && at < update_swap_output + 2000) begin
      // several solves can give the same first outputs: keep the one that still matches
      foreach (update_candidates[position]) begin
        other = estimate_of(index, update_candidates[position]);
        if (!other[32] && word_matches(rx_record[word & (RX_RING - 1)], other, out_i, out_q, out_frame)) begin
          update_set = update_candidates[position];
          set_id[set_id.size() - 1] = update_set;
          estimate = other;
        end
      end
    end
    measure_latency(at, word, index, out_i, out_q, out_frame);
    last_uncancelled = strobe_after_sub[index & (STROBE_RING - 1)]
                       && word_matches(rx_record[word & (RX_RING - 1)], '0, out_i, out_q, out_frame);
    if (last_uncancelled && !word_matches(rx_record[word & (RX_RING - 1)], estimate, out_i, out_q, out_frame)) begin
      extra_pending = 1'b1;
      extra_at = at;
      extra_index = index;
      outputs_checked++;
      return;
    end
    if (!word_matches(rx_record[word & (RX_RING - 1)], estimate, out_i, out_q, out_frame)) begin
      if (at <= either_until) begin
        other = estimate_of(index, either_set);
        if (!other[32] && word_matches(rx_record[word & (RX_RING - 1)], other, out_i, out_q, out_frame)) begin
          outputs_checked++;
          return;
        end
      end
      fail_output($sformatf("word %0d strobe %0d set %0d: ul=(%0d,%0d) frame %0d, %s", word, index, set, $signed(out_i),
                     $signed(out_q), out_frame, word_text(rx_record[word & (RX_RING - 1)], estimate)));
      explain_output(at, out_i, out_q, out_frame);
      return;
    end
    outputs_checked++;
    if (estimate == 0 && !strobe_carries[index & (STROBE_RING - 1)] && set != 0) begin
      zero_estimate_checks++;
    end
  endfunction

  // per-cycle checks and stimulus
  always @(posedge clk_core) begin
    longint ended;
    ended = cycle;

    // outputs of the cycle that ends here
    if (stream_checks) begin
      if ($isunknown(ul_valid)) begin
        fail_output("ul_valid is unknown");
      end else if (ul_valid) begin
        if (core_reset_at >= 0 && ended > core_reset_at + 2) begin
          fail_output("ul_valid during the core reset");
        end
        if (rx_reset_at >= 0 && ended > rx_reset_at + 12) begin
          fail_output("ul_valid during the receive reset");
        end
        if ($isunknown({ul_i, ul_q, ul_frame})) begin
          fail_output("unknown ul_* with ul_valid");
        end else begin
          check_output(ended, ul_i, ul_q, ul_frame);
        end
        held_i = ul_i;
        held_q = ul_q;
        held_frame = ul_frame;
        held_valid = core_reset_at < 0 && rx_reset_at < 0;
      end else if (held_valid && core_reset_at < 0 && rx_reset_at < 0) begin
        if (ul_i !== held_i || ul_q !== held_q || ul_frame !== held_frame) begin
          fail_output("ul_i, ul_q or ul_frame changed between ul_valid pulses");
          held_valid = 1'b0;
        end
      end
      if (extra_pending && ended > extra_at + 1) begin
        fail_output($sformatf("uncancelled output at strobe %0d was not followed by a second read", extra_index));
        extra_pending = 1'b0;
      end
      if (restart_deadline >= 0 && ended > restart_deadline && restart_pending) begin
        fail_output("the stream did not restart in time");
        restart_deadline = -1;
      end
    end

    cycle = cycle + 1;
    drive_transmit(cycle);
    if (model_known || sync_pending) begin
      model_step(cycle);
    end else begin
      model_cycle = cycle;
    end
  end

  // ------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------

  bit ahb_busy = 1'b0;
  longint ahb_start_cycle;
  longint ahb_end_cycle;

  // One transfer, started right after an hclk edge
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error);
    int  waits;
    bit  first_error;
    ahb_busy = 1'b1;
    ahb_start_cycle = cycle;
    #(BUS_DRIVE * core_period_ns);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= size;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
      if (waits > AHB_TIMEOUT) begin
        fail("AHB address phase never accepted");
        break;
      end
    end while (hready !== 1'b1);
    #(BUS_DRIVE * core_period_ns);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= write ? data : 32'hDEAD_BEEF;
    waits = 0;
    first_error = 1'b0;
    forever begin
      @(posedge hclk);
      if (hreadyout === 1'b1) begin
        break;
      end
      if (hreadyout !== 1'b0) begin
        fail("hreadyout unknown in a data phase");
      end
      first_error = hresp === 1'b1;
      waits++;
      if (waits > AHB_TIMEOUT) begin
        fail($sformatf("AHB transfer to 0x%03h did not complete", address));
        break;
      end
    end
    read_data = hrdata;
    error = hresp === 1'b1;
    if (error && !first_error) begin
      fail("ERROR response without its first cycle (hresp high, hreadyout low)");
    end
    if (!error && first_error) begin
      fail("ERROR response dropped hresp in its second cycle");
    end
    if (hresp !== 1'b0 && hresp !== 1'b1) begin
      fail("hresp unknown at the end of a transfer");
    end
    ahb_end_cycle = cycle;
    ahb_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    @(posedge hclk);
    ahb_transfer(1'b1, address, data, 3'd2, unused, error);
    if (error) begin
      fail($sformatf("write of 0x%08h to 0x%03h answered ERROR", data, address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    @(posedge hclk);
    ahb_transfer(1'b0, address, 32'h0, 3'd2, data, error);
    if (error) begin
      fail($sformatf("read of 0x%03h answered ERROR", address));
    end
    if ($isunknown(data)) begin
      fail($sformatf("read of 0x%03h returned unknown bits", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                     value, mask));
    end
  endtask

  // Two transfers back to back: the second address phase is on the bus during the first data phase
  task automatic ahb_pair(input bit first_write, input logic [11:0] first_address, input logic [31:0] first_data,
                          input bit second_write, input logic [11:0] second_address, input logic [31:0] second_data,
                          output logic [31:0] first_read, output logic [31:0] second_read);
    int waits;
    @(posedge hclk);
    ahb_busy = 1'b1;
    #(BUS_DRIVE * core_period_ns);
    hsel <= 1'b1;
    haddr <= first_address;
    htrans <= 2'b10;
    hwrite <= first_write;
    hsize <= 3'd2;
    do begin
      @(posedge hclk);
    end while (hready !== 1'b1);
    #(BUS_DRIVE * core_period_ns);
    haddr <= second_address;
    hwrite <= second_write;
    hwdata <= first_write ? first_data : 32'hDEAD_BEEF;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hready !== 1'b1 && waits <= AHB_TIMEOUT);
    first_read = hrdata;
    if (hresp !== 1'b0 || waits > AHB_TIMEOUT) begin
      fail($sformatf("first of two back-to-back transfers to 0x%03h did not end OKAY", first_address));
    end
    #(BUS_DRIVE * core_period_ns);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= second_write ? second_data : 32'hDEAD_BEEF;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hready !== 1'b1 && waits <= AHB_TIMEOUT);
    second_read = hrdata;
    if (hresp !== 1'b0 || waits > AHB_TIMEOUT) begin
      fail($sformatf("second of two back-to-back transfers to 0x%03h did not end OKAY", second_address));
    end
    ahb_busy = 1'b0;
  endtask

  // idle bus: hreadyout high and hresp low
  bit ahb_was_busy = 1'b1;

  always @(posedge hclk) begin
    if (!ahb_busy && !ahb_was_busy && hresetn && cycle > 200 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail("idle AHB bus without hreadyout high and hresp low");
    end
    ahb_was_busy = ahb_busy;
  end

  // ------------------------------------------------------------------
  // sequences
  // ------------------------------------------------------------------

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_cycle(input longint at);
    while (cycle < at) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_slot(input longint slot);
    wait_cycle(slot_cycle(slot));
  endtask

  task automatic wait_started(input string what);
    longint limit;
    limit = cycle + 4000;
    while ((restart_pending || !model_known || sync_pending || last_word < -999 || !stream_start_known)
           && cycle < limit) begin
      @(posedge clk_core);
    end
    if (cycle >= limit) begin
      fail($sformatf("%s: the stream did not start with known strobes", what));
    end
  endtask

  task automatic wait_synced(input string what);
    longint limit;
    limit = cycle + 4000;
    while ((!model_known || sync_pending || last_word < -999) && cycle < limit) begin
      @(posedge clk_core);
    end
    if (cycle >= limit) begin
      fail($sformatf("%s: no transmit sample accepted after the core reset", what));
    end
  endtask

  // Wait until the next boundary is far enough away for a command to land before it
  task automatic wait_clear_of_boundary();
    longint offset;
    forever begin
      @(posedge clk_core);
      if (!stream_start_known || !model_known) begin
        continue;
      end
      offset = ((last_valid_index - stream_start) % PERIOD + PERIOD) % PERIOD;
      if (offset > 16 && offset < PERIOD - 64) begin
        break;
      end
    end
  endtask

  function automatic longint next_boundary_after(longint index);
    longint offset;
    offset = ((index - stream_start) % PERIOD + PERIOD) % PERIOD;
    return index + (PERIOD - offset);
  endfunction

  // shadow taps, then a swap at the next boundary
  task automatic load_taps(input int set);
    logic [47:0] tap;
    longint boundary;
    for (int index = 0; index < 12; index++) begin
      tap = set == 0 ? '0 : tap_table[set * 12 + index];
      reg_write(REG_SHADOW + 12'(8 * index), {8'hA5, tap[47:24]});
      reg_write(REG_SHADOW + 12'(8 * index + 4), {8'h5A, tap[23:0]});
    end
    wait_clear_of_boundary();
    boundary = next_boundary_after(last_valid_index);
    reg_write(REG_CMD, CMD_SWAP_TAPS);
    if (!stream_start_known || next_boundary_after(last_valid_index) != boundary) begin
      fail("swap command crossed a boundary");
    end
    set_from.push_back(boundary);
    set_id.push_back(set);
    taps_cleared = 1'b0;
    wait_cycle(strobe_cycle_estimate(boundary) + 40);
    expect_read(REG_STATUS, 32'h4, 32'h0, "swap no longer pending");
    check_active_taps(set, "after the swap");
  endtask

  function automatic longint strobe_cycle_estimate(longint index);
    return slot_cycle(index) + 4;
  endfunction

  task automatic check_active_taps(input int set, input string what);
    logic [47:0] tap;
    logic [31:0] data;
    for (int index = 0; index < 12; index++) begin
      tap = set == 0 ? '0 : tap_table[set * 12 + index];
      reg_read(REG_TAP + 12'(8 * index), data);
      if (data !== {{8{tap[47]}}, tap[47:24]}) begin
        fail($sformatf("%s: TAP_RE[%0d] reads 0x%08h, expected 0x%08h", what, index, data,
                       {{8{tap[47]}}, tap[47:24]}));
      end
      reg_read(REG_TAP + 12'(8 * index + 4), data);
      if (data !== {{8{tap[23]}}, tap[23:0]}) begin
        fail($sformatf("%s: TAP_IM[%0d] reads 0x%08h, expected 0x%08h", what, index, data,
                       {{8{tap[23]}}, tap[23:0]}));
      end
    end
  endtask

  // Restart causes: the bench expects a new stream start with the same pairing
  function automatic void expect_restart(longint first_word, longint deadline);
    restart_pending = 1'b1;
    restart_first_word = first_word;
    restart_deadline = deadline;
    stream_start_known = 1'b0;
  endfunction

  task automatic write_align(input int align, input int fill);
    rx_align_old = rx_align;
    expect_restart(-1000, cycle + 400);
    pairing_shift = start_fill - fill;
    previous_next = align < ALIGN_FIRST;
    reg_write(REG_ALIGN, {21'h0, 3'(fill), 3'h0, 5'(align)});
    rx_align = align;
    start_fill = fill;
  endtask

  task automatic pulse_rx_reset(input longint length);
    real released;
    longint earlier_word;
    longint next_word;
    earlier_word = last_word;
    #(0.31 * core_period_ns);
    rx_rst_n = 1'b0;
    rx_reset_at = cycle;
    held_valid = 1'b0;
    wait_cycles(length);

    // release 200 ps ahead of a rising rx_fclk edge, so a word is offered in the first cycle out of reset
    next_word = rx_word_after($realtime + 0.3);
    wait_until_fs(rx_edge_fs(8 * next_word - rx_skew) - 200000);
    rx_rst_n = 1'b1;
    released = $realtime;
    rx_reset_at = -1;
    expect_restart(rx_word_after(released), cycle + 400);
    if (earlier_word < -999) begin
      restart_first_word = -1000;
    end
  endtask

  task automatic pulse_core_reset(input longint length, input bit probe = 1'b0,
                                  input logic [11:0] probe_address = REG_ALIGN,
                                  input logic [31:0] probe_mask = 32'hFFFF_FFFF,
                                  input logic [31:0] probe_value = 32'h0000_040F);
    real released;
    logic [31:0] data;
    bit error;
    #(0.29 * core_period_ns);
    rst_core_n = 1'b0;

    // Words read just before the reset reaches the core logic still leave with their estimates.
    wait_cycles(4);
    core_reset_at = cycle;
    held_valid = 1'b0;
    model_known = 1'b0;
    sync_pending = 1'b0;
    stream_start_known = 1'b0;
    taps_cleared = 1'b1;
    drops_exact = 1'b0;
    update_watch = 1'b0;
    set_from.delete();
    set_id.delete();
    wait_cycles(length);
    if (probe) begin
      // address phase driven before the release and sampled at the first hclk edge after it
      @(posedge hclk);
      fork
        ahb_transfer(1'b0, probe_address, 32'h0, 3'd2, data, error);
        begin
          @(posedge clk_core);
          #(0.41 * core_period_ns);
          rst_core_n = 1'b1;
          released = $realtime;
        end
      join
      if (!error && (data & probe_mask) !== (probe_value & probe_mask)) begin
        fail($sformatf("read of 0x%03h in the first hclk cycle after the core reset returned 0x%08h with OKAY",
                       probe_address, data));
      end
      $display("NOTE transfer in the first hclk cycle after the core reset: %s", error ? "ERROR" : "OKAY");
    end else begin
      #(0.41 * core_period_ns);
      rst_core_n = 1'b1;
      released = $realtime;
    end
    core_reset_at = -1;
    expect_restart(rx_word_after(released), cycle + 600);
    rx_align = 15;
    rx_align_old = 15;
    start_fill = 4;
  endtask

  task automatic pulse_bus_reset(input longint length);
    @(posedge hclk);
    #(BUS_DRIVE * core_period_ns);
    hresetn <= 1'b0;
    repeat (length) @(posedge hclk);
    #(BUS_DRIVE * core_period_ns);
    hresetn <= 1'b1;
  endtask

  // hresetn released with a write whose address phase is sampled at the first hclk edge after it
  task automatic bus_reset_then_write(input longint length, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    @(posedge hclk);
    #(BUS_DRIVE * core_period_ns);
    hresetn <= 1'b0;
    repeat (length) @(posedge hclk);
    #(BUS_DRIVE * core_period_ns);
    hresetn <= 1'b1;
    ahb_transfer(1'b1, address, value, 3'd2, data, error);
    if (error) begin
      fail("write at the first hclk edge after hresetn answered ERROR");
    end
  endtask

  // the same with a read
  task automatic bus_reset_then_read(input longint length, input logic [11:0] address, output logic [31:0] data);
    bit error;
    @(posedge hclk);
    #(BUS_DRIVE * core_period_ns);
    hresetn <= 1'b0;
    repeat (length) @(posedge hclk);
    #(BUS_DRIVE * core_period_ns);
    hresetn <= 1'b1;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, data, error);
    if (error) begin
      fail("read at the first hclk edge after hresetn answered ERROR");
    end
  endtask

  // The TX figure is 6 plus the smallest rx_align at which words meet their own strobe's estimate. Start one below
  // the pairing window and walk up while words meet the previous estimate, or down while they meet their own.
  task automatic sweep_latency();
    int outcome;
    int smallest;
    int figure;
    smallest = -1;
    sweep_at(ALIGN_FIRST - 1, outcome);
    if (outcome == 0) begin
      for (int align = ALIGN_FIRST; align <= ALIGN_LAST && smallest < 0; align++) begin
        sweep_at(align, outcome);
        if (outcome == 1) begin
          smallest = align;
        end
      end
    end else if (outcome == 1) begin
      for (int align = ALIGN_FIRST - 2; align >= ALIGN_FIRST - 5 && smallest < 0; align--) begin
        sweep_at(align, outcome);
        if (outcome == 0) begin
          smallest = align + 1;
        end
      end
    end
    if (smallest < 0) begin
      fail("the rx_align sweep found no step from the previous estimate to the own one");
      return;
    end
    figure = smallest + 6;
    $display("NOTE sweep: words meet their own estimate from rx_align %0d on", smallest);
    if (tx_latency_figure < 0) begin
      tx_latency_figure = figure;
    end else if (figure != tx_latency_figure) begin
      fail($sformatf("tx_latency_cycles changed from %0d to %0d", tx_latency_figure, figure));
    end
  endtask

  // outcome 1: own estimate, 0: previous estimate, -1: neither or mixed
  task automatic sweep_at(input int align, output int outcome);
    write_align(align, 4);
    wait_started($sformatf("sweep at rx_align %0d", align));
    sweep_own = 0;
    sweep_previous = 0;
    sweep_other = 0;
    wait_cycles(400);
    outcome = -1;
    if (sweep_own >= 20 && sweep_previous == 0 && sweep_other == 0) begin
      outcome = 1;
    end
    if (sweep_previous >= 20 && sweep_own == 0 && sweep_other == 0) begin
      outcome = 0;
    end
    if (outcome < 0) begin
      fail($sformatf("sweep at rx_align %0d: %0d own, %0d previous and %0d other matches", align, sweep_own,
                     sweep_previous, sweep_other));
    end
  endtask

  // VISIBLE over a few hundred strobes of steady transmit. It is read between two missing samples of the table,
  // because a substitute strobe can come a cycle later than the grid sample and add an age.
  task automatic read_visible(output logic [7:0] ages);
    logic [31:0] data;
    wait_after_missing();
    clear_stats();
    wait_cycles(560);
    reg_read(REG_VISIBLE, data);
    ages = data[7:0];
    $display("NOTE VISIBLE reads 0x%08h at rx_align %0d", data, rx_align);
    if (data[31:8] != 0) begin
      fail($sformatf("VISIBLE reads 0x%08h, bits above 7 set", data));
    end
  endtask

  function automatic int lowest_bit(logic [7:0] mask);
    for (int position = 0; position < 8; position++) begin
      if (mask[position]) begin
        return position;
      end
    end
    return -1;
  endfunction

  function automatic int highest_bit(logic [7:0] mask);
    for (int position = 7; position >= 0; position--) begin
      if (mask[position]) begin
        return position;
      end
    end
    return -1;
  endfunction

  // Move the read instants so that every age at them is 1 to 3 cycles: add 1 - b to rx_align for the lowest set
  // bit b, and 4 either way to stay in the pairing window. The pairing that follows is then held for the rest of the
  // run.
  //
  // Ages wrap at the word spacing of about 4.07 cycles. Bit 0 with bit 3 or 4 and neither 1 nor 2 (0x19, for
  // example) means read instants that fall from 3 cycles after one word to the cycle of the next. The lowest bit is
  // then taken from bits 3 and up, and bit 0 stands for an age of 4 or 5.
  task automatic calibrate();
    logic [7:0] ages_first;
    logic [7:0] ages_calibrated;
    int lowest;
    int highest;
    int best;
    int measured_at;
    bit wrapped;

    measured_at = rx_align;
    read_visible(ages_first);
    wrapped = ages_first[0] && ages_first[2:1] == 0 && ages_first[7:3] != 0;
    lowest = wrapped ? lowest_bit(ages_first & 8'hF8) : lowest_bit(ages_first);
    highest = wrapped ? (highest_bit(ages_first) > 4 ? highest_bit(ages_first) : 4) : highest_bit(ages_first);
    best = rx_align;
    if (ages_first == 0) begin
      fail("VISIBLE shows no age with the stream running");
    end else if (highest > lowest + 2) begin
      fail($sformatf("VISIBLE 0x%02h spreads over more than three ages, so no rx_align is clear", ages_first));
    end else begin
      best = rx_align + 1 - lowest;
      while (best < ALIGN_FIRST) begin
        best += 4;
      end
      while (best > ALIGN_LAST) begin
        best -= 4;
      end
    end
    if (wrapped) begin
      $display("NOTE calibrated rx_align %0d, ages wrapped", best);
    end else begin
      $display("NOTE calibrated rx_align %0d", best);
    end
    locked_align = best;
    write_align(best, 4);
    wait_started("after calibration");
    locked_pairing = pairing;
    pairing_locked = 1'b1;
    $display("NOTE calibrated pairing %0d", locked_pairing);

    // The ages move with the read instant. Without a wrap the mask moves by exactly the change of rx_align.
    read_visible(ages_calibrated);
    if (ages_calibrated == 0 || ages_calibrated[0] || ages_calibrated[7:4] != 0) begin
      fail($sformatf("VISIBLE 0x%02h after calibration, ages 1 to 3 expected", ages_calibrated));
    end
    if (ages_first != 0 && !wrapped && best - measured_at == 1 - lowest
        && ages_calibrated != (lowest <= 1 ? ages_first << (1 - lowest) : ages_first >> (lowest - 1))) begin
      fail($sformatf("VISIBLE 0x%02h after rx_align moved by %0d from 0x%02h", ages_calibrated, 1 - lowest,
                     ages_first));
    end
  endtask

  // Write the calibrated value back, as the radio does after a core reset, and check the pairing
  task automatic recalibrate();
    write_align(locked_align, 4);
    wait_started("calibrated rx_align written back");
  endtask

  // Every run starts here: taps for the sweep, the sweep, then calibration
  task automatic start_run(input int set);
    power_up(0);
    load_taps(set);
    sweep_latency();
    calibrate();
  endtask

  task automatic clear_stats();
    reg_write(REG_CMD, CMD_CLEAR_STATS);
    drops_seen_model = 0;
    drops_exact = model_known;
  endtask

  task automatic check_drops(input string what);
    logic [31:0] data;
    reg_read(REG_TX_EVENTS, data);
    if (drops_exact && data[15:0] != drops_seen_model) begin
      fail($sformatf("%s: %0d dropped samples counted, %0d expected", what, data[15:0], drops_seen_model));
    end
  endtask

  task automatic check_fifo_quiet(input string what);
    expect_read(REG_FIFO_EVENTS, 32'hFFFF_FFFF, 32'h0, {what, ": no FIFO overflow or underflow"});
  endtask

  // Start of every run: resets, then transmit, then the stream
  task automatic power_up(input longint first_slot);
    rst_core_n = 1'b0;
    rx_rst_n = 1'b0;
    hresetn = 1'b0;
    core_reset_at = 0;
    rx_reset_at = 0;
    taps_cleared = 1'b1;
    wait_cycle(SLOT_BASE - 6 + release_offset);
    #(0.41 * core_period_ns);
    rst_core_n = 1'b1;
    rx_rst_n = 1'b1;
    core_reset_at = -1;
    rx_reset_at = -1;
    @(posedge hclk);
    #(BUS_DRIVE * core_period_ns);
    hresetn <= 1'b1;
    stream_checks = 1'b1;
    tx_on = 1'b1;
    next_slot = first_slot;
    wait_synced("power-up");
    if (!stream_start_known) begin
      write_align(15, 4);
    end
    wait_started("power-up");
    taps_cleared = 1'b0;
  endtask

  // Align the receive table so that strobe n meets table entry n, for the solver's snapshot
  task automatic align_receive_table();
    rx_shift = pairing;
  endtask

  // ------------------------------------------------------------------
  // runs
  // ------------------------------------------------------------------

  // Wait for a table slot well clear of the missing samples, so no realignment check falls in what follows
  task automatic wait_after_missing();
    forever begin
      @(posedge clk_core);
      if (model_known && wrap_index(last_valid_index) % 211 == 20) begin
        break;
      end
    end
  endtask

  // Sustained traffic through one full tap update
  task automatic run_workload();
    logic [31:0] data;
    longint write_slot;
    longint boundary;
    int first;
    start_run(1);
    load_taps(0);
    align_receive_table();

    // NCO step written after a known slot
    write_slot = param_table[P_NCO_SLOT];
    if (slot_cycle(write_slot) < cycle + 100) begin
      fail($sformatf("slot %0d for the NCO_FREQ write has already passed", write_slot));
    end
    wait_cycle(slot_cycle(write_slot) + 3);
    reg_write(REG_NCO_FREQ, param_table[P_NCO_FREQ]);

    // The core takes the write at least 3 cycles before the transfer ends, since its answer crosses into hclk
    // through a two-stage synchronizer.
    if (cycle > slot_cycle(write_slot + 6) + 6) begin
      fail("NCO_FREQ write took longer than the candidate window");
    end
    clear_stats();
    expect_read(REG_STATUS, 32'h2000, 32'h0, "STATUS.done_seen before any update");

    // update from the next boundary
    wait_clear_of_boundary();
    boundary = next_boundary_after(last_valid_index);
    first = param_table[P_SOLVE_FIRST];
    for (int candidate = 0; candidate < param_table[P_SOLVE_COUNT]; candidate++) begin
      update_candidates.push_back(first + candidate);
    end
    update_capture = boundary;
    update_watch = 1'b1;
    reg_write(REG_CMD, CMD_UPDATE_START);
    expect_read(REG_STATUS, 32'h2, 32'h2, "update busy");
    reg_write(REG_CTRL, 32'h3);
    await_done(14, 1'b1, slot_cycle(boundary) + 150000, "first update");
    while (update_watch && cycle < slot_cycle(boundary) + 150000) begin
      wait_cycles(2000);
    end
    if (update_watch) begin
      fail("no swap to new taps within 150,000 cycles of the capture");
    end else begin
      $display("FIGURE update_cycles %0d", update_swap_output - update_first_output);
      if (update_swap_output - update_first_output > 110000) begin
        fail("update_cycles above the 110,000 allowed");
      end
      check_active_taps(update_set, "solved taps");
    end
    reg_read(REG_UPDATES, data);
    if (data !== 32'h0000_0001) begin
      fail($sformatf("UPDATES reads 0x%08h after one completed update", data));
    end

    // With auto_update set during the first update, the second starts at once. The signals repeat every period,
    // so it solves the same taps. Cleared during the second update, auto_update lets it complete and starts no third.
    expect_read(REG_STATUS, 32'h6, 32'h2, "second update started by auto_update");
    wait_cycles(6000);
    reg_write(REG_CTRL, 32'h1);
    await_done(44, 1'b0, cycle + 150000, "second update");
    for (int poll = 0; poll < 75 && data[15:0] < 2; poll++) begin
      wait_cycles(2000);
      reg_read(REG_UPDATES, data);
    end
    if (data !== 32'h0000_0002) begin
      fail($sformatf("UPDATES reads 0x%08h, where the second update should have completed", data));
    end
    check_active_taps(update_set, "taps of the second update");
    wait_cycles(10000);
    expect_read(REG_STATUS, 32'h6, 32'h0, "no third update after auto_update was cleared");
    expect_read(REG_UPDATES, 32'hFFFF_FFFF, 32'h2, "no third update after auto_update was cleared");
    wait_cycles(3000);
    check_drops("workload");
    check_fifo_quiet("workload");

    // done_seen kept by clear_stats, by writes of 0 to it and of 1 to the other bits, and by hresetn
    expect_read(REG_STATUS, 32'h2000, 32'h2000, "STATUS.done_seen held after the second update");
    clear_stats();
    expect_read(REG_UPDATES, 32'hFFFF_FFFF, 32'h0, "UPDATES after clear_stats");
    expect_read(REG_STATUS, 32'h2000, 32'h2000, "STATUS.done_seen kept over clear_stats");
    reg_write(REG_STATUS, 32'h0);
    expect_read(REG_STATUS, 32'h2000, 32'h2000, "STATUS.done_seen kept over a write of 0");
    reg_write(REG_STATUS, 32'hFFFF_DFFF);
    expect_read(REG_STATUS, 32'h2000, 32'h2000, "STATUS.done_seen kept over writes of 1 to the other bits");
    bus_reset_then_read(2, REG_STATUS, data);
    if (data[13] !== 1'b1) begin
      fail($sformatf("STATUS reads 0x%08h at the first edge after hresetn, done_seen lost", data));
    end
    bus_reset_then_write(2, REG_STATUS, 32'h2000);
    expect_read(REG_STATUS, 32'h2000, 32'h0, "STATUS.done_seen cleared at the first edge after hresetn");
  endtask

  // Pairing and latencies at one rx_fclk phase, with each reset alone in mid-traffic
  task automatic run_phase();
    logic [31:0] data;
    start_run(1);
    clear_stats();
    wait_cycles(3000);
    check_drops("steady traffic");
    check_fifo_quiet("steady traffic");

    // bus reset: the stream and the taps carry on untouched
    bus_reset_then_write(3, REG_SHADOW, 32'h0012_3456);
    expect_read(REG_SHADOW, 32'h00FF_FFFF, 32'h0012_3456, "write in the first cycle after hresetn");
    check_active_taps(1, "after hresetn");
    wait_cycles(1000);

    // receive reset in mid-traffic, a word offered in the first rx_fclk cycle after it
    wait_cycles(37);
    pulse_rx_reset(9);
    wait_started("after rx_rst_n");
    wait_cycles(1500);
    check_active_taps(1, "after rx_rst_n");
    sweep_latency();
    recalibrate();
    wait_cycles(1500);

    // core reset in mid-traffic with a transfer in its first cycle: taps clear, the pairing comes back
    wait_cycles(23);
    pulse_core_reset(11, 1'b1);
    wait_synced("after rst_core_n");
    expect_read(REG_ALIGN, 32'hFFFF_FFFF, 32'h0000_040F, "ALIGN reset value");
    check_active_taps(0, "after rst_core_n");
    recalibrate();
    load_taps(2);
    sweep_latency();
    recalibrate();
    wait_cycles(2000);
    reg_read(REG_STATUS, data);
    if (data[0] !== 1'b1) begin
      fail("STATUS.running low with the stream running");
    end
  endtask

  // Fill figures over a few hundred strobes of steady transmit
  task automatic read_fill(output int now, output int least, output int most);
    logic [31:0] data;
    wait_after_missing();
    clear_stats();
    wait_cycles(560);
    reg_read(REG_FILL, data);
    now = data[3:0];
    least = data[11:8];
    most = data[19:16];
    $display("NOTE FILL reads 0x%08h at start fill %0d", data, start_fill);
    if (data[31:20] != 0 || data[15:12] != 0 || data[7:4] != 0 || least > most || most > 8 || least == 0) begin
      fail($sformatf("FILL reads 0x%08h with the stream running", data));
    end
  endtask

  // The whole pairing window, rx_align 14, the start fill, and the FIFO run dry and overfull
  task automatic run_align();
    logic [31:0] data;
    int starts_before;
    int fill_now;
    int fill_least;
    int fill_most;
    int fill_least_five;
    int fill_most_five;
    start_run(1);

    // every rx_align of the window pairs each word with its own strobe's estimate
    for (int align = ALIGN_FIRST; align <= ALIGN_LAST; align++) begin
      write_align(align, 4);
      wait_started($sformatf("rx_align %0d", align));
      wait_cycles(1200);
    end

    // one cycle too early: each word meets the previous strobe's estimate
    write_align(ALIGN_FIRST - 1, 4);
    wait_started("rx_align 14");
    wait_cycles(1500);
    recalibrate();
    wait_cycles(1000);
    read_fill(fill_now, fill_least, fill_most);

    // A start fill of 5 starts one strobe later, so the FIFO holds one word more at every cycle
    write_align(locked_align, 5);
    wait_started("start_fill 5");
    wait_cycles(1500);
    read_fill(fill_now, fill_least_five, fill_most_five);
    if (fill_least_five != fill_least + 1 || fill_most_five != fill_most + 1) begin
      fail($sformatf("fill %0d to %0d at start fill 5, %0d to %0d at 4", fill_least_five, fill_most_five, fill_least,
                     fill_most));
    end
    expect_read(REG_ALIGN, 32'hFFFF_FFFF, {21'h0, 3'd5, 3'h0, 5'(locked_align)}, "ALIGN read back");
    recalibrate();
    wait_cycles(1000);

    // a pause of the forwarded clock underflows the FIFO and restarts the stream
    clear_stats();
    rx_clock_on = 1'b0;
    expect_restart(-1000, cycle + 800);
    wait_cycles(60);
    rx_clock_on = 1'b1;
    wait_started("after the underflow");
    reg_read(REG_FIFO_EVENTS, data);
    if (data[31:16] == 0) begin
      fail("underflow not counted in FIFO_EVENTS");
    end
    expect_read(REG_STATUS, 32'h200, 32'h200, "STATUS.underflow_seen");
    reg_write(REG_STATUS, 32'h200);
    expect_read(REG_STATUS, 32'h200, 32'h0, "STATUS.underflow_seen cleared");
    wait_cycles(1500);

    // Six words slipped in quickly overflow the FIFO, once or more, as the read pointer reaches the write side two
    // rx_fclk edges late. Every overflow restarts the stream, so a restart is expected throughout the slip, and the
    // pairing is checked after a clean restart at the end.
    wait_after_missing();
    clear_stats();
    pairing_free = 1'b1;
    fix_allowed = 1'b1;
    starts_before = starts_seen;
    rx_slew_left = 8 * 6;
    for (int settle = 0; settle < 120; settle += rx_slew_left == 0) begin
      if (!restart_pending) begin
        expect_restart(-1000, -1);
      end
      @(posedge clk_core);
    end
    locked_pairing += 6;
    restart_pending = 1'b0;
    pairing_free = 1'b0;
    fix_allowed = 1'b0;
    reg_read(REG_FIFO_EVENTS, data);
    if (data[15:0] == 0) begin
      fail("overflow not counted in FIFO_EVENTS");
    end
    if (data[15:0] != starts_seen - starts_before) begin
      fail($sformatf("%0d overflows counted, %0d restarts seen", data[15:0], starts_seen - starts_before));
    end
    $display("NOTE FIFO_EVENTS 0x%08h after the slip", data);
    expect_read(REG_STATUS, 32'h100, 32'h100, "STATUS.overflow_seen");
    reg_write(REG_STATUS, 32'h100);
    expect_read(REG_STATUS, 32'h100, 32'h0, "STATUS.overflow_seen cleared");
    recalibrate();
    wait_cycles(2000);
  endtask

  // Missing and close valids, transmit gaps with the receive words slipped, a start while transmit is idle
  task automatic run_gaps();
    logic [31:0] data;
    longint slot;
    int extra_before;
    int withheld_before;
    start_run(1);
    clear_stats();
    extra_before = extra_words;
    withheld_before = withheld_reads;

    // one missing valid, then a valid too close behind an accepted one
    slot = last_valid_index + 40;
    gap_first.push_back(slot);
    gap_last.push_back(slot);
    close_cycle.push_back(slot_cycle(slot + 20) + 2);
    close_cycle.push_back(slot_cycle(slot + 40) + 1);
    wait_slot(slot + 60);

    // a valid 1 cycle after a substitute strobe
    slot = last_valid_index + 30;
    gap_first.push_back(slot);
    gap_last.push_back(slot);
    close_cycle.push_back(slot_cycle(slot - 1) + 6);
    wait_slot(slot + 30);
    wait_cycles(40);
    check_drops("close valids");
    expect_read(REG_STATUS, 32'h400, 32'h400, "STATUS.drop_seen");

    // 2,000-cycle gap with one word slipped in: the first valid after it takes an extra word
    slot = last_valid_index + 20;
    gap_first.push_back(slot);
    gap_last.push_back(slot + 491);
    wait_slot(slot + 100);
    fix_allowed = 1'b1;
    rx_slew(1);
    locked_pairing += 1;
    wait_slot(slot + 600);
    fix_allowed = 1'b0;
    if (extra_words - extra_before != 1 || withheld_reads != withheld_before) begin
      fail($sformatf("one word slipped in: %0d extra words and %0d withheld reads", extra_words - extra_before,
                     withheld_reads - withheld_before));
    end

    // the same with one word slipped out: the first valid after the gap reads nothing
    slot = last_valid_index + 20;
    gap_first.push_back(slot);
    gap_last.push_back(slot + 491);
    wait_slot(slot + 100);
    fix_allowed = 1'b1;
    rx_slew(-1);
    locked_pairing -= 1;
    wait_slot(slot + 600);
    fix_allowed = 1'b0;
    if (extra_words - extra_before != 1 || withheld_reads - withheld_before != 1) begin
      fail($sformatf("one word slipped out: %0d extra words and %0d withheld reads", extra_words - extra_before,
                     withheld_reads - withheld_before));
    end
    reg_read(REG_TX_EVENTS, data);
    if (data[31:16] != 2) begin
      fail($sformatf("TX_EVENTS counts %0d alignment fixes, 2 expected", data[31:16]));
    end
    expect_read(REG_STATUS, 32'h1000, 32'h1000, "STATUS.align_fix_seen");

    // 10,000-cycle gap with a receive reset in it, so the stream starts on substitute strobes. Those may sit
    // one cycle off the transmit grid, so the start may take either word and the first valid may realign it.
    slot = last_valid_index + 20;
    gap_first.push_back(slot);
    gap_last.push_back(slot + 2457);
    wait_slot(slot + 1200);
    fix_allowed = 1'b1;
    pairing_free = 1'b1;
    pulse_rx_reset(5);
    wait_slot(slot + 2457);
    pairing_free = 1'b0;
    wait_slot(slot + 2600);
    fix_allowed = 1'b0;
    if (pairing != expected_pairing()) begin
      fail($sformatf("pairing after the long gap is %0d, expected %0d", pairing, expected_pairing()));
    end
    if (zero_estimate_checks == 0) begin
      fail("no output checked with a zero estimate inside a gap");
    end
    $display("NOTE %0d substitute strobes, %0d outputs with zero estimate checked in gaps", substitute_count,
             zero_estimate_checks);
    check_drops("after the gaps");
    check_fifo_quiet("gaps");
    wait_cycles(2000);
    update_over_realignments();
  endtask

  // An update whose capture holds a realignment of each kind. The stream keeps running, so the capture completes,
  // and the solve must be the model's for a snapshot of the paired words, with zero for the withheld read.
  task automatic update_over_realignments();
    logic [31:0] data;
    longint slot;
    longint boundary;
    int outcome;
    int length;
    int offset;
    int extra_before;
    int withheld_before;
    outcome = param_table[P_OUTCOME + param_table[P_SOLVE_FIRST]];
    length = param_table[P_FIX_LENGTH];

    // restart so that the boundaries fall just after the table entry P_FIX_RESTART
    slot = last_valid_index + 64;
    slot += wrap_index(param_table[P_FIX_RESTART] - slot);
    wait_slot(slot);
    write_align(locked_align, 4);
    wait_started("restart before the capture");
    offset = wrap_index(stream_start - param_table[P_FIX_RESTART]);
    if (offset < 1 || offset > 39) begin
      fail($sformatf("stream restarted at table entry %0d, the model solved for %0d to %0d", wrap_index(stream_start),
                     param_table[P_FIX_RESTART] + 1, param_table[P_FIX_RESTART] + 39));
    end
    align_receive_table();
    clear_stats();
    extra_before = extra_words;
    withheld_before = withheld_reads;

    update_candidates.delete();
    update_candidates.push_back(param_table[P_SOLVE_FIRST]);
    update_set = -1;
    wait_clear_of_boundary();
    boundary = next_boundary_after(last_valid_index);
    update_capture = boundary;
    update_watch = outcome == 1;
    reg_write(REG_CMD, CMD_UPDATE_START);
    expect_read(REG_STATUS, 32'h2, 32'h2, "update busy");

    // one word slipped in during the first gap, and out during the second
    for (int gap = 0; gap < 2; gap++) begin
      slot = boundary + wrap_index(param_table[P_FIX_GAP1 + gap] - boundary);
      gap_first.push_back(slot);
      gap_last.push_back(slot + length - 1);
      wait_slot(slot + 2);
      fix_allowed = 1'b1;
      rx_slew(gap == 0 ? 1 : -1);
      locked_pairing += gap == 0 ? 1 : -1;
      wait_slot(slot + length + 20);
      fix_allowed = 1'b0;
    end
    if (extra_words - extra_before != 1 || withheld_reads - withheld_before != 1) begin
      fail($sformatf("capture with two realignments: %0d extra words and %0d withheld reads",
                     extra_words - extra_before, withheld_reads - withheld_before));
    end
    if (cycle > slot_cycle(boundary + PERIOD) - 100) begin
      fail("realignments not inside the capture");
    end
    expect_read(REG_STATUS, 32'h2, 32'h2, "update busy after both realignments");
    if (outcome == 1) begin
      await_done(60, 1'b0, slot_cycle(boundary) + 150000, "update over two realignments");
    end

    for (int wait_round = 0; wait_round < 75; wait_round++) begin
      wait_cycles(2000);
      reg_read(REG_STATUS, data);
      if (!data[1] && !data[2]) begin
        break;
      end
    end
    if (data[1] || data[2]) begin
      fail("update over two realignments still busy after 150,000 cycles");
    end
    wait_cycles(100);
    expect_read(REG_UPDATES, 32'hFFFF_FFFF, outcome == 1 ? 32'h1 : 32'h1_0000, "update over two realignments");
    expect_read(REG_STATUS, 32'h800, outcome == 1 ? 32'h0 : 32'h800, "STATUS.abort_seen after two realignments");
    reg_read(REG_TX_EVENTS, data);
    if (data[31:16] != 2) begin
      fail($sformatf("TX_EVENTS counts %0d alignment fixes in the capture, 2 expected", data[31:16]));
    end
    if (outcome == 1) begin
      if (update_watch) begin
        fail("taps solved over two realignments never reached the output");
      end
      check_active_taps(update_candidates[0], "taps solved over two realignments");

      // each flag cleared alone by its own bit
      expect_read(REG_STATUS, 32'h3400, 32'h3400, "drop_seen, align_fix_seen and done_seen after the update");
      reg_write(REG_STATUS, 32'h1000);
      expect_read(REG_STATUS, 32'h3400, 32'h2400, "STATUS after a write of 1 to align_fix_seen");
      reg_write(REG_STATUS, 32'h2000);
      expect_read(REG_STATUS, 32'h3400, 32'h0400, "STATUS after a write of 1 to done_seen");
      reg_write(REG_STATUS, 32'h0400);
      expect_read(REG_STATUS, 32'h3400, 32'h0, "STATUS after a write of 1 to drop_seen");
    end
    wait_cycles(2000);
    check_drops("update over two realignments");
    check_fifo_quiet("update over two realignments");
  endtask

  // Each reset alone with the pointers away from zero
  task automatic run_resets();
    start_run(1);
    wait_cycles(1000);

    for (int phase = 0; phase < 4; phase++) begin
      wait_cycles(3 + phase);
      pulse_rx_reset(6 + phase);
      wait_started($sformatf("receive reset %0d", phase));
      wait_cycles(500);
    end
    sweep_latency();
    recalibrate();

    // core reset in mid-traffic, then the calibrated ALIGN written again
    wait_cycles(29);
    pulse_core_reset(8, 1'b1);
    wait_synced("core reset");
    expect_read(REG_ALIGN, 32'hFFFF_FFFF, 32'h0000_040F, "ALIGN reset value");
    recalibrate();
    load_taps(2);
    sweep_latency();
    recalibrate();
    wait_cycles(1500);

    // bus reset alone
    pulse_bus_reset(2);
    check_active_taps(2, "after hresetn");
    wait_cycles(500);
  endtask

  // Core resets released at each cycle of the sample period, then core resets while transmit is idle, so the
  // stream starts on substitute strobes and the first valid realigns it.
  task automatic run_starts();
    longint slot;
    start_run(1);
    wait_cycles(500);
    for (int phase = 0; phase < 8; phase++) begin
      wait_cycle(slot_cycle(last_valid_index + 8) + phase);
      pulse_core_reset(11);
      wait_synced($sformatf("core reset released at phase %0d of the slot grid", phase));
      recalibrate();
      load_taps(phase % 2 + 1);
      if (phase % 4 == 0) begin
        sweep_latency();
        recalibrate();
      end
      wait_cycles(300);
    end

    fix_allowed = 1'b1;
    for (int round = 0; round < 6; round++) begin
      slot = last_valid_index + 10;
      gap_first.push_back(slot);
      gap_last.push_back(slot + 60 + round);
      wait_slot(slot + 4);
      wait_cycles(round);
      pulse_core_reset(6 + round);
      wait_slot(slot + 62 + round);
      wait_synced($sformatf("first valid after free strobes, round %0d", round));
      wait_cycles(400);
    end
    fix_allowed = 1'b0;
    recalibrate();
    load_taps(1);
    sweep_latency();
    recalibrate();
    wait_cycles(2000);
  endtask

  // A swap command written close to a boundary strobe. A command whose transfer ended before the strobe must swap
  // there, one that started after it must wait a period, and one in between may do either.

  task automatic swap_near_boundary(input int set, input int old_set, input int lead);
    logic [47:0] tap;
    logic [31:0] data;
    bit error;
    longint boundary;
    longint strobe_at;
    longint started;
    longint ended;
    longint taken;
    for (int index = 0; index < 12; index++) begin
      tap = tap_table[set * 12 + index];
      reg_write(REG_SHADOW + 12'(8 * index), {8'h00, tap[47:24]});
      reg_write(REG_SHADOW + 12'(8 * index + 4), {8'h00, tap[23:0]});
    end
    wait_clear_of_boundary();
    boundary = next_boundary_after(last_valid_index);
    wait_cycle(slot_cycle(boundary) + 3 - lead);
    @(posedge hclk);
    started = cycle;
    ahb_transfer(1'b1, REG_CMD, CMD_SWAP_TAPS, 3'd2, data, error);
    ended = cycle;
    if (error) begin
      fail("swap command answered ERROR");
    end
    wait_cycle(slot_cycle(boundary) + 8);
    strobe_at = strobe_cycle[boundary & (STROBE_RING - 1)];
    if (strobe_index_at(strobe_at) != boundary) begin
      fail($sformatf("boundary strobe %0d not seen", boundary));
    end
    taken = ended < strobe_at ? boundary : started > strobe_at ? boundary + PERIOD : -1;
    set_from.push_back(taken < 0 ? boundary : taken);
    set_id.push_back(set);
    swap_old_set = old_set;
    swap_new_set = set;
    swap_unsure_index = taken < 0 ? boundary : -1;
    wait_cycle(strobe_at + 200);
    if (swap_unsure_index >= 0) begin
      fail($sformatf("swap near boundary %0d: outputs never told which boundary took it", boundary));
      swap_unsure_index = -1;
    end
    reg_read(REG_STATUS, data);
    taken = set_from[set_from.size() - 1];
    $display("NOTE swap written %0d to %0d cycles from the boundary strobe, taken %0d periods after it",
             started - strobe_at, ended - strobe_at, (taken - boundary) / PERIOD);
    if (data[2] !== (taken != boundary)) begin
      fail($sformatf("STATUS.swap_pending is %0d after the boundary", data[2]));
    end
    if (taken != boundary) begin
      wait_cycle(strobe_at + slot_cycle(PERIOD) - slot_cycle(0) + 200);
      expect_read(REG_STATUS, 32'h4, 32'h0, "swap done a period later");
    end
  endtask

  // Status of the update and the swap, bit 1 and bit 2 of STATUS
  task automatic expect_update_state(input bit busy, input bit pending, input string what);
    expect_read(REG_STATUS, 32'h6, {29'h0, pending, busy, 1'b0}, what);
  endtask

  task automatic write_shadow(input int set);
    logic [47:0] tap;
    for (int index = 0; index < 12; index++) begin
      tap = tap_table[set * 12 + index];
      reg_write(REG_SHADOW + 12'(8 * index), {8'h00, tap[47:24]});
      reg_write(REG_SHADOW + 12'(8 * index + 4), {8'h00, tap[23:0]});
    end
  endtask

  function automatic longint boundary_cycle(longint index);
    return strobe_cycle_estimate(index);
  endfunction

  // The flag may follow the boundary strobe of a swap by a few cycles of pipeline, so a clearing write is taken to be
  // after the completion only when it starts DONE_LATE cycles or more after that strobe.
  localparam int DONE_LATE = 6;

  // Completion of the running update, seen through STATUS.done_seen. The flag is cleared, then STATUS is read ahead
  // of every boundary. Once swap_pending shows, the completion falls at that boundary, and a second clearing write
  // starts lead cycles ahead of its strobe. The bridge crossing hides the cycle in which the core takes the write, so
  // only a write that ended before the strobe (flag set again) or started after it (flag clear) is judged. The outcome
  // in between is printed.
  task automatic await_done(input int lead, input bit clear_after, input longint limit, input string what);
    logic [31:0] data;
    logic [15:0] expected_count;
    longint boundary;
    longint strobe_at;
    longint write_start;
    longint write_end;
    longint read_start;

    reg_write(REG_STATUS, 32'h2000);
    expect_read(REG_STATUS, 32'h2000, 32'h0, {what, ": STATUS.done_seen cleared ahead of the completion"});
    reg_read(REG_UPDATES, data);
    expected_count = data[15:0] + 16'd1;

    // STATUS ahead of each boundary
    forever begin
      boundary = next_boundary_after(last_valid_index);
      if (strobe_cycle_estimate(boundary) < cycle + 320) begin
        boundary += PERIOD;
      end
      if (strobe_cycle_estimate(boundary) > limit) begin
        fail($sformatf("%s: no completion seen by cycle %0d", what, limit));
        return;
      end
      wait_cycle(strobe_cycle_estimate(boundary) - 300);
      reg_read(REG_STATUS, data);
      if (data[13]) begin
        // swap_pending rose too close to the last boundary to be seen ahead of it
        $display("NOTE %s: done_seen set at a boundary with no swap_pending seen ahead of it", what);
        expect_read(REG_UPDATES, 32'h0000_FFFF, {16'h0, expected_count}, {what, ": completion counted with done_seen"});
        return;
      end
      if (data[2] && !data[1]) begin
        break;
      end
      if (!data[1]) begin
        fail($sformatf("%s: STATUS reads 0x%08h, with neither done_seen, update_busy nor swap_pending", what, data));
        return;
      end
      wait_cycle(strobe_cycle_estimate(boundary) + 8);
    end

    // clearing write around the boundary strobe of the swap
    wait_cycle(strobe_cycle_estimate(boundary) - lead);
    reg_write(REG_STATUS, 32'h2000);
    write_start = ahb_start_cycle;
    write_end = ahb_end_cycle;
    wait_cycle(strobe_cycle_estimate(boundary) + 3 * DONE_LATE);
    reg_read(REG_STATUS, data);
    read_start = ahb_start_cycle;
    strobe_at = strobe_cycle[boundary & (STROBE_RING - 1)];
    if (strobe_index_at(strobe_at) != boundary) begin
      fail($sformatf("%s: boundary strobe %0d of the swap not seen", what, boundary));
      return;
    end
    $display("NOTE %s: done_seen reads %0d after a clearing write from %0d to %0d cycles of the swap strobe", what,
             data[13], write_start - strobe_at, write_end - strobe_at);
    if (write_end < strobe_at - 1 && read_start > strobe_at + DONE_LATE && data[13] !== 1'b1) begin
      fail($sformatf("%s: STATUS.done_seen not set by the completion after the clearing write", what));
    end
    if (write_start >= strobe_at + DONE_LATE && data[13] !== 1'b0) begin
      fail($sformatf("%s: STATUS.done_seen still set after a clearing write behind the completion", what));
    end
    expect_read(REG_UPDATES, 32'h0000_FFFF, {16'h0, expected_count}, {what, ": completion counted"});
    expect_read(REG_STATUS, 32'h2000, data & 32'h2000, {what, ": STATUS.done_seen held over reads"});
    if (clear_after) begin
      reg_write(REG_STATUS, 32'h2000);
      expect_read(REG_STATUS, 32'h2000, 32'h0, {what, ": STATUS.done_seen cleared after the completion"});
    end
  endtask

  // Updates that meet a software swap, a capture or a solve. The random receive words of this run would give taps
  // the model does not hold, so every update here ends aborted.
  task automatic update_requests();
    longint boundary;
    int aborted;
    aborted = 1;

    // a start while a swap is pending waits for the swap, and a start during the capture is ignored
    write_shadow(1);
    wait_clear_of_boundary();
    boundary = next_boundary_after(last_valid_index);
    reg_write(REG_CMD, CMD_SWAP_TAPS);
    set_from.push_back(boundary);
    set_id.push_back(1);
    reg_write(REG_CMD, CMD_UPDATE_START);
    expect_update_state(1'b0, 1'b1, "start deferred behind a pending swap");
    wait_cycle(boundary_cycle(boundary) + 40);
    expect_update_state(1'b1, 1'b0, "armed after the swap");
    check_active_taps(1, "swap ahead of a deferred start");
    wait_cycle(boundary_cycle(boundary + PERIOD + 200));
    expect_update_state(1'b1, 1'b0, "capturing");
    reg_write(REG_CMD, CMD_UPDATE_START);

    // an ALIGN write restarts the stream and aborts the capture
    write_align(locked_align, 4);
    wait_started("ALIGN written during a capture");
    aborted++;
    expect_update_state(1'b0, 1'b0, "capture aborted by an ALIGN write");
    expect_read(REG_UPDATES, 32'hFFFF_FFFF, {16'(aborted), 16'h0}, "capture aborted by an ALIGN write");
    wait_cycles(4 * PERIOD + 400);
    expect_update_state(1'b0, 1'b0, "start during the capture ignored");

    // start and swap in one write: the swap first, the capture a period later, then an abort while solving
    write_shadow(2);
    wait_clear_of_boundary();
    boundary = next_boundary_after(last_valid_index);
    reg_write(REG_CMD, CMD_UPDATE_START | CMD_SWAP_TAPS);
    set_from.push_back(boundary);
    set_id.push_back(2);
    expect_update_state(1'b0, 1'b1, "start and swap in one write");
    wait_cycle(boundary_cycle(boundary) + 40);
    expect_update_state(1'b1, 1'b0, "armed after the swap of the same write");
    check_active_taps(2, "swap written with a start");
    wait_cycle(boundary_cycle(boundary + 2 * PERIOD + 300));
    expect_update_state(1'b1, 1'b0, "solving");
    reg_write(REG_STATUS, 32'h800);
    reg_write(REG_CMD, CMD_UPDATE_ABORT);
    aborted++;
    wait_cycles(40);
    expect_update_state(1'b0, 1'b0, "solve aborted");
    expect_read(REG_STATUS, 32'h800, 32'h800, "STATUS.abort_seen after the solve abort");
    expect_read(REG_UPDATES, 32'hFFFF_FFFF, {16'(aborted), 16'h0}, "solve aborted");
    check_active_taps(2, "taps kept over an aborted solve");

    // a receive reset during the capture aborts it
    wait_clear_of_boundary();
    boundary = next_boundary_after(last_valid_index);
    reg_write(REG_CMD, CMD_UPDATE_START);
    wait_cycle(boundary_cycle(boundary + 300));
    pulse_rx_reset(7);
    wait_started("receive reset during a capture");
    aborted++;
    expect_update_state(1'b0, 1'b0, "capture aborted by a receive reset");
    expect_read(REG_UPDATES, 32'hFFFF_FFFF, {16'(aborted), 16'h0}, "capture aborted by a receive reset");
    check_active_taps(2, "taps kept over an aborted capture");
    reg_write(REG_STATUS, 32'h800);
  endtask

  // Register map, responses, swaps at a boundary, and core resets during transfers
  task automatic run_host();
    logic [31:0] data;
    logic [31:0] second;
    logic [11:0] unmapped [6] = '{12'h030, 12'h0FC, 12'h160, 12'h17C, 12'h260, 12'h1F8};
    bit error;
    int answered_error;
    int answered_okay;
    int answered_before;
    power_up(0);

    // reset values
    expect_read(REG_ID, 32'hFFFF_FFFF, 32'h494D_3243, "ID");
    expect_read(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0001, "CTRL reset value");
    expect_read(REG_NCO_FREQ, 32'hFFFF_FFFF, 32'h0, "NCO_FREQ reset value");
    expect_read(REG_ALIGN, 32'hFFFF_FFFF, 32'h0000_040F, "ALIGN reset value");
    expect_read(REG_SOLVE, 32'hFFFF_FFFF, 32'h0000_010C, "SOLVE reset value");
    expect_read(REG_UPDATES, 32'hFFFF_FFFF, 32'h0, "UPDATES reset value");
    expect_read(REG_STATUS, 32'h2000, 32'h0, "STATUS.done_seen reset value");
    expect_read(REG_CMD, 32'hFFFF_FFFF, 32'h0, "CMD reads zero");
    for (int index = 0; index < 12; index++) begin
      expect_read(REG_SHADOW + 12'(8 * index), 32'hFFFF_FFFF, 32'h0, "SHADOW reset value");
    end

    // read-write registers and read-only ones
    reg_write(REG_SOLVE, 32'h1234_5617);
    expect_read(REG_SOLVE, 32'hFFFF_FF1F, 32'h1234_5617, "SOLVE read back");
    reg_write(REG_SOLVE, 32'h0000_010C);
    reg_write(REG_ID, 32'h0);
    expect_read(REG_ID, 32'hFFFF_FFFF, 32'h494D_3243, "ID after a write");
    reg_write(REG_SHADOW + 12'h4, 32'hFF80_0001);
    expect_read(REG_SHADOW + 12'h4, 32'hFFFF_FFFF, 32'hFF80_0001, "SHADOW_IM sign extension");
    reg_write(REG_SHADOW + 12'h4, 32'h0);

    // ERROR cases: size, alignment, unmapped address
    @(posedge hclk);
    ahb_transfer(1'b0, REG_CTRL, 32'h0, 3'd1, data, error);
    if (!error) fail("halfword read answered OKAY");
    @(posedge hclk);
    ahb_transfer(1'b1, REG_CTRL + 12'h2, 32'h0, 3'd2, data, error);
    if (!error) fail("unaligned write answered OKAY");
    @(posedge hclk);
    ahb_transfer(1'b0, 12'h300, 32'h0, 3'd2, data, error);
    if (!error) fail("read of an unmapped address answered OKAY");
    @(posedge hclk);
    ahb_transfer(1'b0, 12'h160, 32'h0, 3'd2, data, error);
    if (!error) fail("read past the last tap answered OKAY");
    foreach (unmapped[index]) begin
      @(posedge hclk);
      ahb_transfer(index % 2 == 0, unmapped[index], 32'h0000_0001, 3'd2, data, error);
      if (!error) fail($sformatf("transfer to the unmapped address 0x%03h answered OKAY", unmapped[index]));
    end
    expect_read(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after refused transfers");
    expect_read(REG_SHADOW + 12'h58, 32'hFFFF_FFFF, 32'h0, "last shadow tap after refused writes");

    // back-to-back transfers in each order of read and write
    ahb_pair(1'b1, REG_SOLVE, 32'h00AB_CD05, 1'b0, REG_SOLVE, 32'h0, data, second);
    if (second !== 32'h00AB_CD05) fail($sformatf("read right behind a write returned 0x%08h", second));
    ahb_pair(1'b0, REG_ID, 32'h0, 1'b1, REG_SOLVE, 32'h0012_3408, data, second);
    if (data !== 32'h494D_3243) fail($sformatf("ID read ahead of a write returned 0x%08h", data));
    ahb_pair(1'b0, REG_SOLVE, 32'h0, 1'b0, REG_SHADOW + 12'h58, 32'h0, data, second);
    if (data !== 32'h0012_3408 || second !== 32'h0) begin
      fail($sformatf("two reads back to back returned 0x%08h and 0x%08h", data, second));
    end
    ahb_pair(1'b1, REG_SOLVE, 32'h0000_010C, 1'b1, REG_SHADOW + 12'h58, 32'h0000_0042, data, second);
    expect_read(REG_SOLVE, 32'hFFFF_FFFF, 32'h0000_010C, "first of two writes back to back");
    expect_read(REG_SHADOW + 12'h58, 32'hFFFF_FFFF, 32'h42, "second of two writes back to back");
    reg_write(REG_SHADOW + 12'h58, 32'h0);

    // taps, sweep and calibration
    load_taps(1);
    sweep_latency();
    calibrate();

    // cancel off and on with taps active
    wait_cycles(500);
    either_until = cycle + 1000;
    either_set = 0;
    reg_write(REG_CTRL, 32'h0);
    set_from.push_back(last_valid_index + 1);
    set_id.push_back(0);
    either_until = cycle + 40;
    wait_cycles(600);
    either_until = cycle + 1000;
    either_set = 1;
    reg_write(REG_CTRL, 32'h1);
    set_from.push_back(last_valid_index + 1);
    set_id.push_back(1);
    either_until = cycle + 40;
    wait_cycles(600);

    // shadow write refused while a swap is pending
    wait_clear_of_boundary();
    reg_write(REG_CMD, CMD_SWAP_TAPS);
    set_from.push_back(next_boundary_after(last_valid_index));
    set_id.push_back(1);
    @(posedge hclk);
    ahb_transfer(1'b1, REG_SHADOW, 32'h1, 3'd2, data, error);
    if (!error) fail("shadow write during a pending swap answered OKAY");
    expect_read(REG_STATUS, 32'h4, 32'h4, "STATUS.swap_pending");
    wait_cycles(4400);
    expect_read(REG_STATUS, 32'h4, 32'h0, "swap done");

    // swap commands landing at and around a boundary strobe
    for (int attempt = 0; attempt < 7; attempt++) begin
      swap_near_boundary(attempt % 2 == 0 ? 2 : 1, attempt % 2 == 0 ? 1 : 2, 40 - 6 * attempt);
    end
    check_active_taps(2, "after the swaps near boundaries");

    // Shadow writes landing just after a boundary swap. Until the copy into the active bank is done the swap is
    // still pending, so a write must be refused there, and one taken after it must not reach the active taps.
    for (int attempt = 0; attempt < 8; attempt++) begin
      int set;
      logic [47:0] tap;
      longint boundary;
      set = attempt % 2 == 0 ? 1 : 2;
      write_shadow(set);
      wait_clear_of_boundary();
      boundary = next_boundary_after(last_valid_index);
      reg_write(REG_CMD, CMD_SWAP_TAPS);
      set_from.push_back(boundary);
      set_id.push_back(set);
      wait_cycle(strobe_cycle_estimate(boundary) - 10 + 2 * attempt);
      @(posedge hclk);
      ahb_transfer(1'b1, REG_SHADOW, 32'h0055_AA55, 3'd2, data, error);
      $display("NOTE shadow write %0d cycles from the boundary strobe: %s", ahb_end_cycle - strobe_cycle_estimate(boundary),
               error ? "ERROR" : "OKAY");
      wait_cycle(strobe_cycle_estimate(boundary) + 60);
      tap = tap_table[set * 12];
      expect_read(REG_TAP, 32'hFFFF_FFFF, {{8{tap[47]}}, tap[47:24]}, "active tap 0 after a shadow write at the swap");
    end

    // update start then abort while idle has no effect
    reg_write(REG_CMD, CMD_UPDATE_ABORT);
    expect_read(REG_UPDATES, 32'hFFFF_FFFF, 32'h0, "abort while idle");
    reg_write(REG_CMD, CMD_UPDATE_START);
    expect_read(REG_STATUS, 32'h2, 32'h2, "update busy");
    reg_write(REG_CMD, CMD_UPDATE_ABORT);
    wait_cycles(200);
    expect_read(REG_STATUS, 32'h802, 32'h800, "aborted update");
    expect_read(REG_UPDATES, 32'hFFFF_FFFF, 32'h0001_0000, "one aborted update");
    expect_read(REG_STATUS, 32'h2000, 32'h0, "STATUS.done_seen after an aborted update");
    reg_write(REG_STATUS, 32'h2000);
    expect_read(REG_STATUS, 32'h800, 32'h800, "STATUS.abort_seen kept over a write of 1 to done_seen");
    update_requests();
    expect_read(REG_STATUS, 32'h2000, 32'h0, "STATUS.done_seen after aborted updates alone");

    // statistics cleared with the stream stopped keep the fill figures at their reset values
    fork
      pulse_rx_reset(300);
      begin
        wait_cycles(40);
        clear_stats();
        expect_read(REG_FILL, 32'hFFFF_FFFF, 32'h0000_0F00, "FILL with the receive side in reset");
        expect_read(REG_STATUS, 32'h1, 32'h0, "STATUS.running with the receive side in reset");
      end
    join
    wait_started("after a long receive reset");

    // the bus reset alone keeps the core's registers
    reg_write(REG_NCO_FREQ, 32'h0);
    reg_write(REG_SOLVE, 32'h0000_020D);
    bus_reset_then_write(2, REG_SHADOW + 12'h8, 32'h0000_7777);
    expect_read(REG_SHADOW + 12'h8, 32'hFFFF_FFFF, 32'h0000_7777, "write at the first edge after hresetn");
    expect_read(REG_SOLVE, 32'hFFFF_FFFF, 32'h0000_020D, "SOLVE kept over hresetn");
    check_active_taps(2, "after hresetn");

    // Core reset in each cycle of a write and of a read. A transfer the core has not answered ends ERROR within
    // 3 core and 6 hclk cycles of the fall, one it has answered ends OKAY within 3 core and 4 hclk cycles.
    stream_checks = 1'b0;
    answered_error = 0;
    answered_okay = 0;
    answered_before = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 28; offset++) begin
        bit  pending_error;
        real reset_time;
        real done_time;
        real hclk_period;
        hclk_period = 4.004 * core_period_ns;
        reg_write(REG_SOLVE, 32'h0000_020D);
        @(posedge hclk);
        fork
          begin
            ahb_transfer(kind == 0, REG_SOLVE, 32'h0000_030E, 3'd2, data, pending_error);
            done_time = $realtime;
          end
          begin
            #((offset + 0.3) * core_period_ns);
            rst_core_n = 1'b0;
            reset_time = $realtime;
          end
        join
        if (done_time < reset_time) begin
          answered_before++;
          if (pending_error) fail($sformatf("transfer ended before the core reset (offset %0d) with ERROR", offset));
          if (kind == 1 && data !== 32'h0000_020D) fail($sformatf("read before a core reset returned 0x%08h", data));
        end else if (pending_error) begin
          answered_error++;
          if (done_time > reset_time + 3.0 * core_period_ns + 6.0 * hclk_period) begin
            fail($sformatf("ERROR came %.1f ns after the core reset fell (offset %0d)", done_time - reset_time,
                           offset));
          end
        end else begin
          answered_okay++;
          if (done_time > reset_time + 3.0 * core_period_ns + 4.0 * hclk_period) begin
            fail($sformatf("OKAY came %.1f ns after the core reset fell (offset %0d)", done_time - reset_time,
                           offset));
          end
          if (kind == 1 && data !== 32'h0000_020D) begin
            fail($sformatf("read across a core reset returned 0x%08h with OKAY", data));
          end
        end
        wait_cycles(6);
        @(posedge hclk);
        ahb_transfer(1'b0, REG_CTRL, 32'h0, 3'd2, data, error);
        if (!error) fail("transfer while the core is in reset answered OKAY");

        // a transfer in the first hclk cycle after the release gets ERROR, or is served in full
        @(posedge hclk);
        fork
          ahb_transfer(1'b1, REG_NCO_FREQ, 32'h0000_0011, 3'd2, data, error);
          begin
            #(0.41 * core_period_ns);
            rst_core_n = 1'b1;
          end
        join
        begin
          int tries;
          tries = 0;
          do begin
            @(posedge hclk);
            ahb_transfer(1'b0, REG_SOLVE, 32'h0, 3'd2, data, pending_error);
            tries++;
          end while (pending_error && tries < 16);
          if (pending_error) fail("core registers still refused 16 transfers after the core reset");
        end
        if (data !== 32'h0000_010C) begin
          fail($sformatf("SOLVE reads 0x%08h after a core reset, not its reset value", data));
        end
        reg_read(REG_NCO_FREQ, data);
        if (!error && data !== 32'h0000_0011) begin
          fail("write in the first cycle after the core reset answered OKAY without effect");
        end
        if (error && data !== 32'h0) begin
          fail("refused write in the first cycle after the core reset changed NCO_FREQ");
        end
        reg_write(REG_NCO_FREQ, 32'h0);
      end
    end
    $display("NOTE transfers at a core reset: %0d ERROR, %0d OKAY after the fall, %0d done before it",
             answered_error, answered_okay, answered_before);
    if (answered_error == 0 || answered_okay == 0) begin
      fail("the core reset sweep did not give both ERROR and OKAY outcomes");
    end
    expect_read(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after the core resets");
    check_active_taps(0, "after the core resets");
  endtask

  // An update with carrier 2 idle, then one with no transmit at all
  task automatic run_idle();
    logic [31:0] data;
    longint boundary;
    int outcome;
    int completed;
    int aborted;
    completed = 0;
    aborted = 0;
    start_run(1);
    align_receive_table();
    wait_cycles(200);

    for (int round = 0; round < 2; round++) begin
      update_candidates.delete();
      update_set = -1;
      update_candidates.push_back(param_table[round == 0 ? P_SOLVE_FIRST : P_SOLVE2_FIRST]);
      outcome = param_table[P_OUTCOME + update_candidates[0]];
      if (round == 1) begin
        tx_on = 1'b0;
        wait_cycles(100);
      end
      wait_clear_of_boundary();
      boundary = next_boundary_after(last_valid_index);
      update_capture = boundary;
      update_watch = outcome == 1;
      reg_write(REG_CMD, CMD_UPDATE_START);
      if (outcome == 1) begin
        await_done(90, 1'b0, slot_cycle(boundary) + 150000, $sformatf("update %0d", round));
      end
      for (int wait_round = 0; wait_round < 75; wait_round++) begin
        wait_cycles(2000);
        reg_read(REG_STATUS, data);
        if (!data[1] && !data[2]) begin
          break;
        end
      end
      if (data[1] || data[2]) begin
        fail($sformatf("update %0d still busy after 150,000 cycles", round));
      end
      completed += outcome == 1;
      aborted += outcome == 2;
      wait_cycles(100);
      expect_read(REG_UPDATES, 32'hFFFF_FFFF, {16'(aborted), 16'(completed)},
                  $sformatf("update %0d counted as the model's outcome", round));
      if (outcome == 2) begin
        expect_read(REG_STATUS, 32'h800, 32'h800, "STATUS.abort_seen");
      end
      if (outcome == 1) begin
        if (update_watch) begin
          fail($sformatf("update %0d: new taps never reached the output", round));
        end
        check_active_taps(update_candidates[0], "solved taps");
      end

      // the idle carrier returns: outputs stay exact and none clips
      clip_watch = 1'b1;
      tx_on = 1'b1;
      tx_tab = 1;
      rx_tab = 1;
      wait_cycles(4000);
      clip_watch = 1'b0;
      if (clipped > 0) begin
        fail($sformatf("%0d outputs clipped after the carrier returned", clipped));
      end
    end

    // done_seen held over the aborted update, then cleared by a core reset
    if (completed > 0) begin
      expect_read(REG_STATUS, 32'h2000, 32'h2000, "STATUS.done_seen held after the last update");
    end
    pulse_core_reset(11, 1'b1, REG_STATUS, 32'h2000, 32'h0);
    begin
      bit error;
      int tries;
      tries = 0;
      do begin
        @(posedge hclk);
        ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, data, error);
        tries++;
      end while (error && tries < 16);
      if (error) begin
        fail("STATUS still refused 16 transfers after the core reset");
      end else if (data[13] !== 1'b0) begin
        fail($sformatf("first STATUS read after the core reset returned 0x%08h, done_seen set", data));
      end
    end
    wait_synced("core reset after the updates");
    wait_cycles(600);
  endtask

  // ------------------------------------------------------------------
  // main
  // ------------------------------------------------------------------

  longint watchdog_cycles = 200000;

  initial begin
    string path;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("release=%d", release_offset));
    void'($value$plusargs("output_messages=%d", output_messages));
    foreach (strobe_cycle[index]) begin
      strobe_cycle[index] = -1;
    end
    foreach (offer_tag[index]) begin
      offer_tag[index] = -1;
      strobe_at_tag[index] = -1;
    end
    path = {"tests/cases/", test_name};
    $readmemh({path, ".tx.hex"}, tx_table);
    $readmemh({path, ".rx.hex"}, rx_table);
    $readmemh({path, ".taps.hex"}, tap_table);
    $readmemh({path, ".est.hex"}, est_table);
    $readmemh({path, ".param.hex"}, param_table);
    if ($isunknown(param_table[0]) || $isunknown(tx_table[0]) || $isunknown(rx_table[0])) begin
      $display("ERROR case files of run %s missing", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("NOTE run %s, rx_fclk phase %0d ps", test_name, rx_phase_ps);

    case (test_name)
      "workload": begin
        watchdog_cycles = 340000;
        run_workload();
      end
      "phases": begin
        watchdog_cycles = 80000;
        run_phase();
      end
      "align_short": begin
        watchdog_cycles = 80000;
        run_align();
      end
      "gaps": begin
        watchdog_cycles = 220000;
        run_gaps();
      end
      "resets": begin
        watchdog_cycles = 80000;
        run_resets();
      end
      "starts": begin
        watchdog_cycles = 150000;
        run_starts();
      end
      "host": begin
        watchdog_cycles = 200000;
        run_host();
      end
      "idle": begin
        watchdog_cycles = 320000;
        run_idle();
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    if (rx_latency_figure < 0 || tx_latency_figure < 0) begin
      fail("the latencies were not measured");
    end
    $display("FIGURE rx_latency_cycles %0d", rx_latency_figure);
    $display("FIGURE tx_latency_cycles %0d", tx_latency_figure);
    if (rx_latency_figure >= 0 && rx_latency_figure != RX_LATENCY) begin
      fail($sformatf("rx_latency_cycles %0d, the interface gives %0d", rx_latency_figure, RX_LATENCY));
    end
    if (tx_latency_figure >= 0 && tx_latency_figure != TX_LATENCY) begin
      fail($sformatf("tx_latency_cycles %0d, the interface gives %0d", tx_latency_figure, TX_LATENCY));
    end
    $display("NOTE %0d extra words and %0d withheld reads at realignments", extra_words, withheld_reads);
    $display("NOTE %0d outputs checked, %0d without a model value, %0d latency samples, %0d stream starts",
             outputs_checked, outputs_unchecked, latency_samples, starts_seen);
    if (outputs_checked < 1000) begin
      fail("fewer than 1,000 outputs checked");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #1;
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run %s still busy after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
