// Invariants of the scheduler, the solver, the reciprocal square root and the clock gates, bound into the RTL

// Counts the cycles in which a checker's condition applied and prints the count at every
// power of ten. The bench's last line must stay BENCH PASS, so nothing is printed at the end.
module invariant_count #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic hit
);

  longint unsigned count = 0;
  longint unsigned next_report = 1;

  always @(posedge clk) begin
    if (hit) begin
      count <= count + 1;
      if (count + 1 == next_report) begin
        $display("INVARIANT %s, cycles checked: %0d", NAME, count + 1);
        next_report <= next_report * 10;
      end
    end
  end

endmodule

module scheduler_invariants (
  input logic clk,
  input logic rst,
  input logic idle,
  input logic software_swap
);

  software_swap_only_in_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !idle |-> !software_swap)
    else $error("software_swap_only_in_idle: software_swap set outside idle");

  invariant_count #(.NAME("software_swap_only_in_idle")) u_count (
    .clk (clk),
    .hit (rst === 1'b0 && idle === 1'b0)
  );

endmodule

module solver_invariants (
  input logic       clk,
  input logic       rst,
  input logic       idle_or_config,
  input logic [7:0] unit_count
);

  unit_count_zero_outside_config: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !idle_or_config |-> unit_count == 8'd0)
    else $error("unit_count_zero_outside_config: unit_count is %0d outside the idle and configuration states",
                unit_count);

  invariant_count #(.NAME("unit_count_zero_outside_config")) u_count (
    .clk (clk),
    .hit (rst === 1'b0 && idle_or_config === 1'b0)
  );

endmodule

module rsqrt_invariants (
  input logic        clk,
  input logic        rst,
  input logic        issue,
  input logic        waiting,
  input logic [1:0]  step,
  input logic [24:0] y,
  input logic [23:0] f
);

  logic [50:0] issued_select;

  // step, y and f as the last issue saw them
  always @(posedge clk) begin
    if (issue) begin
      issued_select <= {step, y, f};
    end
  end

  operand_select_stable_in_wait: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    waiting |-> {step, y, f} == issued_select)
    else $error("operand_select_stable_in_wait: step %0d, y %h, f %h moved from %h before the product",
                step, y, f, issued_select);

  invariant_count #(.NAME("operand_select_stable_in_wait")) u_count (
    .clk (clk),
    .hit (rst === 1'b0 && waiting === 1'b1)
  );

endmodule

module solver_gating_invariants (
  input logic clk,
  input logic rst,
  input logic clock_on,
  input logic at_rest,
  input logic read_open,
  input logic kept
);

  // A snapshot read is issued only for a slot that keeps it, unless a stop ends the pass.
  snapshot_read_kept: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    read_open |-> kept)
    else $error("snapshot_read_kept: a snapshot read was issued for a slot that did not keep it");

  // The solver's clock stops only with its pipelines and macro ports at rest.
  solver_clock_stops_at_rest: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !clock_on |-> at_rest)
    else $error("solver_clock_stops_at_rest: the solver clock stopped with work in its pipelines");

  invariant_count #(.NAME("snapshot_read_kept")) u_read_count (
    .clk (clk),
    .hit (rst === 1'b0 && read_open === 1'b1)
  );

  invariant_count #(.NAME("solver_clock_stops_at_rest")) u_rest_count (
    .clk (clk),
    .hit (rst === 1'b0 && clock_on === 1'b0)
  );

endmodule

module clock_gate_invariants (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  logic opened = 1'bx;
  logic passed = 1'b0;

  always @(posedge gated_clk) begin
    passed = 1'b1;
  end

  // Each high phase of clk passes the gate exactly when the enable was high as the
  // phase began. The enable is stable in the low phase, where the cell latches it.
  always @(negedge clk) begin
    if (opened === 1'b1 && passed !== 1'b1) begin
      $error("gate_passes_its_enable: %m held an edge back with its enable high");
    end
    if (opened === 1'b0 && passed !== 1'b0) begin
      $error("gate_passes_its_enable: %m passed an edge with its enable low");
    end
    passed = 1'b0;
    opened = enable || test_enable;
  end

  invariant_count #(.NAME("gate_passes_its_enable")) u_count (
    .clk (clk),
    .hit (opened === 1'b0)
  );

endmodule

bind scheduler scheduler_invariants u_invariants (
  .clk           (clk),
  .rst           (rst),
  .idle          (state == IDLE),
  .software_swap (software_swap)
);

bind solver solver_invariants u_invariants (
  .clk            (clk),
  .rst            (rst),
  .idle_or_config (state == IDLE || state == CONFIG),
  .unit_count     (8'(unit_count))
);

bind rsqrt rsqrt_invariants u_invariants (
  .clk     (clk),
  .rst     (rst),
  .issue   (state == ISSUE),
  .waiting (state == WAIT),
  .step    (step),
  .y       (y),
  .f       (f)
);

bind solver solver_gating_invariants u_gating_invariants (
  .clk       (clk),
  .rst       (rst),
  .clock_on  (clock_on),
  .at_rest   (!read_pending && commit_delay == 2'd0 && first_delay == 2'd0 && !operand_valid && !operand_first &&
              !ro_in_valid && !ro_out_valid && !mat_ce && !mat_read_delay && !second_write && !factor_start &&
              !done && !pivot_fail && !fac_ce && !sol_tap_we && !factor_busy && u_factor.u_rsqrt.state == 3'd0),
  .read_open (read_pending && state == RUN && !stop),
  .kept      (grant_ahead[3])
);

bind clock_gate clock_gate_invariants u_gate_invariants (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
