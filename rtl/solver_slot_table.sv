// Pass table: what each unit accumulates, and where the result goes in u_mat.
// Entries are {xr, xi, yr, yi, conj, pair, p_entry, dest_re, dest_im}. Component codes 4k to 4k+3 are
// a, b, Re c and Im c of delay k, 16 and 17 are Re y and Im y, and 31 reads zero.
module solver_slot_table (
  input  logic        bound,
  input  logic [6:0]  index,
  output logic        valid,
  output logic [4:0]  xr,
  output logic [4:0]  xi,
  output logic [4:0]  yr,
  output logic [4:0]  yi,
  output logic        conj,
  output logic        pair,
  output logic        p_entry,
  output logic [6:0]  dest_re,
  output logic [6:0]  dest_im
);

  logic [36:0] entry;

  always_comb begin
    valid = 1'b1;
    entry = '0;
    if (bound) begin
      case (index)
        7'd0: entry = {5'd0, 5'd31, 5'd0, 5'd31, 1'b0, 1'b0, 1'b0, 7'd0, 7'd0};
        7'd1: entry = {5'd1, 5'd31, 5'd1, 5'd31, 1'b0, 1'b0, 1'b0, 7'd0, 7'd0};
        7'd2: entry = {5'd2, 5'd3, 5'd2, 5'd3, 1'b1, 1'b0, 1'b0, 7'd0, 7'd0};
        7'd3: entry = {5'd16, 5'd17, 5'd16, 5'd17, 1'b1, 1'b0, 1'b0, 7'd0, 7'd0};
        default: valid = 1'b0;
      endcase
    end else begin
      case (index)
        7'd0: entry = {5'd0, 5'd31, 5'd2, 5'd3, 1'b1, 1'b0, 1'b0, 7'd3, 7'd0};
        7'd1: entry = {5'd1, 5'd31, 5'd2, 5'd3, 1'b1, 1'b0, 1'b0, 7'd4, 7'd0};
        7'd2: entry = {5'd2, 5'd3, 5'd2, 5'd3, 1'b1, 1'b0, 1'b0, 7'd5, 7'd0};
        7'd3: entry = {5'd2, 5'd3, 5'd4, 5'd31, 1'b1, 1'b0, 1'b0, 7'd8, 7'd0};
        7'd4: entry = {5'd2, 5'd3, 5'd5, 5'd31, 1'b1, 1'b0, 1'b0, 7'd12, 7'd0};
        7'd5: entry = {5'd0, 5'd31, 5'd6, 5'd7, 1'b1, 1'b0, 1'b0, 7'd15, 7'd0};
        7'd6: entry = {5'd1, 5'd31, 5'd6, 5'd7, 1'b1, 1'b0, 1'b0, 7'd16, 7'd0};
        7'd7: entry = {5'd2, 5'd3, 5'd6, 5'd7, 1'b1, 1'b0, 1'b0, 7'd17, 7'd0};
        7'd8: entry = {5'd4, 5'd31, 5'd6, 5'd7, 1'b1, 1'b0, 1'b0, 7'd18, 7'd0};
        7'd9: entry = {5'd5, 5'd31, 5'd6, 5'd7, 1'b1, 1'b0, 1'b0, 7'd19, 7'd0};
        7'd10: entry = {5'd6, 5'd7, 5'd6, 5'd7, 1'b1, 1'b0, 1'b0, 7'd20, 7'd0};
        7'd11: entry = {5'd2, 5'd3, 5'd8, 5'd31, 1'b1, 1'b0, 1'b0, 7'd23, 7'd0};
        7'd12: entry = {5'd6, 5'd7, 5'd8, 5'd31, 1'b1, 1'b0, 1'b0, 7'd26, 7'd0};
        7'd13: entry = {5'd2, 5'd3, 5'd9, 5'd31, 1'b1, 1'b0, 1'b0, 7'd30, 7'd0};
        7'd14: entry = {5'd6, 5'd7, 5'd9, 5'd31, 1'b1, 1'b0, 1'b0, 7'd33, 7'd0};
        7'd15: entry = {5'd0, 5'd31, 5'd10, 5'd11, 1'b1, 1'b0, 1'b0, 7'd36, 7'd0};
        7'd16: entry = {5'd1, 5'd31, 5'd10, 5'd11, 1'b1, 1'b0, 1'b0, 7'd37, 7'd0};
        7'd17: entry = {5'd2, 5'd3, 5'd10, 5'd11, 1'b1, 1'b0, 1'b0, 7'd38, 7'd0};
        7'd18: entry = {5'd4, 5'd31, 5'd10, 5'd11, 1'b1, 1'b0, 1'b0, 7'd39, 7'd0};
        7'd19: entry = {5'd5, 5'd31, 5'd10, 5'd11, 1'b1, 1'b0, 1'b0, 7'd40, 7'd0};
        7'd20: entry = {5'd6, 5'd7, 5'd10, 5'd11, 1'b1, 1'b0, 1'b0, 7'd41, 7'd0};
        7'd21: entry = {5'd8, 5'd31, 5'd10, 5'd11, 1'b1, 1'b0, 1'b0, 7'd42, 7'd0};
        7'd22: entry = {5'd9, 5'd31, 5'd10, 5'd11, 1'b1, 1'b0, 1'b0, 7'd43, 7'd0};
        7'd23: entry = {5'd10, 5'd11, 5'd10, 5'd11, 1'b1, 1'b0, 1'b0, 7'd44, 7'd0};
        7'd24: entry = {5'd2, 5'd3, 5'd12, 5'd31, 1'b1, 1'b0, 1'b0, 7'd47, 7'd0};
        7'd25: entry = {5'd6, 5'd7, 5'd12, 5'd31, 1'b1, 1'b0, 1'b0, 7'd50, 7'd0};
        7'd26: entry = {5'd10, 5'd11, 5'd12, 5'd31, 1'b1, 1'b0, 1'b0, 7'd53, 7'd0};
        7'd27: entry = {5'd2, 5'd3, 5'd13, 5'd31, 1'b1, 1'b0, 1'b0, 7'd57, 7'd0};
        7'd28: entry = {5'd6, 5'd7, 5'd13, 5'd31, 1'b1, 1'b0, 1'b0, 7'd60, 7'd0};
        7'd29: entry = {5'd10, 5'd11, 5'd13, 5'd31, 1'b1, 1'b0, 1'b0, 7'd63, 7'd0};
        7'd30: entry = {5'd0, 5'd31, 5'd14, 5'd15, 1'b1, 1'b0, 1'b0, 7'd66, 7'd0};
        7'd31: entry = {5'd1, 5'd31, 5'd14, 5'd15, 1'b1, 1'b0, 1'b0, 7'd67, 7'd0};
        7'd32: entry = {5'd2, 5'd3, 5'd14, 5'd15, 1'b1, 1'b0, 1'b0, 7'd68, 7'd0};
        7'd33: entry = {5'd4, 5'd31, 5'd14, 5'd15, 1'b1, 1'b0, 1'b0, 7'd69, 7'd0};
        7'd34: entry = {5'd5, 5'd31, 5'd14, 5'd15, 1'b1, 1'b0, 1'b0, 7'd70, 7'd0};
        7'd35: entry = {5'd6, 5'd7, 5'd14, 5'd15, 1'b1, 1'b0, 1'b0, 7'd71, 7'd0};
        7'd36: entry = {5'd8, 5'd31, 5'd14, 5'd15, 1'b1, 1'b0, 1'b0, 7'd72, 7'd0};
        7'd37: entry = {5'd9, 5'd31, 5'd14, 5'd15, 1'b1, 1'b0, 1'b0, 7'd73, 7'd0};
        7'd38: entry = {5'd10, 5'd11, 5'd14, 5'd15, 1'b1, 1'b0, 1'b0, 7'd74, 7'd0};
        7'd39: entry = {5'd12, 5'd31, 5'd14, 5'd15, 1'b1, 1'b0, 1'b0, 7'd75, 7'd0};
        7'd40: entry = {5'd13, 5'd31, 5'd14, 5'd15, 1'b1, 1'b0, 1'b0, 7'd76, 7'd0};
        7'd41: entry = {5'd14, 5'd15, 5'd14, 5'd15, 1'b1, 1'b0, 1'b0, 7'd77, 7'd0};
        7'd42: entry = {5'd0, 5'd1, 5'd0, 5'd31, 1'b0, 1'b1, 1'b0, 7'd0, 7'd1};
        7'd43: entry = {5'd1, 5'd4, 5'd1, 5'd31, 1'b0, 1'b1, 1'b0, 7'd2, 7'd7};
        7'd44: entry = {5'd0, 5'd4, 5'd4, 5'd31, 1'b0, 1'b1, 1'b0, 7'd6, 7'd9};
        7'd45: entry = {5'd0, 5'd1, 5'd5, 5'd31, 1'b0, 1'b1, 1'b0, 7'd10, 7'd11};
        7'd46: entry = {5'd4, 5'd5, 5'd5, 5'd31, 1'b0, 1'b1, 1'b0, 7'd13, 7'd14};
        7'd47: entry = {5'd0, 5'd1, 5'd8, 5'd31, 1'b0, 1'b1, 1'b0, 7'd21, 7'd22};
        7'd48: entry = {5'd4, 5'd5, 5'd8, 5'd31, 1'b0, 1'b1, 1'b0, 7'd24, 7'd25};
        7'd49: entry = {5'd8, 5'd9, 5'd8, 5'd31, 1'b0, 1'b1, 1'b0, 7'd27, 7'd34};
        7'd50: entry = {5'd0, 5'd1, 5'd9, 5'd31, 1'b0, 1'b1, 1'b0, 7'd28, 7'd29};
        7'd51: entry = {5'd4, 5'd5, 5'd9, 5'd31, 1'b0, 1'b1, 1'b0, 7'd31, 7'd32};
        7'd52: entry = {5'd9, 5'd12, 5'd9, 5'd31, 1'b0, 1'b1, 1'b0, 7'd35, 7'd52};
        7'd53: entry = {5'd0, 5'd1, 5'd12, 5'd31, 1'b0, 1'b1, 1'b0, 7'd45, 7'd46};
        7'd54: entry = {5'd4, 5'd5, 5'd12, 5'd31, 1'b0, 1'b1, 1'b0, 7'd48, 7'd49};
        7'd55: entry = {5'd8, 5'd12, 5'd12, 5'd31, 1'b0, 1'b1, 1'b0, 7'd51, 7'd54};
        7'd56: entry = {5'd0, 5'd1, 5'd13, 5'd31, 1'b0, 1'b1, 1'b0, 7'd55, 7'd56};
        7'd57: entry = {5'd4, 5'd5, 5'd13, 5'd31, 1'b0, 1'b1, 1'b0, 7'd58, 7'd59};
        7'd58: entry = {5'd8, 5'd9, 5'd13, 5'd31, 1'b0, 1'b1, 1'b0, 7'd61, 7'd62};
        7'd59: entry = {5'd12, 5'd13, 5'd13, 5'd31, 1'b0, 1'b1, 1'b0, 7'd64, 7'd65};
        7'd60: entry = {5'd0, 5'd31, 5'd16, 5'd17, 1'b1, 1'b0, 1'b1, 7'd78, 7'd0};
        7'd61: entry = {5'd1, 5'd31, 5'd16, 5'd17, 1'b1, 1'b0, 1'b1, 7'd79, 7'd0};
        7'd62: entry = {5'd2, 5'd3, 5'd16, 5'd17, 1'b1, 1'b0, 1'b1, 7'd80, 7'd0};
        7'd63: entry = {5'd4, 5'd31, 5'd16, 5'd17, 1'b1, 1'b0, 1'b1, 7'd81, 7'd0};
        7'd64: entry = {5'd5, 5'd31, 5'd16, 5'd17, 1'b1, 1'b0, 1'b1, 7'd82, 7'd0};
        7'd65: entry = {5'd6, 5'd7, 5'd16, 5'd17, 1'b1, 1'b0, 1'b1, 7'd83, 7'd0};
        7'd66: entry = {5'd8, 5'd31, 5'd16, 5'd17, 1'b1, 1'b0, 1'b1, 7'd84, 7'd0};
        7'd67: entry = {5'd9, 5'd31, 5'd16, 5'd17, 1'b1, 1'b0, 1'b1, 7'd85, 7'd0};
        7'd68: entry = {5'd10, 5'd11, 5'd16, 5'd17, 1'b1, 1'b0, 1'b1, 7'd86, 7'd0};
        7'd69: entry = {5'd12, 5'd31, 5'd16, 5'd17, 1'b1, 1'b0, 1'b1, 7'd87, 7'd0};
        7'd70: entry = {5'd13, 5'd31, 5'd16, 5'd17, 1'b1, 1'b0, 1'b1, 7'd88, 7'd0};
        7'd71: entry = {5'd14, 5'd15, 5'd16, 5'd17, 1'b1, 1'b0, 1'b1, 7'd89, 7'd0};
        default: valid = 1'b0;
      endcase
    end
  end

  assign {xr, xi, yr, yi, conj, pair, p_entry, dest_re, dest_im} = entry;

endmodule
