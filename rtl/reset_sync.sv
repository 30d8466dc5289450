// Reset synchronizer with its scan bypass.
// The reset is asserted asynchronously into two flops with a clear and released through
// them. Two plain stages follow, so the asynchronous edge never reaches the domain's flops,
// which all reset synchronously. In scan mode the port drives the reset directly.
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;
  logic third_stage;
  logic fourth_stage;
  logic scan_mode_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  always_ff @(posedge clk) begin
    third_stage <= second_stage;
    fourth_stage <= third_stage;
  end

  // Scan bypass as kit cells, so that synthesis cannot fold the select into the logic it
  // resets and the case analysis on scan_mode cuts the port from every flop in functional mode.
  INVx1_ASAP7_75t_R u_mode_n (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AOI22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (reset_n),
    .B1 (scan_mode_n),
    .B2 (fourth_stage),
    .Y  (reset)
  );

endmodule
