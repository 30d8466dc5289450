// Base regressors of each strobe from one shared complex multiplier.
// For an accepted sample the multiplier is issued in S, S+1, S+2 and S+3 with x1 conj(x2),
// x1 conj(x1), x2 conj(x2) and then the rounded cross product times the NCO output. Each issue
// takes three stages (half products, signed sum, rounding), so the rounded cross product is back
// in S+3 just in time for the last issue. A substitute strobe issues nothing and yields a zero word.
module regressor_builder
  import im2c_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  input  logic                           strobe,
  input  logic                           strobe_sub,
  input  logic signed [SAMPLE_WIDTH-1:0] x1_i,
  input  logic signed [SAMPLE_WIDTH-1:0] x1_q,
  input  logic signed [SAMPLE_WIDTH-1:0] x2_i,
  input  logic signed [SAMPLE_WIDTH-1:0] x2_q,
  input  logic [PHASE_WIDTH-1:0]         nco_freq,

  output logic                           base_valid,
  output logic [BASE_WIDTH-1:0]          base_word,
  output logic [TAG_WIDTH-1:0]           base_tag
);

  // NCO
  logic signed [SAMPLE_WIDTH-1:0] nco_cos;
  logic signed [SAMPLE_WIDTH-1:0] nco_sin;

  nco u_nco (
    .clk      (clk),
    .rst      (rst),
    .strobe   (strobe),
    .nco_freq (nco_freq),
    .nco_cos  (nco_cos),
    .nco_sin  (nco_sin)
  );

  // strobe kind by cycle after S
  logic       issue_first;
  logic [6:1] valid_stage;
  logic [6:1] sub_stage;

  assign issue_first = strobe & !strobe_sub;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
      sub_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[5:1], issue_first};
      sub_stage <= {sub_stage[5:1], strobe & strobe_sub};
    end
  end

  // Issues of one sample occupy S to S+3, and accepted samples are at least 4 cycles apart.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(issue_first && (valid_stage[1] || valid_stage[2] || valid_stage[3])));
    end
  end

  // operand select
  logic signed [SAMPLE_WIDTH-1:0] product_re;
  logic signed [SAMPLE_WIDTH-1:0] product_im;

  logic signed [SAMPLE_WIDTH-1:0] op_xr;
  logic signed [SAMPLE_WIDTH-1:0] op_xi;
  logic signed [SAMPLE_WIDTH-1:0] op_yr;
  logic signed [SAMPLE_WIDTH-1:0] op_yi;
  logic                           op_conj;

  always_comb begin
    if (valid_stage[3]) begin
      op_xr = product_re;
      op_xi = product_im;
      op_yr = nco_cos;
      op_yi = nco_sin;
      op_conj = 1'b0;
    end else if (valid_stage[2]) begin
      op_xr = x2_i;
      op_xi = x2_q;
      op_yr = x2_i;
      op_yi = x2_q;
      op_conj = 1'b1;
    end else if (valid_stage[1]) begin
      op_xr = x1_i;
      op_xi = x1_q;
      op_yr = x1_i;
      op_yi = x1_q;
      op_conj = 1'b1;
    end else begin
      op_xr = x1_i;
      op_xi = x1_q;
      op_yr = x2_i;
      op_yi = x2_q;
      op_conj = 1'b1;
    end
  end

  // stage 1: half products, y split into a signed upper and an unsigned lower byte
  logic signed [24:0] rr_low;
  logic signed [23:0] rr_high;
  logic signed [24:0] ii_low;
  logic signed [23:0] ii_high;
  logic signed [24:0] ri_low;
  logic signed [23:0] ri_high;
  logic signed [24:0] ir_low;
  logic signed [23:0] ir_high;
  logic               negate_ii;
  logic               negate_ri;
  logic               round15_1;

  always_ff @(posedge clk) begin
    rr_low <= op_xr * $signed({1'b0, op_yr[7:0]});
    rr_high <= op_xr * $signed(op_yr[15:8]);
    ii_low <= op_xi * $signed({1'b0, op_yi[7:0]});
    ii_high <= op_xi * $signed(op_yi[15:8]);
    ri_low <= op_xr * $signed({1'b0, op_yi[7:0]});
    ri_high <= op_xr * $signed(op_yi[15:8]);
    ir_low <= op_xi * $signed({1'b0, op_yr[7:0]});
    ir_high <= op_xi * $signed(op_yr[15:8]);
    negate_ii <= !op_conj;
    negate_ri <= op_conj;
    round15_1 <= !op_conj;
  end

  // stage 2: signed sums, a negated term is inverted with two carries added
  logic signed [32:0] mask_ii;
  logic signed [32:0] mask_ri;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic               round15_2;

  assign mask_ii = {33{negate_ii}};
  assign mask_ri = {33{negate_ri}};

  always_ff @(posedge clk) begin
    sum_re <= 33'(rr_low) + (33'(rr_high) <<< 8) + (33'(ii_low) ^ mask_ii) + ((33'(ii_high) <<< 8) ^ mask_ii) + 33'({negate_ii, 1'b0});
    sum_im <= 33'(ir_low) + (33'(ir_high) <<< 8) + (33'(ri_low) ^ mask_ri) + ((33'(ri_high) <<< 8) ^ mask_ri) + 33'({negate_ri, 1'b0});
    round15_2 <= round15_1;
  end

  // stage 3: round half up by 2^16, or 2^15 for the rotation, and saturate
  logic signed [33:0] rounded_re;
  logic signed [33:0] rounded_im;
  logic signed [18:0] scaled_re;
  logic signed [18:0] scaled_im;

  assign rounded_re = 34'(sum_re) + (round15_2 ? 34'sd16384 : 34'sd32768);
  assign rounded_im = 34'(sum_im) + (round15_2 ? 34'sd16384 : 34'sd32768);
  assign scaled_re = 19'(round15_2 ? rounded_re >>> 15 : rounded_re >>> 16);
  assign scaled_im = 19'(round15_2 ? rounded_im >>> 15 : rounded_im >>> 16);

  always_ff @(posedge clk) begin
    product_re <= saturate(scaled_re);
    product_im <= saturate(scaled_im);
  end

  function automatic logic signed [SAMPLE_WIDTH-1:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -19'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[SAMPLE_WIDTH-1:0];
    end
  endfunction

  // base word assembly
  logic signed [SAMPLE_WIDTH-1:0] a_hold;
  logic signed [SAMPLE_WIDTH-1:0] b_hold;
  logic [TAG_WIDTH-1:0]           tag_count;

  always_ff @(posedge clk) begin
    if (valid_stage[4]) begin
      a_hold <= product_re;
    end
    if (valid_stage[5]) begin
      b_hold <= product_re;
    end
  end

  // Words leave in strobe order, so counting them gives the strobe's strobe_count.
  always_ff @(posedge clk) begin
    if (rst) begin
      base_valid <= 1'b0;
      base_word <= '0;
      base_tag <= '0;
      tag_count <= '0;
    end else begin
      base_valid <= valid_stage[6] | sub_stage[6];
      if (valid_stage[6]) begin
        base_word <= {a_hold, b_hold, product_re, product_im};
      end else if (sub_stage[6]) begin
        base_word <= '0;
      end
      if (valid_stage[6] || sub_stage[6]) begin
        base_tag <= tag_count;
        tag_count <= tag_count + 1'b1;
      end
    end
  end

endmodule
