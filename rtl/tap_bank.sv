// Active and shadow taps of the streaming estimate.
// The solver and software write the shadow bank. A swap pulse in the boundary strobe's cycle S
// copies the shadow bank into the active bank at the end of S+7, just before the array first
// reads the taps of that strobe, so strobes from the boundary on use the new taps. Each bank
// is clocked only in the cycles that can change it: the shadow bank at reset and at a write,
// the active bank at reset and at a copy.
module tap_bank
  import im2c_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                test_enable,

  input  logic                                sol_tap_we,
  input  logic [TAP_INDEX_WIDTH-1:0]          sol_tap_idx,
  input  logic [TAP_WIDTH-1:0]                sol_tap_re,
  input  logic [TAP_WIDTH-1:0]                sol_tap_im,

  input  logic                                sw_tap_we,
  input  logic [TAP_INDEX_WIDTH-1:0]          sw_tap_idx,
  input  logic [TAP_WIDTH-1:0]                sw_tap_re,
  input  logic [TAP_WIDTH-1:0]                sw_tap_im,

  input  logic                                swap_at_strobe,
  output logic                                swap_busy,

  output logic [NUM_TAPS-1:0][TAP_WIDTH-1:0]  active_re,
  output logic [NUM_TAPS-1:0][TAP_WIDTH-1:0]  active_im,
  output logic [NUM_TAPS-1:0][TAP_WIDTH-1:0]  shadow_re,
  output logic [NUM_TAPS-1:0][TAP_WIDTH-1:0]  shadow_im
);

  // swap alignment
  logic [SWAP_DELAY:1] swap_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_stage <= '0;
    end else begin
      swap_stage <= {swap_stage[SWAP_DELAY-1:1], swap_at_strobe};
    end
  end

  // A shadow write while a swap is on its way would reach the active bank as well.
  assign swap_busy = |swap_stage;

  // shadow bank, the solver before software
  logic shadow_clk;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (rst | sol_tap_we | sw_tap_we),
    .test_enable (test_enable),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow_re <= '0;
      shadow_im <= '0;
    end else if (sol_tap_we) begin
      if (sol_tap_idx < TAP_INDEX_WIDTH'(NUM_TAPS)) begin
        shadow_re[sol_tap_idx] <= sol_tap_re;
        shadow_im[sol_tap_idx] <= sol_tap_im;
      end
    end else if (sw_tap_we) begin
      if (sw_tap_idx < TAP_INDEX_WIDTH'(NUM_TAPS)) begin
        shadow_re[sw_tap_idx] <= sw_tap_re;
        shadow_im[sw_tap_idx] <= sw_tap_im;
      end
    end
  end

  // active bank clock
  // The copy reads the shadow bank only while shadow writes are refused, so the gated flops
  // never sample a value that changes on the same edge.
  logic active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (rst | swap_stage[SWAP_DELAY]),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  // active bank
  // The copy condition stays on the flops as well, so the bank keeps its function wherever
  // the gate is taken as a plain clock buffer.
  always_ff @(posedge active_clk) begin
    if (rst) begin
      active_re <= '0;
      active_im <= '0;
    end else if (swap_stage[SWAP_DELAY]) begin
      active_re <= shadow_re;
      active_im <= shadow_im;
    end
  end

endmodule
