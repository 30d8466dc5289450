// Accumulator readout: divide by 2^shift, round half up and saturate to 24 bits, in two stages.
module solver_readout #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [47:0]          in_re,
  input  logic [47:0]          in_im,
  input  logic signed [7:0]    in_shift,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [23:0]          out_re,
  output logic [23:0]          out_im,
  output logic [TAG_WIDTH-1:0] out_tag
);

  logic signed [7:0]    shift_clamped;
  logic [6:0]           distance;
  logic signed [72:0]   half_re;
  logic signed [72:0]   half_im;
  logic                 stage_valid;
  logic [TAG_WIDTH-1:0] stage_tag;

  // y = floor(acc * 2^(1 - shift)), so that (y + 1) >> 1 rounds half up
  always_comb begin
    if (in_shift < -8'sd24) begin
      shift_clamped = -8'sd24;
    end else if (in_shift > 8'sd48) begin
      shift_clamped = 8'sd48;
    end else begin
      shift_clamped = in_shift;
    end
    distance = 7'(shift_clamped + 8'sd24);
  end

  always_ff @(posedge clk) begin
    half_re <= $signed({in_re, 25'd0}) >>> distance;
    half_im <= $signed({in_im, 25'd0}) >>> distance;
    stage_tag <= in_tag;
    out_tag <= stage_tag;
  end

  function automatic logic [23:0] round_saturate(input logic signed [72:0] half);
    logic signed [26:0] rounded;
    logic               fits;
    fits = (half[72:25] == {48{half[25]}});
    rounded = ($signed({half[25], half[25:0]}) + 27'sd1) >>> 1;
    if (!fits || rounded > 27'sd8388607 || rounded < -27'sd8388608) begin
      return half[72] ? 24'h800000 : 24'h7FFFFF;
    end
    return rounded[23:0];
  endfunction

  always_ff @(posedge clk) begin
    out_re <= round_saturate(half_re);
    out_im <= round_saturate(half_im);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      out_valid <= stage_valid;
    end
  end

endmodule
