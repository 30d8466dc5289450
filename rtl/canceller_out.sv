// Output stage: transport of the receive word east, subtraction of the
// estimate and the uplink output register. A word read at R is in the FIFO
// read register in R+1, at the subtractor input in R+3, and on the ul_* ports
// in R+5. The estimate of a strobe is loaded from est_valid and holds until
// the next strobe's estimate replaces it.
module canceller_out (
  input  logic        clk_core,
  input  logic        rst,
  input  logic        cancel_en,

  input  logic        est_valid,
  input  logic [15:0] est_i,
  input  logic [15:0] est_q,

  input  logic        word_valid,
  input  logic [32:0] word,
  input  logic        word_uncancelled,

  output logic [15:0] ul_i,
  output logic [15:0] ul_q,
  output logic        ul_valid,
  output logic        ul_frame
);

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // estimate register
  logic signed [15:0] estimate_i;
  logic signed [15:0] estimate_q;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      estimate_i <= '0;
      estimate_q <= '0;
    end else if (est_valid) begin
      estimate_i <= est_i;
      estimate_q <= est_q;
    end
  end

  // transport east, two stages
  logic        near_valid;
  logic [32:0] near_word;
  logic        near_uncancelled;
  logic        far_valid;
  logic [32:0] far_word;
  logic        far_uncancelled;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      near_valid <= 1'b0;
      far_valid <= 1'b0;
    end else begin
      near_valid <= word_valid;
      far_valid <= near_valid;
    end
    near_word <= word;
    near_uncancelled <= word_uncancelled;
    far_word <= near_word;
    far_uncancelled <= near_uncancelled;
  end

  // subtract and saturate
  logic               subtract;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [15:0] d_i;
  logic signed [15:0] d_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic               result_valid;
  logic [15:0]        result_i;
  logic [15:0]        result_q;
  logic               result_frame;

  assign subtract = cancel_en & !far_uncancelled;
  assign y_i = far_word[32:17];
  assign y_q = far_word[16:1];
  assign d_i = subtract ? estimate_i : 16'sd0;
  assign d_q = subtract ? estimate_q : 16'sd0;
  assign difference_i = {y_i[15], y_i} - {d_i[15], d_i};
  assign difference_q = {y_q[15], y_q} - {d_q[15], d_q};

  always_ff @(posedge clk_core) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= far_valid;
    end
    result_i <= saturate(difference_i);
    result_q <= saturate(difference_q);
    result_frame <= far_word[0];
  end

  // output register
  always_ff @(posedge clk_core) begin
    if (rst) begin
      ul_valid <= 1'b0;
      ul_i <= '0;
      ul_q <= '0;
      ul_frame <= 1'b0;
    end else begin
      ul_valid <= result_valid;
      if (result_valid) begin
        ul_i <= result_i;
        ul_q <= result_q;
        ul_frame <= result_frame;
      end
    end
  end

endmodule
