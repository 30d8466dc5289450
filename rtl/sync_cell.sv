// Two-stage synchronizer, one per bit
module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  // The first stage feeds only the second, so constraints and the crossing
  // check can find both stages by these names.
  always_ff @(posedge clk) begin
    if (clear) begin
      first_stage <= '0;
      second_stage <= '0;
    end else begin
      first_stage <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
