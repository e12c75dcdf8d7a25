// ============================================================================
// gsf_tile_shift_round.sv : first half of a rounding by a variable shift
// ============================================================================

module gsf_tile_shift_round #(
  parameter int IN_WIDTH    = 36,
  parameter int SHIFT_WIDTH = 5,
  parameter int KEEP_WIDTH  = 19
) (
  input  logic signed [IN_WIDTH-1:0]   value,
  input  logic [SHIFT_WIDTH-1:0]       shift,
  output logic signed [KEEP_WIDTH-1:0] quotient,
  output logic                         round_up
);

  logic signed [KEEP_WIDTH-1:0] shifted;
  logic [IN_WIDTH-1:0]          below;
  logic [IN_WIDTH-1:0]          above;
  logic                         guard;
  logic                         sticky;
  logic                         fits;

  // ==========================================================================
  // Quotient and round bit
  // ==========================================================================
  assign shifted  = KEEP_WIDTH'(value >>> shift);
  assign below    = ~({IN_WIDTH{1'b1}} << shift);
  assign guard    = |(value & (below ^ (below >> 1)));
  assign sticky   = |(value & (below >> 1));
  assign round_up = guard & (sticky | shifted[0]);

  // ==========================================================================
  // Clamp
  // ==========================================================================
  // A quotient outside KEEP_WIDTH - 1 bits is clamped one step beyond that
  // range, so that the later saturation after the round bit still sees it
  // out of range. The range test reads the value before the shift, so that
  // it runs beside the shifter.
  assign above = {IN_WIDTH{1'b1}} << (32'(shift) + KEEP_WIDTH - 1);
  assign fits  = ~(|(value & above)) | (&(value | ~above));

  always_comb begin
    if (fits) begin
      quotient = shifted;
    end else begin
      quotient = {value[IN_WIDTH-1], {(KEEP_WIDTH-1){~value[IN_WIDTH-1]}}};
    end
  end

endmodule
