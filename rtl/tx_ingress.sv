// Transmit reference input and the sample strobe.
// The TX ports are registered at the pins and the strobe decision is taken two cycles later,
// so a sample at the ports in cycle P gives its strobe in P + 3. An offered sample is accepted
// unless it comes too close to the last accepted one or to a substitute strobe, and a tick
// accumulator makes substitute strobes at 3125/768 cycles while no sample is accepted.
module tx_ingress
  import im2c_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  input  logic signed [SAMPLE_WIDTH-1:0] tx0_i,
  input  logic signed [SAMPLE_WIDTH-1:0] tx0_q,
  input  logic                           tx0_valid,
  input  logic signed [SAMPLE_WIDTH-1:0] tx1_i,
  input  logic signed [SAMPLE_WIDTH-1:0] tx1_q,
  input  logic                           tx1_valid,

  output logic                           strobe,
  output logic                           strobe_sub,
  output logic                           strobe_first_after_sub,
  output logic [TAG_WIDTH-1:0]           strobe_count,
  output logic                           tx_drop,

  output logic signed [SAMPLE_WIDTH-1:0] x1_i,
  output logic signed [SAMPLE_WIDTH-1:0] x1_q,
  output logic signed [SAMPLE_WIDTH-1:0] x2_i,
  output logic signed [SAMPLE_WIDTH-1:0] x2_q
);

  // pin registers
  logic                           pin_valid0;
  logic                           pin_valid1;
  logic signed [SAMPLE_WIDTH-1:0] pin_tx0_i;
  logic signed [SAMPLE_WIDTH-1:0] pin_tx0_q;
  logic signed [SAMPLE_WIDTH-1:0] pin_tx1_i;
  logic signed [SAMPLE_WIDTH-1:0] pin_tx1_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid0 <= 1'b0;
      pin_valid1 <= 1'b0;
    end else begin
      pin_valid0 <= tx0_valid;
      pin_valid1 <= tx1_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_tx0_i <= tx0_i;
    pin_tx0_q <= tx0_q;
    pin_tx1_i <= tx1_i;
    pin_tx1_q <= tx1_q;
  end

  // transport to the decision
  logic                           offer_valid0;
  logic                           offer_valid1;
  logic signed [SAMPLE_WIDTH-1:0] offer_tx0_i;
  logic signed [SAMPLE_WIDTH-1:0] offer_tx0_q;
  logic signed [SAMPLE_WIDTH-1:0] offer_tx1_i;
  logic signed [SAMPLE_WIDTH-1:0] offer_tx1_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid0 <= 1'b0;
      offer_valid1 <= 1'b0;
    end else begin
      offer_valid0 <= pin_valid0;
      offer_valid1 <= pin_valid1;
    end
  end

  always_ff @(posedge clk) begin
    offer_tx0_i <= pin_tx0_i;
    offer_tx0_q <= pin_tx0_q;
    offer_tx1_i <= pin_tx1_i;
    offer_tx1_q <= pin_tx1_q;
  end

  // accept, drop and tick
  logic [11:0] tick_acc;
  logic [2:0]  since_valid;
  logic [1:0]  since_sub;
  logic        sub_pending;
  logic [TAG_WIDTH-1:0] next_count;

  logic offered;
  logic accept;
  logic tick;
  logic substitute;
  logic realign;

  assign offered = offer_valid0 | offer_valid1;
  assign accept = offered && (since_valid >= 3'(VALID_SPACING)) && (since_sub >= 2'(SUBSTITUTE_SPACING));
  assign tick = tick_acc >= 12'(TICK_PERIOD - TICK_STEP);
  assign substitute = tick && !accept;

  // A sample refused only for following a substitute strobe still restarts the ticks. Otherwise
  // free-running ticks that start out of phase with the transmit grid would refuse every sample.
  // It leaves the spacing count alone, which runs from the last accepted sample only.
  assign realign = offered && (since_valid >= 3'(VALID_SPACING)) && (since_sub < 2'(SUBSTITUTE_SPACING));

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_acc <= '0;
    end else if (accept || realign) begin
      tick_acc <= '0;
    end else if (tick) begin
      tick_acc <= tick_acc - 12'(TICK_PERIOD - TICK_STEP);
    end else begin
      tick_acc <= tick_acc + 12'(TICK_STEP);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      since_valid <= 3'(VALID_SPACING);
    end else if (accept) begin
      since_valid <= 3'd1;
    end else if (since_valid < 3'(VALID_SPACING)) begin
      since_valid <= since_valid + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      since_sub <= 2'(SUBSTITUTE_SPACING);
    end else if (substitute) begin
      since_sub <= 2'd1;
    end else if (since_sub < 2'(SUBSTITUTE_SPACING)) begin
      since_sub <= since_sub + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sub_pending <= 1'b0;
    end else if (accept) begin
      sub_pending <= 1'b0;
    end else if (substitute) begin
      sub_pending <= 1'b1;
    end
  end

  // strobe outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe <= 1'b0;
      strobe_sub <= 1'b0;
      strobe_first_after_sub <= 1'b0;
      tx_drop <= 1'b0;
    end else begin
      strobe <= accept | substitute;
      strobe_sub <= substitute;
      strobe_first_after_sub <= accept & sub_pending;
      tx_drop <= offered & !accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_count <= '0;
      strobe_count <= '0;
    end else if (accept || substitute) begin
      next_count <= next_count + 1'b1;
      strobe_count <= next_count;
    end
  end

  // carrier samples, held from the strobe until the next one
  always_ff @(posedge clk) begin
    if (rst) begin
      x1_i <= '0;
      x1_q <= '0;
      x2_i <= '0;
      x2_q <= '0;
    end else if (accept) begin
      x1_i <= offer_valid0 ? offer_tx0_i : '0;
      x1_q <= offer_valid0 ? offer_tx0_q : '0;
      x2_i <= offer_valid1 ? offer_tx1_i : '0;
      x2_q <= offer_valid1 ? offer_tx1_q : '0;
    end else if (substitute) begin
      x1_i <= '0;
      x1_q <= '0;
      x2_i <= '0;
      x2_q <= '0;
    end
  end

endmodule
