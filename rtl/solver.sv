// Background solve of the normal equations R h = p from one snapshot.
// A first pass sums a^2, b^2, |c|^2 over the 1,027 stored samples and |y|^2 over the 1,024, which
// bound every entry and fix the block exponents. Each later pass reads the snapshot once in
// background slots, one entry per unit (two real entries when packed), and every entry is
// normalized as it leaves its accumulator and written to u_mat. The factor engine then solves
// with unit 0 and writes the taps to the shadow bank. The solver's clock runs only while it
// is busy and for a few cycles after, until its pipelines have drained.
module solver #(
  parameter int NUM_UNITS = 4,
  parameter int BG_LATENCY = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_enable,
  input  logic                      start,
  input  logic                      stop,
  input  logic [4:0]                load_shift,
  input  logic [23:0]               pivot_min,
  input  logic [4:0]                grant_ahead,
  output logic                      snap_read,
  output logic [10:0]               snap_index,
  input  logic [255:0]              snap_words,
  input  logic [31:0]               snap_y,
  output logic [NUM_UNITS-1:0]      bg_issue,
  output logic [24*NUM_UNITS-1:0]   bg_xr,
  output logic [24*NUM_UNITS-1:0]   bg_xi,
  output logic [24*NUM_UNITS-1:0]   bg_yr,
  output logic [24*NUM_UNITS-1:0]   bg_yi,
  output logic [NUM_UNITS-1:0]      bg_conj,
  output logic [NUM_UNITS-1:0]      bg_neg,
  output logic [NUM_UNITS-1:0]      bg_clear,
  input  logic [48*NUM_UNITS-1:0]   bg_acc_re,
  input  logic [48*NUM_UNITS-1:0]   bg_acc_im,
  output logic                      mat_ce,
  output logic                      mat_we,
  output logic [7:0]                mat_addr,
  output logic [63:0]               mat_wd,
  input  logic [63:0]               mat_rd,
  output logic                      fac_ce,
  output logic                      fac_we,
  output logic [7:0]                fac_addr,
  output logic [63:0]               fac_wd,
  input  logic [63:0]               fac_rd,
  output logic                      sol_tap_we,
  output logic [3:0]                sol_tap_idx,
  output logic [23:0]               sol_tap_re,
  output logic [23:0]               sol_tap_im,
  output logic                      done,
  output logic                      pivot_fail,
  output logic                      busy
);

  localparam int SLOTS = 72;
  localparam int UNIT_BITS = $clog2(NUM_UNITS);

  typedef enum logic [3:0] {IDLE, CONFIG, RUN, DRAIN, EXPONENT, EXPONENT_DONE, READOUT, LOAD, FACTOR} state_t;

  state_t                state;
  logic                  bound_pass;
  logic [6:0]            slot_base;
  logic [UNIT_BITS-1:0]  unit_count;
  logic signed [10:0]    step;
  logic [4:0]            wait_count;
  logic                  read_pending;
  logic                  commit;
  logic signed [10:0]    step_next;
  logic [1:0]            commit_delay;
  logic [1:0]            first_delay;
  logic                  operand_valid;
  logic                  operand_first;
  logic [15:0]           operand_xr [NUM_UNITS];
  logic [15:0]           operand_xi [NUM_UNITS];
  logic [15:0]           operand_yr [NUM_UNITS];
  logic [15:0]           operand_yi [NUM_UNITS];

  // unit configuration for the running pass
  logic [4:0]            cfg_xr [NUM_UNITS];
  logic [4:0]            cfg_xi [NUM_UNITS];
  logic [4:0]            cfg_yr [NUM_UNITS];
  logic [4:0]            cfg_yi [NUM_UNITS];
  logic                  cfg_conj [NUM_UNITS];
  logic                  cfg_pair [NUM_UNITS];
  logic                  cfg_p_entry [NUM_UNITS];
  logic [6:0]            cfg_dest_re [NUM_UNITS];
  logic [6:0]            cfg_dest_im [NUM_UNITS];
  logic [NUM_UNITS-1:0]  cfg_active;

  logic                  table_valid;
  logic [4:0]            table_xr;
  logic [4:0]            table_xi;
  logic [4:0]            table_yr;
  logic [4:0]            table_yi;
  logic                  table_conj;
  logic                  table_pair;
  logic                  table_p_entry;
  logic [6:0]            table_dest_re;
  logic [6:0]            table_dest_im;
  logic [6:0]            table_index;

  // exponents
  logic [47:0]           bound_value;
  logic [5:0]            bound_length [4];
  logic [2:0]            exponent_step;
  logic [5:0]            e_r;
  logic [5:0]            e_p;
  logic signed [7:0]     shift_r;
  logic signed [7:0]     shift_p;
  logic signed [7:0]     w_shift;
  logic [23:0]           max_diagonal;
  logic [23:0]           delta;

  // readout
  logic                  readout_request;
  logic [UNIT_BITS-1:0]  readout_unit;
  logic signed [7:0]     readout_shift;
  logic [14:0]           readout_tag;
  logic                  ro_in_valid;
  logic [47:0]           ro_in_re;
  logic [47:0]           ro_in_im;
  logic signed [7:0]     ro_in_shift;
  logic [14:0]           ro_in_tag;
  logic                  ro_out_valid;
  logic [23:0]           ro_out_re;
  logic [23:0]           ro_out_im;
  logic [14:0]           ro_out_tag;
  logic [5:0]            ro_cycle;
  logic                  ro_pass_request;
  logic [UNIT_BITS-1:0]  ro_pass_unit;
  logic                  second_write;
  logic [6:0]            second_address;
  logic [23:0]           second_value;

  // u_mat port
  logic                  mat_read_delay;
  logic [63:0]           mat_data;

  // factor engine
  logic                  factor_start;
  logic                  factor_issue;
  logic [23:0]           factor_xr;
  logic [23:0]           factor_xi;
  logic [23:0]           factor_yr;
  logic [23:0]           factor_yi;
  logic                  factor_conj;
  logic                  factor_neg;
  logic                  factor_clear;
  logic                  factor_readout;
  logic signed [7:0]     factor_shift;
  logic                  factor_mat_read;
  logic [6:0]            factor_mat_address;
  logic                  factor_done;
  logic                  factor_fail;
  logic                  factor_busy;

  logic [15:0]           components [32];

  function automatic logic [5:0] bit_length(input logic [47:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      if (value[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
    return length;
  endfunction

  function automatic logic is_diagonal(input logic [6:0] address);
    case (address)
      7'd0, 7'd2, 7'd5, 7'd9, 7'd14, 7'd20, 7'd27, 7'd35, 7'd44, 7'd54, 7'd65, 7'd77: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [23:0] extend(input logic [15:0] value);
    return {{8{value[15]}}, value};
  endfunction

  assign busy = (state != IDLE);

  // solver clock
  // After the state machine returns to IDLE the array can still deliver a product
  // (BG_LATENCY), and the readout and the macro ports need a few cycles more, so the
  // clock runs on for DRAIN_CYCLES. It stops only with every pipeline empty.
  localparam int DRAIN_CYCLES = 16;

  logic       solver_clk;
  logic       clock_on;
  logic [4:0] drain_count;

  always_ff @(posedge clk) begin
    if (rst || start || busy) begin
      drain_count <= 5'(DRAIN_CYCLES);
    end else if (drain_count != 5'd0) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  assign clock_on = rst || start || stop || busy || (drain_count != 5'd0);

  clock_gate u_solver_gate (
    .clk         (clk),
    .enable      (clock_on),
    .test_enable (test_enable),
    .gated_clk   (solver_clk)
  );

  // pass table lookup
  assign table_index = bound_pass ? 7'(unit_count) : slot_base + 7'(unit_count);

  solver_slot_table u_slot_table (
    .bound   (bound_pass),
    .index   (table_index),
    .valid   (table_valid),
    .xr      (table_xr),
    .xi      (table_xi),
    .yr      (table_yr),
    .yi      (table_yi),
    .conj    (table_conj),
    .pair    (table_pair),
    .p_entry (table_p_entry),
    .dest_re (table_dest_re),
    .dest_im (table_dest_im)
  );

  // The snapshot is read only where the slot four cycles on is free, and the read is kept
  // when that slot is still granted in the next cycle, else it is read again. The operands
  // are then registered before the array, which keeps the snapshot macros and the array a
  // full cycle apart with the three-cycle grant of the contract.
  assign commit = (state == RUN) && read_pending && grant_ahead[3];
  assign step_next = commit ? step + 11'sd1 : step;
  assign snap_read = (state == RUN) && (step_next <= 11'sd1023) && grant_ahead[4];
  assign snap_index = step_next;

  always_comb begin
    for (int delay = 0; delay < 4; delay++) begin
      components[4 * delay] = snap_words[64 * delay + 48 +: 16];
      components[4 * delay + 1] = snap_words[64 * delay + 32 +: 16];
      components[4 * delay + 2] = snap_words[64 * delay + 16 +: 16];
      components[4 * delay + 3] = snap_words[64 * delay +: 16];
    end
    components[16] = snap_y[31:16];
    components[17] = snap_y[15:0];
    for (int index = 18; index < 32; index++) begin
      components[index] = '0;
    end
  end

  // array port: pass operands, or the factor engine on unit 0
  always_comb begin
    for (int unit = 0; unit < NUM_UNITS; unit++) begin
      if (state == FACTOR) begin
        bg_issue[unit] = (unit == 0) && factor_issue;
        bg_xr[24 * unit +: 24] = (unit == 0) ? factor_xr : '0;
        bg_xi[24 * unit +: 24] = (unit == 0) ? factor_xi : '0;
        bg_yr[24 * unit +: 24] = (unit == 0) ? factor_yr : '0;
        bg_yi[24 * unit +: 24] = (unit == 0) ? factor_yi : '0;
        bg_conj[unit] = (unit == 0) && factor_conj;
        bg_neg[unit] = (unit == 0) && factor_neg;
        bg_clear[unit] = (unit == 0) && factor_clear;
      end else begin
        bg_issue[unit] = operand_valid && cfg_active[unit];
        bg_xr[24 * unit +: 24] = extend(operand_xr[unit]);
        bg_xi[24 * unit +: 24] = extend(operand_xi[unit]);
        bg_yr[24 * unit +: 24] = extend(operand_yr[unit]);
        bg_yi[24 * unit +: 24] = extend(operand_yi[unit]);
        bg_conj[unit] = cfg_conj[unit];
        bg_neg[unit] = 1'b0;
        bg_clear[unit] = operand_first;
      end
    end
  end

  // operand registers, clocked only for a kept read
  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (commit_delay[1]),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (commit_delay[1]) begin
      for (int unit = 0; unit < NUM_UNITS; unit++) begin
        operand_xr[unit] <= components[cfg_xr[unit]];
        operand_xi[unit] <= components[cfg_xi[unit]];
        operand_yr[unit] <= components[cfg_yr[unit]];
        operand_yi[unit] <= components[cfg_yi[unit]];
      end
    end
  end

  // readout requests
  assign ro_pass_unit = UNIT_BITS'(ro_cycle[5:1]);
  assign ro_pass_request = (state == READOUT) && !ro_cycle[0] && (32'(ro_cycle[5:1]) < NUM_UNITS) &&
                           cfg_active[ro_pass_unit];

  always_comb begin
    if (state == FACTOR) begin
      readout_request = factor_readout;
      readout_unit = '0;
      readout_shift = factor_shift;
      readout_tag = '0;
    end else begin
      readout_request = ro_pass_request;
      readout_unit = ro_pass_unit;
      readout_shift = cfg_p_entry[ro_pass_unit] ? shift_p : shift_r;
      readout_tag = {cfg_pair[ro_pass_unit], cfg_dest_re[ro_pass_unit], cfg_dest_im[ro_pass_unit]};
    end
  end

  always_ff @(posedge solver_clk) begin
    ro_in_re <= bg_acc_re[48 * readout_unit +: 48];
    ro_in_im <= bg_acc_im[48 * readout_unit +: 48];
    ro_in_shift <= readout_shift;
    ro_in_tag <= readout_tag;
  end

  always_ff @(posedge solver_clk) begin
    if (rst) begin
      ro_in_valid <= 1'b0;
    end else begin
      ro_in_valid <= readout_request;
    end
  end

  solver_readout #(
    .TAG_WIDTH (15)
  ) u_readout (
    .clk       (solver_clk),
    .rst       (rst),
    .in_valid  (ro_in_valid),
    .in_re     (ro_in_re),
    .in_im     (ro_in_im),
    .in_shift  (ro_in_shift),
    .in_tag    (ro_in_tag),
    .out_valid (ro_out_valid),
    .out_re    (ro_out_re),
    .out_im    (ro_out_im),
    .out_tag   (ro_out_tag)
  );

  // u_mat read data, held from the cycle after a read
  always_ff @(posedge solver_clk) begin
    if (mat_read_delay) begin
      mat_data <= mat_rd;
    end
  end

  always_ff @(posedge solver_clk) begin
    if (rst) begin
      mat_ce <= 1'b0;
      mat_we <= 1'b0;
      mat_read_delay <= 1'b0;
    end else begin
      mat_read_delay <= mat_ce && !mat_we;
      mat_ce <= 1'b0;
      mat_we <= 1'b0;
      if (state == FACTOR) begin
        if (factor_mat_read) begin
          mat_ce <= 1'b1;
          mat_addr <= {1'b0, factor_mat_address};
        end
      end else if (ro_out_valid) begin
        mat_ce <= 1'b1;
        mat_we <= 1'b1;
        mat_addr <= {1'b0, ro_out_tag[13:7]};
        mat_wd <= {{8{ro_out_re[23]}}, ro_out_re, ro_out_tag[14] ? 32'd0 : {{8{ro_out_im[23]}}, ro_out_im}};
      end else if (second_write) begin
        mat_ce <= 1'b1;
        mat_we <= 1'b1;
        mat_addr <= {1'b0, second_address};
        mat_wd <= {{8{second_value[23]}}, second_value, 32'd0};
      end
    end
  end

  // pass sequence
  always_ff @(posedge solver_clk) begin
    if (rst || stop) begin
      state <= IDLE;
      read_pending <= 1'b0;
      commit_delay <= '0;
      first_delay <= '0;
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      cfg_active <= '0;
      cfg_conj <= '{default: 1'b0};
      second_write <= 1'b0;
      factor_start <= 1'b0;
      done <= 1'b0;
      pivot_fail <= 1'b0;
    end else begin
      read_pending <= snap_read;
      commit_delay <= {commit_delay[0], commit};
      first_delay <= {first_delay[0], commit && (bound_pass ? step == -11'sd3 : step == 11'sd0)};
      operand_valid <= commit_delay[1];
      operand_first <= first_delay[1];
      second_write <= 1'b0;
      factor_start <= 1'b0;
      done <= 1'b0;
      pivot_fail <= 1'b0;
      if (wait_count != 5'd0) begin
        wait_count <= wait_count - 5'd1;
      end

      if (state != FACTOR && ro_out_valid) begin
        if (ro_out_tag[14]) begin
          second_write <= 1'b1;
          second_address <= ro_out_tag[6:0];
          second_value <= ro_out_im;
          if (is_diagonal(ro_out_tag[6:0]) && !ro_out_im[23] && ro_out_im > max_diagonal) begin
            max_diagonal <= ro_out_im;
          end
        end
        if (is_diagonal(ro_out_tag[13:7]) && !ro_out_re[23] && ro_out_re > max_diagonal) begin
          max_diagonal <= ro_out_re;
        end
      end

      case (state)
        IDLE: begin
          if (start) begin
            bound_pass <= 1'b1;
            slot_base <= '0;
            unit_count <= '0;
            max_diagonal <= '0;
            state <= CONFIG;
          end
        end

        CONFIG: begin
          cfg_xr[unit_count] <= table_xr;
          cfg_xi[unit_count] <= table_xi;
          cfg_yr[unit_count] <= table_yr;
          cfg_yi[unit_count] <= table_yi;
          cfg_conj[unit_count] <= table_conj;
          cfg_pair[unit_count] <= table_pair;
          cfg_p_entry[unit_count] <= table_p_entry;
          cfg_dest_re[unit_count] <= table_dest_re;
          cfg_dest_im[unit_count] <= table_dest_im;
          cfg_active[unit_count] <= table_valid;
          if (32'(unit_count) == NUM_UNITS - 1) begin
            unit_count <= '0;
            step <= bound_pass ? -11'sd3 : 11'sd0;
            state <= RUN;
          end else begin
            unit_count <= unit_count + 1'b1;
          end
        end

        RUN: begin
          step <= step_next;
          if (commit && step == 11'sd1023) begin
            wait_count <= 5'(BG_LATENCY + 5);
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (wait_count == 5'd0) begin
            exponent_step <= '0;
            ro_cycle <= '0;
            state <= bound_pass ? EXPONENT : READOUT;
          end
        end

        // bit lengths of the four bounds, one unit a cycle
        EXPONENT: begin
          bound_value <= bg_acc_re[48 * exponent_step[1:0] +: 48];
          if (exponent_step != 3'd0) begin
            bound_length[exponent_step[1:0] - 2'd1] <= bit_length(bound_value);
          end
          exponent_step <= exponent_step + 3'd1;
          if (exponent_step == 3'd4) begin
            state <= EXPONENT_DONE;
          end
        end

        EXPONENT_DONE: begin
          if (bound_length[0] >= bound_length[1] && bound_length[0] >= bound_length[2]) begin
            e_r <= bound_length[0];
          end else if (bound_length[1] >= bound_length[2]) begin
            e_r <= bound_length[1];
          end else begin
            e_r <= bound_length[2];
          end
          exponent_step <= exponent_step + 3'd1;
          if (exponent_step == 3'd6) begin
            bound_pass <= 1'b0;
            state <= CONFIG;
          end
        end

        READOUT: begin
          ro_cycle <= ro_cycle + 6'd1;
          if (32'(ro_cycle) == 2 * NUM_UNITS + 6) begin
            if (32'(slot_base) + NUM_UNITS < SLOTS) begin
              slot_base <= slot_base + 7'(NUM_UNITS);
              state <= CONFIG;
            end else begin
              state <= LOAD;
            end
          end
        end

        LOAD: begin
          delta <= ((max_diagonal >> load_shift) == 24'd0) ? 24'd1 : (max_diagonal >> load_shift);
          factor_start <= 1'b1;
          state <= FACTOR;
        end

        FACTOR: begin
          if (factor_done) begin
            done <= 1'b1;
            state <= IDLE;
          end else if (factor_fail) begin
            pivot_fail <= 1'b1;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // shifts follow the exponents
  assign e_p = 6'((7'(e_r) + 7'(bound_length[3]) + 7'd1) >> 1);
  assign shift_r = $signed({2'd0, e_r}) - 8'sd22;
  assign shift_p = $signed({2'd0, e_p}) - 8'sd22;
  assign w_shift = 8'sd29 + $signed({2'd0, e_r}) - $signed({2'd0, e_p});

  solver_factor #(
    .BG_LATENCY (BG_LATENCY)
  ) u_factor (
    .clk             (solver_clk),
    .rst             (rst),
    .start           (factor_start),
    .stop            (stop),
    .w_shift         (w_shift),
    .delta           (delta),
    .pivot_min       (pivot_min),
    .grant_next      (grant_ahead[1]),
    .issue           (factor_issue),
    .issue_xr        (factor_xr),
    .issue_xi        (factor_xi),
    .issue_yr        (factor_yr),
    .issue_yi        (factor_yi),
    .issue_conj      (factor_conj),
    .issue_neg       (factor_neg),
    .issue_clear     (factor_clear),
    .readout_request (factor_readout),
    .readout_shift   (factor_shift),
    .readout_valid   (ro_out_valid),
    .readout_re      (ro_out_re),
    .readout_im      (ro_out_im),
    .mat_read        (factor_mat_read),
    .mat_address     (factor_mat_address),
    .mat_data        (mat_data),
    .fac_ce          (fac_ce),
    .fac_we          (fac_we),
    .fac_addr        (fac_addr),
    .fac_wd          (fac_wd),
    .fac_rd          (fac_rd),
    .tap_we          (sol_tap_we),
    .tap_idx         (sol_tap_idx),
    .tap_re          (sol_tap_re),
    .tap_im          (sol_tap_im),
    .done            (factor_done),
    .pivot_fail      (factor_fail),
    .busy            (factor_busy)
  );

endmodule
