// ============================================================================
// gsf_tile_recip_index.sv : leading one and reciprocal table index
// ============================================================================

module gsf_tile_recip_index #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] value,
  output logic [4:0]       leading,
  output logic [7:0]       index
);

  gsf_tile_leading_one #(
    .WIDTH          (WIDTH),
    .POSITION_WIDTH (5)
  ) u_leading (
    .value    (value),
    .position (leading)
  );

  // The value has at most 18 bits, so the leading one moves left to bit 17
  // and the index is the eight bits below it.
  assign index = 8'((18'(value) << (5'd17 - leading)) >> 9);

endmodule
