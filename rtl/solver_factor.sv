// Cholesky factorization, forward and back substitution on the normalized R and p in u_mat.
// Each entry is one dot product in unit 0 of the array: the initial value times one, then the
// products of earlier results subtracted, then a readout and a multiplication by the reciprocal
// pivot. Operands are read from u_mat and u_fac, and every result is written to u_fac, so the
// engine works one entry at a time with no other storage.
module solver_factor #(
  parameter int BG_LATENCY = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic              stop,
  input  logic signed [7:0] w_shift,
  input  logic [23:0]       delta,
  input  logic [23:0]       pivot_min,
  input  logic              grant_next,
  output logic              issue,
  output logic [23:0]       issue_xr,
  output logic [23:0]       issue_xi,
  output logic [23:0]       issue_yr,
  output logic [23:0]       issue_yi,
  output logic              issue_conj,
  output logic              issue_neg,
  output logic              issue_clear,
  output logic              readout_request,
  output logic signed [7:0] readout_shift,
  input  logic              readout_valid,
  input  logic [23:0]       readout_re,
  input  logic [23:0]       readout_im,
  output logic              mat_read,
  output logic [6:0]        mat_address,
  input  logic [63:0]       mat_data,
  output logic              fac_ce,
  output logic              fac_we,
  output logic [7:0]        fac_addr,
  output logic [63:0]       fac_wd,
  input  logic [63:0]       fac_rd,
  output logic              tap_we,
  output logic [3:0]        tap_idx,
  output logic [23:0]       tap_re,
  output logic [23:0]       tap_im,
  output logic              done,
  output logic              pivot_fail,
  output logic              busy
);

  localparam logic [23:0] ONE = 24'h400000;
  localparam logic [7:0] FAC_Z = 8'd78;
  localparam logic [7:0] FAC_T = 8'd90;
  localparam logic [7:0] FAC_W = 8'd102;
  localparam logic [6:0] MAT_P = 7'd78;

  typedef enum logic [1:0] {CHOLESKY, FORWARD, BACK} phase_t;

  typedef enum logic [4:0] {
    IDLE, ENTRY, INIT_WAIT, INIT_ISSUE, FETCH_X, FETCH_Y, MAC_WAIT, MAC_ISSUE, DRAIN, READ_SUM,
    SUM_WAIT, PIVOT, ROOT_WAIT, FETCH_RINV, RINV_WAIT, SCALE_ISSUE, SCALE_DRAIN, READ_RESULT,
    RESULT_WAIT, READ_W, W_WAIT, NEXT
  } state_t;

  typedef enum logic [2:0] {NONE, X_MAT, X_MAT_LOADED, X_FAC, Y_FAC, XY_FAC, RINV_FAC} load_t;

  state_t      state;
  phase_t      phase;
  logic [3:0]  column;
  logic [3:0]  row;
  logic [3:0]  k;
  logic [3:0]  drain;
  load_t       load [3];
  logic        pending;
  logic        fac_read_delay;
  logic [24:0] loaded;
  logic [63:0] fac_data;
  logic [23:0] x_re;
  logic [23:0] x_im;
  logic [23:0] y_re;
  logic [23:0] y_im;
  logic [23:0] sum_re;
  logic [23:0] sum_im;
  logic [23:0] rinv;
  logic [3:0]  rinv_exp;
  logic [23:0] column_rinv;
  logic [3:0]  column_exp;
  logic [23:0] scale_mantissa;
  logic [3:0]  scale_exp;
  logic        root_start;
  logic        root_done;
  logic [23:0] root_mantissa;
  logic [3:0]  root_exponent;

  // entry decode
  logic        diagonal;
  logic [7:0]  init_address;
  logic        init_from_fac;
  logic        init_conj;
  logic        mac_conj;
  logic [3:0]  mac_first;
  logic [3:0]  mac_end;
  logic [7:0]  x_address;
  logic [7:0]  y_address;
  logic [7:0]  result_address;
  logic [7:0]  rinv_address;
  logic        last_k;

  function automatic logic [7:0] triangle(input logic [3:0] index);
    case (index)
      4'd0:    return 8'd0;
      4'd1:    return 8'd1;
      4'd2:    return 8'd3;
      4'd3:    return 8'd6;
      4'd4:    return 8'd10;
      4'd5:    return 8'd15;
      4'd6:    return 8'd21;
      4'd7:    return 8'd28;
      4'd8:    return 8'd36;
      4'd9:    return 8'd45;
      4'd10:   return 8'd55;
      default: return 8'd66;
    endcase
  endfunction

  always_comb begin
    diagonal = (phase == CHOLESKY) && (row == column);
    init_from_fac = (phase == BACK);
    init_conj = (phase == CHOLESKY) && !diagonal;
    mac_conj = (phase != FORWARD);
    rinv_address = triangle(row) + 8'(row);
    case (phase)
      CHOLESKY: begin
        init_address = triangle(row) + 8'(column);
        mac_first = 4'd0;
        mac_end = column;
        x_address = triangle(column) + 8'(k);
        y_address = triangle(row) + 8'(k);
        result_address = triangle(row) + 8'(column);
      end
      FORWARD: begin
        init_address = 8'(MAT_P) + 8'(row);
        mac_first = 4'd0;
        mac_end = row;
        x_address = triangle(row) + 8'(k);
        y_address = FAC_Z + 8'(k);
        result_address = FAC_Z + 8'(row);
      end
      default: begin
        init_address = FAC_W + 8'(row);
        mac_first = row + 4'd1;
        mac_end = 4'd12;
        x_address = triangle(k) + 8'(row);
        y_address = FAC_T + 8'(k);
        result_address = FAC_T + 8'(row);
      end
    endcase
    last_k = (k + 4'd1 == mac_end);
  end

  // the Cholesky scales by its own column, the substitutions by the row's stored pivot
  assign scale_mantissa = (phase == CHOLESKY) ? column_rinv : rinv;
  assign scale_exp = (phase == CHOLESKY) ? column_exp : rinv_exp;

  assign pending = (load[0] != NONE) || (load[1] != NONE) || (load[2] != NONE);
  assign busy = (state != IDLE);
  assign mat_address = init_address[6:0];
  assign mat_read = (state == ENTRY) && !init_from_fac;
  assign readout_request = (state == READ_SUM) || (state == READ_RESULT) || (state == READ_W);

  always_comb begin
    case (state)
      READ_RESULT: readout_shift = 8'sd23 - $signed({4'd0, scale_exp});
      READ_W:      readout_shift = w_shift - $signed({4'd0, scale_exp});
      default:     readout_shift = 8'sd22;
    endcase
  end

  // fac read data, held from the cycle after a read
  always_ff @(posedge clk) begin
    if (fac_read_delay) begin
      fac_data <= fac_rd;
    end
  end

  // operand loads, three cycles after the read
  assign loaded = {mat_data[55], mat_data[55:32]} + {1'b0, delta};

  always_ff @(posedge clk) begin
    case (load[2])
      X_MAT: begin
        x_re <= mat_data[55:32];
        x_im <= mat_data[23:0];
      end
      X_MAT_LOADED: begin
        x_re <= loaded[24:23] != 2'b00 ? 24'h7FFFFF : loaded[23:0];
        x_im <= '0;
      end
      X_FAC: begin
        x_re <= fac_data[55:32];
        x_im <= fac_data[23:0];
      end
      Y_FAC: begin
        y_re <= fac_data[55:32];
        y_im <= fac_data[23:0];
      end
      XY_FAC: begin
        x_re <= fac_data[55:32];
        x_im <= fac_data[23:0];
        y_re <= fac_data[55:32];
        y_im <= fac_data[23:0];
      end
      RINV_FAC: begin
        rinv <= fac_data[55:32];
        rinv_exp <= fac_data[3:0];
      end
      default: ;
    endcase
  end

  // A stop ends a root in progress too, so that the solver's clock stops with the unit idle.
  rsqrt u_rsqrt (
    .clk      (clk),
    .rst      (rst || stop),
    .start    (root_start),
    .pivot    (sum_re),
    .done     (root_done),
    .mantissa (root_mantissa),
    .exponent (root_exponent)
  );

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      state <= IDLE;
      phase <= CHOLESKY;
      column <= '0;
      row <= '0;
      k <= '0;
      drain <= '0;
      load <= '{NONE, NONE, NONE};
      fac_read_delay <= 1'b0;
      fac_ce <= 1'b0;
      fac_we <= 1'b0;
      issue <= 1'b0;
      tap_we <= 1'b0;
      done <= 1'b0;
      pivot_fail <= 1'b0;
      root_start <= 1'b0;
    end else begin
      load[1] <= load[0];
      load[2] <= load[1];
      load[0] <= NONE;
      fac_read_delay <= fac_ce && !fac_we;
      fac_ce <= 1'b0;
      fac_we <= 1'b0;
      issue <= 1'b0;
      tap_we <= 1'b0;
      done <= 1'b0;
      pivot_fail <= 1'b0;
      root_start <= 1'b0;
      if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            phase <= CHOLESKY;
            column <= '0;
            row <= '0;
            state <= ENTRY;
          end
        end

        ENTRY: begin
          if (init_from_fac) begin
            fac_ce <= 1'b1;
            fac_addr <= init_address;
            load[0] <= X_FAC;
          end else begin
            load[0] <= diagonal ? X_MAT_LOADED : X_MAT;
          end
          k <= mac_first;
          state <= INIT_WAIT;
        end

        INIT_WAIT: begin
          if (!pending) begin
            state <= INIT_ISSUE;
          end
        end

        INIT_ISSUE: begin
          if (grant_next) begin
            issue <= 1'b1;
            issue_xr <= x_re;
            issue_xi <= x_im;
            issue_yr <= ONE;
            issue_yi <= '0;
            issue_conj <= init_conj;
            issue_neg <= 1'b0;
            issue_clear <= 1'b1;
            drain <= 4'(BG_LATENCY);
            state <= (k == mac_end) ? DRAIN : FETCH_X;
          end
        end

        FETCH_X: begin
          fac_ce <= 1'b1;
          fac_addr <= x_address;
          load[0] <= diagonal ? XY_FAC : X_FAC;
          state <= diagonal ? MAC_WAIT : FETCH_Y;
        end

        FETCH_Y: begin
          fac_ce <= 1'b1;
          fac_addr <= y_address;
          load[0] <= Y_FAC;
          state <= MAC_WAIT;
        end

        MAC_WAIT: begin
          if (!pending) begin
            state <= MAC_ISSUE;
          end
        end

        MAC_ISSUE: begin
          if (grant_next) begin
            issue <= 1'b1;
            issue_xr <= x_re;
            issue_xi <= x_im;
            issue_yr <= y_re;
            issue_yi <= y_im;
            issue_conj <= mac_conj;
            issue_neg <= 1'b1;
            issue_clear <= 1'b0;
            drain <= 4'(BG_LATENCY);
            k <= k + 4'd1;
            state <= last_k ? DRAIN : FETCH_X;
          end
        end

        DRAIN: begin
          if (drain == 4'd0) begin
            state <= READ_SUM;
          end
        end

        READ_SUM: begin
          state <= SUM_WAIT;
        end

        SUM_WAIT: begin
          if (readout_valid) begin
            sum_re <= readout_re;
            sum_im <= readout_im;
            if (diagonal) begin
              state <= PIVOT;
            end else if (phase == CHOLESKY) begin
              state <= SCALE_ISSUE;
            end else begin
              state <= FETCH_RINV;
            end
          end
        end

        // pivot at or below the minimum ends the update
        PIVOT: begin
          if (sum_re[23] || sum_re <= pivot_min) begin
            pivot_fail <= 1'b1;
            state <= IDLE;
          end else begin
            root_start <= 1'b1;
            state <= ROOT_WAIT;
          end
        end

        ROOT_WAIT: begin
          if (root_done) begin
            column_rinv <= root_mantissa;
            column_exp <= root_exponent;
            fac_ce <= 1'b1;
            fac_we <= 1'b1;
            fac_addr <= rinv_address;
            fac_wd <= {8'd0, root_mantissa, 28'd0, root_exponent};
            state <= NEXT;
          end
        end

        FETCH_RINV: begin
          fac_ce <= 1'b1;
          fac_addr <= rinv_address;
          load[0] <= RINV_FAC;
          state <= RINV_WAIT;
        end

        RINV_WAIT: begin
          if (!pending) begin
            state <= SCALE_ISSUE;
          end
        end

        SCALE_ISSUE: begin
          if (grant_next) begin
            issue <= 1'b1;
            issue_xr <= sum_re;
            issue_xi <= sum_im;
            issue_yr <= scale_mantissa;
            issue_yi <= '0;
            issue_conj <= 1'b0;
            issue_neg <= 1'b0;
            issue_clear <= 1'b1;
            drain <= 4'(BG_LATENCY);
            state <= SCALE_DRAIN;
          end
        end

        SCALE_DRAIN: begin
          if (drain == 4'd0) begin
            state <= READ_RESULT;
          end
        end

        READ_RESULT: begin
          state <= RESULT_WAIT;
        end

        RESULT_WAIT: begin
          if (readout_valid) begin
            fac_ce <= 1'b1;
            fac_we <= 1'b1;
            fac_addr <= result_address;
            fac_wd <= {{8{readout_re[23]}}, readout_re, {8{readout_im[23]}}, readout_im};
            if (phase == BACK) begin
              tap_we <= 1'b1;
              tap_idx <= row;
              tap_re <= readout_re;
              tap_im <= readout_im;
            end
            state <= (phase == FORWARD) ? READ_W : NEXT;
          end
        end

        READ_W: begin
          state <= W_WAIT;
        end

        W_WAIT: begin
          if (readout_valid) begin
            fac_ce <= 1'b1;
            fac_we <= 1'b1;
            fac_addr <= FAC_W + 8'(row);
            fac_wd <= {{8{readout_re[23]}}, readout_re, {8{readout_im[23]}}, readout_im};
            state <= NEXT;
          end
        end

        NEXT: begin
          state <= ENTRY;
          case (phase)
            CHOLESKY: begin
              if (row != 4'd11) begin
                row <= row + 4'd1;
              end else if (column != 4'd11) begin
                column <= column + 4'd1;
                row <= column + 4'd1;
              end else begin
                phase <= FORWARD;
                row <= '0;
              end
            end
            FORWARD: begin
              if (row != 4'd11) begin
                row <= row + 4'd1;
              end else begin
                phase <= BACK;
                row <= 4'd11;
              end
            end
            default: begin
              if (row != 4'd0) begin
                row <= row - 4'd1;
              end else begin
                done <= 1'b1;
                state <= IDLE;
              end
            end
          endcase
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
