// ============================================================================
// gsf_tile_leading_one.sv : position of the leading one
// ============================================================================

module gsf_tile_leading_one #(
  parameter int WIDTH          = 18,
  parameter int POSITION_WIDTH = 5
) (
  input  logic [WIDTH-1:0]          value,
  output logic [POSITION_WIDTH-1:0] position
);

  // Zero gives position 0.
  always_comb begin
    position = '0;
    for (int i = 1; i < WIDTH; i++) begin
      if (value[i]) begin
        position = POSITION_WIDTH'(i);
      end
    end
  end

endmodule
