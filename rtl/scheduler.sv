// Update sequence: arm, capture from a snapshot boundary, solve, and swap at a later boundary.
// Boundaries are the strobes of the running stream whose count is a multiple of 1,024 from the
// stream start. The solver gets the array's free slots only while it runs. A software swap and a
// start that meet are taken in order: the swap first, then the capture at the boundary after it.
module scheduler (
  input  logic       clk,
  input  logic       rst,
  input  logic       strobe,
  input  logic [9:0] strobe_count,
  input  logic       running,
  input  logic       stream_start,
  input  logic [9:0] start_tag,
  input  logic       cmd_update_start,
  input  logic       cmd_update_abort,
  input  logic       cmd_swap_taps,
  input  logic       auto_update,
  input  logic [4:0] bg_free_ahead,
  output logic [4:0] grant_ahead,
  output logic       capture_start,
  output logic [9:0] capture_tag,
  output logic       capture_stop,
  input  logic       capture_done,
  input  logic       capture_error,
  output logic       solve_start,
  output logic       solve_stop,
  input  logic       solve_done,
  input  logic       solve_fail,
  output logic       swap_at_strobe,
  output logic       update_busy,
  output logic       swap_pending,
  output logic       update_done,
  output logic       update_aborted
);

  typedef enum logic [2:0] {IDLE, ARMED, CAPTURE, SOLVE, SWAP} state_t;

  state_t state;
  logic   boundary;
  logic   software_swap;
  logic   start_after_swap;
  logic   capture_abort;

  assign boundary = strobe && running && (strobe_count == start_tag);
  assign swap_at_strobe = boundary && swap_pending;
  assign update_busy = (state == ARMED) || (state == CAPTURE) || (state == SOLVE);
  assign swap_pending = (state == SWAP) || software_swap;
  assign grant_ahead = (state == SOLVE) ? bg_free_ahead : 5'd0;

  // a restart of the stream breaks the pairing of a capture
  assign capture_abort = cmd_update_abort || stream_start || !running || capture_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      software_swap <= 1'b0;
      start_after_swap <= 1'b0;
      capture_start <= 1'b0;
      capture_tag <= '0;
      capture_stop <= 1'b0;
      solve_start <= 1'b0;
      solve_stop <= 1'b0;
      update_done <= 1'b0;
      update_aborted <= 1'b0;
    end else begin
      capture_start <= 1'b0;
      capture_stop <= 1'b0;
      solve_start <= 1'b0;
      solve_stop <= 1'b0;
      update_done <= 1'b0;
      update_aborted <= 1'b0;

      case (state)
        IDLE: begin
          if (boundary && software_swap) begin
            software_swap <= 1'b0;
            start_after_swap <= 1'b0;
            if (start_after_swap || cmd_update_start) begin
              state <= ARMED;
            end
          end else begin
            if (cmd_swap_taps) begin
              software_swap <= 1'b1;
            end
            if (cmd_update_start) begin
              if (software_swap || cmd_swap_taps) begin
                start_after_swap <= 1'b1;
              end else begin
                state <= ARMED;
              end
            end
          end
        end

        ARMED: begin
          if (cmd_update_abort) begin
            update_aborted <= 1'b1;
            state <= IDLE;
          end else if (boundary) begin
            capture_start <= 1'b1;
            capture_tag <= strobe_count;
            state <= CAPTURE;
          end
        end

        CAPTURE: begin
          if (capture_abort) begin
            capture_stop <= 1'b1;
            update_aborted <= 1'b1;
            state <= IDLE;
          end else if (capture_done) begin
            solve_start <= 1'b1;
            state <= SOLVE;
          end
        end

        SOLVE: begin
          if (cmd_update_abort) begin
            solve_stop <= 1'b1;
            update_aborted <= 1'b1;
            state <= IDLE;
          end else if (solve_fail) begin
            update_aborted <= 1'b1;
            state <= IDLE;
          end else if (solve_done) begin
            state <= SWAP;
          end
        end

        SWAP: begin
          if (cmd_update_start) begin
            start_after_swap <= 1'b1;
          end
          if (boundary) begin
            update_done <= 1'b1;
            start_after_swap <= 1'b0;
            state <= (auto_update || start_after_swap || cmd_update_start) ? ARMED : IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
