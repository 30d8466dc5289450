// Synchronizer model for the receive path bench, with the ports of the design's sync_cell
`timescale 1ps / 1fs

module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The crossing constraints bound the skew between the bits of d to one core
  // cycle. A bit that changed less than that before an edge is taken from
  // either side of its change, chosen at random for each bit and edge.
  localparam real SKEW_PS = 999.0;

  logic [WIDTH-1:0] first_stage = '0;
  logic [WIDTH-1:0] second_stage = '0;
  logic [WIDTH-1:0] latest = '0;
  logic [WIDTH-1:0] previous = '0;
  real              changed_ps [WIDTH];

  // random source, seeded from the run's seed and the instance name
  longint unsigned random_state;

  initial begin
    automatic int seed = 1;
    automatic string name = $sformatf("%m");
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h2545f4914f6cdd1d ^ longint'(seed) * 64'd1000003;
    foreach (name[index]) begin
      random_state = random_state * 64'd31 + longint'(name[index]);
    end
    for (int index = 0; index < WIDTH; index++) begin
      changed_ps[index] = -1.0e9;
    end
    $display("SKEW %m %0d ps", int'(SKEW_PS));
  end

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[32];
  endfunction

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    always @(d[index]) begin
      previous[index] = latest[index];
      latest[index] = d[index];
      changed_ps[index] = $realtime;
    end
  end

  always @(posedge clk) begin
    automatic logic [WIDTH-1:0] taken = d;
    for (int index = 0; index < WIDTH; index++) begin
      if ($realtime - changed_ps[index] < SKEW_PS && random_bit()) begin
        taken[index] = previous[index];
      end
    end
    if (clear) begin
      first_stage <= '0;
      second_stage <= '0;
    end else begin
      first_stage <= taken;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
