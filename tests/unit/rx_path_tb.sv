// Receive path unit testbench: capture, FIFO, read control and output stage
`timescale 1ps/1fs

module rx_path_tb;

  localparam real CORE_HALF_PS = 500.0;
  localparam real RX_HALF_PS = 2034.505208;
  localparam real SAMPLE_CYCLES = 3125.0 / 768.0;
  localparam real DRIFT_PPM = 2500.0;
  localparam int DRIFT_GAPS = 8;
  localparam real GRID_DELAY_CYCLES = 1.0;
  localparam int FLUSH_WRITES = 4000;
  localparam real FLUSH_PPM = 30.0;

  // random source, the same in every simulator
  longint unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // receive samples, a function of the sample number modulo 512
  function automatic logic [15:0] sample_i(input int number);
    return 16'((number % 512) * 64 - 16384);
  endfunction

  function automatic logic [15:0] sample_q(input int number);
    return 16'(((number % 512) * 40503 + 12345) & 16'hffff);
  endfunction

  function automatic logic frame_rise(input int number);
    return (number % 512) % 5 == 0 || (number % 512) % 7 == 3;
  endfunction

  function automatic logic frame_fall(input int number);
    return (number % 512) % 5 == 0 || (number % 512) % 11 == 4;
  endfunction

  function automatic int decode_number(input logic [15:0] value);
    return ((int'($signed(value)) + 16384 + 32) / 64) % 512;
  endfunction

  // scenario
  string test_name;
  int seed;
  int run_cycles;
  real rx_ppm;
  real tx_ppm;
  real rx_phase_ps;
  int gap_count;
  bit tx_on_grid;
  real grid_delay;
  int drift_switch;
  bit flush_test;

  logic clk_core = 1'b0;
  logic rx_fclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] rx_data = '0;
  logic rx_frame = 1'b0;

  logic strobe = 1'b0;
  logic strobe_first_after_sub = 1'b0;
  logic [9:0] strobe_count = '0;
  logic [4:0] rx_align = 5'd15;
  logic [2:0] start_fill = 3'd4;
  logic align_write = 1'b0;
  logic cancel_en = 1'b1;
  logic est_valid = 1'b0;
  logic [15:0] est_i = '0;
  logic [15:0] est_q = '0;

  // design under test
  logic core_reset;
  logic fifo_clear;
  logic rx_reset;
  logic [15:0] capture_i;
  logic [15:0] capture_q;
  logic capture_frame;
  logic hold;
  logic [3:0] fill;
  logic visible;
  logic overflow;
  logic word_valid;
  logic [32:0] word;
  logic read;
  logic flush;
  logic word_uncancelled;
  logic [3:0] word_tag;
  logic running;
  logic stream_start;
  logic [9:0] start_tag;
  logic snap_y_valid;
  logic [31:0] snap_y;
  logic [9:0] snap_y_tag;
  logic fifo_ovf;
  logic fifo_udf;
  logic align_fix;
  logic fifo_clear_previous = 1'b0;
  logic vis_valid;
  logic [3:0] vis_offset;
  logic [3:0] fill_now;
  logic [15:0] ul_i;
  logic [15:0] ul_q;
  logic ul_valid;
  logic ul_frame;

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
    .flush         (flush),
    .read          (read),
    .hold          (hold),
    .fill          (fill),
    .visible       (visible),
    .overflow      (overflow),
    .word_valid    (word_valid),
    .word          (word)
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
    .hold                   (hold),
    .fill                   (fill),
    .visible                (visible),
    .overflow               (overflow),
    .word                   (word),
    .read                   (read),
    .flush                  (flush),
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
    .cancel_en        (cancel_en),
    .est_valid        (est_valid),
    .est_i            (est_i),
    .est_q            (est_q),
    .word_valid       (word_valid),
    .word             (word),
    .word_uncancelled (word_uncancelled),
    .word_tag         (word_tag),
    .ul_i             (ul_i),
    .ul_q             (ul_q),
    .ul_valid         (ul_valid),
    .ul_frame         (ul_frame)
  );

  // clocks
  real rx_half_ps;

  always #(CORE_HALF_PS) clk_core = !clk_core;

  initial begin
    #(rx_phase_ps + 1.0);
    forever begin
      #(rx_half_ps) rx_fclk = !rx_fclk;
    end
  end

  // receive lanes, centred between the edges
  int rx_number = 0;

  always @(posedge rx_fclk) begin
    #(rx_half_ps / 2.0);
    rx_data = sample_q(rx_number);
    rx_frame = frame_fall(rx_number);
  end

  always @(negedge rx_fclk) begin
    #(rx_half_ps / 2.0);
    rx_number = rx_number + 1;
    rx_data = sample_i(rx_number);
    rx_frame = frame_rise(rx_number);
  end

  // reset pulses
  int core_reset_at [4];
  int core_reset_ps [4];
  int rx_reset_at [4];
  int rx_reset_ps [4];
  int align_at [$];
  int align_value [$];
  int align_fill [$];
  int gap_start [16];
  int gap_length [16];
  int errors = 0;

  task automatic pulse_reset(input bit core, input int at_cycle, input int width_ps);
    #(real'(at_cycle) * 1000.0 + real'(random_range(0, 999)) - $realtime);
    if (core) begin
      rst_core_n = 1'b0;
    end else begin
      rx_rst_n = 1'b0;
    end
    #(real'(width_ps));
    if (core) begin
      rst_core_n = 1'b1;
    end else begin
      rx_rst_n = 1'b1;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "steady";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9e3779b97f4a7c15 ^ longint'(seed) * 64'd1000003;
    void'(next_random());
    run_cycles = 12000;
    rx_ppm = real'(random_range(-30, 30));
    tx_ppm = 0.0;
    rx_phase_ps = real'(random_range(0, 4068));
    gap_count = 0;
    tx_on_grid = 1'b0;
    grid_delay = 0.0;
    drift_switch = -1;
    flush_test = 1'b0;
    for (int index = 0; index < 4; index++) begin
      core_reset_at[index] = 0;
      rx_reset_at[index] = 0;
      core_reset_ps[index] = 0;
      rx_reset_ps[index] = 0;
    end
    case (test_name)
      "underflow": begin
        tx_ppm = 2500.0;
        run_cycles = 16000;
      end
      "overflow": begin
        tx_ppm = -2500.0;
        run_cycles = 16000;
      end
      "reset_core": begin
        core_reset_at[0] = 3000;
        core_reset_ps[0] = random_range(300, 1500);
        core_reset_at[1] = 6000;
        core_reset_ps[1] = random_range(20000, 90000);
        core_reset_at[2] = 9000;
        core_reset_ps[2] = random_range(3000, 12000);
      end
      "reset_rx": begin
        rx_reset_at[0] = 3000;
        rx_reset_ps[0] = random_range(300, 1500);
        rx_reset_at[1] = 6000;
        rx_reset_ps[1] = random_range(20000, 90000);
        rx_reset_at[2] = 9000;
        rx_reset_ps[2] = random_range(3000, 12000);
      end
      "align": begin
        align_at = '{2500, 5000, 7500, 10000};
        align_value = '{14, 0, 31, 16};
        align_fill = '{3, 0, 7, 5};
      end
      "realign": begin
        rx_ppm = (seed % 2) != 0 ? 1500.0 : -1500.0;
        gap_count = 16;
        run_cycles = 20000;
      end
      "early": begin
        rx_align = 5'd13;
        gap_count = 16;
      end
      "late": begin
        rx_align = 5'd19;
        gap_count = 16;
      end
      "drift": begin
        tx_on_grid = 1'b1;
        rx_ppm = (seed % 2) != 0 ? DRIFT_PPM : -DRIFT_PPM;
        grid_delay = GRID_DELAY_CYCLES;
        gap_count = DRIFT_GAPS;
        start_fill = rx_ppm > 0.0 ? 3'd4 : 3'd2;
      end
      "flush": begin
        // At 30 ppm the receive words pass every phase against the strobes in
        // a run. Only some phases leave five words to flush.
        flush_test = 1'b1;
        rx_ppm = (seed % 2) != 0 ? FLUSH_PPM : -FLUSH_PPM;
        run_cycles = 600;
        for (int index = 0; index < FLUSH_WRITES; index++) begin
          run_cycles += random_range(50, 100);
          align_at.push_back(run_cycles);
          align_value.push_back(15);
          align_fill.push_back(4);
        end
        run_cycles += 400;
      end
      default: begin
      end
    endcase
    for (int index = 0; index < 16; index++) begin
      gap_start[index] = 1000 + index * 1150 + random_range(0, 300);
      gap_length[index] = random_range(20, 400);
    end

    // Each drift gap lets the substitute strobes slip 2.2 to 2.8 words against
    // the receive words, half of the gaps with the radio slow and half fast.
    // The fast half runs at a start fill of 2, so that a fill 2 or 3 words over
    // can be seen at the first valid before the write side finds the FIFO full.
    if (tx_on_grid && gap_count != 0) begin
      automatic int at = 1500;
      for (int index = 0; index < gap_count; index++) begin
        gap_start[index] = at;
        gap_length[index] = int'(real'(random_range(220, 280)) / 100.0 * SAMPLE_CYCLES / (DRIFT_PPM * 1.0e-6));
        at += gap_length[index] + random_range(1000, 1400);
        if (index == gap_count / 2 - 1) begin
          drift_switch = at - 500;
          align_at.push_back(drift_switch);
          align_value.push_back(15);
          align_fill.push_back(start_fill == 3'd4 ? 2 : 4);
        end
      end
      run_cycles = at;
    end
    rx_half_ps = RX_HALF_PS * (1.0 + rx_ppm * 1.0e-6);
    $display("CFG test %s seed %0d rx_ppm %0d tx_ppm %0d phase_ps %0d", test_name, seed,
             int'(rx_ppm), int'(tx_ppm), int'(rx_phase_ps));
    $display("SET 0 %0d %0d 1", rx_align, start_fill);

    // power-up reset, released on no particular edge
    #(real'(random_range(30000, 40000)));
    rst_core_n = 1'b1;
    #(real'(random_range(0, 5000)));
    rx_rst_n = 1'b1;
  end

  initial begin
    #(1.0);
    for (int index = 0; index < 4; index++) begin
      if (core_reset_at[index] != 0) begin
        pulse_reset(1'b1, core_reset_at[index], core_reset_ps[index]);
      end
    end
  end

  initial begin
    #(2.0);
    for (int index = 0; index < 4; index++) begin
      if (rx_reset_at[index] != 0) begin
        pulse_reset(1'b0, rx_reset_at[index], rx_reset_ps[index]);
      end
    end
  end

  // transmit timing and the sample strobe, as the strobe rule gives it
  int cycle = 0;
  real next_valid = 60.0;
  int accumulator = 0;
  int last_valid = -100;
  int last_substitute = -100;
  bit substitute_since_valid = 1'b0;
  int tag = 0;
  int sample_number = 0;
  real grid_times [$];
  int sample_of_tag [1024];
  int strobe_cycle_of_tag [1024];
  int estimate_at [$];
  int estimate_tag_queue [$];
  int estimate_i_queue [$];
  int estimate_q_queue [$];

  function automatic bit in_gap(input int at_cycle);
    for (int index = 0; index < gap_count; index++) begin
      if (at_cycle >= gap_start[index] && at_cycle < gap_start[index] + gap_length[index]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int gaps_before(input int at_cycle);
    automatic int count = 0;
    for (int index = 0; index < gap_count; index++) begin
      count += int'(gap_start[index] < at_cycle);
    end
    return count;
  endfunction

  // transmit samples on the receive grid, a fixed time after each rising edge
  always @(posedge rx_fclk) begin
    if (tx_on_grid) begin
      grid_times.push_back($realtime / (2.0 * CORE_HALF_PS) + grid_delay);
    end
  end

  // checks kept by the bench itself
  int expected_visible = -1;
  int last_output = -1;
  bit read_history [0:7];
  bit reset_history [0:7];
  bit gap_history [0:7];
  bit gap_pending = 1'b1;
  int hold_start = -1;
  int reset_start = -1;
  int outputs = 0;
  int tx_period_offset_cycles = 0;
  int pairing_reference = -1;
  int reference_gaps = 0;
  int pairing_checks [17];
  int pairing_across [17];
  int pairing_errors = 0;
  int flushes = 0;
  int flush_fill_min = 99;
  int flush_fill_max = -1;
  int align_writes = 0;

  // read pointer crossing to the write side
  // Every pointer that the write side decodes must be one that read_gray held at
  // some instant from the rising edge of rx_fclk two cycles before the edge that
  // moved it out of the synchronizer to the edge one cycle before. From the
  // assertion of a reset to the first edge that sees the write side's clear low
  // nothing is checked, because that clear wipes the decoded pointer.
  real rx_edge_ps [3] = '{0.0, 0.0, 0.0};
  real gray_change_ps [$];
  logic [3:0] gray_value [$];
  bit sync_exempt = 1'b1;
  bit sync_clear_seen = 1'b0;
  bit sync_check_due = 1'b0;
  int sync_checks = 0;
  int sync_errors = 0;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] value);
    return {value[3], value[3] ^ value[2], ^value[3:1], ^value[3:0]};
  endfunction

  always @(u_fifo.read_gray) begin
    gray_change_ps.push_back($realtime);
    gray_value.push_back(u_fifo.read_gray);
    if (gray_change_ps.size() > 64) begin
      void'(gray_change_ps.pop_front());
      void'(gray_value.pop_front());
    end
  end

  always @(negedge rst_core_n or negedge rx_rst_n) begin
    sync_exempt = 1'b1;
    sync_clear_seen = 1'b0;
  end

  always @(posedge rx_fclk) begin
    rx_edge_ps[2] = rx_edge_ps[1];
    rx_edge_ps[1] = rx_edge_ps[0];
    rx_edge_ps[0] = $realtime;
    sync_check_due = !sync_exempt;
    if (sync_exempt) begin
      if (rx_reset) begin
        sync_clear_seen = 1'b1;
      end else if (sync_clear_seen) begin
        sync_exempt = 1'b0;
      end
    end
  end

  always @(negedge rx_fclk) begin
    if (sync_check_due) begin
      automatic logic [3:0] decoded = gray_to_binary(u_fifo.read_gray_rx);
      automatic bit held = 1'b0;
      automatic string values = "";
      for (int index = gray_change_ps.size() - 1; index >= 0; index--) begin
        if (gray_change_ps[index] <= rx_edge_ps[1]) begin
          held |= gray_to_binary(gray_value[index]) == decoded;
          values = {$sformatf(" %0d", gray_to_binary(gray_value[index])), values};
        end
        if (gray_change_ps[index] <= rx_edge_ps[2]) begin
          break;
        end
      end
      sync_checks++;
      if (!held) begin
        sync_errors++;
        errors++;
        if (sync_errors <= 10) begin
          $display("BENCH ERROR time %0d ps: the write side decodes read pointer %0d, read_gray held%s",
                   longint'($realtime), decoded, values);
        end
      end
    end
  end

  always @(posedge clk_core) begin
    // values of the cycle that ends at this edge
    if (visible) begin
      automatic logic [32:0] seen = u_fifo.storage[u_fifo.visible_previous[2:0]];
      automatic int number = decode_number(seen[32:17]);
      $display("VIS %0d %0d", cycle, seen);
      if (expected_visible >= 0 && number != expected_visible) begin
        $display("BENCH ERROR cycle %0d: visible word %0d, expected %0d", cycle, number, expected_visible);
        errors++;
      end
      if (seen != {sample_i(number), sample_q(number), frame_rise(number) & frame_fall(number)}) begin
        $display("BENCH ERROR cycle %0d: visible word %0d corrupted", cycle, number);
        errors++;
      end
      expected_visible = (number + 1) % 512;
    end
    if (hold || (overflow && !flush_test)) begin
      expected_visible = -1;
    end
    if (flush_test && overflow) begin
      $display("BENCH ERROR cycle %0d: overflow with the rates matched", cycle);
      errors++;
    end
    if (align_write && !hold) begin
      pairing_reference = -1;
      $display("FLUSH %0d %0d", cycle, fill);
      flushes++;
      flush_fill_min = int'(fill) < flush_fill_min ? int'(fill) : flush_fill_min;
      flush_fill_max = int'(fill) > flush_fill_max ? int'(fill) : flush_fill_max;
    end
    if (hold && hold_start < 0) begin
      hold_start = cycle;
    end
    if (!hold && hold_start >= 0) begin
      $display("HOLD %0d %0d", hold_start, cycle - 1);
      hold_start = -1;
    end
    if (core_reset && reset_start < 0) begin
      reset_start = cycle;
    end
    if (!core_reset && reset_start >= 0) begin
      $display("CRST %0d %0d", reset_start, cycle - 1);
      reset_start = -1;
    end
    if (overflow) begin
      $display("OVFIN %0d", cycle);
    end
    if (read) begin
      $display("READ %0d", cycle);
    end
    if (stream_start) begin
      $display("START %0d %0d", cycle, start_tag);
    end
    if (fifo_udf) begin
      $display("UDF %0d", cycle);
    end
    if (fifo_ovf) begin
      $display("OVF %0d", cycle);
    end
    if (align_fix) begin
      $display("FIX %0d", cycle);
    end
    if (snap_y_valid) begin
      $display("SNAP %0d %0d %0d", cycle, snap_y, snap_y_tag);

      // Pairing of transmit and receive samples, from the snapshot word of
      // each valid strobe. A withheld read gives y = 0 and is skipped.
      if (tx_on_grid && snap_y != 0 && sample_of_tag[snap_y_tag] >= 0) begin
        automatic int pairing = (decode_number(snap_y[31:16]) - sample_of_tag[snap_y_tag] % 512 + 512) % 512;
        automatic int after_gaps = gaps_before(strobe_cycle_of_tag[snap_y_tag]);
        if (pairing_reference < 0) begin
          pairing_reference = pairing;
          reference_gaps = after_gaps;
        end
        pairing_checks[after_gaps]++;
        pairing_across[after_gaps] += int'(reference_gaps < after_gaps);
        if (pairing != pairing_reference) begin
          pairing_errors++;
          errors++;
          if (pairing_errors <= 10) begin
            $display("BENCH ERROR cycle %0d: pairing %0d after gap %0d, %0d before it",
                     cycle, pairing, after_gaps, pairing_reference);
          end
        end
      end
    end
    if (vis_valid) begin
      $display("VOFF %0d %0d", cycle, vis_offset);
    end
    if (fifo_clear && !fifo_clear_previous && !core_reset) begin
      $display("RXEVT %0d", cycle);
    end
    fifo_clear_previous = fifo_clear;

    // fixed latency from the read to the port
    if (ul_valid != (read_history[4] && !reset_history[0] && !reset_history[1] &&
                     !reset_history[2] && !reset_history[3] && !reset_history[4])) begin
      $display("BENCH ERROR cycle %0d: ul_valid %0d without a read five cycles before", cycle, ul_valid);
      errors++;
    end
    if (ul_valid) begin
      automatic int number = decode_number(ul_i);
      $display("UL %0d %0d %0d %0d", cycle, $signed(ul_i), $signed(ul_q), ul_frame);
      outputs++;
      if (!gap_history[4] && number != (last_output + 1) % 512) begin
        $display("BENCH ERROR cycle %0d: output word %0d follows %0d", cycle, number, last_output);
        errors++;
      end
      if (ul_frame != (frame_rise(number) & frame_fall(number))) begin
        $display("BENCH ERROR cycle %0d: frame flag of word %0d", cycle, number);
        errors++;
      end
      last_output = number;
    end
    if (core_reset && (ul_valid || ul_i != 0 || ul_q != 0 || ul_frame)) begin
      if (reset_history[0]) begin
        $display("BENCH ERROR cycle %0d: outputs not cleared in reset", cycle);
        errors++;
      end
    end
    for (int index = 7; index > 0; index--) begin
      read_history[index] = read_history[index - 1];
      reset_history[index] = reset_history[index - 1];
      gap_history[index] = gap_history[index - 1];
    end
    if (flush || hold) begin
      gap_pending = 1'b1;
    end
    read_history[0] = read;
    reset_history[0] = core_reset;
    gap_history[0] = read && gap_pending;
    if (read) begin
      gap_pending = 1'b0;
    end

    // next cycle
    cycle++;
    strobe <= 1'b0;
    strobe_first_after_sub <= 1'b0;
    align_write <= 1'b0;
    est_valid <= 1'b0;

    if (core_reset) begin
      accumulator = 0;
      tag = 0;
      strobe_count <= '0;
      last_valid = -100;
      last_substitute = -100;
      substitute_since_valid = 1'b0;
      estimate_at.delete();
      estimate_tag_queue.delete();
      estimate_i_queue.delete();
      estimate_q_queue.delete();
    end else begin
      automatic bit offered = 1'b0;
      if (tx_on_grid) begin
        while (grid_times.size() != 0 && grid_times[0] <= real'(cycle)) begin
          void'(grid_times.pop_front());
          sample_number++;
          offered = !in_gap(cycle);
        end
      end else begin
        while (next_valid <= real'(cycle)) begin
          next_valid += SAMPLE_CYCLES * (1.0 - tx_ppm * 1.0e-6);
          sample_number++;
          offered = !in_gap(cycle);
        end
      end
      if (cycle == drift_switch) begin
        rx_half_ps = RX_HALF_PS * (1.0 - rx_ppm * 1.0e-6);
        $display("DRIFT %0d %0d", cycle, -int'(rx_ppm));
      end
      if (offered && cycle - last_valid >= 4 && cycle - last_substitute >= 3) begin
        strobe <= 1'b1;
        strobe_first_after_sub <= substitute_since_valid;
        $display("STROBE %0d %0d %0d", cycle, tag % 1024, substitute_since_valid);
        substitute_since_valid = 1'b0;
        accumulator = 0;
        last_valid = cycle;
      end else begin
        // A refused valid restarts the substitute timing. Without this a
        // transmitter that resumes just after a substitute is refused at
        // every sample, since both then run at the same rate.
        if (offered) begin
          accumulator = 0;
        end
        accumulator += 768;
        if (accumulator >= 3125) begin
          accumulator -= 3125;
          strobe <= 1'b1;
          $display("STROBE %0d %0d 0", cycle, tag % 1024);
          substitute_since_valid = 1'b1;
          last_substitute = cycle;
        end
      end
      if (last_valid == cycle || last_substitute == cycle) begin
        sample_of_tag[tag % 1024] = last_valid == cycle ? sample_number : -1;
        strobe_cycle_of_tag[tag % 1024] = cycle;
        strobe_count <= 10'(tag);
        estimate_at.push_back(cycle + 16);
        estimate_tag_queue.push_back(tag % 1024);
        tag++;
        estimate_i_queue.push_back(random_range(-20, 20));
        estimate_q_queue.push_back(random_range(-32768, 32767));
      end
      if (estimate_at.size() != 0 && estimate_at[0] == cycle) begin
        est_valid <= 1'b1;
        est_i <= 16'(estimate_i_queue[0]);
        est_q <= 16'(estimate_q_queue[0]);
        $display("EST %0d %0d %0d %0d", cycle, estimate_tag_queue[0], estimate_i_queue[0], estimate_q_queue[0]);
        void'(estimate_at.pop_front());
        void'(estimate_tag_queue.pop_front());
        void'(estimate_i_queue.pop_front());
        void'(estimate_q_queue.pop_front());
      end
    end

    if (align_writes < align_at.size() && align_at[align_writes] == cycle) begin
      align_write <= 1'b1;
      rx_align <= 5'(align_value[align_writes]);
      start_fill <= 3'(align_fill[align_writes]);
      $display("ALIGN %0d %0d %0d", cycle, align_value[align_writes], align_fill[align_writes]);
      align_writes++;
    end

    if (cycle == run_cycles) begin
      if (outputs < run_cycles / 8) begin
        $display("BENCH ERROR: only %0d output words", outputs);
        errors++;
      end
      if (align_writes != align_at.size()) begin
        $display("BENCH ERROR: %0d of %0d ALIGN writes made", align_writes, align_at.size());
        errors++;
      end
      if (flush_test) begin
        $display("FLUSHES %0d fill %0d to %0d", flushes, flush_fill_min, flush_fill_max);
      end
      if (tx_on_grid) begin
        automatic int checked = 0;
        for (int index = 0; index <= gap_count; index++) begin
          checked += pairing_checks[index];
          if (index == 0 && pairing_checks[index] == 0) begin
            $display("BENCH ERROR: no paired word before the first gap");
            errors++;
          end
          if (index != 0 && pairing_across[index] == 0) begin
            $display("BENCH ERROR: no paired word after gap %0d to hold against the pairing before it", index);
            errors++;
          end
        end
        $display("PAIRING %0d checks over %0d gaps, %0d off", checked, gap_count, pairing_errors);
      end
      if (sync_checks == 0) begin
        $display("BENCH ERROR: the read pointer crossing was never checked");
        errors++;
      end
      $display("SYNC %0d checks, %0d off", sync_checks, sync_errors);
      $display("END %0d", cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", errors);
        $error("receive path testbench failed");
      end
      $finish;
    end
  end

endmodule
