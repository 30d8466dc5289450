// Behavioural stand-in of sram_256x64 for the solver testbench, with a write count per address.
module solver_sram_stub (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wd,
  output logic [63:0] rd
);

  logic [63:0] memory [256];
  int          writes [256] = '{default: 0};

  // the kit model gives unknown data in a cycle without a read
  always_ff @(posedge clk) begin
    if (ce && we) begin
      memory[addr] <= wd;
      writes[addr] <= writes[addr] + 1;
    end
    rd <= (ce && !we) ? memory[addr] : 'x;
  end

endmodule
