// The shared multiply-accumulate array and the streaming estimate.
// Base words enter a four-deep delay line in S+7. Units 0 to 3 then take the three regressors of
// delay k, with taps 3k to 3k+2, in the reserved issue cycles S+8 to S+10, and every other cycle is
// free for the background port. The four streaming accumulators and the rounding constant are reduced
// to a carry-save pair, whose sum is shifted and saturated into the estimate that leaves with
// est_valid in S+17. Units from 4 on serve the background only.
module cmac_array
  import im2c_pkg::*;
#(
  parameter int NUM_UNITS = 4
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    test_enable,

  input  logic                                    strobe,
  input  logic                                    base_valid,
  input  logic [BASE_WIDTH-1:0]                   base_word,
  input  logic [NUM_TAPS-1:0][TAP_WIDTH-1:0]      tap_re,
  input  logic [NUM_TAPS-1:0][TAP_WIDTH-1:0]      tap_im,
  input  logic                                    cancel_en,

  output logic                                    est_valid,
  output logic signed [SAMPLE_WIDTH-1:0]          est_i,
  output logic signed [SAMPLE_WIDTH-1:0]          est_q,

  output logic [4:0]                              bg_free_ahead,
  input  logic [NUM_UNITS-1:0]                    bg_issue,
  input  logic [NUM_UNITS-1:0]                    bg_conj,
  input  logic [NUM_UNITS-1:0]                    bg_neg,
  input  logic [NUM_UNITS-1:0]                    bg_clear,
  input  logic [NUM_UNITS-1:0][TAP_WIDTH-1:0]     bg_xr,
  input  logic [NUM_UNITS-1:0][TAP_WIDTH-1:0]     bg_xi,
  input  logic [NUM_UNITS-1:0][TAP_WIDTH-1:0]     bg_yr,
  input  logic [NUM_UNITS-1:0][TAP_WIDTH-1:0]     bg_yi,
  output logic [NUM_UNITS-1:0][ACC_WIDTH-1:0]     bg_acc_re,
  output logic [NUM_UNITS-1:0][ACC_WIDTH-1:0]     bg_acc_im
);

  localparam int LAST_STAGE = EST_OFFSET - 1;

  // strobe history, strobe_stage[k] is the strobe of cycle t-k
  logic [LAST_STAGE:1] strobe_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_stage <= '0;
    end else begin
      strobe_stage <= {strobe_stage[LAST_STAGE-1:1], strobe};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (base_valid == strobe_stage[BASE_OFFSET]);
    end
  end

  // reserved issue cycles
  logic [RESERVED_CYCLES-1:0] slot;
  logic                       reserved;

  assign slot = strobe_stage[RESERVED_OFFSET +: RESERVED_CYCLES];
  assign reserved = |slot;

  for (genvar ahead = 0; ahead < 5; ahead++) begin : g_free_ahead
    assign bg_free_ahead[ahead] = !(|strobe_stage[RESERVED_OFFSET - ahead +: RESERVED_CYCLES]);
  end

  // regressor delay line, newest first
  logic [NUM_DELAYS-1:0][BASE_WIDTH-1:0] delay_line;
  logic                                  delay_clk;

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (rst || base_valid),
    .test_enable (test_enable),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (rst) begin
      delay_line <= '0;
    end else if (base_valid) begin
      delay_line <= {delay_line[NUM_DELAYS-2:0], base_word};
    end
  end

  // units
  logic [NUM_UNITS-1:0][ACC_WIDTH-1:0] stream_acc_re;
  logic [NUM_UNITS-1:0][ACC_WIDTH-1:0] stream_acc_im;

  for (genvar unit = 0; unit < NUM_UNITS; unit++) begin : g_unit
    logic                        op_valid;
    logic                        op_stream;
    logic                        op_clear;
    logic                        op_conj;
    logic                        op_neg;
    logic signed [TAP_WIDTH-1:0] op_xr;
    logic signed [TAP_WIDTH-1:0] op_xi;
    logic signed [TAP_WIDTH-1:0] op_yr;
    logic signed [TAP_WIDTH-1:0] op_yi;

    if (unit < NUM_DELAYS) begin : g_streaming
      logic signed [SAMPLE_WIDTH-1:0] phi_a;
      logic signed [SAMPLE_WIDTH-1:0] phi_b;
      logic signed [SAMPLE_WIDTH-1:0] phi_cr;
      logic signed [SAMPLE_WIDTH-1:0] phi_ci;

      assign {phi_a, phi_b, phi_cr, phi_ci} = delay_line[unit];

      always_comb begin
        op_valid = 1'b1;
        op_stream = 1'b1;
        op_clear = 1'b0;
        op_conj = 1'b0;
        op_neg = 1'b0;
        op_yi = '0;
        if (slot[0]) begin
          op_clear = 1'b1;
          op_xr = tap_re[3 * unit];
          op_xi = tap_im[3 * unit];
          op_yr = TAP_WIDTH'(phi_a);
        end else if (slot[1]) begin
          op_xr = tap_re[3 * unit + 1];
          op_xi = tap_im[3 * unit + 1];
          op_yr = TAP_WIDTH'(phi_b);
        end else if (slot[2]) begin
          op_xr = tap_re[3 * unit + 2];
          op_xi = tap_im[3 * unit + 2];
          op_yr = TAP_WIDTH'(phi_cr);
          op_yi = TAP_WIDTH'(phi_ci);
        end else begin
          op_valid = bg_issue[unit];
          op_stream = 1'b0;
          op_clear = bg_clear[unit];
          op_conj = bg_conj[unit];
          op_neg = bg_neg[unit];
          op_xr = bg_xr[unit];
          op_xi = bg_xi[unit];
          op_yr = bg_yr[unit];
          op_yi = bg_yi[unit];
        end
      end

      // The scheduler issues background work only where bg_free_ahead showed a free cycle.
      always_ff @(posedge clk) begin
        if (!rst) begin
          assert (!(bg_issue[unit] && reserved));
        end
      end
    end else begin : g_background
      assign op_valid = bg_issue[unit];
      assign op_stream = 1'b0;
      assign op_clear = bg_clear[unit];
      assign op_conj = bg_conj[unit];
      assign op_neg = bg_neg[unit];
      assign op_xr = bg_xr[unit];
      assign op_xi = bg_xi[unit];
      assign op_yr = bg_yr[unit];
      assign op_yi = bg_yi[unit];
    end

    cmac #(
      .STREAMING (unit < NUM_DELAYS)
    ) u_cmac (
      .clk           (clk),
      .rst           (rst),
      .test_enable   (test_enable),
      .op_valid      (op_valid),
      .op_stream     (op_stream),
      .op_clear      (op_clear),
      .op_conj       (op_conj),
      .op_neg        (op_neg),
      .op_xr         (op_xr),
      .op_xi         (op_xi),
      .op_yr         (op_yr),
      .op_yi         (op_yi),
      .stream_acc_re (stream_acc_re[unit]),
      .stream_acc_im (stream_acc_im[unit]),
      .bg_acc_re     (bg_acc_re[unit]),
      .bg_acc_im     (bg_acc_im[unit])
    );
  end

  // carry-save reduction of the units and the rounding constant
  // The units sit apart on the die, so the stage after their accumulators holds only three
  // full-adder levels and leaves the wires most of the cycle. The carry-propagate add follows.
  localparam logic [ACC_WIDTH-1:0] ROUND_HALF = ACC_WIDTH'(1) << 15;

  logic [ACC_WIDTH-1:0] first_sum_re;
  logic [ACC_WIDTH-1:0] first_carry_re;
  logic [ACC_WIDTH-1:0] second_sum_re;
  logic [ACC_WIDTH-1:0] second_carry_re;
  logic [ACC_WIDTH-1:0] first_sum_im;
  logic [ACC_WIDTH-1:0] first_carry_im;
  logic [ACC_WIDTH-1:0] second_sum_im;
  logic [ACC_WIDTH-1:0] second_carry_im;
  logic [ACC_WIDTH-1:0] tree_sum_re;
  logic [ACC_WIDTH-1:0] tree_carry_re;
  logic [ACC_WIDTH-1:0] tree_sum_im;
  logic [ACC_WIDTH-1:0] tree_carry_im;

  assign {first_carry_re, first_sum_re} = carry_save(stream_acc_re[0], stream_acc_re[1], stream_acc_re[2]);
  assign {second_carry_re, second_sum_re} = carry_save(first_sum_re, first_carry_re, stream_acc_re[3]);
  assign {first_carry_im, first_sum_im} = carry_save(stream_acc_im[0], stream_acc_im[1], stream_acc_im[2]);
  assign {second_carry_im, second_sum_im} = carry_save(first_sum_im, first_carry_im, stream_acc_im[3]);

  logic tree_clk;

  clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (strobe_stage[EST_OFFSET - 2]),
    .test_enable (test_enable),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    if (strobe_stage[EST_OFFSET - 2]) begin
      {tree_carry_re, tree_sum_re} <= carry_save(second_sum_re, second_carry_re, ROUND_HALF);
      {tree_carry_im, tree_sum_im} <= carry_save(second_sum_im, second_carry_im, ROUND_HALF);
    end
  end

  // final sum, shift by 16 and saturate
  logic signed [ACC_WIDTH-1:0] total_re;
  logic signed [ACC_WIDTH-1:0] total_im;

  assign total_re = tree_sum_re + tree_carry_re;
  assign total_im = tree_sum_im + tree_carry_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid <= 1'b0;
      est_i <= '0;
      est_q <= '0;
    end else begin
      est_valid <= strobe_stage[LAST_STAGE];
      if (strobe_stage[LAST_STAGE]) begin
        est_i <= cancel_en ? saturate(total_re[ACC_WIDTH-1:16]) : '0;
        est_q <= cancel_en ? saturate(total_im[ACC_WIDTH-1:16]) : '0;
      end
    end
  end

  function automatic logic [2*ACC_WIDTH-1:0] carry_save(input logic [ACC_WIDTH-1:0] a, input logic [ACC_WIDTH-1:0] b,
                                                         input logic [ACC_WIDTH-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic signed [SAMPLE_WIDTH-1:0] saturate(input logic signed [ACC_WIDTH-17:0] value);
    if (value > 32'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -32'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[SAMPLE_WIDTH-1:0];
    end
  endfunction

endmodule
