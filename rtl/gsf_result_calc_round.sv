// ============================================================================
// gsf_result_calc_round.sv : reciprocal product rounded to a result
// ============================================================================

module gsf_result_calc_round (
  input  logic signed [57:0] value,
  input  logic [4:0]         exponent,
  output logic signed [21:0] quotient,
  output logic               round_up
);

  logic [5:0] shift;
  logic       guard;
  logic       sticky;

  // The shift is 16 + e for a weight sum with its leading one at bit e. The
  // quotient of a mean or covariance fits 22 bits by the reciprocal's accuracy.
  assign shift    = 6'd16 + {1'b0, exponent};
  assign quotient = 22'(value >>> shift);
  assign guard    = value[shift - 6'd1];
  assign sticky   = (value & ~({58{1'b1}} << (shift - 6'd1))) != 58'd0;
  assign round_up = guard & (sticky | quotient[0]);

endmodule
