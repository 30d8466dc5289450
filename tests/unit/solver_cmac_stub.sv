// Behavioural stand-in of the array's background port for the solver testbench.
// Three issue cycles from RESERVE_OFFSET after each strobe are reserved, as in the array.
module solver_cmac_stub #(
  parameter int NUM_UNITS = 4,
  parameter int BG_LATENCY = 4,
  parameter int RESERVE_OFFSET = 9
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    strobe,
  output logic [4:0]              bg_free_ahead,
  input  logic [NUM_UNITS-1:0]    bg_issue,
  input  logic [24*NUM_UNITS-1:0] bg_xr,
  input  logic [24*NUM_UNITS-1:0] bg_xi,
  input  logic [24*NUM_UNITS-1:0] bg_yr,
  input  logic [24*NUM_UNITS-1:0] bg_yi,
  input  logic [NUM_UNITS-1:0]    bg_conj,
  input  logic [NUM_UNITS-1:0]    bg_neg,
  input  logic [NUM_UNITS-1:0]    bg_clear,
  output logic [48*NUM_UNITS-1:0] bg_acc_re,
  output logic [48*NUM_UNITS-1:0] bg_acc_im
);

  logic [31:0] reserved;
  logic        pipe_valid [NUM_UNITS][BG_LATENCY-1];
  logic        pipe_clear [NUM_UNITS][BG_LATENCY-1];
  logic [47:0] pipe_re [NUM_UNITS][BG_LATENCY-1];
  logic [47:0] pipe_im [NUM_UNITS][BG_LATENCY-1];
  int          issues;

  assign bg_free_ahead = ~reserved[4:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= (reserved >> 1) | (strobe ? (32'd7 << (RESERVE_OFFSET - 1)) : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && (bg_issue != '0) && reserved[0]) begin
      $error("background issue in a reserved cycle");
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issues <= 0;
    end else if (bg_issue != '0) begin
      issues <= issues + 1;
    end
  end

  for (genvar unit = 0; unit < NUM_UNITS; unit++) begin : g_unit
    logic signed [23:0] xr;
    logic signed [23:0] xi;
    logic signed [23:0] yr;
    logic signed [23:0] yi;
    logic signed [47:0] re;
    logic signed [47:0] im;

    assign xr = bg_xr[24 * unit +: 24];
    assign xi = bg_xi[24 * unit +: 24];
    assign yr = bg_yr[24 * unit +: 24];
    assign yi = bg_yi[24 * unit +: 24];

    always_comb begin
      if (bg_conj[unit]) begin
        re = xr * yr + xi * yi;
        im = xr * yi - xi * yr;
      end else begin
        re = xr * yr - xi * yi;
        im = xr * yi + xi * yr;
      end
      if (bg_neg[unit]) begin
        re = -re;
        im = -im;
      end
    end

    always_ff @(posedge clk) begin
      pipe_valid[unit][0] <= !rst && bg_issue[unit];
      pipe_clear[unit][0] <= bg_clear[unit];
      pipe_re[unit][0] <= re;
      pipe_im[unit][0] <= im;
      for (int stage = 1; stage < BG_LATENCY - 1; stage++) begin
        pipe_valid[unit][stage] <= !rst && pipe_valid[unit][stage - 1];
        pipe_clear[unit][stage] <= pipe_clear[unit][stage - 1];
        pipe_re[unit][stage] <= pipe_re[unit][stage - 1];
        pipe_im[unit][stage] <= pipe_im[unit][stage - 1];
      end
      if (rst) begin
        bg_acc_re[48 * unit +: 48] <= '0;
        bg_acc_im[48 * unit +: 48] <= '0;
      end else if (pipe_valid[unit][BG_LATENCY - 2]) begin
        if (pipe_clear[unit][BG_LATENCY - 2]) begin
          bg_acc_re[48 * unit +: 48] <= pipe_re[unit][BG_LATENCY - 2];
          bg_acc_im[48 * unit +: 48] <= pipe_im[unit][BG_LATENCY - 2];
        end else begin
          bg_acc_re[48 * unit +: 48] <= bg_acc_re[48 * unit +: 48] + pipe_re[unit][BG_LATENCY - 2];
          bg_acc_im[48 * unit +: 48] <= bg_acc_im[48 * unit +: 48] + pipe_im[unit][BG_LATENCY - 2];
        end
      end
    end
  end

endmodule
