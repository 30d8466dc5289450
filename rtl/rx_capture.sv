// Receive lane capture: I on the rising edge of rx_fclk, Q on the falling edge
module rx_capture (
  input  logic        rx_fclk,
  input  logic [15:0] rx_data,
  input  logic        rx_frame,
  output logic [15:0] capture_i,
  output logic [15:0] capture_q,
  output logic        capture_frame
);

  logic [15:0] rise_data;
  logic        rise_frame;
  logic [15:0] fall_data;
  logic        fall_frame;

  always_ff @(posedge rx_fclk) begin
    rise_data <= rx_data;
    rise_frame <= rx_frame;
  end

  // falling-edge flops, first in the rx_fclk scan chain
  always_ff @(negedge rx_fclk) begin
    fall_data <= rx_data;
    fall_frame <= rx_frame;
  end

  assign capture_i = rise_data;
  assign capture_q = fall_data;
  assign capture_frame = rise_frame & fall_frame;

endmodule
