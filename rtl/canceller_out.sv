// Output stage: transport of the receive word east, subtraction of the
// estimate and the uplink output register. A word read at R is in the FIFO
// read register in R+1, at the subtractor input in R+3, and on the ul_* ports
// in R+5. The last two estimates are held with the low bits of their strobe
// numbers, and each word takes the one of the strobe that read it, or the
// latest when its own has not arrived yet.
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
  input  logic [3:0]  word_tag,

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

  // estimate registers
  // Every strobe gives exactly one est_valid, in order, and both counts clear
  // with the core reset, so counting est_valid gives the strobe number.
  logic [3:0]         estimate_count;
  logic signed [15:0] latest_i;
  logic signed [15:0] latest_q;
  logic [3:0]         latest_tag;
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic [3:0]         previous_tag;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      estimate_count <= '0;
      latest_i <= '0;
      latest_q <= '0;
      latest_tag <= '0;
      previous_i <= '0;
      previous_q <= '0;
      previous_tag <= '0;
    end else if (est_valid) begin
      estimate_count <= estimate_count + 4'd1;
      latest_i <= est_i;
      latest_q <= est_q;
      latest_tag <= estimate_count;
      previous_i <= latest_i;
      previous_q <= latest_q;
      previous_tag <= latest_tag;
    end
  end

  // transport east, two stages
  logic        near_valid;
  logic [32:0] near_word;
  logic        near_uncancelled;
  logic [3:0]  near_tag;
  logic        far_valid;
  logic [32:0] far_word;
  logic        far_uncancelled;
  logic [3:0]  far_tag;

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
    near_tag <= word_tag;
    far_word <= near_word;
    far_uncancelled <= near_uncancelled;
    far_tag <= near_tag;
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

  logic               use_previous;

  assign subtract = cancel_en & !far_uncancelled;
  assign use_previous = far_tag != latest_tag && far_tag == previous_tag;
  assign y_i = far_word[32:17];
  assign y_q = far_word[16:1];
  assign d_i = !subtract ? 16'sd0 : use_previous ? previous_i : latest_i;
  assign d_q = !subtract ? 16'sd0 : use_previous ? previous_q : latest_q;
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
