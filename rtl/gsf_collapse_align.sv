// ============================================================================
// gsf_collapse_align.sv : gather weight aligned to the largest exponent
// ============================================================================

module gsf_collapse_align (
  input  logic [15:0] weight,
  input  logic [3:0]  top_exponent,
  output logic [12:0] aligned
);

  logic [3:0]  exponent;
  logic [3:0]  shift;
  logic [15:0] mantissa;
  logic [12:0] quotient;
  logic        guard;
  logic        sticky;

  // An exponent of 0 has the scale of exponent 1 without the hidden bit.
  // top_exponent is already at least 1, so the shift is never negative.
  assign exponent = weight[15:12];
  assign mantissa = {3'd0, exponent != 4'd0, weight[11:0]};
  assign shift    = top_exponent - ((exponent == 4'd0) ? 4'd1 : exponent);

  // Round to nearest even. With no shift the guard index wraps to bit 15,
  // which is always zero.
  assign quotient = mantissa[12:0] >> shift;
  assign guard    = mantissa[shift - 4'd1];
  assign sticky   = (mantissa & ~(16'hFFFF << (shift - 4'd1))) != 16'd0;

  assign aligned = quotient + {12'd0, guard & (sticky | quotient[0])};

endmodule
