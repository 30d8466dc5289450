// Invariants of the scheduler, the solver and the reciprocal square root, bound into the RTL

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
