// Synchronizer model for the host unit testbench, with the ports of the
// design's sync_cell. A change of d within WINDOW_PS before a sampling edge is
// taken at that edge or one edge later, chosen at random, as a metastable
// first stage may resolve either way.
`timescale 1ps / 1ps

module sync_cell #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             clear,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    localparam longint WINDOW_PS = 300;

    logic [WIDTH-1:0] first_stage;
    longint           changed_ps [WIDTH];

    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
        always @(d[index]) begin
            changed_ps[index] = $time;
        end

        always @(posedge clk) begin
            if (clear) begin
                first_stage[index] <= 1'b0;
            end else if ($time - changed_ps[index] >= WINDOW_PS || $urandom_range(0, 1) == 0) begin
                first_stage[index] <= d[index];
            end
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            q <= '0;
        end else begin
            q <= first_stage;
        end
    end

endmodule
