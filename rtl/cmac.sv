// Complex multiply-accumulate unit of the array, 24x24-bit signed operands.
// Operands are registered in the issue cycle. Each real product is formed against the three bytes of
// y, the bytes are summed into full products one stage later, and the signed complex combine follows in
// a third stage. The product then enters either the streaming or the background accumulator pair,
// which are separate registers. Each stage is clocked only behind a valid operation, and each
// accumulator pair only when a product of its kind arrives.
module cmac
  import im2c_pkg::*;
#(
  parameter bit STREAMING = 1'b1
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,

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

  // Each stage is clocked only when the stage before holds a valid operation. The
  // registers of stages 1 to 3 have no enable of their own. Held between operations,
  // they give the same products as registers clocked in every cycle.
  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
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

  // stage 1: partial products against y = y[23:16] * 2^16 + y[15:8] * 2^8 + y[7:0]
  logic signed [31:0] rr_part [3];
  logic signed [31:0] ii_part [3];
  logic signed [31:0] ri_part [3];
  logic signed [31:0] ir_part [3];
  logic               valid_1;
  logic               stream_1;
  logic               clear_1;
  logic               conj_1;
  logic               neg_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  logic stage_1_clk;

  clock_gate u_stage_1_gate (
    .clk         (clk),
    .enable      (valid_0),
    .test_enable (test_enable),
    .gated_clk   (stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    rr_part[0] <= xr * $signed({1'b0, yr[7:0]});
    rr_part[1] <= xr * $signed({1'b0, yr[15:8]});
    rr_part[2] <= xr * $signed(yr[23:16]);
    ii_part[0] <= xi * $signed({1'b0, yi[7:0]});
    ii_part[1] <= xi * $signed({1'b0, yi[15:8]});
    ii_part[2] <= xi * $signed(yi[23:16]);
    ri_part[0] <= xr * $signed({1'b0, yi[7:0]});
    ri_part[1] <= xr * $signed({1'b0, yi[15:8]});
    ri_part[2] <= xr * $signed(yi[23:16]);
    ir_part[0] <= xi * $signed({1'b0, yr[7:0]});
    ir_part[1] <= xi * $signed({1'b0, yr[15:8]});
    ir_part[2] <= xi * $signed(yr[23:16]);
    stream_1 <= stream_0;
    clear_1 <= clear_0;
    conj_1 <= conj_0;
    neg_1 <= neg_0;
  end

  // stage 2: full real products
  logic signed [ACC_WIDTH-1:0] rr;
  logic signed [ACC_WIDTH-1:0] ii;
  logic signed [ACC_WIDTH-1:0] ri;
  logic signed [ACC_WIDTH-1:0] ir;
  logic                        valid_2;
  logic                        stream_2;
  logic                        clear_2;
  logic                        negate_rr;
  logic                        negate_ii;
  logic                        negate_ri;
  logic                        negate_ir;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  logic stage_2_clk;

  clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (test_enable),
    .gated_clk   (stage_2_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    rr <= 48'(rr_part[0]) + (48'(rr_part[1]) <<< 8) + (48'(rr_part[2]) <<< 16);
    ii <= 48'(ii_part[0]) + (48'(ii_part[1]) <<< 8) + (48'(ii_part[2]) <<< 16);
    ri <= 48'(ri_part[0]) + (48'(ri_part[1]) <<< 8) + (48'(ri_part[2]) <<< 16);
    ir <= 48'(ir_part[0]) + (48'(ir_part[1]) <<< 8) + (48'(ir_part[2]) <<< 16);
    stream_2 <= stream_1;
    clear_2 <= clear_1;
    negate_rr <= neg_1;
    negate_ii <= !(conj_1 ^ neg_1);
    negate_ri <= neg_1;
    negate_ir <= conj_1 ^ neg_1;
  end

  // stage 3: complex combine, a negated term is inverted with two carries added
  logic signed [ACC_WIDTH-1:0] mask_rr;
  logic signed [ACC_WIDTH-1:0] mask_ii;
  logic signed [ACC_WIDTH-1:0] mask_ri;
  logic signed [ACC_WIDTH-1:0] mask_ir;
  logic signed [ACC_WIDTH-1:0] product_re;
  logic signed [ACC_WIDTH-1:0] product_im;
  logic                        valid_3;
  logic                        stream_3;
  logic                        clear_3;

  assign mask_rr = {ACC_WIDTH{negate_rr}};
  assign mask_ii = {ACC_WIDTH{negate_ii}};
  assign mask_ri = {ACC_WIDTH{negate_ri}};
  assign mask_ir = {ACC_WIDTH{negate_ir}};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  logic stage_3_clk;

  clock_gate u_stage_3_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (test_enable),
    .gated_clk   (stage_3_clk)
  );

  always_ff @(posedge stage_3_clk) begin
    product_re <= (rr ^ mask_rr) + (ii ^ mask_ii) + 48'({negate_rr & negate_ii, negate_rr ^ negate_ii});
    product_im <= (ri ^ mask_ri) + (ir ^ mask_ir) + 48'({negate_ri & negate_ir, negate_ri ^ negate_ir});
    stream_3 <= stream_2;
    clear_3 <= clear_2;
  end

  // stage 4: accumulate
  logic bg_write;
  logic bg_clk;

  assign bg_write = valid_3 && !stream_3;

  clock_gate u_bg_gate (
    .clk         (clk),
    .enable      (bg_write),
    .test_enable (test_enable),
    .gated_clk   (bg_clk)
  );

  always_ff @(posedge bg_clk) begin
    if (bg_write) begin
      if (clear_3) begin
        bg_acc_re <= product_re;
        bg_acc_im <= product_im;
      end else begin
        bg_acc_re <= bg_acc_re + product_re;
        bg_acc_im <= bg_acc_im + product_im;
      end
    end
  end

  if (STREAMING) begin : g_streaming
    logic stream_write;
    logic stream_clk;

    assign stream_write = valid_3 && stream_3;

    clock_gate u_stream_gate (
      .clk         (clk),
      .enable      (stream_write),
      .test_enable (test_enable),
      .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      if (stream_write) begin
        if (clear_3) begin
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
