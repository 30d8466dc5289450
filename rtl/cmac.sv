// Complex multiply-accumulate unit of the array, 24x24-bit signed operands.
// Operands are registered in the issue cycle, the four real products are formed as half
// products against the two 12-bit halves of y, and the signed sum of the halves gives the
// 48-bit complex product one stage later. The product then enters either the streaming or the
// background accumulator pair, which are separate registers.
module cmac
  import im2c_pkg::*;
#(
  parameter bit STREAMING = 1'b1
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        op_valid,
  input  logic                        op_stream,
  input  logic                        op_clear,
  input  logic                        op_conj,
  input  logic                        op_neg,
  input  logic signed [TAP_WIDTH-1:0] op_xr,
  input  logic signed [TAP_WIDTH-1:0] op_xi,
  input  logic signed [TAP_WIDTH-1:0] op_yr,
  input  logic signed [TAP_WIDTH-1:0] op_yi,

  output logic signed [ACC_WIDTH-1:0] stream_acc_re,
  output logic signed [ACC_WIDTH-1:0] stream_acc_im,
  output logic signed [ACC_WIDTH-1:0] bg_acc_re,
  output logic signed [ACC_WIDTH-1:0] bg_acc_im
);

  // operand register
  logic                        valid_0;
  logic                        stream_0;
  logic                        clear_0;
  logic                        conj_0;
  logic                        neg_0;
  logic signed [TAP_WIDTH-1:0] xr;
  logic signed [TAP_WIDTH-1:0] xi;
  logic signed [TAP_WIDTH-1:0] yr;
  logic signed [TAP_WIDTH-1:0] yi;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      stream_0 <= op_stream;
      clear_0 <= op_clear;
      conj_0 <= op_conj;
      neg_0 <= op_neg;
      xr <= op_xr;
      xi <= op_xi;
      yr <= op_yr;
      yi <= op_yi;
    end
  end

  // stage 1: half products against y = y_high * 2^12 + y_low
  logic signed [36:0] rr_low;
  logic signed [35:0] rr_high;
  logic signed [36:0] ii_low;
  logic signed [35:0] ii_high;
  logic signed [36:0] ri_low;
  logic signed [35:0] ri_high;
  logic signed [36:0] ir_low;
  logic signed [35:0] ir_high;
  logic               valid_1;
  logic               stream_1;
  logic               clear_1;
  logic               negate_rr;
  logic               negate_ii;
  logic               negate_ri;
  logic               negate_ir;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    rr_low <= xr * $signed({1'b0, yr[11:0]});
    rr_high <= xr * $signed(yr[23:12]);
    ii_low <= xi * $signed({1'b0, yi[11:0]});
    ii_high <= xi * $signed(yi[23:12]);
    ri_low <= xr * $signed({1'b0, yi[11:0]});
    ri_high <= xr * $signed(yi[23:12]);
    ir_low <= xi * $signed({1'b0, yr[11:0]});
    ir_high <= xi * $signed(yr[23:12]);
    stream_1 <= stream_0;
    clear_1 <= clear_0;
    negate_rr <= neg_0;
    negate_ii <= !(conj_0 ^ neg_0);
    negate_ri <= neg_0;
    negate_ir <= conj_0 ^ neg_0;
  end

  // stage 2: signed sum, a negated term is inverted with two carries added
  logic signed [ACC_WIDTH-1:0] mask_rr;
  logic signed [ACC_WIDTH-1:0] mask_ii;
  logic signed [ACC_WIDTH-1:0] mask_ri;
  logic signed [ACC_WIDTH-1:0] mask_ir;
  logic signed [ACC_WIDTH-1:0] product_re;
  logic signed [ACC_WIDTH-1:0] product_im;
  logic                        valid_2;
  logic                        stream_2;
  logic                        clear_2;

  assign mask_rr = {ACC_WIDTH{negate_rr}};
  assign mask_ii = {ACC_WIDTH{negate_ii}};
  assign mask_ri = {ACC_WIDTH{negate_ri}};
  assign mask_ir = {ACC_WIDTH{negate_ir}};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    product_re <= (48'(rr_low) ^ mask_rr) + ((48'(rr_high) <<< 12) ^ mask_rr) + (48'(ii_low) ^ mask_ii) + ((48'(ii_high) <<< 12) ^ mask_ii) + 48'({negate_rr, 1'b0}) + 48'({negate_ii, 1'b0});
    product_im <= (48'(ri_low) ^ mask_ri) + ((48'(ri_high) <<< 12) ^ mask_ri) + (48'(ir_low) ^ mask_ir) + ((48'(ir_high) <<< 12) ^ mask_ir) + 48'({negate_ri, 1'b0}) + 48'({negate_ir, 1'b0});
    stream_2 <= stream_1;
    clear_2 <= clear_1;
  end

  // stage 3: accumulate
  always_ff @(posedge clk) begin
    if (valid_2 && !stream_2) begin
      if (clear_2) begin
        bg_acc_re <= product_re;
        bg_acc_im <= product_im;
      end else begin
        bg_acc_re <= bg_acc_re + product_re;
        bg_acc_im <= bg_acc_im + product_im;
      end
    end
  end

  if (STREAMING) begin : g_streaming
    always_ff @(posedge clk) begin
      if (valid_2 && stream_2) begin
        if (clear_2) begin
          stream_acc_re <= product_re;
          stream_acc_im <= product_im;
        end else begin
          stream_acc_re <= stream_acc_re + product_re;
          stream_acc_im <= stream_acc_im + product_im;
        end
      end
    end
  end else begin : g_background_only
    assign stream_acc_re = '0;
    assign stream_acc_im = '0;
  end

endmodule
