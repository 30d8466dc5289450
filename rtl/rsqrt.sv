// Reciprocal square root of a Cholesky pivot.
// The pivot (Q.22, at least 1) is normalized by an even power of two into f in [1, 4), a
// 12-entry table gives a 4-bit seed, and three Newton steps y = y (3 - f y^2) / 2 run on one
// multiplier of three stages, whose product is rounded in a fourth. The result is
// 1/sqrt(pivot) = mantissa * 2^(exponent - 23).
module rsqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [23:0] pivot,
  output logic        done,
  output logic [23:0] mantissa,
  output logic [3:0]  exponent
);

  typedef enum logic [2:0] {IDLE, LEAD, SCALE, SEED, ISSUE, WAIT, FINISH} state_t;

  state_t      state;
  logic [23:0] value;
  logic [4:0]  lead;
  logic [23:0] f;
  logic [24:0] y;
  logic [25:0] operand_a;
  logic [25:0] operand_b;
  logic [1:0]  step;
  logic [1:0]  round;
  logic [2:0]  wait_count;
  logic [32:0] partial [3];
  logic [30:0] partial_top;
  logic [39:0] pair_low;
  logic [37:0] pair_high;
  logic [51:0] product;
  logic [25:0] square;
  logic [25:0] scaled;
  logic [24:0] y_next;
  logic [25:0] correction;
  logic [7:0]  seed;

  // leading one, rounded down to even
  function automatic logic [4:0] even_lead(input logic [23:0] v);
    logic [4:0] position;
    position = 5'd0;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      if (v[bit_index]) begin
        position = 5'(bit_index);
      end
    end
    return {position[4:1], 1'b0};
  endfunction

  always_comb begin
    case (f[23:20])
      4'd4:    seed = 8'd241;
      4'd5:    seed = 8'd218;
      4'd6:    seed = 8'd201;
      4'd7:    seed = 8'd187;
      4'd8:    seed = 8'd176;
      4'd9:    seed = 8'd166;
      4'd10:   seed = 8'd158;
      4'd11:   seed = 8'd151;
      4'd12:   seed = 8'd145;
      4'd13:   seed = 8'd139;
      4'd14:   seed = 8'd134;
      default: seed = 8'd130;
    endcase
  end

  // multiplier against the 7-bit slices of operand_b
  always_ff @(posedge clk) begin
    partial[0] <= operand_a * operand_b[6:0];
    partial[1] <= operand_a * operand_b[13:7];
    partial[2] <= operand_a * operand_b[20:14];
    partial_top <= operand_a * operand_b[25:21];
  end

  always_ff @(posedge clk) begin
    pair_low <= {7'd0, partial[0]} + {partial[1], 7'd0};
    pair_high <= {5'd0, partial[2]} + {partial_top, 7'd0};
  end

  always_ff @(posedge clk) begin
    product <= {12'd0, pair_low} + {pair_high, 14'd0};
  end

  // rounded forms of the product
  always_ff @(posedge clk) begin
    square <= 26'((product + 52'd4194304) >> 23);
    scaled <= 26'((product + 52'd2097152) >> 22);
    y_next <= 25'((product + 52'd8388608) >> 24);
  end

  assign correction = 26'd25165824 - scaled;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
      mantissa <= '0;
      exponent <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            value <= pivot;
            state <= LEAD;
          end
        end

        LEAD: begin
          lead <= even_lead(value);
          state <= SCALE;
        end

        SCALE: begin
          f <= value << (5'd22 - lead);
          exponent <= 4'(5'd11 - {1'b0, lead[4:1]});
          state <= SEED;
        end

        SEED: begin
          y <= {2'd0, seed, 15'd0};
          step <= 2'd0;
          round <= 2'd0;
          state <= ISSUE;
        end

        ISSUE: begin
          case (step)
            2'd0: begin
              operand_a <= {1'b0, y};
              operand_b <= {1'b0, y};
            end
            2'd1: begin
              operand_a <= {2'd0, f};
              operand_b <= square;
            end
            default: begin
              operand_a <= {1'b0, y};
              operand_b <= correction;
            end
          endcase
          wait_count <= 3'd0;
          state <= WAIT;
        end

        // operands settle, then three multiplier stages and the rounding
        WAIT: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd4) begin
            if (step == 2'd2) begin
              y <= y_next;
              step <= 2'd0;
              round <= round + 2'd1;
              state <= (round == 2'd2) ? FINISH : ISSUE;
            end else begin
              step <= step + 2'd1;
              state <= ISSUE;
            end
          end
        end

        FINISH: begin
          mantissa <= (y > 25'h7FFFFF) ? 24'h7FFFFF : y[23:0];
          done <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
